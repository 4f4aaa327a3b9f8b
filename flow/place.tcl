source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $pnr_dir/2_pdn.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density
puts "utilization at global placement:"
report_design_area
write_db $pnr_dir/3_1_global_place.odb
write_def $pnr_dir/3_1_global_place.def

# scan chains by location
source $flow_dir/scan.tcl
write_db $pnr_dir/3_2_scan.odb
write_def $pnr_dir/3_2_scan.def

# spare cells for metal-only fixes, outside the scan chains
if {$spare_pool} {
  source $flow_dir/spare_pool.tcl
  write_db $pnr_dir/3_3_spare.odb
  write_def $pnr_dir/3_3_spare.def
}

# Ports get a buffer each, so that no port meets logic directly. Ports under case analysis
# are left out, which is right for test_mode and scan_en, constant in every mode. The
# forwarded clocks keep the driver that the clock tree stage balances.
set forwarded {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    lappend forwarded {*}[get_nets -of_objects [get_property $clock sources]]
  }
}
set_dont_touch $forwarded
buffer_ports -inputs -outputs
unset_dont_touch $forwarded

# electrical repair, then legal rows
estimate_parasitics -placement
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose
puts "utilization after repair:"
report_design_area
write_db $pnr_dir/3_place.odb
write_def $pnr_dir/3_place.def

# timing at the slow corner on estimated wires
estimate_parasitics -placement
set timing [open $pnr_dir/3_place_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set failing [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $timing [format "%-10s no paths" $name]
    continue
  }
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack]}]
  }
  puts $timing [format "%-10s wns %s tns %s failing %d" $name \
    [sta::format_time [[lindex $worst 0] slack] 1] [sta::format_time $tns 1] [llength $failing]]
}
close $timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count $worst_path_count -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $pnr_dir/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/3_place_drv.txt

# routing overflow, from a global route that is not kept
global_route -verbose -allow_congestion -congestion_report_file $pnr_dir/3_place_congestion.rpt

# picture
set ::env(DSC_PICTURE_DEF) $pnr_dir/3_place.def
set ::env(DSC_PICTURE_PNG) $pnr_dir/3_place.png
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit -no_init -threads $threads $flow_dir/picture.tcl >@ stdout 2>@ stderr
