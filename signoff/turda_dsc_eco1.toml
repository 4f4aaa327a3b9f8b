include = ["signoff/turda_dsc.limits.toml", "signoff/turda_dsc.common.toml"]
name = "turda_dsc_eco1"
design = "build/eco1/design.json"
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

# The ECO netlist is proved against the patched RTL's synthesis.
[files]
synth = "build/eco1/synth/turda_dsc.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0"

# clock-gate and event FIFO rules checked inside the design, on RTL only (the netlist
# flattens the units)
[[extra_bench]]
top = "tb_turda_dsc"
files = ["build/eco1/src/tb/adc_feed_pkg.sv", "build/eco1/src/tb/dsc_ref_pkg.sv", "build/eco1/src/tb/dsc_check_pkg.sv", "build/eco1/src/tb/dsc_gate_watch.sv", "build/eco1/src/tb/tb_turda_dsc.sv"]
plusargs = ["+test=adapt +gates", "+test=wreset +gates", "+test=disable +gates", "+test=classify_adjacent +gates"]
timescale = "1ns/1ps"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0301

# The first ECO run added 53 cells and removed 15: the new comparator of S_AA with T_MAIN
# and the select logic of the code and the offset run count (52 cells), one buffer from
# the patch's own repair, and the 15 released cells that fed only the old rule. The bounds
# leave room for a few more repair buffers.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 20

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
