r25: the 1.1 GHz grade, first whole sign-off
============================================

``signoff run signoff/turda_dsc_fast.toml --record`` on the layout of r24,
with the configuration of commit 611a0d3, then ``make VARIANT=fast
power_split`` (after commit 51a394b, which lets the split read activity in
femtoseconds), ``make VARIANT=fast own_checks`` (commit 42ff0c5, after the
identical rebuild) and ``make VARIANT=fast compare_models`` against release
1.3's views of the same build folder.

Sign-off
--------

::

   FAIL  crossings    9 of 10 items passed, 176 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_access.index_fab[7] (hclk) to scan_out[0] (wclk).
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  bench        16 of 16 items passed, 238 s
   PASS  slack        45 of 45 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 642 s
   PASS  clocks       13 of 13 items passed, 860 s
   PASS  sdc          21 of 21 items passed, 860 s
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  power        3 of 3 items passed, 1032 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1136 s
   PASS  mutants      2 of 2 items passed, 1139 s
   PASS  rtl          7 of 7 items passed, 1471 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL turda_dsc_fast (not signed off): 28 passed; failed: crossings

Cause of the one failure: the scan chains are stitched by location after
global placement, and on this placement chain 0 ends on the word access
unit's fabric-side request payload, as it does in releases 1.0 to 1.2 (whose
configurations carry the entry) and not in 1.3. The grade's configuration
now carries the same ``other`` entry (``u_access.*`` to ``scan_out``, which
only shifts in shift mode, where both trees run on ``scan_clk``). With it,
``--only crossings`` passed 11 of 11 items on the same layout.

Figures (all from this run): setup +46.3 ps at SS; hold +34.5 ps at SS and
+10.7 ps at FF in both modes; power 50.32 mW in the workload at TT; drop
0.62% (VDD) and 0.78% (VSS); word-clock port registers 6.3 ps from the mean
(55 registers, limit 45.45 ps); fabric port registers 1.3 ps; scan-clock
port registers 43.4 ps (limit 500 ps); clock slew 30.0 ps; 40,881 cells
placed, 6,002.8 um2; wire 339,142 um; coverage 98.8% of lines and 96.7% of
branches, mutants 96.7% and 85.0% with the gate bench, 90.0% and 80.0% by the
design's own bench (the same survivors as 1.3: ``req_armed`` twice,
``notice_armed`` and the holding register's quarter-3 select).

Before and after, against release 1.3
-------------------------------------

Sign-off figures of this run, the family report and the final clock report of
r24 (the same layout), the own scripts and the power split of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r23)
     - Release 1.4 (r24 layout, r25)
   * - setup, func, SS (sign-off)
     - +38.7 ps
     - +46.3 ps
   * - setup by family, SS (family report on the final layout): products,
       sums, targets, errors, update, accumulators, correlator, classifier
     - +41.7, +28.7, +56.0, +42.6, +40.5, +44.6, +45.7, +120.0 ps
     - +39.6, +50.7, +51.8, +81.0, +41.7, +40.4, +57.7, +48.9 ps
   * - setup by family, SS: SRAM read data, chip enables, memory gate
       enables, register gate enables, ``evt_ready``, servo inputs, event
       outputs, ADC capture, crossings
     - +190.5, +135.9, +127.1, +144.1, +101.4, +190.1, +106.4, +476.9,
       +623.4 ps
     - +88.9, +129.4, +90.4, +84.0, +60.4, +122.8, +153.1, +411.4, +482.3 ps
   * - hold, func, SS / FF
     - +33.5 / +11.3 ps
     - +34.5 / +10.7 ps
   * - hold, shift, SS / FF
     - +12.4 / +11.3 ps
     - +34.5 / +10.7 ps
   * - SLVT share
     - 11.9%
     - 17.1%
   * - cells in synthesis / placed
     - 36,409 / 40,888
     - 36,533 / 40,881
   * - cell area
     - 5,984.1 um2
     - 6,002.8 um2
   * - utilization at global placement (final)
     - 68.98% (69.54%)
     - 69.06% (69.61%)
   * - hold buffers, of them from the timing ECO stage
     - 1,126, 0
     - 1,131, 202
   * - word-clock insertion, SS / FF
     - 257.6 / 168.8 ps
     - 242.3 / 157.3 ps
   * - word-clock skew, SS / FF
     - 25.1 / 19.9 ps
     - 33.3 / 24.9 ps
   * - word-clock port registers from the mean, SS (sign-off; limit)
     - 17.2 ps (50 ps)
     - 6.3 ps (45.45 ps)
   * - forwarded clocks after the mean, SS (final clock report)
     - 33.7 / 31.3 ps
     - 47.2 / 38.0 ps
   * - SRAM interface, worst setup / hold at SS; at FF (estimate)
     - +135.9 / +234.0 ps; +272.3 / +94.7 ps
     - +109.2 / +151.1 ps; +243.1 / +52.5 ps
   * - ADC sample capture, setup at SS
     - +476.9 ps
     - +411.4 ps
   * - static drop, VDD / VSS
     - 0.48% / 0.62%
     - 0.62% / 0.78%
   * - static drop at the ADC supply pins
     - 0.29%
     - 0.29%
   * - power, workload at TT (sign-off)
     - 48.69 mW
     - 50.32 mW
   * - power split: clock network, registers, combinational, memories and
       macro, leakage
     - 2.433, 6.487, 6.512, 33.372, 0.057 mW (48.861)
     - 2.698, 7.086, 7.229, 33.401, 0.075 mW (50.490)
   * - power split by unit: ``u_lms``, ``u_eq``, ``u_corr``, clock tree,
       ``u_sram_port``, ``u_error``, ``u_target``
     - 6.271, 5.530, 0.616, 0.609, 0.586, 0.416, 0.371 mW
     - 6.992, 6.035, 0.711, 0.633, 0.718, 0.465, 0.421 mW

Own scripts
-----------

Every script passed on the final layout::

   PASS utilization: 69.06% at global placement, target 69.1 +/- 1.0%, 69.61% in this layout, release 1.3 placed at 68.98%
   PASS reach_defect_map_launch: 584 SRAM pins driven, farthest 95.0 um (...); the plan's figure is about 90 um
   PASS reach_statistics_launch: 584 SRAM pins driven, farthest 95.7 um (...); the plan's figure is about 90 um
   PASS scan_chains: lengths 740 740 740 740 740 740 739 739, 5918 of 5918 scan flops on a chain
   floorplan check: all passed
   PASS word_clock: ss insertion 242.3 ps skew 33.3 ps, ff insertion 157.3 ps skew 24.9 ps (limits 350 ps, 80 ps)
   PASS macro_interfaces: SS corner, 11 groups, worst setup 109.2 ps at u_sram_stat wd_in (estimate), worst hold 151.1 ps at u_sram_stat ce_in (estimate)
   PASS macro_interfaces: FF corner, 11 groups, worst setup 243.1 ps at u_sram_stat wd_in (estimate), worst hold 52.5 ps at u_sram_stat ce_in (estimate)
   PASS slvt_share: 17.1% (7002 of 40881 cells in 6_final.def), limit 35%
   INFO cell_count: 36533 cells in turda_dsc.v, 0.73 of the planned 50000 (17 macros and 0 physical cells not counted)
   PASS adc_ir_drop: 0.29% of 0.7 V at u_adc/VDD (VDD 2.03 mV, VSS 1.88 mV), limit 1%
   PASS xcheck: no control output unknown in 59090 samples over 3185 word cycles after both resets, coefficients zero after each word reset (seed 1; turda_adc: word period 0.9090 ns, start phase 0.30025 ns)
   PASS scan_shift: 8 chains, 5918 flops, every bit out after its chain's delay
   hand-off check passed
   constraints check passed
   constraints check passed

The hold slack at the SRAM chip enables at FF fell from 1.3's 94.7 ps to
52.5 ps. Both worst paths run from the word-reset synchronizer's last stage
(``u_clkrst.u_wrst_sync.stage[2]``) through the wrapper's NOR into
``ce_in`` (``report_checks -path_delay min`` at FF on both final layouts
with their SPEF): in 1.4 that register's clock arrives 27.8 ps earlier
(117.3 against 145.1 ps), and the path holds two buffers that setup repair
put there (56 ps) where 1.3's held five (96 ps), while the memory's gated
clock arrives 14.5 ps earlier (148.0 against 162.5 ps). Hold does not depend
on the period (finding V2), and the slack is positive at both corners.

Power split
-----------

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.3 (r23)
     - r25
   * - clock network
     - 2.433
     - 2.698
   * - registers
     - 6.487
     - 7.086
   * - combinational
     - 6.512
     - 7.229
   * - memories and macro (estimate)
     - 33.372
     - 33.401
   * - leakage of standard cells
     - 0.057
     - 0.075
   * - total (sign-off)
     - 48.861 (48.69)
     - 50.490 (50.32)

By unit (mW): ``u_lms`` 6.271 to 6.992, ``u_eq`` 5.530 to 6.035, ``u_corr``
0.616 to 0.711, the clock tree 0.609 to 0.633, ``u_sram_port`` 0.586 to
0.718, ``u_error`` 0.416 to 0.465, ``u_target`` 0.371 to 0.421. Logic power
(clock, registers and combinational) rose from 15.43 to 17.01 mW, 10.2%,
against the 10% of the clock; the memories and macro hardly move, because
the limits' fixed 1.5 mW a memory does not scale. The split reads 0.17 mW
(0.3%) above sign-off, as for 1.3.

Timing models against 1.3
-------------------------

``make VARIANT=fast compare_models``, worst arc of each kind (ps; a setup or
hold figure is what the block asks of the SoC)::

   corner ports arc    clock      1.3      1.4
   ss     evt   setup  evt_clk  404.97   336.60
   ss     evt   delay  evt_clk  329.33   295.44
   ss     servo setup  servo_clk 366.09  325.37
   ss     ahb   hold   hclk      12.86   -31.36
   ff     ahb   hold   hclk      25.05     7.45

``evt_ready`` thus asks 336.6 ps at SS of its 909 - 500 = 409 ps, which
leaves +72.4 ps (finding V3 estimated +4 ps from 1.3's model).
