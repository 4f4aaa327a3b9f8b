include = ["signoff/turda_dsc_low_power.limits.toml", "signoff/turda_dsc.common.toml"]
name = "turda_dsc_low_power_eco3"
design = "build/low_power_eco3/design.json"
patience = 3

# the modes' constraints and the ADC macro with its released simulation model
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "turda_adc"
lef = "views/turda_adc.lef"
lib = { slow = "views/turda_adc_ss.lib", typical = "views/turda_adc_tt.lib", fast = "views/turda_adc_ff.lib" }
model = ["models/turda_adc.sv"]

# Release 1.3.1 synthesizes the sources of release 1.3 with the wedge-end, stop and RUNNING
# fixes and lays them out in the floorplan of release 1.2.
[files]
synth = "build/low_power_eco3/synth/turda_dsc.v"
def = "build/low_power_eco3/pnr/6_final.def"
gds = "build/low_power_eco3/pnr/6_final.gds"

# clock-gate and event FIFO rules checked inside the design, on RTL only (the netlist
# flattens the units). held_record ends with a scan_en step for the register-gate watcher.
[[extra_bench]]
top = "tb_turda_dsc"
files = ["build/low_power_eco3/src/tb/adc_feed_pkg.sv", "build/low_power_eco3/src/tb/dsc_ref_pkg.sv", "build/low_power_eco3/src/tb/dsc_check_pkg.sv", "build/low_power_eco3/src/tb/dsc_gate_watch.sv", "build/low_power_eco3/src/tb/dsc_power_gate_watch.sv", "build/low_power_eco3/src/tb/tb_turda_dsc.sv"]
plusargs = ["+test=adapt +gates", "+test=wreset +gates", "+test=disable +gates", "+test=classify_adjacent +gates", "+test=held_record +gates", "+test=running_reset +gates"]
inc = ["build/low_power_eco3/src/tb"]
timescale = "1ns/1ps"
