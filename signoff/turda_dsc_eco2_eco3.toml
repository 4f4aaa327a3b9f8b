include = ["signoff/turda_dsc_spare.limits.toml", "signoff/turda_dsc.common.toml"]
name = "turda_dsc_eco2_eco3"
design = "build/eco2_eco3/design.json"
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
model = ["build/eco2_eco3/src/models/turda_adc.sv"]

# Release 1.5.1, revision B, is the metal-only ECO of release 1.5 on the routed database of
# revision A of 1.5.1: spare cells are rewired for the classifier's rule 1 and the revision
# field, and the ECO netlist is proved against the patched RTL's synthesis.
[files]
synth = "build/eco2_eco3/synth/turda_dsc.v"
def = "build/eco2_eco3/pnr/6_final.def"
gds = "build/eco2_eco3/pnr/6_final.gds"

# Only wires and vias on V1, M2, V2 and M3 may change: every cell keeps its master, place
# and orientation, fill included, and the clock tree stays as it is. M1 is held too, and the
# check counts every VIA12 that the ECO adds or removes as an M1 change, since its lower
# enclosure is drawn on M1, though it lies inside the cell's M1 pin; that item stands in
# signoff/pending, and the ECO stage fails on any such enclosure outside its pin.
[frozen]
start = "build/spare_eco3/pnr/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.5.1 revision B is a metal-only ECO on the routed database of revision A"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO run of r29 on release 1.5 routed 52 nets again: 24 new, the tie nets of the two
# groups it used and of the tie-high's group, the count and window-code nets, the accept net,
# ID bit 0 and the other nets of the logic cells whose pins changed nets. The bound leaves
# room for a few more.
[[goal]]
figure = "nets_rerouted"
max = 60

# clock-gate and event FIFO rules checked inside the design, on RTL only (the netlist
# flattens the units). held_record ends with a scan_en step for the register-gate watcher.
[[extra_bench]]
top = "tb_turda_dsc"
files = ["build/eco2_eco3/src/tb/adc_feed_pkg.sv", "build/eco2_eco3/src/tb/dsc_ref_pkg.sv", "build/eco2_eco3/src/tb/dsc_check_pkg.sv", "build/eco2_eco3/src/tb/dsc_gate_watch.sv", "build/eco2_eco3/src/tb/dsc_power_gate_watch.sv", "build/eco2_eco3/src/tb/tb_turda_dsc.sv"]
plusargs = ["+test=adapt +gates +word_period_ns=0.909", "+test=wreset +gates +word_period_ns=0.909", "+test=disable +gates +word_period_ns=0.909", "+test=classify_adjacent +gates +word_period_ns=0.909", "+test=held_record +gates +word_period_ns=0.909", "+test=running_reset +gates +word_period_ns=0.909"]
inc = ["build/eco2_eco3/src/tb"]
timescale = "1ns/1ps"

# The bench's stop and word-reset tests fail on the sources of release 1.5 revision B, which lack the
# fixes.
[[fault]]
name = "released_rtl"
build = "rm eco/eco3_low_power/rtl.patch && make VARIANT=spare_eco3 ECO=eco2 sources"
fails = "bench"
