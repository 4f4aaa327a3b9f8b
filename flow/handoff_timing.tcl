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

# Port arcs, each found from the slack of a path that starts or ends at the clock's port with
# no delay outside, so that clock latency, on-chip variation and the common clock path count
# as at sign-off. They stand in place of every port arc of write_timing_model, which leaves
# the derates out of its clock-to-output arcs and gives no arc to ports timed against the
# forwarded word clocks, which leave the block at output ports. The scan ports are taken from
# the shift mode. The uncertainty is the SoC's own and stays out. wresetn is asynchronous,
# and test_mode and scan_en are held in each mode, so they get no arc.
set port_clocks [dict create \
  func {servo_clk {servo_wedge_start servo_wedge_num[*] servo_sector_sync servo_read_gate}
        evt_clk {evt_ready evt_data[*] evt_valid}
        hclk {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
              ahb_hreadyout ahb_hrdata[*] ahb_hresp hresetn}} \
  shift {scan_clk {scan_in[*] scan_out[*]}}]
set transitions {5 10 20 40 80 160}
# the first index lies above the port nets' own wire, up to about 1.4 fF in the layouts
set loads {2 5 10 20 40 80}

set_clock_uncertainty 0 [all_clocks]
set falling_pins {}
foreach pin [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins] {
  dict set falling_pins [get_full_name $pin] 1
}

# The constraints bound the release of hresetn without clock latency, which no arc can carry.
# Its arc is the recovery check against hclk with the latency, as write_timing_model gave it.
if {$mode eq "func"} {
  unset_path_exceptions -setup -from [get_ports hresetn]
}

proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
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

proc table {name template values rows columns} {
  if {[llength $values] != $rows * $columns} {
    utl::error FLW 3 "$name has [llength $values] values where the sweep gives [expr {$rows * $columns}]"
  }
  set lines {}
  for {set at 0} {$at < [llength $values]} {incr at $columns} {
    lappend lines [join [lmap value [lrange $values $at [expr {$at + $columns - 1}]] {format %.2f $value}] ,]
  }
  format "%s(%s) {\n          values(\"%s\");\n        }" $name $template [join $lines "\", \\\n                 \""]
}

set port_edges {}
set arcs {}
dict for {clock patterns} [dict get $port_clocks $mode] {
  set period [get_property [get_clocks $clock] period]
  set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
  # every listed port loses the arcs of write_timing_model, and one that no path reaches has none
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
    dict lappend arcs [get_full_name $port]
  }

  # A clock that enters at an input port, unlike a forwarded one, arrives with the SoC's slew,
  # so its setup, hold and delay tables take the clock transition as their first index. The
  # output transition depends on the load alone.
  set source [get_property [get_clocks $clock] sources]
  if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
    set clock_port [get_ports [get_full_name $source]]
    set clock_transitions $transitions
    set prefix clock_
  } else {
    set clock_transitions {{}}
    set prefix ""
  }

  # Setup and hold against the clock port, by the slew at the data port. Data leaves the SoC
  # on the rising edge at 0, and a falling-edge register captures it half a period later.
  if {[llength $inputs] > 0} {
    set_input_delay -clock $clock 0 $inputs
    array unset checks
    foreach clock_transition $clock_transitions {
      if {$clock_transition ne ""} {
        set_input_transition $clock_transition $clock_port
      }
      foreach transition $transitions {
        set_input_transition $transition $inputs
        foreach port $inputs {
          set name [get_full_name $port]
          foreach edge {rise fall} {
            set path [worst_path -${edge}_from $port -path_delay max]
            if {$path ne ""} {
              set capture [expr {[register_edge [get_property $path endpoint_clock_pin] $name] eq "falling" ? $fall : $period}]
              lappend checks($name,setup,$edge) [expr {$capture - [get_property $path slack]}]
            }
            set path [worst_path -${edge}_from $port -path_delay min]
            if {$path ne ""} {
              set capture [expr {[register_edge [get_property $path endpoint_clock_pin] $name] eq "falling" ? $fall : $period}]
              lappend checks($name,hold,$edge) [expr {$period - $capture - [get_property $path slack]}]
            }
          }
        }
      }
    }
    foreach port [lmap port $inputs {get_full_name $port}] {
      foreach check {setup hold} {
        set tables {}
        foreach edge {rise fall} {
          if {[info exists checks($port,$check,$edge)]} {
            lappend tables [table ${edge}_constraint ${prefix}port_transition $checks($port,$check,$edge) \
              [llength $clock_transitions] [llength $transitions]]
          }
        }
        if {[llength $tables] > 0} {
          dict lappend arcs $port [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : %s_%s;\n        %s\n      }" \
            $clock $check [dict get $port_edges $port] [join $tables "\n        "]]
        }
      }
    }
  }

  # Clock to output, late and early, by the load at the port. The SoC captures on the rising
  # edge, and a falling-edge register launches half a period after it.
  if {[llength $outputs] > 0} {
    set_output_delay -clock $clock 0 $outputs
    array unset delays

    # The SoC adds the pin's capacitance, which is the block's own load on the port net, to
    # the load that it looks up, so each load index counts it and the port gets the rest.
    set_load 0 $outputs
    set own_loads {}
    foreach port $outputs {
      set own_load [get_property [get_nets -of_objects $port] capacitance]
      if {$own_load >= [lindex $loads 0]} {
        utl::error FLW 8 "[get_full_name $port] has $own_load fF of its own, over the first load index"
      }
      dict set own_loads [get_full_name $port] $own_load
    }
    foreach clock_transition $clock_transitions {
      if {$clock_transition ne ""} {
        set_input_transition $clock_transition $clock_port
      }
      foreach load $loads {
        foreach port $outputs {
          set_load [expr {$load - [dict get $own_loads [get_full_name $port]]}] $port
        }
        foreach port $outputs {
          set name [get_full_name $port]
          foreach edge {rise fall} {
            set path [worst_path -${edge}_to $port -path_delay max]
            if {$path ne ""} {
              set launch [expr {[register_edge [get_property $path startpoint] $name] eq "falling" ? $fall : 0.0}]
              lappend delays($name,late,$edge) [expr {$period - [get_property $path slack] - $launch}]
              if {$clock_transition eq [lindex $clock_transitions 0]} {
                lappend delays($name,late,${edge}_slew) [get_property $port slew_max_$edge]
              }
            }
            set path [worst_path -${edge}_to $port -path_delay min]
            if {$path ne ""} {
              set launch [expr {[register_edge [get_property $path startpoint] $name] eq "falling" ? $fall : 0.0}]
              lappend delays($name,early,$edge) [expr {[get_property $path slack] - $launch}]
              if {$clock_transition eq [lindex $clock_transitions 0]} {
                lappend delays($name,early,${edge}_slew) [get_property $port slew_min_$edge]
              }
            }
          }
        }
      }
    }
    # the early times go into a group with an sdf_cond, as write_timing_model writes them
    foreach port [lmap port $outputs {get_full_name $port}] {
      foreach side {late early} condition [list "" "\n        sdf_cond : \"1'b1\";"] {
        set tables {}
        foreach edge {rise fall} {
          if {[info exists delays($port,$side,$edge)]} {
            lappend tables [table cell_$edge ${prefix}port_load $delays($port,$side,$edge) \
                [llength $clock_transitions] [llength $loads]] \
              [table ${edge}_transition port_load $delays($port,$side,${edge}_slew) 1 [llength $loads]]
          }
        }
        if {[llength $tables] > 0} {
          dict lappend arcs $port [format "      timing() {\n        related_pin : \"%s\";\n        timing_type : %s_edge;%s\n        %s\n      }" \
            $clock [dict get $port_edges $port] $condition [join $tables "\n        "]]
        }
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
    set body [string replace $body $closing $closing [join [concat {{}} $groups {{}}] \n]]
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

  # the templates of the replaced arcs go, and those of the arcs found here come in
  foreach {definition name} [regexp -all -inline {\n  lu_table_template\((\w+)\) \{[^\}]*\}} $liberty] {
    if {[regexp -all "\\($name\\)" $liberty] == 1} {
      set liberty [string map [list $definition ""] $liberty]
    }
  }
  set templates ""
  foreach {name variables indices} [list \
      port_transition constrained_pin_transition [list $transitions] \
      port_load total_output_net_capacitance [list $loads] \
      clock_port_transition {related_pin_transition constrained_pin_transition} [list $transitions $transitions] \
      clock_port_load {input_net_transition total_output_net_capacitance} [list $transitions $loads]] {
    append templates "  lu_table_template($name) \{\n"
    foreach variable $variables number {1 2} {
      if {$variable ne ""} {
        append templates "    variable_$number : $variable;\n"
      }
    }
    foreach index $indices number {1 2} {
      if {$index ne ""} {
        append templates "    index_${number}(\"[join $index ,]\");\n"
      }
    }
    append templates "  \}\n"
  }
  set at [string first "  cell (\"$design\")" $liberty]
  if {$at < 0} {
    utl::error FLW 7 "the model has no cell $design"
  }
  set liberty "[string range $liberty 0 [expr {$at - 1}]]$templates\n[string range $liberty $at end]"
  set channel [open $handoff_dir/${design}_$tag.lib w]
  puts -nonewline $channel $liberty
  close $channel
}
