include = ["signoff/turda_dsc.limits.toml", "signoff/turda_dsc.common.toml"]
name = "turda_dsc_eco3"
design = "build/eco3/design.json"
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

# Release 1.0.1 synthesizes the sources of release 1.0 with the wedge-end, stop and RUNNING
# fixes and lays them out in the floorplan of release 1.0.
[files]
synth = "build/eco3/synth/turda_dsc.v"
def = "build/eco3/pnr/6_final.def"
gds = "build/eco3/pnr/6_final.gds"

# clock-gate rules checked inside the design, on RTL only (the netlist flattens the gates)
[[extra_bench]]
top = "tb_turda_dsc"
files = ["build/eco3/src/tb/adc_feed_pkg.sv", "build/eco3/src/tb/dsc_ref_pkg.sv", "build/eco3/src/tb/dsc_check_pkg.sv", "build/eco3/src/tb/dsc_gate_watch.sv", "build/eco3/src/tb/tb_turda_dsc.sv"]
plusargs = ["+test=adapt +gates", "+test=wreset +gates", "+test=disable +gates", "+test=running_reset +gates"]
inc = ["build/eco3/src/tb"]
timescale = "1ns/1ps"

# Chains that end on the word access unit, and the adapt setting's path into the LMS run
# flag, which synthesis keeps in this netlist: the low-power netlist has neither.
[[crossing]]
scheme = "other"
from = ["u_access.*"]
to = ["scan_out"]
reason = "scan chain ends; scan_out only shifts in shift mode, where both trees run on scan_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_adapt"]
to = ["u_shadow.lms_active"]
reason = "the adapt setting is taken with the other settings when the synchronized RUN rise is seen, and writes to it end with ERROR while RUN is 1"
