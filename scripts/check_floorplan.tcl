source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set design_file [setting_from_env DSC_CHECK_DESIGN $pnr_dir/3_place.odb]
set global_def [setting_from_env DSC_CHECK_GLOBAL_DEF $pnr_dir/3_1_global_place.def]

set failures 0
proc result {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc on_grid {value grid} {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc clean_name {name} {
  return [string map {\\ {}} $name]
}

foreach file [list $design_file $global_def] {
  if {![file readable $file]} {
    puts "FAIL input: $file cannot be read"
    exit 1
  }
}

# a placed or routed layout, as a database or as DEF
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  foreach lef [list $tech_lef {*}$cell_lefs $sram_lef $adc_lef] {
    read_lef $lef
  }
  read_def $design_file
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# frozen outline
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_box [box_microns [$block getCoreArea]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set ratio [expr {$die_width / $die_height}]
set frozen 1
foreach actual [concat $die_x0 $die_y0 $die_x1 $die_y1 $core_box] planned [concat $die_area $core_area] {
  if {abs($actual - $planned) > 0.5 / $dbu} {
    set frozen 0
  }
}
result [expr {$frozen && abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] outline \
  [format "die %.3f x %.3f um, %.3f wide, core (%.3f %.3f) (%.3f %.3f), frozen die %s, core %s" \
    $die_width $die_height $ratio {*}$core_box $die_area $core_area]

# utilization at global placement, from the components of that stage's DEF
# Fill and decap cells are left out, as sign-off counts them.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set channel [open $global_def]
set global_text [read $channel]
close $channel
set used_area 0.0
set in_components 0
foreach line [split $global_text \n] {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      result 0 utilization "unknown master $master_name in $global_def"
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$used_area / $core_size}]
set layout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set layout_area [expr {$layout_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set in_band [expr {abs($utilization - $utilization_target) <= $utilization_tolerance + 1e-9}]
set utilization_text [format "%.2f%% at global placement, target %.1f +/- %.1f%%, %.2f%% in this layout" \
  [expr {100 * $utilization}] [expr {100 * $utilization_target}] \
  [expr {100 * $utilization_tolerance}] [expr {100 * $layout_area / $core_size}]]
if {[info exists reference_utilization]} {
  lassign $reference_utilization reference_name reference_value
  append utilization_text [format ", %s placed at %.2f%%" $reference_name [expr {100 * $reference_value}]]
}
result [expr {$used_area > 0 && $in_band}] utilization $utilization_text

# macros
set adc_list {}
set sram_list {}
set cell_list {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $adc_master} {
    lappend adc_list $inst
  } elseif {$master_name eq $sram_master} {
    lappend sram_list $inst
  } elseif {![[$inst getMaster] isBlock]} {
    lappend cell_list $inst
  }
}

result [expr {[llength $adc_list] == 1}] adc_count "[llength $adc_list] instance(s) of $adc_master"
set adc_keepout {}
foreach adc $adc_list {
  set box [box_microns [$adc getBBox]]
  lassign $box x0 y0 x1 y1
  lassign $adc_size adc_width adc_height
  set ok [expr {abs($x0 - $die_x0) < 1e-6 && abs($y0 - $die_y0) < 1e-6 && [$adc getOrient] eq "R0"
    && abs($x1 - $x0 - $adc_width) < 1e-6 && abs($y1 - $y0 - $adc_height) < 1e-6}]
  result $ok adc_position [format "%s at (%.3f %.3f) (%.3f %.3f) %s" [clean_name [$adc getName]] \
    $x0 $y0 $x1 $y1 [$adc getOrient]]
  set adc_keepout [list $x0 $y0 [expr {$x1 + $adc_halo}] [expr {$y1 + $adc_halo}]]
}

set expected_srams [expr {[dict size $sram_groups] * $sram_columns}]
result [expr {[llength $sram_list] == $expected_srams}] sram_count \
  "[llength $sram_list] of $expected_srams instances of $sram_master"

set row_bottoms {}
foreach {group prefix} $sram_groups {
  set members {}
  foreach inst $sram_list {
    if {[regexp {^(\w+)\[(\d+)\]} [clean_name [$inst getName]] -> generate_block column]
        && $generate_block eq $prefix} {
      lappend members [list $column $inst]
    }
  }
  set members [lsort -integer -index 0 $members]
  set problems {}
  set ys {}
  set orientations {}
  set previous_right {}
  foreach member $members {
    lassign $member column inst
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend ys $y0
    if {$sram_pairs} {
      # the left memory of a pair mirrored about its vertical axis, its pins facing the
      # right one's across a shared channel; pairs back to back
      set expected [expr {$column % 2 ? "R0" : "MY"}]
      set channel_width [expr {$column % 2 ? $sram_pair_channel : $sram_pair_gap}]
      set low 0.8
      set high [expr {$column % 2 ? 1.2 : 2.0}]
    } else {
      set expected $sram_orientation
      set channel_width $sram_channel
      set low 0.8
      set high 1.2
    }
    if {[$inst getOrient] ne $expected} {
      lappend problems "column $column turned [$inst getOrient], not $expected"
    }
    if {![on_grid $x0 $macro_grid_x] || ![on_grid $y0 $macro_grid_y]} {
      lappend problems "column $column off the macro grid at ($x0 $y0)"
    }
    if {$previous_right ne ""} {
      set gap [expr {$x0 - $previous_right}]
      if {$gap < $low * $channel_width || $gap > $high * $channel_width} {
        lappend problems [format "room left of column %d is %.3f um, planned %.3f" $column $gap $channel_width]
      }
    }
    lappend orientations [$inst getOrient]
    set previous_right $x1
  }
  if {[llength $members] != $sram_columns} {
    lappend problems "[llength $members] columns"
  }
  if {[llength [lsort -unique -real $ys]] > 1} {
    lappend problems "columns not in one row"
  }
  if {$previous_right ne "" && $die_x1 - $previous_right > $macro_grid_x + 1e-6} {
    lappend problems [format "row ends %.3f um short of the right edge" [expr {$die_x1 - $previous_right}]]
  }
  if {[llength $problems] == 0} {
    result 1 sram_$group [format "%d columns in a row at y %.3f, index order left to right, %s" \
      [llength $members] [lindex $ys 0] $orientations]
  } else {
    result 0 sram_$group [join $problems ", "]
  }
  lappend row_bottoms [lindex $ys 0]
}
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set rows_ordered [expr {[llength $row_bottoms] == 2 && [lindex $row_bottoms 0] < [lindex $row_bottoms 1]}]
lassign [dict keys $sram_groups] lower_group upper_group
if {$sram_rows_at eq "top"} {
  set edge_gap [expr {$die_y1 - [lindex $row_bottoms end] - $sram_height}]
  set edge "top edge"
} else {
  set edge_gap [expr {[lindex $row_bottoms 0] - [lindex $core_box 1]}]
  set edge "bottom of the core"
}
result [expr {$rows_ordered && $edge_gap >= 0 && $edge_gap <= $macro_grid_y + $row_height}] sram_rows \
  [format "%s row below the %s row, %.3f um from the %s" $lower_group $upper_group $edge_gap $edge]
set sram_top [expr {[lindex $row_bottoms end] + $sram_height}]

# M5 straps: at least three of each supply across every SRAM, and none in a channel that
# two memories share
set strap_layer [$tech findLayer M5]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $strap_layer} {
        lappend straps [list $net {*}[box_microns $shape]]
      }
    }
  }
}
set thin {}
set fewest {}
set shared_channels {}
foreach inst $sram_list {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach net {VDD VSS} {
    set count 0
    foreach strap $straps {
      lassign $strap strap_net sx0 sy0 sx1 sy1
      if {$strap_net eq $net && $sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 + 1.0 && $sy1 >= $y1 - 1.0} {
        incr count
      }
    }
    if {$fewest eq "" || $count < $fewest} {
      set fewest $count
    }
    if {$count < 3} {
      lappend thin "[clean_name [$inst getName]] $net $count"
    }
  }
  if {[$inst getOrient] eq "MY"} {
    foreach other $sram_list {
      lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
      if {[$other getOrient] eq "R0" && abs($oy0 - $y0) < 1e-6 && $ox0 > $x1 && $ox0 - $x1 < 2 * $sram_pair_channel} {
        lappend shared_channels [list $x1 $y0 $ox0 $y1]
      }
    }
  }
}
set in_channels 0
foreach strap $straps {
  lassign $strap strap_net sx0 sy0 sx1 sy1
  foreach channel $shared_channels {
    if {[overlaps [list $sx0 $sy0 $sx1 $sy1] $channel]} {
      incr in_channels
    }
  }
}
result [expr {[llength $sram_list] > 0 && [llength $thin] == 0}] sram_straps \
  "at least $fewest M5 straps of each supply across every SRAM[expr {[llength $thin] ? ", too few: [lrange $thin 0 4]" : ""}]"
set expected_channels [expr {$sram_pairs ? [llength $sram_list] / 2 : 0}]
result [expr {$in_channels == 0 && [llength $shared_channels] == $expected_channels}] channel_straps \
  "[llength $shared_channels] shared channels, $in_channels M5 strap pieces in them"

# keep-outs: nothing in the ADC halo, nothing on a macro
set intruders {}
set macro_boxes {}
foreach inst [concat $adc_list $sram_list] {
  lappend macro_boxes [box_microns [$inst getBBox]]
}
foreach inst $cell_list {
  set box [box_microns [$inst getBBox]]
  if {$adc_keepout ne "" && [overlaps $box $adc_keepout]} {
    lappend intruders [clean_name [$inst getName]]
    continue
  }
  foreach macro_box $macro_boxes {
    if {[overlaps $box $macro_box]} {
      lappend intruders [clean_name [$inst getName]]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keepout \
  "[llength $intruders] cells in the ADC halo or on a macro [lrange $intruders 0 4]"

# no signal on M7 over the ADC: blockages fill the room around the grid's own M7 shapes
set top_layer [$tech findLayer $top_signal_layer]
set spacing [microns [$top_layer getSpacing]]
foreach adc $adc_list {
  lassign [box_microns [$adc getBBox]] ax0 ay0 ax1 ay1
  set covered 0.0
  set shapes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $top_layer} {
      lappend shapes [box_microns $box]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [$shape getTechLayer] eq $top_layer} {
          lassign [box_microns $shape] x0 y0 x1 y1
          lappend shapes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
      }
    }
  }
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    set width [expr {min($x1, $ax1) - max($x0, $ax0)}]
    set height [expr {min($y1, $ay1) - max($y0, $ay0)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + $width * $height}]
    }
  }
  set share [expr {$covered / (($ax1 - $ax0) * ($ay1 - $ay0))}]
  result [expr {$share >= 0.99}] adc_blockage \
    [format "%.1f%% of %s over the ADC blocked or taken by the grid" [expr {100 * $share}] $top_signal_layer]
}

# registers fenced next to a macro
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {box_microns $box}]
  set members [$region getRegionInsts]
  set outside 0
  foreach inst $members {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set inside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 - 1e-6 && $y0 >= $by0 - 1e-6 && $x1 <= $bx1 + 1e-6 && $y1 <= $by1 + 1e-6} {
        set inside 1
      }
    }
    if {!$inside} {
      incr outside
    }
  }
  result [expr {[llength $members] > 0 && $outside == 0}] fence_[$region getName] \
    "[llength $members] cells, $outside outside"
}

# SRAM bus reach: from each fenced falling-edge bus register, through buffers and
# inverters, to every SRAM pin that it drives. The figure is reported against the plan's;
# the bar on these half-cycle paths is their timing, which sign-off and the macro-interface
# script judge. The item fails only where a fence drives no SRAM pin.
proc driven_pins {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set pins {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $::sram_master} {
      lappend pins $sink
      continue
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {![$master isSequential] && [llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend pins {*}[driven_pins [lindex $outputs 0] [expr {$depth + 1}]]
    }
  }
  return $pins
}

proc centre {box} {
  lassign [box_microns $box] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

foreach region [$block getRegions] {
  if {![string match *_launch [$region getName]]} {
    continue
  }
  set reach 0.0
  set farthest ""
  set pins 0
  foreach inst [$region getRegionInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [centre [$inst getBBox]] fx fy
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      foreach pin [driven_pins $output 0] {
        incr pins
        lassign [centre [$pin getBBox]] px py
        set distance [expr {abs($px - $fx) + abs($py - $fy)}]
        if {$distance > $reach} {
          set reach $distance
          set farthest "[clean_name [$inst getName]] to [clean_name [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
        }
      }
    }
  }
  result [expr {$pins > 0}] reach_[$region getName] \
    [format "%d SRAM pins driven, farthest %.1f um (%s); the plan's figure is about %.0f um" \
      $pins $reach $farthest $sram_bus_reach]
}

# pins on their planned sides
set sram_left $die_x1
foreach inst $sram_list {
  set sram_left [expr {min($sram_left, [microns [[$inst getBBox] xMin]])}]
}
set adc_right [lindex $adc_keepout 2]
set adc_top [lindex $adc_keepout 3]
set grouped {}
foreach {group side patterns share} $pin_groups {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    dict incr grouped $name
    set box [$bterm getBBox]
    lassign [box_microns $box] x0 y0 x1 y1
    set on_side [switch $side {
      left {expr {abs($x0 - $die_x0) < 1e-6 && $y0 >= $adc_top}}
      right {expr {abs($x1 - $die_x1) < 1e-6 && ($sram_rows_at eq "top" || $y0 >= $sram_top)}}
      top {expr {abs($y1 - $die_y1) < 1e-6 && ($sram_rows_at eq "bottom" || $x1 <= $sram_left)}}
      bottom {expr {abs($y0 - $die_y0) < 1e-6 && $x0 >= $adc_right}}
    }]
    if {!$on_side} {
      lappend misplaced [format "%s at (%.3f %.3f)" $name $x0 $y0]
    }
  }
  result [expr {$count > 0 && [llength $misplaced] == 0}] pins_$group \
    "$count ports on the $side edge[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}
set ungrouped {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $grouped [$bterm getName]] || [dict get $grouped [$bterm getName]] != 1} {
    lappend ungrouped [$bterm getName]
  }
}
result [expr {[llength $ungrouped] == 0}] pins_planned "[llength $ungrouped] ports in no group or in several [lrange $ungrouped 0 4]"

# signal layers
# Pins and wires of signal nets stay at or below the top signal layer. The ADC blocks M1
# to M6 and the M7 blockage covers the rest of its area, so a wire over it may only end on
# one of its pins, which sit just inside its top edge.
set top_allowed [[$tech findLayer $top_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] low_name high_name
result [expr {[[$tech findLayer $high_name] getRoutingLevel] <= $top_allowed}] routing_layers \
  "signals on $signal_layers, at most $top_signal_layer"
set high_signals {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_allowed} {
        lappend high_signals [$bterm getName]
      }
    }
  }
}
set adc_box {}
set pin_reach 0.1
set adc_pins {}
foreach adc $adc_list {
  set adc_box [box_microns [$adc getBBox]]
  foreach iterm [$adc getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
      dict lappend adc_pins [[$iterm getNet] getName] [list [expr {$x0 - $pin_reach}] \
        [expr {$y0 - $pin_reach}] [expr {$x1 + $pin_reach}] [expr {$y1 + $pin_reach}]]
    }
  }
}
set routed_nets 0
set over_adc {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set name [$net getName]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top_allowed} {
      lappend high_signals $name
    }
    if {$adc_box eq ""} {
      continue
    }
    lassign [box_microns $shape] x0 y0 x1 y1
    if {![overlaps [list $x0 $y0 $x1 $y1] $adc_box]} {
      continue
    }
    lassign $adc_box ax0 ay0 ax1 ay1
    set ix0 [expr {max($x0, $ax0)}]
    set iy0 [expr {max($y0, $ay0)}]
    set ix1 [expr {min($x1, $ax1)}]
    set iy1 [expr {min($y1, $ay1)}]
    set at_pin 0
    if {[dict exists $adc_pins $name]} {
      foreach pin_box [dict get $adc_pins $name] {
        lassign $pin_box px0 py0 px1 py1
        if {$ix0 >= $px0 && $iy0 >= $py0 && $ix1 <= $px1 && $iy1 <= $py1} {
          set at_pin 1
        }
      }
    }
    if {!$at_pin} {
      lappend over_adc $name
    }
  }
}
set high_signals [lsort -unique $high_signals]
set over_adc [lsort -unique $over_adc]
result [expr {[llength $high_signals] == 0}] signal_layers \
  "$routed_nets routed signal nets, [llength $high_signals] with pins or wires above $top_signal_layer [lrange $high_signals 0 4]"
result [expr {$adc_box ne "" && [llength $over_adc] == 0}] adc_wires \
  "[llength $over_adc] signal nets wired over the ADC other than to its pins [lrange $over_adc 0 4]"

# spare pool: complete groups, tied inputs, flops on the free clock branch, and the
# largest distance from a site of the band or the column to a group
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return [clean_name [$inst getName]]
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

if {$spare_pool} {
  set roles [dict create {*}$spare_group]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_(.+)$} [$inst getName] -> group role]} {
      dict set groups $group $role $inst
    }
  }
  set incomplete {}
  set untied {}
  set used {}
  set touch {}
  set off_clock {}
  set centres {}
  dict for {group members} $groups {
    foreach role [dict keys $roles] {
      if {![dict exists $members $role]
          || [[[dict get $members $role] getMaster] getName] ne [dict get $roles $role]} {
        lappend incomplete ${group}_$role
      }
    }
    if {[dict size $members] != [dict size $roles]} {
      lappend incomplete "$group has [dict size $members] cells"
    }
    set low [$block findNet ${group}_low]
    set ties [list $low [$block findNet ${group}_high]]
    set sum_x 0.0
    set sum_y 0.0
    dict for {role inst} $members {
      set master [$inst getMaster]
      set sequential [$master isSequential]
      if {$sequential == [$inst isDoNotTouch]} {
        lappend touch ${group}_$role
      }

      # a spare that drives a net of its own serves a metal fix, and its inputs are free
      set in_use 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ni $ties} {
          set in_use 1
        }
      }
      if {$in_use} {
        lappend used ${group}_$role
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$sequential && [[$iterm getMTerm] getName] eq "CLK"} {
          if {[clock_source $iterm] ne $spare_clock_gate} {
            lappend off_clock ${group}_$role
          }
        } elseif {!$in_use && [$iterm getNet] ni $ties} {
          lappend untied ${group}_$role/[[$iterm getMTerm] getName]
        }
      }
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    }
    foreach tie {low high} {
      set net [$block findNet ${group}_$tie]
      if {$net eq "NULL" || ![$net isDoNotTouch]} {
        lappend touch ${group}_$tie
      }
    }
    lappend centres [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
  }
  result [expr {[dict size $groups] == $spare_group_count && [llength $incomplete] == 0}] spare_groups \
    "[dict size $groups] groups of [dict size $roles] cells (planned $spare_group_count) [lrange $incomplete 0 4]"
  result [expr {[dict size $groups] > 0 && [llength $untied] == 0 && [llength $touch] == 0}] spare_ties \
    "[llength $used] spares in use, [llength $untied] inputs of free spares off their group's tie cells [lrange $untied 0 4],\
 [llength $touch] cells or tie nets with the wrong dont_touch [lrange $touch 0 4]"
  result [expr {[dict size $groups] > 0 && [llength $off_clock] == 0}] spare_clock \
    "[llength $off_clock] spare flops not clocked from $spare_clock_gate [lrange $off_clock 0 4]"

  # sites of the band above the memories and of the column above the ADC
  set sram_tops {}
  set sram_left 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      lappend sram_tops $y1
      set sram_left [expr {min($sram_left, $x0)}]
    }
  }
  set sram_top [tcl::mathfunc::max {*}$sram_tops]
  set reach 0.0
  set reach_site {}
  set sites 0
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    if {!($y0 >= $sram_top || $x1 <= $sram_left)} {
      continue
    }
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 0.5}]} {
      set nearest 1e9
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y0))}]
      }
      incr sites
      if {$nearest > $reach} {
        set reach $nearest
        set reach_site [format "%.1f %.1f" $x $y0]
      }
    }
  }
  result [expr {$sites > 0 && [llength $centres] > 0 && $reach <= $spare_reach_limit}] spare_reach \
    [format "largest distance from a site of the band or the column to a group %.1f um at (%s), limit %.1f um,\
 %d sites sampled" $reach $reach_site $spare_reach_limit $sites]

  # revision ties beside a group's tie-high
  set tie_reach {}
  foreach inst [$block getInsts] {
    if {![string match $spare_revision_ties [clean_name [$inst getName]]]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0
    set nearest 1e9
    dict for {group members} $groups {
      if {[dict exists $members tie_high]} {
        lassign [box_microns [[dict get $members tie_high] getBBox]] hx hy
        set nearest [expr {min($nearest, abs($hx - $x0) + abs($hy - $y0))}]
      }
    }
    lappend tie_reach $nearest
  }
  set farthest [expr {[llength $tie_reach] ? [tcl::mathfunc::max {*}$tie_reach] : 1e9}]
  result [expr {[llength $tie_reach] == 8 && $farthest <= $spare_tie_reach}] revision_ties \
    [format "%d revision ties, the farthest %.1f um from a spare tie-high, limit %.1f um" \
      [llength $tie_reach] $farthest $spare_tie_reach]
} else {
  puts "NOTE spare_groups: this block has no spare pool"
}

# scan flops
set plain_flops {}
set scan_flops {}
set spare_flops {}
foreach inst $cell_list {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops [clean_name [$inst getName]]
    continue
  }
  if {[string match ICG* $master_name] || [string match DLL* $master_name]} {
    continue
  }
  set allowed 0
  foreach pattern $unscanned_masters {
    if {[string match $pattern $master_name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend plain_flops [clean_name [$inst getName]]
  }
}
result [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops left [lrange $plain_flops 0 4]"
if {[llength $spare_flops] > 0} {
  puts "NOTE scan_flops: [llength $spare_flops] spare flops stay out of the chains: [lsort -dictionary $spare_flops]"
}

# Scan enable may pass buffers that repair adds, so its tree is followed from the port.
set enable_sinks {}
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set enable_sinks [$inst getName] 1
    }
  }
}
set unenabled 0
foreach inst $scan_flops {
  if {![dict exists $enable_sinks [$inst getName]]} {
    incr unenabled
  }
}
result [expr {$unenabled == 0}] scan_enable "$unenabled scan flops without $scan_enable_port at SE"

# A chain runs from scan_in to scan_out through SI and QN, and may pass buffers, inverters
# and lockup latches on the way.
proc chain_successors {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|DLL|DHL)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

if {$scan_stitched} {
  set lengths {}
  set visited {}
  set broken {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      lappend broken "scan_in\[$chain\] missing"
      continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
      lassign [chain_successors $net] flops ports
      if {[llength $flops] == 1 && ![dict exists $visited [[lindex $flops 0] getName]]} {
        set flop [lindex $flops 0]
        dict set visited [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        continue
      }
      if {[llength $flops] > 1} {
        lappend broken "chain $chain forks after $length flops"
      } elseif {[lsearch -exact $ports "scan_out\[$chain\]"] < 0} {
        lappend broken "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
      }
      break
    }
    lappend lengths $length
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  result [expr {[llength $broken] == 0 && [llength $lengths] == $scan_chain_count && $spread <= 1
    && [dict size $visited] == [llength $scan_flops]}] scan_chains \
    "lengths $lengths, [dict size $visited] of [llength $scan_flops] scan flops on a chain [lrange $broken 0 3]"
} else {
  puts "NOTE scan_chains: not stitched at this stage, enable and flop swap checked only"
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
exit 0
