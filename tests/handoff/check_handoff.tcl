source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
sta::suppress_msg 9716 9719

set handoff_dir [file normalize [setting_from_env DSC_HANDOFF_DIR $project_root/build/handoff]]

# The clock of each port in the timing models, first match wins. Data inputs have setup and
# hold, outputs a clock-to-output arc, and the fabric reset a check against hclk. The word reset
# is asynchronous, and the test pins are static in each mode, so they have no arc.
set port_clocks {
  servo_clk servo_clk clock
  evt_clk evt_clk clock
  hclk hclk clock
  scan_clk scan_clk clock
  servo_* servo_clk data
  evt_* evt_clk data
  ahb_* hclk data
  hresetn hclk reset
  scan_in* scan_clk data
  scan_out* scan_clk data
  wresetn {} none
  test_mode {} none
  scan_en {} none
}

set failures 0
proc check {condition text} {
  set ok [uplevel 1 [list expr $condition]]
  puts [expr {$ok ? "ok    $text" : "FAIL  $text"}]
  if {!$ok} {
    incr ::failures
  }
  return $ok
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# port bits and directions from the module header of a netlist
proc netlist_ports {path} {
  set ports {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

proc port_clock {port} {
  foreach {pattern clock kind} $::port_clocks {
    if {[string match $pattern $port]} {
      return [list $clock $kind]
    }
  }
  return [list {} unplanned]
}

# index of the brace that closes the group opened after start
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return $index
        }
      }
    }
  }
  error "unbalanced group at $start"
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc main {} {
  global handoff_dir design pin_groups pin_layer_horizontal pin_layer_vertical
  global tech_lef cell_lefs top_signal_layer adc_origin adc_size

  set views {}
  foreach suffix {.gds .lef .v _physical.v _func.sdc _shift.sdc _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef} {
    set path $handoff_dir/$design$suffix
    dict set views $suffix $path
    check {[file isfile $path] && [file size $path] > 0} "[file tail $path] is there"
  }

  # netlists
  set ports [netlist_ports [dict get $views .v]]
  set physical_ports [netlist_ports [dict get $views _physical.v]]
  if {![check {[dict size $ports] > 0} "the netlist has [dict size $ports] port bits"]} {
    return
  }
  set supplies {}
  dict for {port direction} $physical_ports {
    if {![dict exists $ports $port]} {
      dict set supplies $port $direction
    } elseif {[dict get $ports $port] ne $direction} {
      check 0 "$port is [dict get $ports $port] in the netlist and $direction in the physical netlist"
    }
  }
  check {[dict size $physical_ports] == [dict size $ports] + 2 && [lsort [dict keys $supplies]] eq {VDD VSS}} \
    "the physical netlist adds the supply ports [dict keys $supplies] to the netlist's"
  set netlist_text [read_text [dict get $views .v]]

  # physical cells and supplies in the physical netlist only
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict set physical_masters [$master getName] 1
      }
    }
  }
  foreach suffix {.v _physical.v} {
    set text [expr {$suffix eq ".v" ? $netlist_text : [read_text [dict get $views $suffix]]}]
    set count 0
    foreach {-> master} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(} $text] {
      if {[dict exists $physical_masters $master]} {
        incr count
      }
    }
    dict set physical_counts $suffix $count
    dict set supply_counts $suffix [regexp -all {\.VDD\(VDD\)} $text]
  }
  check {[dict get $physical_counts .v] == 0 && [dict get $supply_counts .v] == 0} \
    "the netlist has no fill, tap or decap cell and no supply connection"
  check {[dict get $physical_counts _physical.v] > 0 && [dict get $supply_counts _physical.v] > 0} \
    "the physical netlist has [dict get $physical_counts _physical.v] fill, tap and decap cells and [dict get $supply_counts _physical.v] VDD connections"

  # abstract
  read_lef [dict get $views .lef]
  set tech [ord::get_db_tech]
  set ::dbu [$tech getDbUnitsPerMicron]
  set master NULL
  foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findMaster $design]] ne "NULL"} {
      set master $found
    }
  }
  if {![check {$master ne "NULL"} "the LEF has MACRO $design"]} {
    return
  }
  check {[$master getType] eq "BLOCK"} "CLASS [$master getType]"
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  lassign $::die_area die_x0 die_y0 die_x1 die_y1
  set frozen_width [expr {$die_x1 - $die_x0}]
  set frozen_height [expr {$die_y1 - $die_y0}]
  check {abs($width - $frozen_width) < 0.0005 && abs($height - $frozen_height) < 0.0005} \
    [format "outline %.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
  lassign [$master getOrigin] origin_x origin_y
  check {$origin_x == 0 && $origin_y == 0} "origin $origin_x $origin_y"

  # every port on its planned edge and layer
  lassign $adc_origin adc_x adc_y
  lassign $adc_size adc_width adc_height
  set edge_rules [dict create \
    left [list $pin_layer_horizontal {$x0 == 0 && $y0 >= $adc_y + $adc_height}] \
    right [list $pin_layer_horizontal {$x1 == $width}] \
    top [list $pin_layer_vertical {$y1 == $height}] \
    bottom [list $pin_layer_vertical {$y0 == 0 && $x0 >= $adc_x + $adc_width}]]
  set misplaced 0
  dict for {port direction} $ports {
    set side ""
    foreach {group group_side patterns share} $pin_groups {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $port]} {
          set side $group_side
          set port_group $group
        }
      }
    }
    set mterm [$master findMTerm $port]
    if {$side eq "" || $mterm eq "NULL"} {
      check 0 "$port: [expr {$side eq "" ? "in no group of the pin plan" : "no LEF pin"}]"
      incr misplaced
      continue
    }
    if {[string tolower [$mterm getIoType]] ne $direction || [$mterm getSigType] ne "SIGNAL"} {
      check 0 "$port: LEF pin is [$mterm getIoType] [$mterm getSigType], netlist port is $direction"
      incr misplaced
    }
    lassign [dict get $edge_rules $side] layer rule
    set boxes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr boxes
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        set box_layer [[$box getTechLayer] getName]
        if {$box_layer ne $layer || ![expr $rule] || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
          check 0 [format "%s (%s, %s edge on %s): shape on %s at (%.3f %.3f) (%.3f %.3f)" \
            $port $port_group $side $layer $box_layer $x0 $y0 $x1 $y1]
          incr misplaced
        }
      }
    }
    if {$boxes == 0} {
      check 0 "$port: LEF pin without a shape"
      incr misplaced
    }
  }
  check {$misplaced == 0} "every netlist port is a LEF pin on its planned edge and layer ([dict size $ports] bits)"
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] eq "SIGNAL" && ![dict exists $ports $name]} {
      check 0 "LEF pin $name is no netlist port"
    }
  }

  # ADC analog pins on the outline
  foreach name {rda_p rda_n rdb_p rdb_n vref} {
    set mterm [$master findMTerm $name]
    set on_edge 0
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box xMin] == 0 || [$box yMin] == 0} {
            set on_edge 1
          }
        }
      }
    }
    check {$mterm ne "NULL" && [$mterm getSigType] eq "ANALOG" && $on_edge} \
      "the LEF has the ADC's analog pin $name on the outline"
  }

  # supply pins on the mesh
  foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {![check {$mterm ne "NULL"} "the LEF has the supply pin $name"]} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    check {[$mterm getSigType] eq $use && [lsort [dict keys $layers]] eq {M8 M9}} \
      "$name is $use with shapes on [lsort [dict keys $layers]] ([join [lmap {layer count} $layers {string cat $count " on " $layer}] {, }]), the M8 and M9 mesh"
  }

  # obstructions over the whole outline on the signal layers, none above
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set covered {}
  set above {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above [$layer getName]
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      dict set covered [$layer getName] 1
    }
  }
  set signal_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      lappend signal_layers [$layer getName]
    }
  }
  set open_layers {}
  foreach layer $signal_layers {
    if {![dict exists $covered $layer]} {
      lappend open_layers $layer
    }
  }
  check {[llength $open_layers] == 0} "obstructions cover the outline on [join $signal_layers {, }][expr {[llength $open_layers] ? ", not on [join $open_layers {, }]" : ""}]"
  check {[llength $above] == 0} "no obstruction above $top_signal_layer[expr {[llength $above] ? " ([lsort -unique $above])" : ""}]"

  # timing models, each of its own corner
  set slowest {}
  foreach tag {ss tt ff} corner {SS TT FF} {
    set path [dict get $views _$tag.lib]
    set text [read_text $path]
    set cell_library [read_text [lsearch -inline [corner_libs $corner] *SEQ_RVT*]]
    foreach key {nom_voltage nom_temperature} {
      regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> model_value
      regexp "$key\\s*:\\s*(\[-0-9.\]+)" $cell_library -> cell_value
      check {[info exists model_value] && [info exists cell_value] && $model_value == $cell_value} \
        "$tag model $key [expr {[info exists model_value] ? $model_value : "missing"}], as the $corner cells"
      unset -nocomplain model_value cell_value
    }
    set delays {}
    foreach {-> values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\) \{\s*values\(([^)]*)\)} $text] {
      lappend delays {*}[regexp -all -inline {[-0-9.]+} $values]
    }
    lappend slowest [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : 0}]
    if {[catch {read_liberty $path} message]} {
      check 0 "$tag model does not load: $message"
      continue
    }
    if {![check {![catch {get_lib_cells ${design}_$tag/$design} cell] && [llength $cell] == 1} \
        "$tag model has the cell ${design}_$tag/$design"]} {
      continue
    }
    set pins {}
    foreach pin [get_lib_pins ${design}_$tag/$design/*] {
      if {![$pin is_bus]} {
        dict set pins [get_name $pin] $pin
      }
    }
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      dict lappend arcs [get_name [$arc_set to]] [list [get_name [$arc_set from]] [$arc_set role]]
    }
    set wrong 0
    dict for {port direction} $ports {
      lassign [port_clock $port] clock kind
      set found [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : {}}]
      set roles [lsort -unique [lmap arc $found {lindex $arc 1}]]
      set sources [lsort -unique [lmap arc $found {lindex $arc 0}]]
      set problem ""
      if {$kind eq "unplanned"} {
        set problem "no clock is planned for it"
      } elseif {![dict exists $pins $port]} {
        set problem "no pin"
      } elseif {[get_property [dict get $pins $port] direction] ne $direction} {
        set problem "pin is [get_property [dict get $pins $port] direction]"
      } elseif {$kind eq "clock"} {
        if {![get_property [dict get $pins $port] is_clock]} {
          set problem "not a clock pin"
        }
      } elseif {$kind eq "none"} {
        if {[llength $found]} {
          set problem "arcs $found, none planned"
        }
      } elseif {[llength $found] == 0 && $direction eq "input" && [string first "($port)" $netlist_text] < 0} {
        puts "note  $tag $port has no arc and is read by no cell of the netlist"
      } elseif {$sources ne [list $clock]} {
        set problem "arcs from [expr {[llength $sources] ? $sources : "nothing"}], planned from $clock"
      } elseif {$kind eq "reset" && [llength $found] == 0} {
        set problem "no arc from $clock"
      } elseif {$kind eq "data" && $direction eq "output" && "Reg Clk to Q" ni $roles} {
        set problem "roles $roles from $clock, no clock-to-output"
      } elseif {$kind eq "data" && $direction eq "input" && ("setup" ni $roles || "hold" ni $roles)} {
        set problem "roles $roles from $clock, not setup and hold"
      }
      if {$problem ne ""} {
        check 0 "$tag $port: $problem"
        incr wrong
      }
    }
    foreach pin [dict keys $pins] {
      if {![dict exists $ports $pin]} {
        check 0 "$tag model pin $pin is no netlist port"
        incr wrong
      }
    }
    check {$wrong == 0} "$tag model has every port with arcs to its clock ([dict size $pins] pins, [llength [$cell timing_arc_sets]] arc sets)"

    # The hand-off writes every port arc from the layout's own timing, on templates of its own.
    # A table on any other template comes from write_timing_model, whose clock-to-output arcs
    # leave out the derates.
    set foreign {}
    dict for {port direction} $ports {
      set start [string first "pin(\"$port\") \{" $text]
      if {[lindex [port_clock $port] 1] ni {data reset} || $start < 0} {
        continue
      }
      foreach {-> template} [regexp -all -inline {\w+\((\w+)\) \{\s*values} [string range $text $start [group_end $text $start]]] {
        if {$template ni {port_transition port_load clock_port_transition clock_port_load}} {
          dict set foreign $port 1
        }
      }
    }
    check {[dict size $foreign] == 0} \
      "$tag model has every port arc from the layout's timing[expr {[dict size $foreign] ? ", except on [dict size $foreign] ports ([lrange [dict keys $foreign] 0 3] ...)" : ""}]"
  }
  lassign $slowest ss tt ff
  check {$ss > $tt && $tt > $ff && $ff > 0} "the longest output delay falls from ss to ff ([join $slowest {, }] ps)"
}

if {[catch main message]} {
  check 0 "the check could not run: $message"
}
puts [expr {$failures ? "hand-off check FAILED ($failures)" : "hand-off check passed"}]
exit [expr {$failures ? 1 : 0}]
