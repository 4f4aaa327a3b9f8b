# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode selects scan_clk at both test muxes and holds the macro disabled, and scan_en
# selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the disabled macro never starts its clock, so its clock pin is held low and the
# sample pins launch nothing.
set_case_analysis 0 [get_pins u_adc/clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memory macro has a typical view only, so its own delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# every port on the scan clock
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 3000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
