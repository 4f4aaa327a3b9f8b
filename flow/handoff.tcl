source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

set handoff_dir [file normalize [setting_from_env DSC_HANDOFF_DIR $project_root/build/handoff]]
set work_dir $handoff_dir/work
file mkdir $work_dir

define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $pnr_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# layout
# The copy would keep the final stage's file time, older than the other views, so make
# would take it as out of date.
file copy -force $pnr_dir/6_final.gds $handoff_dir/$design.gds
file mtime $handoff_dir/$design.gds [clock seconds]

# netlists, logical and physical
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_masters [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v

# parasitics
# The kit has one set of extraction rules, so the three corners get the same extraction.
extract_parasitics -ext_model_file $rcx_rules
foreach tag {ss tt ff} {
  write_spef $handoff_dir/${design}_$tag.spef
}

# abstract
# The grid also marks the rail and strap ends on the outline as supply pins. Only the M8
# and M9 mesh is kept, since the SoC joins the block from above. This edits the database
# in memory only.
set mesh_layers {M8 M9}
proc inside {inner outer} {
  lassign $inner layer_a ax0 ay0 ax1 ay1
  lassign $outer layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $mesh_layers} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  if {[llength $shapes] == 0} {
    utl::error FLW 1 "[$bterm getName] has no shape on $mesh_layers"
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach shape $shapes {
    set covered 0
    foreach other $shapes {
      if {$other ne $shape && [inside $shape $other]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
}
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# The abstract blocks every layer that the layout uses, implants and the mesh included.
# Only the signal layers are kept as obstructions, so that the mesh stays reachable.
set signal_layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    lappend signal_layer_names [$layer getName]
  }
}
set channel [open $work_dir/abstract.lef]
set lines [split [read $channel] \n]
close $channel
# ADC analog pins
# The reader and reference pins of the ADC macro reach the outline but are no ports of the
# netlist, since the SoC's analog routing joins them in layout only. The abstract carries
# them as analog pins, so that this routing has a target.
set analog_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $adc_master} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "ANALOG"} {
      continue
    }
    lappend analog_pins "  PIN [$mterm getName]" "    DIRECTION INOUT ;" "    USE ANALOG ;"
    foreach mpin [$mterm getMPins] {
      lappend analog_pins "    PORT"
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        set units [$block getDbUnitsPerMicron]
        lappend analog_pins "      LAYER [[$box getTechLayer] getName] ;" \
          [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {[$rect xMin] / double($units)}] \
             [expr {[$rect yMin] / double($units)}] [expr {[$rect xMax] / double($units)}] \
             [expr {[$rect yMax] / double($units)}]]
      }
      lappend analog_pins "    END"
    }
    lappend analog_pins "  END [$mterm getName]"
  }
}
if {[llength $analog_pins] == 0} {
  utl::error FLW 3 "no analog pin found on $adc_master"
}

set kept {}
set section ""
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    lappend kept {*}$analog_pins
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set keep 1
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $signal_layer_names}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set channel [open $handoff_dir/$design.lef w]
puts -nonewline $channel [join $kept \n]
close $channel

# Constraints of both modes, read with every corner loaded so that the register that each
# port budget counts from lies near the mean clock arrival at all three.
read_spef $handoff_dir/${design}_ss.spef
set ::clock_tree_built 1

# The written constraints name the slow library in each set_driving_cell. That name is taken
# out so that the cell is found at any corner, as in the project's constraints.
proc write_mode_sdc {mode args} {
  global design handoff_dir work_dir
  write_sdc {*}$args -no_timestamp $work_dir/${mode}_written.sdc
  set channel [open $work_dir/${mode}_written.sdc]
  set text [read $channel]
  close $channel
  set text [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1}]
  set channel [open $handoff_dir/${design}_$mode.sdc w]
  puts $channel "set_units -time ps -capacitance fF"
  puts -nonewline $channel $text
  close $channel

  # The models are written without the port drive, since write_timing_model would add it
  # to every arc. They take no port delay either, so those lines go too.
  set model {}
  foreach line [split $text \n] {
    if {[regexp {^(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
      if {[string index $line end] eq "\\"} {
        utl::error FLW 2 "$mode: a port command runs over several lines: $line"
      }
      continue
    }
    lappend model $line
  }
  set channel [open $work_dir/${mode}_model.sdc w]
  puts $channel [join $model \n]
  close $channel
}

foreach sdc $sdc_files {
  read_sdc $sdc
}
write_mode_sdc func

# making the shift mode drops the functional constraints, which are written by now
foreach sdc $shift_sdc_files {
  read_sdc -mode shift $sdc
}
write_mode_sdc shift -mode shift
