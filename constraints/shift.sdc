# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# forwarded clocks
# the word-clock test mux passes scan_clk to the word-clock tree, so both ports forward
# the scan clock here
create_generated_clock -name servo_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports servo_clk]
create_generated_clock -name evt_clk -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports evt_clk]
set_clock_uncertainty -setup 60 [get_clocks {servo_clk evt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {servo_clk evt_clk}]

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

# servo interface
set servo_inputs [get_ports {servo_wedge_start servo_wedge_num[*] servo_sector_sync servo_read_gate}]
set_input_delay -clock servo_clk -max 3000 $servo_inputs
set_input_delay -clock servo_clk -min 0 $servo_inputs

# event stream
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_input_delay -clock evt_clk -max 3000 [get_ports evt_ready]
set_input_delay -clock evt_clk -min 0 [get_ports evt_ready]
set_output_delay -clock evt_clk -max 3000 $event_outputs
set_output_delay -clock evt_clk -min 0 $event_outputs

# other ports on the scan clock
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input && name != scan_clk && name !~ servo_* && name !~ evt_*" *]
set tester_outputs [get_ports -filter "direction == output && name !~ servo_* && name !~ evt_*" *]
set_input_delay {*}$tester -max 3000 $tester_inputs
set_input_delay {*}$tester -min 0 $tester_inputs
set_output_delay {*}$tester -max 3000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs
