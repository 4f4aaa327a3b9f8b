source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow settings.tcl]
set_thread_count $threads

# Worst setup and hold slack through the pins that the metal-only fix of release 1.5 reads
# or drives, at one corner, on a final database with its SPEF: the classifier's count and
# window-code registers, the window gate's enable, the revision bit and, where the ECO has
# been made, its spare flops.
set design_file [setting_from_env DSC_CHECK_DESIGN $pnr_dir/6_final.odb]
set spef_file [setting_from_env DSC_CHECK_SPEF $pnr_dir/6_final.spef]
set corner [setting_from_env DSC_CORNER slow]

proc fail {message} {
  puts "FAIL eco_paths: $message"
  exit 1
}

set corner_libs [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  fail "DSC_CORNER is '$corner', not one of [dict keys $corner_libs]"
}
foreach file [concat [list $design_file $spef_file] $sdc_files] {
  if {![file readable $file]} {
    fail "input $file cannot be read"
  }
}

set groups {
  {rule-1 term, count registers D}   {u_class.offset_run*/D}
  {count registers QN}               {u_class.offset_run*/QN}
  {window code QN}                   {u_class.win[86]*/QN u_class.win[87]*/QN}
  {window index QN}                  {u_class.win[70]*/QN u_class.win[71]*/QN u_class.win[72]*/QN
                                      u_class.win[73]*/QN u_class.win[74]*/QN u_class.win[75]*/QN
                                      u_class.win[76]*/QN}
  {window gate enable (accept)}      {u_clkrst.u_cg_class_window.u_cell/ENA}
  {kept count, spare flops D}        {spare_*_flop_*/D}
}

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $design_file
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef_file

puts [format "eco_paths: %s at %s, parasitics from %s" [file tail $design_file] $corner [file tail $spef_file]]
puts [format "  %-34s %6s %10s %10s" group pins "setup ps" "hold ps"]
set timed 0
foreach {name patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern]
  }
  # spare flops hold data only where the ECO has wired them off their tie net
  set pins [lmap pin $pins {expr {[string match spare_*_low [get_full_name [get_nets -of_objects $pin]]]
    ? [continue] : $pin}}]
  if {[llength $pins] == 0} {
    puts [format "  %-34s %6d %10s %10s" $name 0 - -]
    continue
  }
  set setup [find_timing_paths -through $pins -path_delay max -group_path_count 1]
  set hold [find_timing_paths -through $pins -path_delay min -group_path_count 1]
  set setup_slack [expr {[llength $setup] ? [sta::format_time [[lindex $setup 0] slack] 1] : "-"}]
  set hold_slack [expr {[llength $hold] ? [sta::format_time [[lindex $hold 0] slack] 1] : "-"}]
  puts [format "  %-34s %6d %10s %10s" $name [llength $pins] $setup_slack $hold_slack]
  incr timed
}
if {$timed == 0} {
  fail "none of the pins was found"
}
