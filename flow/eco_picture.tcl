source [file join [file dirname [file normalize [info script]]] settings.tcl]

set def_file $::env(DSC_PICTURE_DEF)
set image_file $::env(DSC_PICTURE_PNG)
set pattern [setting_from_env DSC_PICTURE_CELLS *eco1_*]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $adc_lef
read_def $def_file

# the ECO's cells highlighted, in a window around them
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] == 0} {
  utl::error FLW 40 "no cell matches $pattern"
}
set margin [expr {5.0 * $unit}]
set x_min [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / $unit}]
set y_min [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / $unit}]
set x_max [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / $unit}]
set y_max [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / $unit}]
select -type Inst -name $pattern -highlight 0
save_image -area [list $x_min $y_min $x_max $y_max] -width [setting_from_env DSC_PICTURE_WIDTH 640] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {{Instances/Physical/Fill cell} false} $image_file
puts "[llength $boxes] cells matching $pattern in ($x_min $y_min) ($x_max $y_max) um"
