source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/wires.tcl
set_thread_count $threads

# A scratch session from the patched DEF: every net that the ECO keeps becomes a special
# net with its shapes as special wires, which the router leaves as they are, so that only
# the changed nets are routed, on the ECO's layers.
foreach lef [list $tech_lef {*}$cell_lefs $sram_lef $adc_lef] {
  read_lef $lef
}
read_def $pnr_dir/5_3_patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Changed nets: new ones are routed whole. An existing net keeps its wiring, and its new
# pins move to a branch net whose pin is a piece of the net's own wire on the ECO's layers,
# clear of its pins and nearest the new ones.
set changed {}
set channel [open $pnr_dir/5_3_changed_nets.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line name kind gained
  dict set changed $name [list $kind $gained]
}
close $channel

set route_layers [lmap name [split $metal_eco_layers -] {$tech findLayer $name}]
set route_layers [lrange [$tech getLayers] [lsearch [$tech getLayers] [lindex $route_layers 0]] \
  [lsearch [$tech getLayers] [lindex $route_layers 1]]]
set route_layer_names [lmap layer $route_layers {$layer getName}]
set branches {}
set index 0
dict for {name entry} $changed {
  lassign $entry kind gained
  set net [$block findNet $name]
  if {$kind ne "existing" || [llength $gained] == 0} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    dict set changed $name [list new $gained]
    continue
  }
  set pins [lmap pin $gained {[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]}]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set own_pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend own_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [layer_boxes $net]
  # the nearest long enough piece, else the longest
  set anchor {}
  set best 1e12
  set longest {}
  set longest_length 0
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    if {[lsearch -exact $route_layer_names $layer] < 0} {
      continue
    }
    set clear 1
    foreach pin $own_pins {
      lassign $pin px0 py0 px1 py1
      if {$x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
        set clear 0
      }
    }
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$clear && $length >= $metal_eco_anchor_length && $distance < $best} {
      set best $distance
      set anchor $box
    }
    if {$clear && $length > $longest_length} {
      set longest $box
      set longest_length $length
    }
  }
  if {$anchor eq "" && $longest ne ""} {
    set anchor $longest
    lassign $anchor layer x0 y0 x1 y1
    set best [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
  }
  # a net whose wire all lies on the ECO's layers and by its pins is routed whole
  if {$anchor eq ""} {
    foreach box $boxes {
      if {[lsearch -exact $metal_eco_masks [lindex $box 0]] < 0 && [lindex $box 0] ni $metal_eco_pin_layers} {
        error "net $name has no wire on $metal_eco_layers clear of its pins to join its new pins to"
      }
    }
    odb::dbWire_destroy [$net getWire]
    dict set changed $name [list new $gained]
    puts "$name: routed whole, its wire lies by its pins on $metal_eco_layers"
    continue
  }
  # wires that touch the pin join it; the rest of the net stays as its special wire, and a
  # via on the pin leaves its other metal there
  set pin_boxes {}
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[boxes_touch $box $anchor]} {
        lappend pin_boxes $box
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] {*}[lrange $box 1 4] NONE
      }
      continue
    }
    set via [$shape getTechVia]
    set bbox [$via getBBox]
    set dx [expr {[$shape xMin] - [$bbox xMin]}]
    set dy [expr {[$shape yMin] - [$bbox yMin]}]
    set parts {}
    set on_pin 0
    foreach part [$via getBoxes] {
      set part_box [list [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
        [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
      lappend parts $part_box
      if {[boxes_touch $part_box $anchor]} {
        set on_pin 1
      }
    }
    if {!$on_pin} {
      odb::dbSBox_create $special $via $dx $dy NONE
      continue
    }
    foreach part_box $parts {
      set layer [$tech findLayer [lindex $part_box 0]]
      if {[$layer getType] eq "ROUTING" && [$layer getName] ne [lindex $anchor 0]} {
        odb::dbSBox_create $special $layer {*}[lrange $part_box 1 4] NONE
      }
    }
  }
  set branch [odb::dbNet_create $block eco_branch_$index]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_branch_$index]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box [lsort -unique $pin_boxes] {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus FIRM
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  dict set branches $name eco_branch_$index
  puts [format "%s: %d new pins joined to its wire on %s, %.2f um away" $name [llength $pins] \
    $metal_eco_layers [expr {$best / 1000.0}]]
  incr index
}

set held 0
foreach net [$block getNets] {
  set name [$net getName]
  set routed [expr {[dict exists $changed $name] && [lindex [dict get $changed $name] 0] eq "new"}]
  if {[$net isSpecial] || $routed || [string match eco_branch_* $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal ECO routing: $held nets held as special wires, [dict size $changed] changed nets,\
 [dict size $branches] of them joined by a branch"

set_routing_layers -signal $metal_eco_layers
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $metal_eco_layers -] 0] \
  -top_routing_layer [lindex [split $metal_eco_layers -] 1] -output_drc $pnr_dir/5_3_route_drc.rpt -verbose 1 \
  -skip_antennas

# the new wiring, as path operations for the patched database: a new net's whole wire, an
# existing net's branch
set channel [open $pnr_dir/5_3_wires.tcl w]
foreach name [lsort [dict keys $changed]] {
  set routed [$block findNet [expr {[dict exists $branches $name] ? [dict get $branches $name] : $name}]]
  if {[lindex [dict get $changed $name] 0] eq "existing" && ![dict exists $branches $name]} {
    continue
  }
  set operations [expr {[$routed getWire] eq "NULL" ? {} : [wire_operations $routed]}]
  puts $channel [list dict set new_wires $name $operations]
}
close $channel
