source $flow_dir/clocks.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# serpentine through columns of the die, up one column and down the next
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set column [expr {int($x / $::scan_column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc shares {total parts} {
  set base [expr {$total / $parts}]
  set extra [expr {$total % $parts}]
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$base + ($part < $extra)}]
  }
  return $sizes
}

# scan flops by tree and edge
set dbu [$block getDbUnitsPerMicron]
set groups {}
set falling_roots {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set edge [expr {[string match SDFL* $master_name] ? "falling" : "rising"}]
  dict lappend groups [list $root $edge] $inst
  if {$edge eq "falling"} {
    dict set falling_roots $root 1
  }
}
if {[dict size $falling_roots] > 1} {
  utl::error FLW 20 "falling-edge flops on several trees: [dict keys $falling_roots]"
}

# Falling-edge flops lead every chain, then the rising-edge flops of the same tree, then
# each other tree behind a lockup latch.
set first_root [lindex [dict keys $falling_roots] 0]
set roots [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
set roots [concat [lsearch -all -inline -exact $roots $first_root] \
  [lsearch -all -inline -not -exact $roots $first_root]]
set segments {}
foreach root $roots {
  foreach edge {falling rising} {
    if {[dict exists $groups [list $root $edge]]} {
      lappend segments [list $root $edge]
    }
  }
}

# A synchronizer's first stage is followed by its own second stage, so that it feeds no
# other flop and never ends a chain.
set second_stage {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $synchronizer_first_stage $name -> prefix]
      && [string match SDF* [[$inst getMaster] getName]]} {
    set partner {}
    foreach other [$block getInsts] {
      if {[string match "${prefix}.${synchronizer_second_stage}\$*" [$other getName]]} {
        lappend partner $other
      }
    }
    if {[llength $partner] != 1} {
      utl::error FLW 21 "synchronizer $prefix: [llength $partner] second stages"
    }
    dict set second_stage $name [lindex $partner 0]
  }
}
set paired [dict create]
dict for {name partner} $second_stage {
  dict set paired [$partner getName] 1
}

# chain lengths differ by one flop at most, and every segment is shared out alike
set flop_total 0
dict for {key insts} $groups {
  incr flop_total [llength $insts]
}
set chain_lengths [shares $flop_total $scan_chain_count]
set largest [lindex [lsort -integer -decreasing -index 1 \
  [lmap segment $segments {list $segment [llength [dict get $groups $segment]]}]] 0 0]
set planned {}
foreach segment $segments {
  if {$segment ne $largest} {
    dict set planned $segment [shares [llength [dict get $groups $segment]] $scan_chain_count]
  }
}
set sizes {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set rest [lindex $chain_lengths $chain]
  foreach segment $segments {
    if {$segment ne $largest} {
      incr rest -[lindex [dict get $planned $segment] $chain]
    }
  }
  lappend sizes $rest
}
dict set planned $largest $sizes

# Each segment is cut from a serpentine through its flops, a synchronizer pair staying whole.
set chains [lrepeat $scan_chain_count {}]
foreach segment $segments {
  set units {}
  foreach inst [serpentine [dict get $groups $segment]] {
    if {[dict exists $paired [$inst getName]]} {
      continue
    }
    if {[dict exists $second_stage [$inst getName]]} {
      lappend units [list $inst [dict get $second_stage [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set room [lindex [dict get $planned $segment] $chain]
    set piece {}
    while {$room > 0} {
      set index 0
      while {$index < [llength $units] && [llength [lindex $units $index]] > $room} {
        incr index
      }
      if {$index == [llength $units]} {
        utl::error FLW 22 "segment $segment: no flop left for chain $chain"
      }
      lappend piece {*}[lindex $units $index]
      incr room -[llength [lindex $units $index]]
      set units [lreplace $units $index $index]
    }
    if {[llength $piece] > 0} {
      lset chains $chain [concat [lindex $chains $chain] [list [list $segment $piece]]]
    }
  }
}

# remove cells left without loads, back to the tie that drove them
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc new_cell {master_name name near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  lassign $near x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block $name]
  }
  return [$iterm getNet]
}

# stitch: scan_in port, buffer, flops and lockup latches, then the scan_out buffer
set core [$block getCoreArea]
set order [open $pnr_dir/scan_chains.txt w]
puts $order "# chain position instance cell edge tree"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 23 "scan ports of chain $chain missing"
  }
  set port_box [$in_port getBBox]
  set port_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set port_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [new_cell $scan_port_buffer scan_in_buffer_$chain [list $port_x $port_y]]
  join_pin $buffer A [$in_port getNet]
  set net [output_net $buffer Y scan_in_buffered_$chain]
  # the repairs would take out a buffer that is not marked, and leave the port bare
  $buffer setDoNotTouch 1

  set position 0
  set last_root ""
  set last_flop NULL
  foreach entry [lindex $chains $chain] {
    lassign $entry segment piece
    set root [lindex $segment 0]
    if {$last_root ne "" && $root ne $last_root} {
      set latch [new_cell $scan_lockup_master scan_lockup_$chain [location $last_flop]]
      join_pin $latch D $net
      join_pin $latch CLK [[$last_flop findITerm CLK] getNet]
      set net [output_net $latch Q scan_lockup_q_$chain]
      puts $order "$chain - [$latch getName] $scan_lockup_master lockup $last_root"
    }
    foreach flop $piece {
      join_pin $flop SI $net
      set net [output_net $flop QN "scan_q_[$flop getId]"]
      puts $order "$chain $position [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] [lindex $segment 1] $root"
      incr position
      set last_flop $flop
    }
    set last_root $root
  }

  set out_net [$out_port getNet]
  set out_driver [driver_of $out_net]
  if {$out_driver eq "NULL" || ![string match BUF* [[[$out_driver getInst] getMaster] getName]]} {
    utl::error FLW 24 "scan_out\[$chain\] is not driven by a buffer"
  }
  set tie_net [[[$out_driver getInst] findITerm A] getNet]
  join_pin [$out_driver getInst] A $net
  remove_unloaded $tie_net
  puts [format "scan chain %d: %d flops" $chain $position]
}
close $order
