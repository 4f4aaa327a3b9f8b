source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/clocks.tcl
set_thread_count $threads

# one mode at one corner a session, as sign-off times them
set mode [setting_from_env DSC_MODE func]
set corner [setting_from_env DSC_CORNER slow]
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
set sdcs [dict get [dict create func $sdc_files shift $shift_sdc_files] $mode]
foreach lib $libs {
  read_liberty $lib
}
read_db $pnr_dir/6_final.odb
read_spef $pnr_dir/6_final.spef
set ::clock_tree_built 1
foreach sdc $sdcs {
  read_sdc $sdc
}

set report [open $pnr_dir/6_final_${mode}_${corner}.txt w]
foreach {side word} {max setup min hold} {
  set failing [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set slacks [lmap path [find_timing_paths -path_delay $side -group_path_count 1] {get_property $path slack}]
  puts $report [format "%-5s worst %.1f ps, total negative %.1f ps, %d endpoints failing" $word \
    [tcl::mathfunc::min {*}$slacks] $total [llength $failing]]
}
close $report
report_clock_tree $pnr_dir/6_final_${mode}_${corner}_clock.txt
report_checks -path_delay max -group_path_count $worst_path_count -endpoint_path_count 1 -digits 1 \
  > $pnr_dir/6_final_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count $worst_path_count -endpoint_path_count 1 -digits 1 \
  > $pnr_dir/6_final_${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $pnr_dir/6_final_${mode}_${corner}_drv.txt
