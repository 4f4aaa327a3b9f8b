source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/wires.tcl

# the routed wiring of the changed nets, spliced into the patched database
read_db $pnr_dir/5_3_patched.odb
set block [ord::get_db_block]
set old_shapes {}
set removed_pins {}
set new_wires {}
source $pnr_dir/5_3_old_shapes.tcl
source $pnr_dir/5_3_wires.tcl

# A branch that lands inside a segment of the net's old wire gets a point there, so that
# the extraction sees the two joined: the segment is cut in two at that point, unless that
# is next to one of its ends, where a joint to the end serves.
proc branch_points {operations} {
  set tech [ord::get_db_tech]
  set points {}
  set layer ""
  set last {}
  foreach operation $operations {
    switch -- [lindex $operation 0] {
      path {
        set layer [lindex $operation 1]
      }
      point {
        set last [lrange $operation 1 2]
        lappend points [list $layer {*}$last]
      }
      tech_via {
        set via [$tech findVia [lindex $operation 1]]
        foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend points [list [$side getName] {*}$last]
        }
      }
    }
  }
  return $points
}

proc branch_groups {operations} {
  set groups {}
  set group {}
  foreach operation $operations {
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

# whether the collinear old wires on a layer cover a segment from end to end
proc covered_by {lines layer x0 y0 x1 y1} {
  set vertical [expr {$x0 == $x1}]
  if {!$vertical && $y0 != $y1} {
    return 0
  }
  set spans {}
  foreach line $lines {
    lassign $line line_layer lx0 ly0 lx1 ly1
    if {$line_layer ne $layer} {
      continue
    }
    if {$vertical && $lx0 == $x0 && $lx1 == $x0} {
      lappend spans [list [expr {min($ly0, $ly1)}] [expr {max($ly0, $ly1)}]]
    } elseif {!$vertical && $ly0 == $y0 && $ly1 == $y0} {
      lappend spans [list [expr {min($lx0, $lx1)}] [expr {max($lx0, $lx1)}]]
    }
  }
  set low [expr {$vertical ? min($y0, $y1) : min($x0, $x1)}]
  set high [expr {$vertical ? max($y0, $y1) : max($x0, $x1)}]
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start <= $reach && $end > $reach} {
      set reach $end
    }
  }
  return [expr {$reach >= $high}]
}

# A branch wire that runs along the old wire, within its span, adds no metal and would be a
# second path for the extraction: it is left out.
proc drop_covered {groups branch} {
  set lines {}
  foreach group $groups {
    if {[llength $group] == 3 && [lindex $group 1 0] eq "point" && [lindex $group 2 0] eq "point"} {
      lappend lines [list [lindex $group 0 1] {*}[lrange [lindex $group 1] 1 2] {*}[lrange [lindex $group 2] 1 2]]
    }
  }
  set kept {}
  foreach group $branch {
    set covered 0
    if {[llength $group] == 3 && [lindex $group 1 0] eq "point" && [lindex $group 2 0] eq "point"} {
      set covered [covered_by $lines [lindex $group 0 1] {*}[lrange [lindex $group 1] 1 2] \
        {*}[lrange [lindex $group 2] 1 2]]
    }
    if {!$covered} {
      lappend kept $group
    }
  }
  return $kept
}

# A branch that ends a hair beyond a point of the old wire, inside the metal of both, gets
# a short joint to it.
proc join_at_branches {groups branch} {
  set old_points {}
  foreach group $groups {
    foreach point [branch_points $group] {
      lappend old_points $point
    }
  }
  set joints {}
  foreach point [branch_points $branch] {
    lassign $point layer x y
    if {[lsearch -exact $old_points $point] >= 0} {
      continue
    }
    foreach old $old_points {
      lassign $old old_layer old_x old_y
      set gap [expr {abs($old_x - $x) + abs($old_y - $y)}]
      if {$old_layer eq $layer && ($old_x == $x || $old_y == $y) && $gap > 0 && $gap <= $::metal_eco_joint_gap} {
        lappend joints [list [list path $layer ROUTED] [list point $x $y] [list point $old_x $old_y]]
        break
      }
    }
  }
  return $joints
}

proc split_at_branches {groups branch} {
  foreach point [branch_points $branch] {
    lassign $point layer x y
    set result {}
    foreach group $groups {
      if {[llength $group] == 3 && [lindex $group 0 0] eq "path" && [lindex $group 0 1] eq $layer
          && [lindex $group 1 0] eq "point" && [lindex $group 2 0] eq "point"} {
        lassign [lrange [lindex $group 1] 1 2] x0 y0
        lassign [lrange [lindex $group 2] 1 2] x1 y1
        set gap $::metal_eco_joint_gap
        set inside [expr {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) + $gap && $y < max($y0, $y1) - $gap)
          || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) + $gap && $x < max($x0, $x1) - $gap)}]
        if {$inside} {
          lappend result [list [lindex $group 0] [lindex $group 1] [list point $x $y]]
          lappend result [list [lindex $group 0] [list point $x $y] [lindex $group 2]]
          continue
        }
      }
      lappend result $group
    }
    set groups $result
  }
  return $groups
}

set unrouted {}
set layers_changed {}
set nets_by_layer {}
foreach name [lsort [dict keys $old_shapes]] {
  set net [$block findNet $name]
  if {[dict exists $new_wires $name]} {
    set operations [dict get $new_wires $name]
    if {[$net getWire] ne "NULL"} {
      set groups [split_at_branches [wire_groups $net] $operations]
      set operations [join [drop_covered $groups [branch_groups $operations]]]
      set operations [concat [join $groups] $operations [join [join_at_branches $groups $operations]]]
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $operations] > 0} {
      build_wire $net $operations
    }
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted $name
  }

  # masks whose shapes differ for this net
  set before [dict get $old_shapes $name]
  set after [wire_shapes $net]
  foreach shape [concat $before $after] {
    set in_before [expr {[lsearch -exact $before $shape] >= 0}]
    set in_after [expr {[lsearch -exact $after $shape] >= 0}]
    if {$in_before != $in_after} {
      set layer [shape_layer $shape]
      dict set layers_changed $layer 1
      dict set nets_by_layer $layer $name 1
    }
  }
}

# A new or removed via onto a pin draws its lower enclosure on the pin's layer. Where that
# enclosure lies inside the pin's own shape, the mask of that layer does not change.
set enclosures 0
set outside {}
foreach name [lsort [dict keys $old_shapes]] {
  set net [$block findNet $name]
  set before [dict get $old_shapes $name]
  set after [wire_shapes $net]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins {*}[pin_boxes $iterm]
  }
  foreach shape [concat $before $after] {
    if {([lsearch -exact $before $shape] >= 0) == ([lsearch -exact $after $shape] >= 0)} {
      continue
    }
    set via [[ord::get_db_tech] findVia [lindex $shape 0]]
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $metal_eco_pin_layers} {
      continue
    }
    incr enclosures
    set box [$via getBBox]
    set dx [expr {[lindex $shape 1] - [$box xMin]}]
    set dy [expr {[lindex $shape 2] - [$box yMin]}]
    foreach part [$via getBoxes] {
      if {[[$part getTechLayer] getName] ne [[$via getBottomLayer] getName]} {
        continue
      }
      set x0 [expr {[$part xMin] + $dx}]
      set y0 [expr {[$part yMin] + $dy}]
      set x1 [expr {[$part xMax] + $dx}]
      set y1 [expr {[$part yMax] + $dy}]
      set inside 0
      foreach pin [concat $pins [dict get $removed_pins $name]] {
        lassign $pin layer px0 py0 px1 py1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside "$name [lindex $shape 0] at [lrange $shape 1 2]"
      }
    }
  }
}

set report [open $pnr_dir/5_3_metal_eco.txt w]
foreach channel [list stdout $report] {
  puts $channel "nets changed: [dict size $old_shapes], [dict size $new_wires] of them routed"
  puts $channel "nets left unrouted: [llength $unrouted] $unrouted"
  puts $channel "vias onto pins changed: $enclosures, [llength $outside] with an enclosure outside\
 the pin [lrange $outside 0 4]"
  foreach layer [lsort [dict keys $layers_changed]] {
    set nets [lsort [dict keys [dict get $nets_by_layer $layer]]]
    set allowed [expr {[lsearch -exact $metal_eco_masks $layer] >= 0}]
    puts $channel [format "layer %-4s changed on %3d nets%s" $layer [llength $nets] \
      [expr {$allowed ? "" : ", outside the ECO's layers: [lrange $nets 0 9]"}]]
  }
}
close $report
if {[llength $unrouted] > 0} {
  error "metal ECO: [llength $unrouted] nets left unrouted"
}

# Sign-off holds M1 too, and counts each new or removed VIA12 as an M1 change, though its
# enclosure lies inside the cell's pin. This stands in for the M1 mask: every such
# enclosure inside its pin, and no wire or via changed on a layer outside the ECO's.
if {[llength $outside] > 0} {
  error "metal ECO: [llength $outside] vias onto pins draw an enclosure outside the pin:\
 [lrange $outside 0 4]"
}
set foreign {}
foreach layer [lsort [dict keys $layers_changed]] {
  if {[lsearch -exact $metal_eco_masks $layer] < 0} {
    lappend foreign $layer
  }
}
if {[llength $foreign] > 0} {
  error "metal ECO: shapes changed outside the ECO's layers ($metal_eco_masks): $foreign"
}

write_db $pnr_dir/5_3_eco.odb

# Rule check of the whole spliced layout, where the routing session saw only stand-ins.
# A wire end that leads nowhere and a net's shapes that overlap one another are the
# splice's own and break no rule; anything else stops the stage.
detailed_route -check_only -output_drc $pnr_dir/5_3_eco_drc.rpt -verbose 1
set channel [open $pnr_dir/5_3_eco_drc.rpt]
set kinds {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^violation type: (.+)$} $line -> kind]} {
    dict incr kinds [string trim $kind]
  }
}
close $channel
set broken {}
dict for {kind count} $kinds {
  puts "rule check after the splice: $count $kind"
  if {$kind ni $metal_eco_splice_kinds} {
    lappend broken "$count $kind"
  }
}
if {[llength $broken] > 0} {
  error "metal ECO: the spliced layout breaks rules: [join $broken {, }]"
}
