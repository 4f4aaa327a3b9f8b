set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "views"}]
set model [expr {[info exists ::env(ADC_MODEL)] ? $::env(ADC_MODEL) : "models/turda_adc.sv"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]

set width_um 30.0
set height_um 48.0
set supply_ma 10.0
set config_cap_ff 2.0
set corners {ss SS tt TT ff FF}
set early_ps 40
set late_ps 160

set failures 0

proc check {condition text} {
  set ok [uplevel 1 [list expr $condition]]
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
  return $ok
}

proc near {a b {tolerance 0.001}} { expr {abs($a - $b) <= $tolerance * max(1.0, abs($b))} }

proc on_track {value offset pitch} {
  set steps [expr {($value - $offset) / $pitch}]
  expr {abs($steps - round($steps)) < 1e-6}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}
}

proc bloat {box by} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

proc layer_of {boxes layer} {
  expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc liberty_value {text key} {
  if {[regexp "\\m$key\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $text -> value]} { return [string trim $value] }
  return ""
}

proc liberty_units {text} {
  set units {}
  foreach key {time_unit voltage_unit current_unit leakage_power_unit pulling_resistance_unit} {
    dict set units $key [string tolower [liberty_value $text $key]]
  }
  regexp {capacitive_load_unit\s*\(\s*([^)]*)\)} $text -> load
  dict set units capacitive_load_unit [string tolower [string map {" " ""} $load]]
  return $units
}

proc conditions {text} {
  set name [liberty_value $text default_operating_conditions]
  if {![regexp "operating_conditions\\s*\\(\\s*\"?$name\"?\\s*\\)\\s*\\{(\[^\}\]*)\\}" $text -> body]} {
    return [list $name "" ""]
  }
  list $name [liberty_value $body voltage] [liberty_value $body temperature]
}

proc model_ports {path} {
  set text [regsub -all {//[^\n]*} [read_text $path] ""]
  set text [regsub -all {/\*.*?\*/} $text ""]
  if {![regexp {\mmodule\s+turda_adc\s*\(([^)]*)\)\s*;} $text -> header]} {
    error "$path has no ANSI header for module turda_adc"
  }
  set ports {}
  set direction ""
  foreach item [split $header ,] {
    set item [string trim $item]
    regexp {^(input|output|inout)\s+(.*)$} $item -> direction item
    if {$direction eq ""} { error "$path: no direction for '$item'" }
    set item [regsub {^(wire|logic|reg|tri|wand|wor|var)\s+} $item ""]
    set item [regsub {^(wire|logic|reg)\s+} $item ""]
    set item [regsub {^signed\s+} $item ""]
    if {[regexp {^\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(\w+)$} $item -> high low name]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    } elseif {[regexp {^(\w+)$} $item -> name]} {
      dict set ports $name $direction
    } else {
      error "$path: can't read the port '$item'"
    }
  }
  return $ports
}

proc harness {pins path} {
  set widths {}
  foreach {name direction} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set widths $base [expr {max($bit + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
      dict set kinds $base $direction
    } else {
      dict set widths $name 0
      dict set kinds $name $direction
    }
  }
  set lines [list "module views_harness ([join [dict keys $widths] {, }]);"]
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  [dict get $kinds $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
  lappend lines "  turda_adc u_adc ([join $connections {, }]);" "endmodule"
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

proc main {} {
  global views model platform here width_um height_um supply_ma config_cap_ff corners early_ps late_ps

  # abstract
  set lef $views/turda_adc.lef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $lef
  set tech [ord::get_db_tech]
  set dbu [expr {double([$tech getDbUnitsPerMicron])}]
  set master ""
  foreach library [[ord::get_db] getLibs] {
    if {[set found [$library findMaster turda_adc]] ne "NULL"} { set master $found }
  }
  if {![check {$master ne ""} "$lef defines MACRO turda_adc"]} return
  check {[$master getType] eq "BLOCK"} "class is BLOCK ([$master getType])"
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  check {[near $width $width_um] && [near $height $height_um]} "size is $width_um x $height_um um ($width x $height)"
  lassign [$master getOrigin] origin_x origin_y
  check {$origin_x == 0 && $origin_y == 0} "origin is 0 0"

  # routing grid of the platform
  set tracks [read_text $platform/openRoad/make_tracks.tcl]
  foreach layer {M4 M5 M6} {
    regexp "make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)" $tracks -> x_offset x_pitch y_offset y_pitch
    dict set grid $layer [list $x_offset $x_pitch $y_offset $y_pitch]
  }
  lassign [dict get $grid M4] - - m4_offset m4_pitch
  lassign [dict get $grid M5] m5_offset m5_pitch
  lassign [dict get $grid M6] - - m6_offset m6_pitch
  set m4_width [expr {[[$tech findLayer M4] getWidth] / $dbu}]

  # shapes
  set pins {}
  set uses {}
  set shapes {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    dict set uses $name [$term getSigType]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
    if {[$term getSigType] ni {POWER GROUND}} { lappend pins $name $direction }
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes $name [list [[$box getTechLayer] getName] \
          [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]]
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  foreach {name -} $pins {
    if {![dict exists $shapes $name]} { dict set shapes $name {} }
  }
  dict for {name list} $shapes {
    foreach shape $list {
      lassign [lindex $shape 1] x0 y0 x1 y1
      if {$x0 < -1e-6 || $y0 < -1e-6 || $x1 > $width + 1e-6 || $y1 > $height + 1e-6} {
        check 0 "$name has a shape outside the macro"
      }
    }
  }

  # clock and data pins on the top edge
  set top {}
  set misplaced {}
  foreach {name direction} $pins {
    if {[dict get $uses $name] eq "ANALOG"} continue
    set list [dict get $shapes $name]
    lassign [lindex $list 0] layer box
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {[llength $list] != 1 || $layer ne "M4" || $y1 < $height - $m4_pitch - 1e-6 || ![on_track $y $m4_offset $m4_pitch]
        || ![on_track $x $m5_offset $m5_pitch] || ![near [expr {$y1 - $y0}] $m4_width]} {
      lappend misplaced [format "%s (%d shapes, %s, x %.3f, y %.3f)" $name [llength $list] $layer $x $y]
    }
    dict set top $name [list $x $box]
  }
  check {![llength $misplaced]} "clock and data pins are single M4 shapes at the top edge, on an M4 track and an M5 track [join $misplaced {, }]"
  check {[dict size $top] == 34} "34 clock and data pins on the top edge ([dict size $top])"
  set order [lsort -real -index 1 [lmap name [dict keys $top] { list $name [lindex [dict get $top $name] 0] }]]
  set reach 1
  set previous ""
  foreach entry $order {
    lassign $entry name x
    set box [lindex [dict get $top $name] 1]
    set column [list [expr {$x - 1.25 * $m5_pitch}] [lindex $box 1] [expr {$x + 1.25 * $m5_pitch}] $height]
    foreach obstruction [layer_of $obstructions M5] {
      if {[overlaps $column $obstruction]} { set reach 0; check 0 "$name: its M5 access column is obstructed" }
    }
    foreach obstruction [layer_of $obstructions M4] {
      if {[overlaps [bloat $box $m4_pitch] $obstruction]} { set reach 0; check 0 "$name: M4 obstruction within one pitch" }
    }
    if {$previous ne ""} {
      lassign $previous other other_x other_box
      if {$x - $other_x < 2.5 * $m5_pitch || [overlaps [bloat $box $m4_pitch] [bloat $other_box $m4_pitch]]} {
        set reach 0
        check 0 "$other and $name are too close ([expr {$x - $other_x}] um)"
      }
    }
    set previous [list $name $x $box]
  }
  check $reach "every top pin is reachable from above (M5 column and one M4 pitch clear)"

  # analog pins on the outer edges
  foreach name {rda_p rda_n rdb_p rdb_n vref} {
    if {![check {[dict exists $uses $name]} "$name is in the LEF"]} continue
    set outer 1
    foreach shape [dict get $shapes $name] {
      lassign [lindex $shape 1] x0 y0 x1 y1
      if {!($x0 == 0 || $y0 == 0) || $x1 >= $width - 1e-6 || $y1 >= $height - 1e-6} { set outer 0 }
    }
    check {[dict get $uses $name] eq "ANALOG" && [dict get $pins $name] eq "inout" && $outer} \
      "$name is USE ANALOG, INOUT, on the left or bottom edge"
  }

  # supply stripes on M6
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![check {[dict exists $uses $net] && [dict get $uses $net] eq $use} "$net is USE $use"]} continue
    set stripes [lsort -real -index 1 [lmap shape [dict get $shapes $net] { lindex $shape 1 }]]
    set ok [expr {[llength $stripes] >= 8}]
    set total 0.0
    set last ""
    foreach stripe $stripes {
      lassign $stripe x0 y0 x1 y1
      set wide [expr {$y1 - $y0}]
      set total [expr {$total + $wide}]
      if {$x1 - $x0 < 0.9 * $width || $wide < 0.288 - 1e-6 || ![on_track [expr {($y0 + $y1) / 2}] $m6_offset $m6_pitch]} { set ok 0 }
      if {$last ne "" && $y0 - $last > 3.0} { set ok 0 }
      set last $y1
    }
    foreach shape [dict get $shapes $net] {
      if {[lindex $shape 0] ne "M6"} { set ok 0 }
    }
    check $ok "$net: [llength $stripes] M6 stripes across the macro on the M6 pitch, at most 3 um apart"
    puts [format "      %s carries %.3g mA in %.3g um of stripe width (%.3g mA per um)" $net $supply_ma $total [expr {$supply_ma / $total}]]
  }

  # obstructions
  set layers [dict keys $obstructions]
  check {[lsort $layers] eq {M1 M2 M3 M4 M5 M6}} "obstructions on M1 to M6 and no other layer ($layers)"
  foreach layer {M1 M2 M3 M4 M5 M6} {
    if {![dict exists $obstructions $layer]} continue
    set rects [dict get $obstructions $layer]
    set xs [lsort -real -unique [concat 0 $width {*}[lmap r $rects { list [lindex $r 0] [lindex $r 2] }]]]
    set ys [lsort -real -unique [concat 0 $height {*}[lmap r $rects { list [lindex $r 1] [lindex $r 3] }]]]
    set open 0.0
    set stray 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        lassign $cell x0 y0 x1 y1
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} continue
        set covered 0
        foreach r $rects { if {[overlaps $cell $r]} { set covered 1; break } }
        if {$covered} continue
        set open [expr {$open + ($x1 - $x0) * ($y1 - $y0)}]
        set beside 0
        dict for {name entry} $top {
          if {$x0 >= [lindex $entry 0] - 0.25 && $x1 <= [lindex $entry 0] + 0.25} { set beside 1 }
        }
        if {$y0 < $height - 0.25 || !$beside} { set stray 1 }
      }
    }
    check {!$stray} [format "%s obstruction covers the macro but for the pin openings (%.3f um2 open)" $layer $open]
  }

  # liberty, one session a corner
  set tmp [exec mktemp -d]
  harness $pins $tmp/harness.v
  dict for {corner kit_corner} $corners {
    set lib $views/turda_adc_$corner.lib
    if {![check {[file exists $lib]} "$lib exists"]} continue
    set text [read_text $lib]
    set kit [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_*.lib] 0]
    set kit_text [read_text $kit]
    check {[liberty_units $text] eq [liberty_units $kit_text]} "$corner units match [file tail $kit] ([liberty_units $text])"
    lassign [conditions $text] name volts degrees
    lassign [conditions $kit_text] - kit_volts kit_degrees
    check {[regexp -nocase "(^|\[^a-z\])$kit_corner\(\[^a-z\]|$)" $name] && $volts ne "" && [near $volts $kit_volts] && [near $degrees $kit_degrees]} \
      "$corner operating conditions $name at $volts V, $degrees C (kit $kit_volts V, $kit_degrees C)"
    check {[near [liberty_value $text nom_voltage] $kit_volts] && [near [liberty_value $text nom_temperature] $kit_degrees]} \
      "$corner nominal voltage and temperature match the kit"
    set supplies {}
    foreach {- pg body} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text] {
      dict set supplies $pg [liberty_value $body pg_type]
    }
    check {$supplies eq {VDD primary_power VSS primary_ground}} "$corner pg_pins VDD and VSS ($supplies)"

    set ::env(VIEWS_LIB) $lib
    set ::env(VIEWS_NETLIST) $tmp/harness.v
    set log [exec sta -no_init -exit $here/corner.tcl 2>@1]
    set facts [lmap line [split $log \n] { if {![string match "fact *" $line]} continue; split [string range $line 5 end] \t }]
    set lib_pins {}
    set arcs {}
    set arrivals {}
    set slews {}
    set leakage ""
    set cells 0
    set area 0
    foreach fact $facts {
      switch [lindex $fact 0] {
        cells { set cells [lindex $fact 1] }
        area { set area [lindex $fact 1] }
        pin { dict set lib_pins [lindex $fact 1] [lrange $fact 2 end] }
        arc { lappend arcs [lrange $fact 1 end] }
        arrival { dict set arrivals [lindex $fact 1] [lindex $fact 2] [lindex $fact 3] }
        slew { dict set slews [lindex $fact 1] [lrange $fact 2 end] }
        leakage_w { set leakage [lindex $fact 1] }
      }
    }
    if {![check {$cells == 1} "$corner: the timer reads one cell turda_adc"]} {
      puts $log
      continue
    }

    check {[near $area [expr {$width * $height}]]} "$corner cell area $area um2 equals the LEF outline"

    # pins against the abstract
    set same 1
    foreach {name direction} $pins {
      if {![dict exists $lib_pins $name]} { set same 0; check 0 "$corner lacks the pin $name"; continue }
      set lib_direction [string map {bidirect inout} [lindex [dict get $lib_pins $name] 0]]
      if {$lib_direction ne $direction} { set same 0; check 0 "$name is $lib_direction in $corner and $direction in the LEF" }
    }
    foreach name [dict keys $lib_pins] {
      if {![dict exists $pins $name]} { set same 0; check 0 "$name is in $corner only" }
    }
    check $same "$corner pins and directions agree with the LEF"
    check {[lindex [dict get $lib_pins clk] 1] == 1 && [dict get $uses clk] eq "CLOCK"} "clk is a clock pin in $corner and the LEF"

    # early and late arcs
    set data [lmap {name -} $pins { if {![regexp {^[ab][01]\[} $name]} continue; set name }]
    set wanted [lsort [concat {*}[lmap name $data { lrepeat 2 [list clk $name "Reg Clk to Q"] }]]]
    check {[lsort $arcs] eq $wanted} "$corner has two rising-edge arcs from clk to each of the 24 data pins and no other arc ([llength $arcs])"
    set wrong {}
    foreach name $data {
      foreach side {min max} bound [list $early_ps $late_ps] {
        set value [expr {[dict exists $arrivals $name $side] ? [dict get $arrivals $name $side] : "none"}]
        if {$value eq "none" || ![near $value $bound]} { lappend wrong "$name $side $value ps" }
      }
      lassign [dict get $slews $name] low high
      if {$low < 5 || $high > 100} { lappend wrong "$name transition $low to $high ps" }
    }
    check {![llength $wrong]} "$corner data valid $early_ps ps (min) to $late_ps ps (max) after clk, transition 5 to 100 ps at 10 fF [join [lrange $wrong 0 3] {, }]"

    # configuration inputs
    set loads {}
    dict for {name facts} $lib_pins {
      if {$name ne "en" && ![string match {cfg\[*} $name]} continue
      if {![near [lindex $facts 2] $config_cap_ff]} { lappend loads "$name [lindex $facts 2] fF" }
    }
    check {![llength $loads]} "$corner en and cfg inputs are $config_cap_ff fF [join [lrange $loads 0 3] {, }]"

    # supply current
    set want [expr {$supply_ma * 1e-3 * $kit_volts}]
    set shown [expr {$leakage eq "" ? "none" : [format %.4g [expr {$leakage * 1e3}]]}]
    check {$leakage ne "" && [near $leakage $want]} "$corner supply power $shown mW as leakage, $supply_ma mA at $kit_volts V"
  }
  file delete -force $tmp

  # behavioural model
  if {[check {[file exists $model]} "$model exists"]} {
    set ports [model_ports $model]
    set same 1
    foreach {name direction} $pins {
      if {![dict exists $ports $name]} { set same 0; check 0 "the model lacks $name"; continue }
      if {[dict get $ports $name] ne $direction} { set same 0; check 0 "$name is [dict get $ports $name] in the model and $direction in the LEF" }
    }
    foreach name [dict keys $ports] {
      if {![dict exists $pins $name]} { set same 0; check 0 "$name is in the model only" }
    }
    check $same "model ports and directions agree with the LEF ([dict size $ports] bits)"
  }
}

if {[catch main message]} {
  check 0 "the check could not run: $message"
}
puts [expr {$failures ? "views check FAILED ($failures)" : "views check passed"}]
exit [expr {$failures ? 1 : 0}]
