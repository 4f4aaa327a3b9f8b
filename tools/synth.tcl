set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_list {R L SL}

# slow corner, standard cells ahead of the macros for the time unit
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# the platform's list, and the two flops that have no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)

# cells keep their unit's path in the flat netlist
set_keep_hierarchy -all -across

# the clock cells of the wrappers stay as written, the always-open gate included
link_design
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]

# One or more files. Each read_sdc here has its own variables, so a variable that one
# file sets for the next (the word period) is lost between them: join them in order into
# one file in the output folder and read that.
set joined [open $out_dir/constraints.sdc w]
foreach sdc $::env(SYNTH_SDC) {
  set channel [open $sdc]
  puts $joined "# $sdc"
  puts $joined [read $channel]
  close $channel
}
close $joined
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $out_dir/constraints.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 50 > $out_dir/paths.txt
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_count 50 \
  > $out_dir/paths_registers.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v

# cell counts by unit
proc unit_of {cell} {
  set name [get_full_name $cell]
  set unit [lindex [split $name ./] 0]
  if {$unit ne $name} {
    return [regsub {\[[0-9]+\]$} $unit {}]
  }
  foreach driver [get_fanin -to [get_pins -of_objects $cell -filter {direction == input}] -only_cells -levels 3] {
    set driver_name [get_full_name $driver]
    set driver_unit [lindex [split $driver_name ./] 0]
    if {$driver_unit ne $driver_name} {
      return [regsub {\[[0-9]+\]$} $driver_unit {}]
    }
  }
  return top
}

set macros {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    lappend macros [get_full_name $cell]
    continue
  }
  set unit [unit_of $cell]
  dict incr cells $unit
  dict incr cells total
  if {![info exists area($unit)]} {
    set area($unit) 0.0
  }
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    dict incr registers $unit
    dict incr registers total
  }
  if {[string match *_SL $master]} {
    dict incr slvt $unit
    dict incr slvt total
  }
}

set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-16s %8s %10s %10s %8s" unit cells registers area_um2 slvt]
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
  if {$unit eq "total"} {
    continue
  }
  set total_area [expr {$total_area + $area($unit)}]
  puts $report [format "%-16s %8d %10d %10.1f %8d" $unit [dict get $cells $unit] \
    [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}] $area($unit) \
    [expr {[dict exists $slvt $unit] ? [dict get $slvt $unit] : 0}]]
}
puts $report [format "%-16s %8d %10d %10.1f %8d" total [dict get $cells total] \
  [dict get $registers total] $total_area [dict get $slvt total]]
puts $report ""
puts $report [format "slvt share %.1f%%" [expr {100.0 * [dict get $slvt total] / [dict get $cells total]}]]
set channel [open $out_dir/paths_registers.txt]
regexp {slack (\S+)} [read $channel] -> register_slack
close $channel
puts $report [format "worst setup slack %.1f ps, %.1f ps between registers (ideal clocks, fan-out wires)" \
  [worst_slack] $register_slack]
puts $report "macros [llength $macros]"
close $report
