set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# extent of a set of row boxes
proc extent {boxes} {
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# memory rows and the rows around them
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_boxes [box_microns [$inst getBBox]]
  }
}
lassign [extent $sram_boxes] sram_left sram_bottom sram_right sram_top
set sram_row_tops [lsort -real -unique [lmap box $sram_boxes {lindex $box 3}]]
set sram_row_bottoms [lsort -real -unique [lmap box $sram_boxes {lindex $box 1}]]
if {[llength $sram_row_tops] != 2 || [llength $sram_row_bottoms] != 2} {
  utl::error FLW 60 "expected two memory rows, found tops $sram_row_tops"
}
set gap_bottom [lindex $sram_row_tops 0]
set gap_top [lindex $sram_row_bottoms 1]

set band_rows {}
set column_rows {}
set gap_rows {}
foreach row [$block getRows] {
  set box [box_microns [$row getBBox]]
  lassign $box x0 y0 x1 y1
  if {$y0 >= $sram_top} {
    lappend band_rows $box
  } elseif {$x1 <= $sram_left} {
    lappend column_rows $box
  } elseif {$y0 >= $gap_bottom && $y1 <= $gap_top} {
    lappend gap_rows $box
  }
}
foreach {name rows} [list band $band_rows column $column_rows gap $gap_rows] {
  if {[llength $rows] == 0} {
    utl::error FLW 61 "no rows found for the $name"
  }
}
set logic_areas [list band [extent $band_rows] column [extent $column_rows] gap [extent $gap_rows]]

# group places: a grid over the band and the column
set places {}
foreach area {band column} {
  lassign [dict get $logic_areas $area] x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $spare_pitch))}]
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend places [list ${area}_${i}_${j} \
        [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}

# two in the row gap, either side of the lower row's bus registers
lassign [dict get $logic_areas gap] gap_x0 gap_y0 gap_x1 gap_y1
set launch {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lassign [box_microns $boundary] x0 y0 x1 y1
    if {$y0 >= $gap_bottom - 1.0 && $y1 <= $gap_top + 1.0} {
      lappend launch [list $x0 $y0 $x1 $y1]
    }
  }
}
if {[llength $launch] != 1} {
  utl::error FLW 62 "expected one bus register region in the row gap, found [llength $launch]"
}
lassign [lindex $launch 0] launch_x0 launch_y0 launch_x1 launch_y1
set gap_y [expr {($gap_y0 + $gap_y1) / 2}]
lappend places [list gap_left [expr {$launch_x0 - $spare_gap_offset}] $gap_y] \
  [list gap_right [expr {$launch_x1 + $spare_gap_offset}] $gap_y]

# one at each unit's register centroid
set unit_sums {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || ![string match CORE* [$master getType]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set unit [regsub {\\?\[[0-9]+\\?\]$} [lindex [split [$inst getName] .] 0] ""]
  if {![string match u_* $unit]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $unit_sums $unit]} {
    dict set unit_sums $unit {0 0.0 0.0}
  }
  lassign [dict get $unit_sums $unit] count sum_x sum_y
  dict set unit_sums $unit [list [incr count] [expr {$sum_x + [microns $x]}] [expr {$sum_y + [microns $y]}]]
}

# a centroid off the rows moves to the nearest point of the band, the column or the gap
proc nearest_in_areas {x y} {
  set best {}
  set best_distance 1e9
  foreach {area box} $::logic_areas {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}]
    set py [expr {min(max($y, $y0 + 1.0), $y1 - 1.0)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}

foreach unit [lsort [dict keys $unit_sums]] {
  lassign [dict get $unit_sums $unit] count sum_x sum_y
  lassign [nearest_in_areas [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
  lappend places [list unit_$unit $x $y]
}

# the cells of a group
set clock_gate [$block findInst $spare_clock_gate]
if {$clock_gate eq "NULL"} {
  utl::error FLW 63 "no clock gate $spare_clock_gate for the spare flops"
}
set clock_net [[$clock_gate findITerm GCLK] getNet]
if {$clock_net eq "NULL"} {
  utl::error FLW 64 "$spare_clock_gate drives no clock"
}

proc row_at {x y} {
  foreach row [$::block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} {
      return $row
    }
  }
  return NULL
}

# cells go left to right in two rows from the group's place; detailed placement legalizes them
proc place_cells {insts x y} {
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
  }
  set half [expr {$width / 2}]
  set row_y [expr {floor($y / $::row_height) * $::row_height}]
  set cursor [expr {$x - $half / 2}]
  set placed 0.0
  foreach inst $insts {
    if {$placed >= $half} {
      set row_y [expr {$row_y + $::row_height}]
      set cursor [expr {$x - $half / 2}]
      set placed -1e9
    }
    set row [row_at $cursor [expr {$row_y + 0.01}]]
    $inst setOrient [expr {$row eq "NULL" ? "R0" : [$row getOrient]}]
    $inst setLocation [expr {round($cursor * $::dbu)}] [expr {round($row_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set step [microns [[$inst getMaster] getWidth]]
    set cursor [expr {$cursor + $step}]
    set placed [expr {$placed + $step}]
  }
}

set report [open $pnr_dir/spare_pool.txt w]
puts $report [format "%-8s %-28s %8s %8s" group place x y]
set index 0
foreach place $places {
  lassign $place label x y
  set group [format "spare_%02d" $index]
  incr index
  set low [odb::dbNet_create $block ${group}_low]
  set high [odb::dbNet_create $block ${group}_high]
  set insts {}
  foreach {role master_name} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 65 "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${group}_$role]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "INPUT" && [dict exists $spare_high_inputs $role] && [dict get $spare_high_inputs $role] eq $pin} {
        $iterm connect $high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {[$mterm getSigType] eq "CLOCK" ? $clock_net : $low}]
      } elseif {$pin eq "L"} {
        $iterm connect $low
      } elseif {$pin eq "H"} {
        $iterm connect $high
      }
    }
    # flops stay free, since a dont_touch flop stops the clock tree builder
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  place_cells $insts $x $y
  puts $report [format "%-8s %-28s %8.2f %8.2f" $group $label $x $y]
  dict set group_places $label [list $x $y]
}

# the revision ties beside the group of their unit, and never buffered
set ties {}
foreach inst [$block getInsts] {
  if {[string match $spare_revision_ties [$inst getName]]} {
    lappend ties $inst
  }
}
if {[llength $ties] != 8} {
  utl::error FLW 66 "expected eight revision ties, found [llength $ties]"
}
lassign [dict get $group_places unit_$spare_revision_unit] x y
place_cells $ties $x [expr {$y - 2 * $row_height}]
foreach inst $ties {
  $inst setDoNotTouch 1
  set net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    utl::error FLW 67 "revision tie [$inst getName] drives nothing"
  }
  $net setDoNotTouch 1
}
puts $report "revision ties beside unit_$spare_revision_unit: [llength $ties]"
close $report

set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "spare pool: %d groups, %d cells, %.1f um2" [llength $places] $spare_count $spare_area]
