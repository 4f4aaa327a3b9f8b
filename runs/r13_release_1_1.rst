r13: release 1.1
================

Release 1.1 is commit e1fb724. A clean checkout of it, with an empty
``build/``, ran ``make signoff`` and then ``make handoff`` once, with the
default thread counts (8 for synthesis, 4 for the layout stages). The whole
run took 64 minutes: the 1.0 build and its sign-off, the ECO and its
sign-off, the project's own scripts on both layouts, and the hand-off views
of 1.1. Both sign-off configurations gave **SIGNOFF PASS**, and every script
of the project's own passed on each layout.

The 1.0 layout that this run rebuilt (DEF and netlist) is identical, byte for
byte, to that of r09 and r10, and the ECO's layout (DEF, netlist and the
patched RTL's synthesis) is identical to that of r12. The record check found
the 17 figures of each configuration in ``signoff.csv`` again.

Sign-off summary of release 1.0, the start of the ECO (excerpt)::

   PASS  bench        15 of 15 items passed, 223 s
   PASS  slack        45 of 45 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 486 s
   PASS  drc          3 of 3 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  rtl          7 of 7 items passed, 1468 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS turda_dsc: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off summary of release 1.1, the ECO (excerpt)::

   PASS  bench        16 of 16 items passed, 226 s
   PASS  slack        45 of 45 items passed, 349 s
   PASS  frozen       5 of 5 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  drc          3 of 3 items passed, 1126 s
   PASS  mutants      2 of 2 items passed, 1133 s
   PASS  rtl          7 of 7 items passed, 1592 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=36949 cell_area_um2=6004.2 wire_length_um=3.8042e+05 power_mw=51.51 setup_slack_ns=0.035062 hold_slack_ns=0.002862
   SIGNOFF PASS turda_dsc_eco1: 31 passed; not applicable: antenna, levels, faults

The ECO's frozen figures in ``report.json``: 53 cells added, 15 removed, 0
resized, 0 moved, 161 nets rerouted.

The project's own scripts on the ECO's layout::

   floorplan check: all passed
   PASS word_clock: ss insertion 255.6 ps skew 20.7 ps, ff insertion 165.6 ps skew 18.6 ps (limits 350 ps, 80 ps)
   PASS macro_interfaces: SS corner, 11 groups, worst setup 112.8 ps at u_sram_dmap wd_in (estimate), worst hold 187.8 ps at u_sram_stat ce_in (estimate)
   PASS macro_interfaces: FF corner, 11 groups, worst setup 259.4 ps at u_sram_dmap wd_in (estimate), worst hold 65.7 ps at u_sram_stat ce_in (estimate)
   PASS slvt_share: 10.4% (4258 of 40927 cells in 6_final.def), limit 35%
   PASS adc_ir_drop: 0.29% of 0.7 V at u_adc/VDD (VDD 2.02 mV, VSS 1.87 mV), limit 1%
   PASS xcheck: no control output unknown in 60291 samples over 2952 word cycles after both resets, coefficients zero after each word reset (seed 1)
   PASS scan_shift: 8 chains, 5918 flops, every bit out after its chain's delay
   hand-off check passed
   constraints check passed

On the 1.0 layout the same scripts gave the figures of r10, and the views QA
test passed. The 1.1 hand-off models equal those of r12: their port arcs lie
within 5.8 ps of the models of r10 (``evt_valid`` at SS), as the integration
notes give.

What the release leaves open is listed in the README: the forwarded clocks'
lag, shift-mode hold at FF of +2.9 ps, three mutant survivors, the estimates
that rest on the memory's typical-only view, the 1.1 models' shift of up to
5.8 ps at the outputs, and the ``workload`` run's draw, which differs between
simulators.
