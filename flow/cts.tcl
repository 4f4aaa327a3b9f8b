source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/clocks.tcl
set_thread_count $threads

# slow and fast corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $pnr_dir/3_place.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
# The platform prices clock wires at about 51 ohm/um, more than any routing layer. M5's RC
# (19 ohm/um) stands in for the mix the tree gets, trunk nets on M4 to M7 and leaf nets on
# the signal layers, mostly M2 and M3.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# clock tree
# The test muxes and clock gates stay as the RTL builds them, one of each, so the tree
# makes no copies of them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_gate_clones \
  -sink_clustering_size $clock_leaf_fanout -apply_ndr none

# trunk rule on every clock net that drives no register
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set block [ord::get_db_block]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])
        && ![string match ICG* [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk rule on $trunk_nets nets"

# port budgets now count from the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement

# forwarded clocks
# Each forwarded clock's driver takes the tap of its own branch, near it, that brings the
# port nearest the set delay after the registers' mean arrival. A later port gives the port
# inputs hold that it takes from the event outputs, so the delay balances the two.
set dbu [$block getDbUnitsPerMicron]
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {hypot($ax - $bx, $ay - $by) / $::dbu}]
}
proc branch_head {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach port [get_property $clock sources] {
    set driver [lindex [get_cells -of_objects [get_nets -of_objects $port]] 0]
    set input [lindex [get_pins -of_objects $driver -filter "direction == input"] 0]
    set average [mean [dict values [clock_sinks [get_property $input clocks]]]]
    set target [expr {$average + $forwarded_clock_delay}]
    set db_driver [sta::sta_to_db_inst $driver]
    set db_input [sta::sta_to_db_pin $input]
    set head [branch_head [$db_input getNet]]
    set candidates [list [$db_input getNet]]
    foreach net [$block getNets] {
      set source [driver_of $net]
      if {[$net getSigType] eq "CLOCK" && $source ne "NULL" && [$source getInst] ne $db_driver
          && [distance [$source getInst] $db_driver] <= $forwarded_clock_reach
          && [branch_head $net] eq $head} {
        lappend candidates $net
      }
    }

    # Each tap is tried and the port's arrival measured. A tap that brings the port later
    # than the tolerance is taken only where no other tap serves, because delay cells can
    # make an early tap later but nothing makes a late one earlier.
    set best {}
    foreach net $candidates {
      $db_input disconnect
      $db_input connect $net
      estimate_parasitics -placement
      set arrival [get_property $port arrival_max_rise]
      set late [expr {$arrival > $target + $forwarded_clock_tolerance}]
      set error [expr {abs($arrival - $target)}]
      if {[llength $best] == 0 || $late < [lindex $best 2]
          || ($late == [lindex $best 2] && $error < [lindex $best 0])} {
        set best [list $error $net $late]
      }
    }
    $db_input disconnect
    $db_input connect [lindex $best 1]
    estimate_parasitics -placement

    # delay cells ahead of the driver where no tap comes late enough
    set delays 0
    while {[get_property $port arrival_max_rise] < $target - $forwarded_clock_tolerance && $delays < 10} {
      lassign [$db_driver getLocation] x y
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $input] \
        -buffer_name [get_name $clock]_delay -net_name [get_name $clock]_delay \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      estimate_parasitics -placement
      incr delays
    }
    puts [format "%s: driver %s on %s, %d taps tried, %d delay cells, %.1f ps after the mean" \
      [get_full_name $port] [get_full_name $driver] [[lindex $best 1] getName] [llength $candidates] \
      $delays [expr {[get_property $port arrival_max_rise] - $average}]]
  }
}
estimate_parasitics -placement
report_clock_tree

# setup at the slow corner, hold at both
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $pnr_dir/4_1_cts.odb
write_def $pnr_dir/4_1_cts.def
report_clock_tree $pnr_dir/4_1_cts_clock.txt
