source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads
file mkdir $pnr_dir

# libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $adc_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# scan_replace fails on this kit, so each plain flop is rebuilt as its scan twin under the
# same name. SE joins the scan enable now, and SI is stitched after global placement.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {pattern scan_prefix} $scan_swaps {
    if {![regexp "^${pattern}\$" $master_name -> vt]} {
      continue
    }
    set name [$inst getName]
    set pin_nets {}
    foreach pin {CLK D QN} {
      dict set pin_nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster ${scan_prefix}$vt] $name]
    dict for {pin net} $pin_nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    incr swapped
    break
  }
}
puts "scan: $swapped flops swapped to scan flops"

set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match SDF* $master_name] || [string match ICG* $master_name]} {
    continue
  }
  set allowed 0
  foreach pattern $unscanned_masters {
    if {[string match $pattern $master_name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned] > 0} {
  utl::error FLW 1 "flops without a scan twin: [lrange $unscanned 0 9]"
}

# frozen outline
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_tcl
lassign $die_area die_x0 die_y0 die_width die_height
set core_margin [expr {[lindex $core_area 1] - $die_y0}]
set sram_master_db [$db findMaster $sram_master]

# ADC macro at the corner, abutting the outline
set adc_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $adc_master} {
    lappend adc_insts $inst
  }
}
if {[llength $adc_insts] != 1} {
  utl::error FLW 2 "expected one $adc_master, found [llength $adc_insts]"
}
set adc [lindex $adc_insts 0]
# The macro reaches into the free row at the bottom of the core, so it is placed directly.
$adc setOrient R0
$adc setLocation {*}[lmap value $adc_origin {expr {round($value * $dbu)}}]
$adc setPlacementStatus FIRM
set adc_box [$adc getBBox]
set adc_right [microns [$adc_box xMax]]
set adc_top [microns [$adc_box yMax]]

# The halo is cut out of the rows before the SRAMs are placed, because the later tap
# insertion cuts every macro with the SRAMs' narrow halo.
cut_rows -halo_width_x $adc_halo -halo_width_y $adc_halo
create_blockage -region [list 0 0 [expr {$adc_right + $adc_halo}] [expr {$adc_top + $adc_halo}]]

# SRAM rows in the upper right, each row in index order from left to right
set sram_width [microns [$sram_master_db getWidth]]
set sram_height [microns [$sram_master_db getHeight]]

# Columns repeat at a multiple of the M5 strap pitch, so every SRAM sees its straps at the
# same place and none runs along a macro edge.
set column_pitch [expr {round(($sram_width + $sram_channel) / $m5_strap_pitch) * $m5_strap_pitch}]
set right_column_x [snap_down [expr {$die_width - $sram_width}] $macro_grid_x]
set top_row_y [snap_down [expr {$die_height - $core_margin - $sram_height}] $macro_grid_y]
set row_pitch [snap_up [expr {$sram_height + $sram_row_gap}] $macro_grid_y]

proc sram_row {prefix} {
  set members {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $::sram_master
        && [regexp {^(\w+)\[(\d+)\]} $name -> generate_block column]
        && $generate_block eq $prefix} {
      lappend members [list $column $inst]
    }
  }
  if {[llength $members] != $::sram_columns} {
    utl::error FLW 3 "expected $::sram_columns SRAMs under $prefix, found [llength $members]"
  }
  return [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
}

set row_index [dict size $sram_groups]
foreach {group prefix} $sram_groups {
  incr row_index -1
  set y [expr {$top_row_y - $row_index * $row_pitch}]
  set column 0
  foreach inst [sram_row $prefix] {
    set x [expr {$right_column_x - ($sram_columns - 1 - $column) * $column_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $sram_orientation -exact
    $inst setPlacementStatus FIRM
    incr column
  }
  puts [format "%s: row at y %.3f, columns from x %.3f, pitch %.3f" $group $y \
    [expr {$right_column_x - ($sram_columns - 1) * $column_pitch}] $column_pitch]
}
set sram_block_left [expr {$right_column_x - ($sram_columns - 1) * $column_pitch}]

# registers that must sit next to a macro, found by what they drive or are driven by
proc registers_driving {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set flops {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach second [[$input getNet] getITerms] {
            if {[$second isOutputSignal] && [[[$second getInst] getMaster] isSequential]} {
              lappend flops [$second getInst]
            }
          }
        }
      }
    }
  }
  return $flops
}

proc fence {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  $region setRegionType INCLUSIVE
  set unique [lsort -unique $insts]
  if {[llength $unique] == 0} {
    utl::error FLW 4 "no registers found for $name"
  }
  foreach inst $unique {
    $region addInst $inst
  }
  puts [format "fence %s: %d registers in (%.3f %.3f) (%.3f %.3f)" $name [llength $unique] {*}$box]
}

# The falling-edge bus registers of each SRAM row sit in its middle channel, so that no
# half-cycle path to a memory pin runs farther than half a row.
foreach {group prefix} $sram_groups {
  set row [sram_row $prefix]
  set launch {}
  foreach sram $row {
    foreach iterm [$sram getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        foreach flop [registers_driving $iterm] {
          if {[string match SDFL* [[$flop getMaster] getName]]} {
            lappend launch $flop
          }
        }
      }
    }
  }
  set left_box [[lindex $row [expr {$sram_columns / 2 - 1}]] getBBox]
  set right_box [[lindex $row [expr {$sram_columns / 2}]] getBBox]
  fence ${group}_launch [list [microns [$left_box xMax]] [microns [$left_box yMin]] \
    [microns [$right_box xMin]] [microns [$left_box yMax]]] $launch
}

# ADC capture registers in a strip along the top of its halo
# The word-clock test mux, which the macro's clock pin drives, joins them, so that the
# tree starts at the corner under that pin.
set capture {}
foreach iterm [$adc getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
  foreach sink [[$iterm getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set sequential [[[$sink getInst] getMaster] isSequential]
    if {$sequential != $clock_pin} {
      lappend capture [$sink getInst]
    }
  }
}
fence adc_capture [list 0 [expr {$adc_top + $adc_halo}] [expr {$adc_right + $adc_halo}] \
  [expr {$adc_top + $adc_halo + $capture_strip}]] $capture

# taps, also in the channels between the SRAMs
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_row_halo -halo_width_y $sram_row_halo -row_min_width 1.0

puts "cells, taps and macros over the core before placement:"
report_design_area

# pins on their planned edges
set side_spans [dict create \
  left [list [expr {$adc_top + $adc_halo}] [expr {$die_height - $pin_edge_margin}]] \
  top [list $pin_edge_margin [expr {$sram_block_left - $sram_channel}]] \
  bottom [list [expr {$adc_right + $adc_halo}] [expr {$adc_right + $adc_halo + $test_pin_span}]]]
set side_starts [dict map {side span} $side_spans {lindex $span 0}]
foreach {group side patterns share} $pin_groups {
  lassign [dict get $side_spans $side] low high
  set begin [dict get $side_starts $side]
  set end [expr {$begin + $share * ($high - $low)}]
  dict set side_starts $side $end
  set ports [get_ports $patterns]
  set region [format "%s:%.3f-%.3f" $side $begin $end]
  set_io_pin_constraint -pin_names $ports -region $region
  puts "pins: $group ([llength $ports] ports) on $region"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $pnr_dir/2_floorplan.odb
write_def $pnr_dir/2_floorplan.def
