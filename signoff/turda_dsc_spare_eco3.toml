include = ["signoff/turda_dsc_spare.limits.toml", "signoff/turda_dsc.common.toml"]
name = "turda_dsc_spare_eco3"
design = "build/spare_eco3/design.json"
patience = 3

# the modes' constraints, the word period of 909 ps read first in func mode, and the ADC
# macro with the grade's copy of its simulation model, which takes the word period from
# +word_period_ns (1.0 ns by default)
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "turda_adc"
lef = "views/turda_adc.lef"
lib = { slow = "views/turda_adc_ss.lib", typical = "views/turda_adc_tt.lib", fast = "views/turda_adc_ff.lib" }
model = ["build/spare_eco3/src/models/turda_adc.sv"]

# Release 1.5.1, revision A, synthesizes the sources of release 1.5 revision A with the
# wedge-end, stop and RUNNING fixes at a word period of 909 ps and lays them out in the
# floorplan of release 1.2, with a pool of spare cells added after global placement.
[files]
synth = "build/spare_eco3/synth/turda_dsc.v"
def = "build/spare_eco3/pnr/6_final.def"
gds = "build/spare_eco3/pnr/6_final.gds"

# clock-gate and event FIFO rules checked inside the design, on RTL only (the netlist
# flattens the units). held_record ends with a scan_en step for the register-gate watcher.
[[extra_bench]]
top = "tb_turda_dsc"
files = ["build/spare_eco3/src/tb/adc_feed_pkg.sv", "build/spare_eco3/src/tb/dsc_ref_pkg.sv", "build/spare_eco3/src/tb/dsc_check_pkg.sv", "build/spare_eco3/src/tb/dsc_gate_watch.sv", "build/spare_eco3/src/tb/dsc_power_gate_watch.sv", "build/spare_eco3/src/tb/tb_turda_dsc.sv"]
plusargs = ["+test=adapt +gates +word_period_ns=0.909", "+test=wreset +gates +word_period_ns=0.909", "+test=disable +gates +word_period_ns=0.909", "+test=classify_adjacent +gates +word_period_ns=0.909", "+test=held_record +gates +word_period_ns=0.909", "+test=running_reset +gates +word_period_ns=0.909"]
inc = ["build/spare_eco3/src/tb"]
timescale = "1ns/1ps"

