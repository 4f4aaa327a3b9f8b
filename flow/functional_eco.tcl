source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

set start_db [setting_from_env DSC_ECO_START $project_root/build/pnr/6_final.odb]
set patch_file [setting_from_env DSC_ECO_PATCH $pnr_dir/patch.tcl]
set output_db $pnr_dir/5_route.odb
set report_file $pnr_dir/5_0_functional_eco.txt
set start [clock seconds]

define_corners slow
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

source $patch_file

# the start's placement, to prove afterwards that no start cell moved
proc placement_of {inst} {
  return [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [placement_of $inst]
}

# fill comes out for the new cells, and only the pieces that they overlap stay out
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# new names keep the unit's prefix, so that cell counts by unit stay right
proc eco_name {name} {
  if {[regexp {^(.*\.)?_([0-9]+)_$} $name -> prefix number]} {
    return "${prefix}eco1_$number"
  }
  return "eco1_[regsub -all {[^A-Za-z0-9_.]} $name _]"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 30 "the patch names $name, which the start database lacks"
  }
  return $inst
}

# a leaf is a register's, a macro's or a port's net, found by name
proc leaf_net {leaf} {
  if {[regexp {^(.*)/([^/]+)$} $leaf -> inst_name pin]} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 31 "leaf $leaf has no net in the start database"
    }
    return [$iterm getNet]
  }
  set bterm [$::block findBTerm $leaf]
  if {$bterm eq "NULL"} {
    utl::error FLW 32 "the patch names port $leaf, which the start database lacks"
  }
  return [$bterm getNet]
}

set new_nets [dict create]
proc source_net {reference} {
  if {[dict exists $reference leaf]} {
    return [leaf_net [dict get $reference leaf]]
  }
  if {[dict exists $reference net]} {
    set net [$::block findNet [dict get $reference net]]
    if {$net eq "NULL"} {
      utl::error FLW 33 "released net [dict get $reference net] is not in the start database"
    }
    return $net
  }
  set name [dict get $reference new]
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block [eco_name $name]]
    if {$net eq "NULL"} {
      utl::error FLW 34 "net [eco_name $name] exists already"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

# the patch's cells, connected to the released nets and to each other
set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 35 "no master [dict get $cell master]"
  }
  set name [eco_name [dict get $cell instance]]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 36 "instance $name exists already"
  }
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [source_net $reference]
  }
  lappend added $inst
}

# the changed registers read the patch, and what fed them alone goes
set old_nets {}
foreach register [dict get $patch registers] {
  set iterm [[find_inst [dict get $register instance]] findITerm [dict get $register pin]]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net [dict get $register source]]
}

proc is_load {iterm} {
  return [expr {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"}]
}
proc dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      return 0
    }
  }
  return 1
}
set removed {}
set emptied_nets {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || ![dead $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master getType] ne "CORE" || [$driver isDoNotTouch]
      || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![dead [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND} && [is_load $iterm]} {
      lappend inputs $pin_net
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    lappend emptied_nets [$output getName]
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
}

# first places: the mean of each new cell's placed neighbours, a few rounds so that
# cells that see only other new cells follow them
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set point [pin_point $other]
        if {$point ne {}} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) / $site_dbu) * $site_dbu}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) / $row_dbu) * $row_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 37 "[$inst getName] has no placed neighbour"
  }
}

# legal sites for the new cells, with every start cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [placement_of $inst] ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  utl::error FLW 38 "detailed placement moved start cells: [lrange $moved 0 9]"
}
global_connect

# The patch's cells are sized for synthesis estimates. They are repaired on the global
# routes to a margin above the released design's worst path, with every start cell and net
# held, so that only the patch changes.
set patch_setup_margin [setting_from_env DSC_ECO_SETUP_MARGIN 45]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set new_net_names [lmap net [dict values $new_nets] {$net getName}]
foreach net [$block getNets] {
  if {[$net getName] ni $new_net_names && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "patch before repair:"
report_worst_slack -max -digits 1
global_route -start_incremental
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $patch_setup_margin -skip_last_gasp
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "patch after repair:"
report_worst_slack -max -digits 1
foreach object $held {
  $object setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $inst
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [placement_of $inst] ne [dict get $start_places $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  utl::error FLW 39 "the patch's repair moved start cells: [lrange $moved 0 9]"
}

# new wires for every net that the patch touched
set touched_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach net $old_nets {
  if {![catch {$net getName}]} {
    dict set touched_nets [$net getName] 1
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $pnr_dir/5_0_functional_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -verbose 1
set channel [open $pnr_dir/5_0_functional_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $pnr_dir/5_0_functional_eco_antenna.rpt]

# the start's fill back where no new cell stands, and new fill in what is left
proc overlaps {box other} {
  return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}
set new_boxes [lmap inst $added {$inst getBBox}]
set fillers_left_out 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  foreach other $new_boxes {
    if {[overlaps $box $other]} {
      odb::dbInst_destroy $inst
      incr fillers_left_out
      break
    }
  }
}
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement -verbose
write_db $output_db

# report
set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
set removed_masters [dict create]
foreach item $removed {
  dict incr removed_masters [lindex $item 1]
}
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO1_FILLER_* [$inst getName]]} {
    incr new_fill
  }
}
set summary {}
lappend summary "start database: [file tail $start_db]"
lappend summary "registers with a new next state: [llength [dict get $patch registers]]"
foreach register [dict get $patch registers] {
  lappend summary "  [dict get $register instance]/[dict get $register pin]"
}
lappend summary "cells added: [llength $added] ([join [lmap {master count} $masters {string cat $count " " $master}] {, }])"
lappend summary "cells removed: [llength $removed] ([join [lmap {master count} $removed_masters {string cat $count " " $master}] {, }])"
lappend summary "start cells moved: [llength $moved]"
lappend summary "fill cells taken out under new cells: $fillers_left_out, new fill cells: $new_fill"
lappend summary "nets rerouted: [dict size $touched_nets]"
lappend summary "router violations left: $violations"
lappend summary "antenna violations: $antennas"
lappend summary "runtime: [expr {[clock seconds] - $start}] s"
puts [join $summary \n]
set channel [open $report_file w]
puts $channel [join $summary \n]
foreach inst $added {
  set box [$inst getBBox]
  puts $channel "added [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]"
}
foreach item $removed {
  puts $channel "removed [join $item { }]"
}
foreach name [lsort [dict keys $touched_nets]] {
  puts $channel "rerouted $name"
}
close $channel
