r20: first whole sign-off of the low-power block
================================================

``signoff run signoff/turda_dsc_low_power.toml`` on the layout of r19
(commit 6637fec) passed 28 checks and failed two: ``crossings`` and
``record``. The power goal was met at the first run, 48.69 mW against at most
49.5 mW. The bench additions of the low-power block were not in yet.

Sign-off summary (excerpt)::

   FAIL  crossings    8 of 10 items passed, 240 s
           fail other/u_ahb.*: u_access.*: matches no crossing that an earlier entry has not taken
           fail qualified/u_ahb.eq_eshift: u_shadow.lms_active: matches no crossing that an earlier entry has not taken
   PASS  slack        45 of 45 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 655 s
   PASS  bench        16 of 16 items passed, 851 s
   PASS  power        3 of 3 items passed, 1214 s
   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  clocks       13 of 13 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1620 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1743 s
   PASS  rtl          7 of 7 items passed, 2235 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL turda_dsc_low_power (not signed off): 28 passed; failed: crossings, record

Crossings
---------

Two crossing entries of the common part of the configurations matched nothing
in this netlist. The scan chains, stitched by location, now all end on
registers of the AHB slave and none on the word access unit, so the pattern
``u_access.*`` of the scan-output entry is unused. The copy of the adapt
setting into ``u_shadow.lms_active`` is no path here: that flag is computed
from the next run state, which is never RUN_ON or RUN_STOP in the cycle that
takes the settings, and synthesis of the gated settings copy removed the
unused term, where the 1.1 netlist kept it. The register-transfer function is
unchanged. Both entries moved from the common part into the configurations
of 1.0, 1.1 and 1.2, whose netlists keep them (commit 37cf4da). The crossing
check then passed alone on all four netlists (``--only crossings``).

The record check fails at a new configuration's first run until its row is
written with ``--record``, as in r16.

Before and after, against release 1.2
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r17)
     - Release 1.3 layout (r19, r20)
   * - power, workload at TT (sign-off)
     - 51.20 mW
     - 48.69 mW
   * - internal / switching / leakage
     - 11.18 / 6.91 / 9.11 mW
     - 9.20 / 6.36 / 9.12 mW
   * - sequential / combinational / macros
     - 8.40 / 9.35 / 33.37 mW
     - 6.46 / 8.76 / 33.37 mW
   * - clock gates / gated registers
     - 19 / 0 (beyond the 1.0 gates)
     - 38 / 1,553
   * - cells in synthesis / placed
     - 36,949 / 42,340
     - 36,409 / 40,888
   * - cell area
     - 6,088.5 um2
     - 5,984.1 um2
   * - utilization at global placement
     - 69.07%
     - 68.98%
   * - hold buffers (of them from the timing ECO stage)
     - 2,068 (1,034)
     - 1,126 (0)
   * - setup, func, SS
     - +47.7 ps
     - +38.7 ps
   * - hold, func, SS / FF
     - +39.7 / +14.9 ps
     - +33.5 / +11.3 ps
   * - hold, shift, SS / FF
     - +39.7 / +14.9 ps
     - +12.4 / +11.3 ps
   * - word-clock insertion, SS / FF
     - 249.7 / 162.9 ps
     - 257.6 / 168.8 ps
   * - word-clock skew, SS / FF
     - 23.7 / 18.7 ps
     - 25.1 / 19.9 ps
   * - word-clock port registers from the mean arrival, SS (sign-off)
     - 8.4 ps (279 registers)
     - 17.2 ps (55 registers)
   * - static drop, VDD / VSS
     - 0.52% / 0.62%
     - 0.48% / 0.62%
   * - static drop at the ADC supply pins
     - 0.29%
     - 0.29%
   * - SLVT share
     - 9.0%
     - 11.9%
   * - wire length
     - 354,001 um
     - 346,286 um

The project's own scripts on this layout (``make VARIANT=low_power targets``
and ``check_floorplan``)::

   PASS utilization: 68.98% at global placement, target 69.0 +/- 1.0%, 69.04% in this layout, release 1.2 placed at 69.07%
   PASS word_clock: ss insertion 257.6 ps skew 25.1 ps, ff insertion 168.8 ps skew 19.9 ps (limits 350 ps, 80 ps)
   PASS macro_interfaces: SS corner, 11 groups, worst setup 135.9 ps at u_sram_dmap ce_in (estimate), worst hold 234.0 ps at u_sram_stat ce_in (estimate)
   PASS macro_interfaces: FF corner, 11 groups, worst setup 272.3 ps at u_sram_dmap wd_in (estimate), worst hold 94.7 ps at u_sram_stat ce_in (estimate)
   PASS slvt_share: 11.9% (4882 of 40888 cells in 6_final.def), limit 35%
   PASS adc_ir_drop: 0.29% of 0.7 V at u_adc/VDD (VDD 2.03 mV, VSS 1.88 mV), limit 1%
   PASS xcheck: no control output unknown in 60291 samples over 2952 word cycles after both resets, coefficients zero after each word reset (seed 1)
   PASS scan_shift: 8 chains, 5918 flops, every bit out after its chain's delay

Sign-off counts 224 fewer word-clock port registers: the seven entries of the
event FIFO (7 x 32 registers) took ``evt_ready`` through their hold
multiplexers in 1.2, and now take it through the enable of their gate, which
sign-off times as a clock-gating check. The 55 that remain lie up to
17.2 ps from the mean (limit 50 ps), the wake-up register of the word reset

Setup fell by 9 ps on the same worst path family (LMS accumulators into the
equalizer products), and the word-clock figures rose by 6 to 8 ps, since the
new gates add a cell to their branches and the tree builder balances them
against the free-running branch. Every margin stays positive.
