# word period in ps, which also bounds the crossings at the end. Releases 1.0 to 1.3 run
# at 1.0 GHz; the 1.1 GHz grade sets it to 909 in a file read ahead of this one.
if {![info exists word_period]} {
  set word_period 1000
}

# word clock
create_clock -name wclk -period $word_period [get_pins u_adc/clk]
set_clock_uncertainty -setup 30 [get_clocks wclk]
set_clock_uncertainty -hold 8 [get_clocks wclk]

# forwarded word clocks
create_generated_clock -name servo_clk -source [get_pins u_adc/clk] -master_clock wclk -divide_by 1 [get_ports servo_clk]
create_generated_clock -name evt_clk -source [get_pins u_adc/clk] -master_clock wclk -divide_by 1 [get_ports evt_clk]
set_clock_uncertainty -setup 30 [get_clocks {servo_clk evt_clk}]
set_clock_uncertainty -hold 8 [get_clocks {servo_clk evt_clk}]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode
# both test pins are low in operation, which selects the macro and fabric clocks at the
# test muxes and the functional input of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay -clock servo_clk -max 450 $servo_inputs
set_input_delay -clock servo_clk -min 0 $servo_inputs

# event stream
set event_outputs [get_ports {evt_data[*] evt_valid}]
set_input_delay -clock evt_clk -max 500 [get_ports evt_ready]
set_input_delay -clock evt_clk -min 0 [get_ports evt_ready]
set_output_delay -clock evt_clk -max 500 $event_outputs
set_output_delay -clock evt_clk -min 0 $event_outputs

# ahb-lite slave
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan ports
# while scan_en is low the flops ignore their scan inputs, so scan_in is taken as 0 here,
# and scan_out carries no function and is cut. both are timed in the shift mode.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay -clock wclk 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# word and fabric crossings
# the two clocks are asynchronous. every signal between them passes a two-flop synchronizer
# or is held while its synchronized qualifier changes, so each path is bounded to one word
# period without clock latency and has no hold check.
set_max_delay -ignore_clock_latency $word_period -from [get_clocks wclk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $word_period -from [get_clocks hclk] -to [get_clocks wclk]
set_false_path -hold -from [get_clocks wclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks wclk]

# asynchronous resets
# wresetn and hresetn assert without a clock and are released through the reset
# synchronizers, so they are bounded like the crossings and have no hold check.
set_max_delay -ignore_clock_latency $word_period -from [get_ports {wresetn hresetn}]
set_false_path -hold -from [get_ports {wresetn hresetn}]
