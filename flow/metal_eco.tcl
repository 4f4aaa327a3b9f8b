source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/wires.tcl

set start_dir [setting_from_env DSC_ECO_START ""]
set eco_script [setting_from_env DSC_ECO_SCRIPT ""]
read_db $start_dir/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clean_name {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# base of the layout, which the ECO must leave as it is
proc base_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return [lsort $cells]
}
set base_before [base_cells]

# lookups by name
set names {}
foreach inst [$block getInsts] {
  dict set names [clean_name [$inst getName]] $inst
}

proc instance {name} {
  if {![dict exists $::names $name]} {
    error "no instance $name"
  }
  return [dict get $::names $name]
}

# a register by its RTL name, whatever suffix synthesis gave it
proc register {name} {
  set found {}
  dict for {full inst} $::names {
    if {[string first "$name\$" $full] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# connections that the ECO changes
set changed_nets {}
set reconnected {}
set pins_removed {}
set pins_gained {}
set removed_shapes {}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] $net
  }
}

# dont_touch guards spares and ties against repair, not against the ECO, so it is lifted
# for the one edit and set again
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set guarded {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend guarded $object
    }
  }
  mark_changed $old
  if {$old ne "NULL"} {
    dict set ::pins_removed [$old getName] 1
    dict lappend ::removed_shapes [$old getName] {*}[pin_boxes $iterm]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    mark_changed $net
    dict lappend ::pins_gained [$net getName] [list [$inst getName] $pin]
  }
  foreach object $guarded {
    $object setDoNotTouch 1
  }
  dict set ::reconnected [$inst getName] 1
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# A spare is free while its inputs are on its group's tie nets and its output drives
# nothing, or only the group's own tied input where it is the tie-high.
set used_spares {}

proc spare_free {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  set ties [list [$::block findNet ${group}_low] [$::block findNet ${group}_high]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ni $ties} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {$net ne [lindex $ties 1]} {
        return 0
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![string match ${group}_* [[$load getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

# a tie-high leaves its group's net, and the input that it held goes to the tie-low
proc take_tie_high {inst net} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  set high [pin_net $inst H]
  attach $inst H $net
  foreach load [$high getITerms] {
    attach [$load getInst] [[$load getMTerm] getName] [$::block findNet ${group}_low]
  }
}

# the free spare of a role nearest a point
proc spare {role x y} {
  set best {}
  set best_distance 1e9
  dict for {name inst} $::names {
    if {![regexp "^spare_\[0-9\]+_$role\$" $name] || [dict exists $::used_spares $name] || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of role $role"
  }
  dict set ::used_spares [$best getName] 1
  regexp {^(spare_[0-9]+)_} [$best getName] -> group
  mark_changed [$::block findNet ${group}_low]
  puts [format "spare %-22s %-24s for %s, %.1f um from (%.1f %.1f)" [$best getName] \
    [[$best getMaster] getName] $role $best_distance $x $y]
  return $best
}

# a spare gate wired as given, pin by pin
proc gate {role x y connections} {
  set inst [spare $role $x $y]
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  return $inst
}

# Loads of a register output move to another net, all but the scan path: scan inputs and
# the buffers that lead only to them.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![scan_only $load]} {
        return 0
      }
    }
  }
  return 1
}

proc move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} {
      continue
    }
    attach [$iterm getInst] [[$iterm getMTerm] getName] $to
    incr moved
  }
  mark_changed $from
  return $moved
}

source $eco_script

# The other nets of a logic cell with a pin that changed nets are routed again with it
# where they lie on the ECO's layers alone, so that the router can make way at that cell.
foreach name [dict keys $reconnected] {
  if {[string match spare_* $name]} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      mark_changed [$iterm getNet]
    }
  }
}

# the base stays: every cell with its master, place and orientation
if {[base_cells] ne $base_before} {
  error "the ECO changed cells of the base"
}

# Old wiring of the changed nets, for the report of layers changed. An existing net keeps
# its wiring but the stubs to pins it lost; new pins of an existing net are joined to it,
# and new nets are routed whole, in the routing session.
set old_shapes [open $pnr_dir/5_3_old_shapes.tcl w]
set listed [open $pnr_dir/5_3_changed_nets.txt w]
set scratch [odb::dbNet_create $block eco_scratch]
set new_nets 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  puts $old_shapes [list dict set old_shapes $name [wire_shapes $net]]
  puts $old_shapes [list dict set removed_pins $name \
    [expr {[dict exists $removed_shapes $name] ? [dict get $removed_shapes $name] : {}}]]
  set existing [dict exists $nets_before $name]
  set gained [expr {$existing && [dict exists $pins_gained $name] ? [dict get $pins_gained $name] : {}}]
  if {!$existing} {
    puts $listed [list $name new {}]
    incr new_nets
    continue
  }
  set kind existing
  # A net wired on the ECO's layers alone is routed again whole, which frees the way into
  # the pins around it. One with wire on a held layer keeps it, all but the stubs to pins
  # that it lost.
  set held_wire 0
  foreach box [layer_boxes $net] {
    if {[lindex $box 0] ni $metal_eco_masks && [lindex $box 0] ni $metal_eco_pin_layers} {
      set held_wire 1
    }
  }
  set pins [llength [$net getITerms]]
  if {[$net getWire] ne "NULL" && ($pins < 2 || !$held_wire)} {
    odb::dbWire_destroy [$net getWire]
    set kind new
    puts "$name: routed again whole"
  } elseif {[$net getWire] ne "NULL" && [dict exists $pins_removed $name]} {
    puts "$name: [prune_wire $net $scratch $metal_eco_masks $metal_eco_pin_layers] path groups to lost pins removed"
  }
  puts $listed [list $name $kind $gained]
}
odb::dbNet_destroy $scratch
close $old_shapes
close $listed
puts "metal ECO: [dict size $reconnected] cells reconnected, [dict size $changed_nets] nets changed,\
 $new_nets of them new"

write_db $pnr_dir/5_3_patched.odb
write_def $pnr_dir/5_3_patched.def
