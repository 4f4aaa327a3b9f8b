source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

set eco_script [file normalize [info script]]
set eco_dir $pnr_dir/eco
set input_db $pnr_dir/5_route.odb
set output_db $pnr_dir/5_3_eco.odb
set report_file $pnr_dir/5_3_eco.txt
set session [setting_from_env DSC_ECO_SESSION stage]
set mode [setting_from_env DSC_MODE func]
set design_file [setting_from_env DSC_ECO_DESIGN $input_db]
set mode_sdcs [dict create func $sdc_files shift $shift_sdc_files]
set mode_hold_margins [dict create func $hold_margin shift $routed_shift_hold_margin]

# Every session extracts the database that it reads, with the rules that the final stage
# uses, so that slack before and after the ECO is read as sign-off reads it.
proc extract_and_read {spef corners} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# one mode at one corner, as sign-off times them
if {$session eq "time"} {
  set corner [setting_from_env DSC_CORNER slow]
  set result_file [setting_from_env DSC_ECO_RESULT $eco_dir/${mode}_${corner}.txt]
  set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
  define_corners $corner
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_db $design_file
  extract_and_read [file rootname $result_file].spef $corner
  set ::clock_tree_built 1
  foreach sdc [dict get $mode_sdcs $mode] {
    read_sdc $sdc
  }
  set result [dict create]
  foreach {side check} {max setup min hold} {
    set worst [lmap path [find_timing_paths -path_delay $side -group_path_count 1] {
      get_property $path slack
    }]
    set failing [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    dict set result $check [list [tcl::mathfunc::min {*}$worst] $total [llength $failing]]
  }

  # slew and capacitance, with the scan ports free as in the flow's electrical repair
  if {$mode eq "func"} {
    unset_case_analysis [get_ports [list $scan_enable_port scan_in*]]
  }
  dict set result electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set channel [open $result_file w]
  puts $channel $result
  close $channel
  exit 0
}

# repair of one mode
# Both corners are loaded, so that hold repair for the fast corner spends no setup slack
# at the slow one, and setup repair keeps the fast corner's hold.
if {$session eq "repair"} {
  set repairs [setting_from_env DSC_ECO_REPAIRS {setup hold}]
  set result_db [setting_from_env DSC_ECO_RESULT $eco_dir/$mode.odb]
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $design_file
  set block [ord::get_db_block]
  extract_and_read [file rootname $result_db]_input.spef {slow fast}
  set ::clock_tree_built 1
  foreach sdc [dict get $mode_sdcs $mode] {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  set_dont_use $dont_use_cells

  remove_fillers
  proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  global_route -start_incremental
  if {"electrical" in $repairs} {
    repair_electrical
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin [dict get $mode_hold_margins $mode]
  }

  # legal places for the new and changed cells, with every other cell locked where it stands
  # A threshold swap keeps the footprint and the pins, so such a cell stays locked too.
  proc footprint {master} {
    return [regsub {_(R|L|SL)$} $master {}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [cell_state $inst] master location orient
    lassign [dict get $before $name] old_master old_location old_orient
    if {[footprint $master] eq [footprint $old_master] && $location eq $old_location
        && $orient eq $old_orient} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # what the repair changed, and the nets whose wires no longer fit
  set changes [dict create added {} resized {} moved {} rewired {} removed {} nets {}]
  set touched_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [cell_state $inst] master location orient pins
    if {![dict exists $before $name]} {
      dict lappend changes added [list $name $master]
      lappend touched_nets {*}[dict values $pins]
      continue
    }
    lassign [dict get $before $name] old_master old_location old_orient old_pins
    dict unset before $name
    if {$master ne $old_master} {
      dict lappend changes resized [list $name $old_master $master]
    }
    set moved [expr {$location ne $old_location || $orient ne $old_orient}]
    if {$moved} {
      dict lappend changes moved $name
    }
    if {$moved || [footprint $master] ne [footprint $old_master]} {
      lappend touched_nets {*}[dict values $pins] {*}[dict values $old_pins]
    } elseif {$pins ne $old_pins} {
      dict lappend changes rewired $name
      foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
        if {$old_net ne $new_net} {
          lappend touched_nets {*}[concat $old_net $new_net]
        }
      }
    }
  }
  dict for {name state} $before {
    dict lappend changes removed $name
    lappend touched_nets {*}[dict values [lindex $state 3]]
  }

  # new wires for the touched nets
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict lappend changes nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file rootname $result_db]_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
    -verbose 1
  set channel [open [file rootname $result_db]_drc.rpt]
  dict set changes violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  dict set changes antennas [check_antennas -report_file [file rootname $result_db]_antenna.rpt]

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $result_db

  set channel [open [file rootname $result_db]_changes.txt w]
  puts $channel $changes
  close $channel
  exit 0
}

# The stage: time every mode and corner that sign-off times, repair the modes that miss,
# and time the result again. A run that finds nothing to repair passes the routed database
# on as it is, and says so.
set start [clock seconds]
file delete -force $eco_dir
file mkdir $eco_dir $pnr_dir/logs
set executable [info nameofexecutable]
set checked_corners {func {slow fast} shift {slow fast}}

proc run_session {name settings} {
  foreach {variable value} $settings {
    set ::env($variable) $value
  }
  set log $::pnr_dir/logs/5_3_eco_$name.log
  if {[catch {exec $::executable -exit -no_init -no_splash -threads $::threads $::eco_script \
        > $log 2>@1} message]} {
    utl::error FLW 20 "ECO session $name failed, see $log: $message"
  }
  foreach {variable value} $settings {
    unset ::env($variable)
  }
}

proc time_design {design tag} {
  set slacks [dict create]
  dict for {mode corners} $::checked_corners {
    foreach corner $corners {
      set result $::eco_dir/${tag}_${mode}_${corner}.txt
      run_session ${tag}_${mode}_$corner [list DSC_ECO_SESSION time DSC_MODE $mode DSC_CORNER $corner \
        DSC_ECO_DESIGN $design DSC_ECO_RESULT $result]
      set channel [open $result]
      dict set slacks $mode $corner [read $channel]
      close $channel
    }
  }
  return $slacks
}

set before [time_design $input_db before]

# Setup is judged at the slow corner, hold at both, each against zero as sign-off judges
# it. The repair then aims at the flow's own margins.
set repairs [dict create]
dict for {mode corners} $before {
  dict for {corner result} $corners {
    if {$corner eq "slow" && [lindex [dict get $result setup] 0] < 0} {
      dict lappend repairs $mode setup
    }
    if {[lindex [dict get $result hold] 0] < 0} {
      dict lappend repairs $mode hold
    }
    if {$mode eq "func" && [dict get $result electrical] > 0} {
      dict lappend repairs $mode electrical
    }
  }
}

set design $input_db
set changes [dict create added {} resized {} moved {} rewired {} removed {} nets {} \
  violations 0 antennas 0]
dict for {mode kinds} $repairs {
  set result_db $eco_dir/$mode.odb
  run_session repair_$mode [list DSC_ECO_SESSION repair DSC_MODE $mode \
    DSC_ECO_REPAIRS [lsort -unique $kinds] DSC_ECO_DESIGN $design DSC_ECO_RESULT $result_db]
  set channel [open [file rootname $result_db]_changes.txt]
  set mode_changes [read $channel]
  close $channel
  foreach key {added resized moved rewired removed nets} {
    dict set changes $key [concat [dict get $changes $key] [dict get $mode_changes $key]]
  }
  foreach key {violations antennas} {
    dict incr changes $key [dict get $mode_changes $key]
  }
  set design $result_db
}

# A copy keeps its source's file time, older than this stage's inputs, so make would run
# the stage again each time.
if {[dict size $repairs] == 0} {
  file copy -force $input_db $output_db
  set after $before
} else {
  file copy -force $design $output_db
  set after [time_design $output_db after]
}
file mtime $output_db [clock seconds]

# report
set summary {}
lappend summary [format "%-6s %-6s %-6s %12s %12s %16s %15s" mode corner check "worst before" \
  "worst after" "failing before" "failing after"]
dict for {mode corners} $before {
  dict for {corner result} $corners {
    foreach check {setup hold} {
      lassign [dict get $result $check] worst_before total_before failing_before
      lassign [dict get $after $mode $corner $check] worst_after total_after failing_after
      lappend summary [format "%-6s %-6s %-6s %9.1f ps %9.1f ps %16d %15d" $mode $corner $check \
        $worst_before $worst_after $failing_before $failing_after]
    }
    lappend summary [format "%-6s %-6s %-32s %16d %15d" $mode $corner "slew and capacitance" \
      [dict get $result electrical] [dict get $after $mode $corner electrical]]
  }
}
if {[dict size $repairs] == 0} {
  lappend summary "no mode misses setup, hold, slew or capacitance at any corner, so nothing was repaired and\
    [file tail $input_db] is passed on unchanged"
} else {
  dict for {mode kinds} $repairs {
    lappend summary "repaired in $mode: [join [lsort -unique $kinds] { and }]"
  }
  set masters [dict create]
  foreach item [dict get $changes added] {
    dict incr masters [lindex $item 1]
  }
  set counts [lmap {master count} $masters {string cat $count " " $master}]
  lappend summary "cells added: [llength [dict get $changes added]] ([join $counts {, }])"
  set swaps 0
  foreach item [dict get $changes resized] {
    lassign $item name old_master master
    if {[regsub {_(R|L|SL)$} $old_master {}] eq [regsub {_(R|L|SL)$} $master {}]} {
      incr swaps
    }
  }
  lappend summary "cells resized: [llength [dict get $changes resized]],\
    $swaps of them by threshold only"
  lappend summary "cells moved: [llength [dict get $changes moved]]"
  lappend summary "cells left in place with new connections: [llength [dict get $changes rewired]]"
  lappend summary "cells removed: [llength [dict get $changes removed]]"
  lappend summary "nets rerouted: [llength [lsort -unique [dict get $changes nets]]]"
  lappend summary "router violations left: [dict get $changes violations]"
  lappend summary "antenna violations: [dict get $changes antennas]"
}
lappend summary "runtime: [expr {[clock seconds] - $start}] s"
puts [join $summary \n]

set channel [open $report_file w]
puts $channel [join $summary \n]
foreach key {added resized moved rewired removed} {
  foreach item [dict get $changes $key] {
    puts $channel "$key [join $item { }]"
  }
}
foreach net [lsort -unique [dict get $changes nets]] {
  puts $channel "rerouted $net"
}
close $channel
