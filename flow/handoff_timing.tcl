source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# one corner and one mode a session, since with several corners loaded the fast model gets
# the slow clock-to-output
set handoff_dir [file normalize [setting_from_env DSC_HANDOFF_DIR $project_root/build/handoff]]
set work_dir $handoff_dir/work
set mode [setting_from_env DSC_MODE func]
set corner [setting_from_env DSC_CORNER slow]
set tag [dict get {slow ss typical tt fast ff} $corner]
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]

foreach lib $libs {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb
read_spef $handoff_dir/${design}_$tag.spef
set ::clock_tree_built 1
read_sdc $work_dir/${mode}_model.sdc

# The model is written from the functional mode. Its arcs count from the clock ports, and
# the constraints leave out the port drive, which write_timing_model would add to every arc.
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$tag -cell_name $design $work_dir/${design}_${tag}_func.lib
}

# Arcs that write_timing_model leaves out: ports timed against the forwarded word clocks,
# which leave the block at output ports, and the scan ports, taken from the shift mode. Each
# is found from the slack of a path that starts or ends at the clock's port with no delay
# outside, so that clock latency, on-chip variation and the common clock path count as at
# sign-off. The uncertainty is the SoC's own and stays out. wresetn is asynchronous, and
# test_mode and scan_en are held in each mode, so they get no arc.
set port_clocks [dict create \
  func {servo_clk {servo_wedge_start servo_wedge_num[*] servo_sector_sync servo_read_gate}
        evt_clk {evt_ready evt_data[*] evt_valid}} \
  shift {scan_clk {scan_in[*] scan_out[*]}}]
set transitions {5 10 20 40 80 160}
set loads {1 5 10 20 40 80}

set_clock_uncertainty 0 [all_clocks]
set falling_pins {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
  dict set falling_pins [get_full_name $pin] 1
}

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    utl::error FLW 3 "no timed path for find_timing_paths $args"
  }
  return $worst
}

# the clock edge of the register at the other end, the same for every path of a port
proc register_edge {pin port} {
  set edge [expr {[dict exists $::falling_pins [get_full_name $pin]] ? "falling" : "rising"}]
  if {[dict exists $::port_edges $port] && [dict get $::port_edges $port] ne $edge} {
    utl::error FLW 4 "$port meets registers on both clock edges"
  }
  dict set ::port_edges $port $edge
  return $edge
}

proc table {name template values} {
  format "%s(%s) {\n          values(\"%s\");\n        }" $name $template \
    [join [lmap value $values {format %.2f $value}] ,]
}

set port_edges {}
set arcs {}
dict for {clock patterns} [dict get $port_clocks $mode] {
  set period [get_property [get_clocks $clock] period]
  set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
  }

  # Setup and hold against the clock port, by the slew at the data port. Data leaves the SoC
  # on the rising edge at 0, and a falling-edge register captures it half a period later.
  if {[llength $inputs] > 0} {
    set_input_delay -clock $clock 0 $inputs
    array unset checks
    foreach transition $transitions {
      set_input_transition $transition $inputs
      foreach port $inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set path [worst_path -${edge}_from $port -path_delay max]
          set capture [expr {[register_edge [get_property $path endpoint_clock_pin] $name] eq "falling" ? $fall : $period}]
          lappend checks($name,setup,$edge) [expr {$capture - [get_property $path slack]}]
          set path [worst_path -${edge}_from $port -path_delay min]
          register_edge [get_property $path endpoint_clock_pin] $name
          lappend checks($name,hold,$edge) [expr {$period - $capture - [get_property $path slack]}]
        }
      }
    }
    foreach port [lmap port $inputs {get_full_name $port}] {
      foreach check {setup hold} {
        dict lappend arcs $port [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : %s_%s;\n        %s\n        %s\n      }" \
          $clock $check [dict get $port_edges $port] \
          [table rise_constraint port_transition $checks($port,$check,rise)] \
          [table fall_constraint port_transition $checks($port,$check,fall)]]
      }
    }
  }

  # Clock to output, late and early, by the load at the port. The SoC captures on the rising
  # edge, and a falling-edge register launches half a period after it.
  if {[llength $outputs] > 0} {
    set_output_delay -clock $clock 0 $outputs
    array unset delays
    foreach load $loads {
      set_load $load $outputs
      foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set path [worst_path -${edge}_to $port -path_delay max]
          set launch [expr {[register_edge [get_property $path startpoint] $name] eq "falling" ? $fall : 0.0}]
          lappend delays($name,late,$edge) [expr {$period - [get_property $path slack] - $launch}]
          lappend delays($name,late,${edge}_slew) [get_property $port slew_max_$edge]
          set path [worst_path -${edge}_to $port -path_delay min]
          register_edge [get_property $path startpoint] $name
          lappend delays($name,early,$edge) [expr {[get_property $path slack] - $launch}]
          lappend delays($name,early,${edge}_slew) [get_property $port slew_min_$edge]
        }
      }
    }
    # the early times go into a group with an sdf_cond, as write_timing_model writes them
    foreach port [lmap port $outputs {get_full_name $port}] {
      foreach side {late early} condition [list "" "\n        sdf_cond : \"1'b1\";"] {
        dict lappend arcs $port [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : %s_edge;%s\n        %s\n        %s\n        %s\n        %s\n      }" \
          $clock [dict get $port_edges $port] $condition \
          [table cell_rise port_load $delays($port,$side,rise)] \
          [table rise_transition port_load $delays($port,$side,rise_slew)] \
          [table cell_fall port_load $delays($port,$side,fall)] \
          [table fall_transition port_load $delays($port,$side,fall_slew)]]
      }
    }
  }
}

set channel [open $work_dir/${design}_${tag}_${mode}_arcs.tcl w]
puts $channel [list set arcs $arcs]
close $channel

# model with the arcs of both modes
proc group_end {text start} {
  set depth 0
  set length [string length $text]
  for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  utl::error FLW 5 "unbalanced group at $start"
}

proc pin_group {text pin} {
  set start [string first "pin(\"$pin\") \{" $text]
  if {$start < 0} {
    utl::error FLW 6 "the model has no pin $pin"
  }
  return [list $start [group_end $text $start]]
}

if {$mode eq "func"} {
  set channel [open $work_dir/${design}_${tag}_shift_arcs.tcl]
  set shift_arcs [lindex [read $channel] 2]
  close $channel
  set arcs [dict merge $arcs $shift_arcs]
  set channel [open $work_dir/${design}_${tag}_func.lib]
  set liberty [read $channel]
  close $channel

  # the arcs found here stand in place of any that the model gave the port
  dict for {port groups} $arcs {
    lassign [pin_group $liberty $port] start end
    set body [string range $liberty $start $end]
    while {[set at [string first "timing() \{" $body]] >= 0} {
      set body [string replace $body [string last \n $body $at] [group_end $body $at]]
    }
    set closing [string last \n $body]
    set body [string replace $body $closing $closing "\n[join $groups \n]\n"]
    set liberty [string replace $liberty $start $end $body]
  }
  foreach clock [dict keys [dict get $port_clocks shift]] {
    lassign [pin_group $liberty $clock] start end
    set body [string range $liberty $start $end]
    if {![string match "*clock : true;*" $body]} {
      regsub {direction : input;} $body "direction : input;\n      clock : true;" body
      set liberty [string replace $liberty $start $end $body]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  regsub {\n    area : [^;]*;} $liberty [format "\n    area : %.3f;" [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]] liberty
  set templates [format "  lu_table_template(port_transition) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"%s\");\n  }\n  lu_table_template(port_load) {\n    variable_1 : total_output_net_capacitance;\n    index_1(\"%s\");\n  }\n" \
    [join $transitions ,] [join $loads ,]]
  set at [string first "  cell (\"$design\")" $liberty]
  if {$at < 0} {
    utl::error FLW 7 "the model has no cell $design"
  }
  set liberty "[string range $liberty 0 [expr {$at - 1}]]$templates\n[string range $liberty $at end]"
  set channel [open $handoff_dir/${design}_$tag.lib w]
  puts -nonewline $channel $liberty
  close $channel
}
