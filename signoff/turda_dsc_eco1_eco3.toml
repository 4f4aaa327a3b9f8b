include = ["signoff/turda_dsc.limits.toml", "signoff/turda_dsc.common.toml"]
name = "turda_dsc_eco1_eco3"
design = "build/eco1_eco3/design.json"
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

# Release 1.1.1 synthesizes the sources of release 1.1 with the wedge-end, stop and RUNNING
# fixes and lays them out in the floorplan of release 1.0.
[files]
synth = "build/eco1_eco3/synth/turda_dsc.v"
def = "build/eco1_eco3/pnr/6_final.def"
gds = "build/eco1_eco3/pnr/6_final.gds"

# clock-gate and event FIFO rules checked inside the design, on RTL only (the netlist
# flattens the units)
[[extra_bench]]
top = "tb_turda_dsc"
files = ["build/eco1_eco3/src/tb/adc_feed_pkg.sv", "build/eco1_eco3/src/tb/dsc_ref_pkg.sv", "build/eco1_eco3/src/tb/dsc_check_pkg.sv", "build/eco1_eco3/src/tb/dsc_gate_watch.sv", "build/eco1_eco3/src/tb/tb_turda_dsc.sv"]
plusargs = ["+test=adapt +gates", "+test=wreset +gates", "+test=disable +gates", "+test=classify_adjacent +gates", "+test=running_reset +gates"]
inc = ["build/eco1_eco3/src/tb"]
timescale = "1ns/1ps"

# the adapt setting's path into the LMS run flag, which synthesis keeps in this netlist
# and not in the low-power one
[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_adapt"]
to = ["u_shadow.lms_active"]
reason = "the adapt setting is taken with the other settings when the synchronized RUN rise is seen, and writes to it end with ERROR while RUN is 1"

# The bench's stop and word-reset tests fail on the sources of release 1.1, which lack the
# fixes.
[[fault]]
name = "released_rtl"
build = "rm eco/eco3/rtl.patch && make VARIANT=eco1_eco3 sources"
fails = "bench"
