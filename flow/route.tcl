source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/clocks.tcl
set_thread_count $threads

# slow and fast corners, functional mode
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $pnr_dir/4_cts.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $pnr_dir/5_1_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_tree $pnr_dir/5_1_grt_clock.txt
write_db $pnr_dir/5_1_grt.odb
write_def $pnr_dir/5_1_grt.def

# detailed route, signals on the layers below the supply mesh
detailed_route -output_drc $pnr_dir/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_signal_layer \
  -verbose 1
set antennas [check_antennas -report_file $pnr_dir/5_2_antenna.rpt]
puts "antenna violations: $antennas"
write_db $pnr_dir/5_2_route.odb

# filler in every gap of the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $pnr_dir/5_route.odb
write_def $pnr_dir/5_route.def
