r10: release 1.0
================

Release 1.0 is commit 80ca30a. A clean checkout of it, with an empty
``build/``, ran ``make signoff`` and then ``make handoff`` once, with the
default thread counts (8 for synthesis, 4 for the layout stages). The whole
run, from synthesis to the hand-off views, took 42 minutes. The sign-off
command gave **SIGNOFF PASS**, and every script of the project's own passed.

The layout that sign-off exported from this run (its DEF and netlist) is
identical, byte for byte, to the one it exported in r09, so every layout
figure of r09 holds for the release, and the record check found all 17
figures of ``signoff.csv`` again.

Sign-off summary (excerpt)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  bench        15 of 15 items passed, 302 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  slack        45 of 45 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 675 s
   PASS  drc          3 of 3 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 1330 s
   PASS  mutants      2 of 2 items passed, 1331 s
   PASS  rtl          7 of 7 items passed, 1833 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=2 bench_cycles=36834 synth_cells=36886 die_area_um2=35184 core_area_um2=35060 cell_area_um2=5999.8 wire_length_um=3.7965e+05 power_mw=51.505 period_ns=2.5 setup_slack_ns=0.035062 hold_slack_ns=0.002862 timed_endpoints=26205 exceptions=13 excepted_endpoints=656 max_delays_ns=1
   SIGNOFF PASS turda_dsc: 30 passed; not applicable: frozen, antenna, levels, faults

The ECO stage found nothing to repair. The project's own scripts::

   floorplan check: all passed
   PASS word_clock: ss insertion 255.6 ps skew 20.7 ps, ff insertion 165.6 ps skew 18.6 ps (limits 350 ps, 80 ps)
   PASS macro_interfaces: SS corner, 11 groups, worst setup 112.8 ps at u_sram_dmap wd_in (estimate), worst hold 184.0 ps at u_sram_stat ce_in (estimate)
   PASS macro_interfaces: FF corner, 11 groups, worst setup 259.4 ps at u_sram_dmap wd_in (estimate), worst hold 64.2 ps at u_sram_stat ce_in (estimate)
   PASS slvt_share: 10.3% (4230 of 40889 cells in 6_final.def), limit 35%
   PASS adc_ir_drop: 0.29% of 0.7 V at u_adc/VDD (VDD 2.02 mV, VSS 1.87 mV), limit 1%
   PASS xcheck: no control output unknown in 60291 samples over 2952 word cycles after both resets, coefficients zero after each word reset (seed 1)
   PASS scan_shift: 8 chains, 5918 flops, every bit out after its chain's delay
   views check passed
   hand-off check passed
   constraints check passed

The project's checks were each seen to fail once on a bad input while they
were written: the floorplan check on a smaller outline (outline and 58.1%
utilization) and on a routed copy with an M8 wire and an M7 wire over the
ADC; the macro-interface report with a 700 ps word clock and with a false
path to the write enables; the views QA test on a LEF whose macro is 31 um
wide; the hand-off QA test on a LEF with a wrong outline and a pin on the
wrong layer, on a model whose event outputs were related to ``hclk``, on an
SDC that sourced a file, and on models with the timing-model writer's own
port arcs.

What the release leaves open is listed in the README: the forwarded clocks
lag 37.8 and 39.0 ps at SS where 18 ps was derived, shift-mode hold at FF is
+2.9 ps, three mutants survive every test, and every SRAM figure rests on the
memory's typical-only view.
