source [file join [file dirname [file normalize [info script]]] settings.tcl]

set def_file $::env(DSC_PICTURE_DEF)
set changed_file $::env(DSC_PICTURE_NETS)
set whole_file $::env(DSC_PICTURE_PNG)
set detail_file $::env(DSC_PICTURE_DETAIL_PNG)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $adc_lef
read_def $def_file
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# the nets that the ECO changed, but the spare groups' tie nets, and the spare cells on them
set nets {}
set channel [open $changed_file]
foreach line [split [string trim [read $channel]] "\n"] {
  set name [lindex $line 0]
  if {![regexp {^spare_[0-9]+_(low|high)$} $name]} {
    lappend nets $name
  }
}
close $channel
set cells {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 41 "no net $name in $def_file"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      dict set cells [$inst getName] [$inst getBBox]
    }
  }
}
if {[dict size $cells] == 0} {
  utl::error FLW 42 "no spare cell on the changed nets"
}

foreach name $nets {
  select -type Net -name $name -highlight 1
}
foreach name [dict keys $cells] {
  select -type Inst -name $name -highlight 0
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {{Instances/Physical/Fill cell} false}]
set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] [expr {[$die xMax] / $unit}] \
  [expr {[$die yMax] / $unit}]] -width [setting_from_env DSC_PICTURE_WIDTH 640] {*}$options $whole_file

# a window around the spare cells
set margin [expr {5.0 * $unit}]
set x_min [expr {([tcl::mathfunc::min {*}[lmap box [dict values $cells] {$box xMin}]] - $margin) / $unit}]
set y_min [expr {([tcl::mathfunc::min {*}[lmap box [dict values $cells] {$box yMin}]] - $margin) / $unit}]
set x_max [expr {([tcl::mathfunc::max {*}[lmap box [dict values $cells] {$box xMax}]] + $margin) / $unit}]
set y_max [expr {([tcl::mathfunc::max {*}[lmap box [dict values $cells] {$box yMax}]] + $margin) / $unit}]
save_image -area [list $x_min $y_min $x_max $y_max] -width 400 {*}$options $detail_file
puts "[dict size $cells] spare cells and [llength $nets] nets marked; window ($x_min $y_min) ($x_max $y_max) um"
