# wires of a net as shapes and as the path operations that rebuild them

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# the layer of a shape: a wire's metal, a via's cut
proc shape_layer {shape} {
  set name [lindex $shape 0]
  set tech [ord::get_db_tech]
  if {[$tech findLayer $name] ne "NULL"} {
    return $name
  }
  set via [$tech findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  error "via $name has no cut"
}

proc wire_operations {net} {
  set operations {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set code [$decoder next]
    switch -- $code \
      $odb::dbWireDecoder_PATH {
        lappend operations [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend operations [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend operations [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend operations [list point {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend operations [list tech_via [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_VIA {
        lappend operations [list via [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend operations [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } $odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "net [$net getName]: wire operation $code is not rebuilt"
      }
  }
  return $operations
}

proc build_wire {net operations} {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach operation $operations {
    set values [lrange $operation 1 end]
    switch -- [lindex $operation 0] {
      path {
        $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
      }
      junction {
        $encoder newPath {*}$values
      }
      point {
        $encoder addPoint {*}$values
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $values 0]]
      }
      via {
        $encoder addVia [[ord::get_db_block] findVia [lindex $values 0]]
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
}

# shapes of a wire as layer boxes, a via as the boxes of its layers
proc layer_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set dx [expr {[$shape xMin] - [$bbox xMin]}]
      set dy [expr {[$shape yMin] - [$bbox yMin]}]
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# a pin's shapes where its cell stands
proc pin_boxes {iterm} {
  set boxes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      $transform apply $rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc boxes_touch {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# shapes that share area, as the router counts a connection
proc boxes_overlap {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# the wire in path groups, each a path and what follows it up to the next path
proc wire_groups {net} {
  set groups {}
  set group {}
  foreach operation [wire_operations $net] {
    if {[lindex $operation 0] eq "junction"} {
      error "net [$net getName]: a junction in the wire, which pruning does not follow"
    }
    if {[lindex $operation 0] eq "path" && [llength $group] > 0} {
      lappend groups $group
      set group {}
    }
    lappend group $operation
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# points of a path group on their layers, and its centre line where it is a wire
proc group_joints {group} {
  set tech [ord::get_db_tech]
  set layer [lindex $group 0 1]
  set points {}
  set lines {}
  set last {}
  foreach operation [lrange $group 1 end] {
    switch -- [lindex $operation 0] {
      point {
        set point [lrange $operation 1 2]
        if {$last ne ""} {
          lappend lines [list $layer {*}$last {*}$point]
        }
        lappend points [list $layer {*}$point]
        set last $point
      }
      tech_via {
        set via [$tech findVia [lindex $operation 1]]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend points [list $bottom {*}$last] [list $top {*}$last]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  return [list $points $lines]
}

proc point_on_line {point line} {
  lassign $point layer x y
  lassign $line line_layer x0 y0 x1 y1
  return [expr {$layer eq $line_layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
    && $y >= min($y0, $y1) && $y <= max($y0, $y1) && ($x0 == $x1 || $y0 == $y1)}]
}

proc joints_meet {a b} {
  lassign $a points_a lines_a
  lassign $b points_b lines_b
  foreach point $points_a {
    if {[lsearch -exact $points_b $point] >= 0} {
      return 1
    }
    foreach line $lines_b {
      if {[point_on_line $point $line]} {
        return 1
      }
    }
  }
  foreach point $points_b {
    foreach line $lines_a {
      if {[point_on_line $point $line]} {
        return 1
      }
    }
  }
  return 0
}

# Wiring that served only pins the net has lost, on the layers that may change. Shapes go
# one at a time wherever the pins and the held shapes stay joined without them.
proc prune_wire {net scratch prunable pin_layers} {
  set tech [ord::get_db_tech]
  set groups [wire_groups $net]
  set nodes {}
  set free {}
  set centres {}
  set joints {}
  foreach group $groups {
    build_wire $scratch $group
    set boxes [layer_boxes $scratch]
    set via [expr {[lsearch -index 0 $group tech_via] >= 0}]
    set own 1
    foreach box $boxes {
      set layer [lindex $box 0]
      if {($via && [[$tech findLayer $layer] getType] ne "CUT") || [lsearch -exact $prunable $layer] >= 0} {
        continue
      }
      set own 0
    }
    lappend nodes $boxes
    lappend free $own
    lappend centres [expr {$via ? [lrange [lindex $group [expr {[lsearch -index 0 $group tech_via] - 1}]] 1 2] : ""}]
    lappend joints [group_joints $group]
    odb::dbWire_destroy [$scratch getWire]
  }
  set count [llength $nodes]

  # pins as nodes of their own after the shapes
  foreach iterm [$net getITerms] {
    lappend nodes [pin_boxes $iterm]
  }
  set total [llength $nodes]
  set adjacent [lrepeat $total {}]
  # Shapes join where a point of one lies on the centre line of the other, as the router
  # builds its wires, never through an overlap of their edges alone. Pins join the shapes
  # that overlap them.
  for {set i 0} {$i < $total} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $total} {incr j} {
      if {$j < $count} {
        if {[joints_meet [lindex $joints $i] [lindex $joints $j]]} {
          lset adjacent $i [concat [lindex $adjacent $i] $j]
          lset adjacent $j [concat [lindex $adjacent $j] $i]
        }
        continue
      }
      set joined 0
      foreach a [lindex $nodes $i] {
        foreach b [lindex $nodes $j] {
          if {[boxes_overlap $a $b]} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        lset adjacent $i [concat [lindex $adjacent $i] $j]
        lset adjacent $j [concat [lindex $adjacent $j] $i]
      }
    }
  }

  # Terminals: the pins, every shape on a held layer, and the wire or patch that a held via
  # lands on, which gives that via its metal area.
  set landings {}
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $free $i] || [lindex $centres $i] ne ""} {
      continue
    }
    foreach other [lindex $adjacent $i] {
      if {$other < $count && ![lindex $free $other]} {
        lset free $i 0
        lappend landings $i
      }
    }
  }

  # and the vias under such a wire, whose metal adds to its area
  foreach i [lsort -unique $landings] {
    foreach other [lindex $adjacent $i] {
      if {$other < $count && [lindex $centres $other] ne "" && [lindex $free $other]} {
        set cut [lindex [lindex $joints $other 0] 0 0]
        if {$cut ni $pin_layers} {
          lset free $other 0
        }
      }
    }
  }
  set terminals {}
  for {set i 0} {$i < $total} {incr i} {
    if {$i >= $count || ![lindex $free $i]} {
      lappend terminals $i
    }
  }
  proc groups_of {adjacent alive terminals} {
    set label {}
    set next 0
    foreach start $terminals {
      if {[dict exists $label $start]} {
        continue
      }
      set pending [list $start]
      dict set label $start $next
      while {[llength $pending] > 0} {
        set node [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach other [lindex $adjacent $node] {
          if {[lindex $alive $other] && ![dict exists $label $other]} {
            dict set label $other $next
            lappend pending $other
          }
        }
      }
      incr next
    }
    return [lmap terminal $terminals {dict get $label $terminal}]
  }

  set alive [lrepeat $total 1]
  set before [groups_of $adjacent $alive $terminals]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    if {![lindex $free $i]} {
      continue
    }
    lset alive $i 0
    if {[groups_of $adjacent $alive $terminals] ne $before} {
      lset alive $i 1
    }
  }
  # A kept via keeps a wire on each of its metals, which gives that metal its area: where
  # all of them went, the first comes back.
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $alive $i] || [lindex $centres $i] eq ""} {
      continue
    }
    foreach side [lsort -unique [lmap point [lindex $joints $i 0] {lindex $point 0}]] {
      if {[lsearch -exact $prunable $side] < 0} {
        continue
      }
      set wires {}
      set kept_wire 0
      foreach other [lindex $adjacent $i] {
        if {$other >= $count || [lindex $centres $other] ne "" || [lindex $nodes $other 0 0] ne $side} {
          continue
        }
        if {[lindex $alive $other]} {
          set kept_wire 1
        }
        lappend wires $other
      }
      if {!$kept_wire && [llength $wires] > 0} {
        lset alive [lindex $wires 0] 1
      }
    }
  }

  # patches that give a kept shape its minimum area stay with it
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $alive $i] || [lsearch -index 0 [lindex $groups $i] rect] < 0} {
      continue
    }
    foreach other [lindex $adjacent $i] {
      if {$other < $count && [lindex $alive $other]} {
        lset alive $i 1
      }
    }
  }
  set kept {}
  set dropped 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $alive $i]} {
      lappend kept {*}[lindex $groups $i]
    } else {
      incr dropped
    }
  }
  odb::dbWire_destroy [$net getWire]
  if {[llength $kept] > 0} {
    build_wire $net $kept
  }
  return $dropped
}
