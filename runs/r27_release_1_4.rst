r27: release 1.4 from a clean checkout
======================================

A clean clone of commit 5c35e26, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, then ``make
VARIANT=low_power power_split``, ``make VARIANT=fast power_split`` and
``make VARIANT=fast compare_models``, at 4 layout threads. The sign-off of
each of the five configurations ran whole with ``--release``. ``make
signoff`` took 160 minutes (11:24 to 14:04), ``make handoff`` 34 s and the
rest 4 minutes, all with exit status 0. After it, ``make VARIANT=fast
families FAMILIES_STAGE=6_final``, the same for ``VARIANT=low_power``, and
``make VARIANT=fast picture`` ran on the same build folder. CI passed on a
clean clone of the same commit beside this run in 1,261 s.

Sign-off
--------

::

   SIGNOFF PASS turda_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS turda_dsc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_fast: 30 passed; not applicable: frozen, antenna, levels, faults

The 1.1 GHz grade's run (excerpt)::

   PASS  placement    4 of 4 items passed, 52 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    11 of 11 items passed, 148 s
   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 205 s
   PASS  macros       11 of 11 items passed, 215 s
   PASS  electrical   13 of 13 items passed, 268 s
   PASS  slack        45 of 45 items passed, 285 s
   PASS  corners      11 of 11 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 406 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  routing      5 of 5 items passed, 743 s
   PASS  clocks       13 of 13 items passed, 759 s
   PASS  sdc          21 of 21 items passed, 760 s
   PASS  gatesim      24 of 24 items passed, 805 s
   PASS  drc          3 of 3 items passed, 891 s
   PASS  power        3 of 3 items passed, 926 s
           note: no period was compared at u_adc/clk: these clocks stand still in the workload or start inside the block
   PASS  mutants      2 of 2 items passed, 943 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  rtl          7 of 7 items passed, 1550 s
           note: not a full proof: 1783 of 19073 compare points rest on 20000 random cycles (u_corr.cross0[10], u_corr.cross0[11], u_corr.cross0[12] and 1780 more)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s

Its slack items: setup +46.3 ps (func, SS), +1.675 ns (shift, SS); hold
+34.5 ps at SS and +10.7 ps at FF in both modes; word-clock port registers
6.3 ps from the mean at SS (limit 45.45 ps), fabric 1.3 ps; drop 0.62%
(VDD, 4.34 mV) and 0.78% (VSS, 5.47 mV); power 50.32 mW. The power note is
finding G1 of the design review: sign-off compares no word period here, and
the bench addition on the ``servo_clk`` period stands in. The ``rtl`` note
says that part of sign-off's RTL-to-netlist comparison rests on simulation,
as it did for 1.3; the ``equiv`` check passed as well (6 of 6 items).

Mutants, release draw, design's own bench on the 1.4 sources: 27 of 30 and
16 of 20 (three more proved equivalent), the same seven survivors as on the
1.3 sources in this run (``u_shadow.lms_active``, ``u_access.req_armed``
twice, ``u_clkrst.run_gate_en``, the holding register's quarter-3 select,
``u_access.notice_armed``, ``u_class.wedge_open``).

Own scripts
-----------

Every script of the project's own passed on each of the five layouts
(``own_checks``: the floorplan check of the final layout, the target scripts
and the hand-off views' QA), and the views QA passed; the log holds no FAIL
line. On the 1.4 layout (excerpt)::

   PASS outline: die 201.204 x 134.190 um, 1.499 wide, core (0.000 0.270) (201.204 133.920), frozen die 0 0 201.204 134.190, core 0 0.270 201.204 133.920
   PASS utilization: 69.06% at global placement, target 69.1 +/- 1.0%, 69.61% in this layout, release 1.3 placed at 68.98%
   PASS reach_defect_map_launch: 584 SRAM pins driven, farthest 95.0 um (u_sram_port.launch_wdata[1][6]$_DFF_N_ to u_sram_dmap[0].u_mem.u_ram/wd_in[6]); the plan's figure is about 90 um
   PASS reach_statistics_launch: 584 SRAM pins driven, farthest 95.7 um (u_sram_port.launch_wdata[0][2]$_DFF_N_ to u_sram_stat[0].u_mem.u_ram/wd_in[2]); the plan's figure is about 90 um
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

Rebuilds
--------

The build folders of r23 to r26 were not on the machine of this run, so no
layout was compared with theirs byte for byte. Sign-off's record check
passed on each configuration (17 figures each, against ``runs/signoff.csv``),
every own-script line that r23 quotes for 1.3 came out the same, every line
that r25 quotes for 1.4 and its power split came out the same, the model comparison equals r25's, and ``make
VARIANT=fast picture`` wrote ``doc/layout_fast.png`` as the same file that
was committed from r24's layout. The final DEF holds 1,131 instances that
hold repair named (1.3: 1,126), and the timing ECO stage again added 202
buffers for three shift-mode misses at SS.

Setup by path family
--------------------

``make VARIANT=fast families FAMILIES_STAGE=6_final`` on this run's 1.4
layout, and the same for 1.3, at SS with the layouts' SPEF (ps)::

   family                          1.3      1.4   worst path in 1.4
   multiply (n+1)                 41.7     39.6   u_lms.acc[102] -> u_eq.product[222]
   equalizer sum (n+2)            28.7     50.7   u_eq.product[188] -> u_eq.y_main1[14]
   error                          42.6     81.0   u_eq.y_adj1[4] -> u_error.e4_adj[1][0]
   LMS update (step)              40.5     41.7   u_error.fanout[0][22] -> u_lms.step[595]
   LMS accumulator                44.6     40.4   u_lms.acc[144] -> u_lms.acc[151]
   target                         56.0     51.8   u_target.prbs_main[27] -> u_target.t_adj1[8]
   correlator                     45.7     57.7   u_error.e8_adj0[2] -> u_corr.cross0[14]
   classifier                    120.0     48.9   u_corr.s_ma[2] -> u_class.offset_run[0]
   SRAM read data                190.5     88.9   u_sram_port.read_sel[0][4] -> u_sram_port.read_data[0][15]
   SRAM chip enables             135.9    129.4   u_sram_port.launch_ce[1][7] -> u_sram_dmap[7] ce_in
   SRAM clock-gate enables       127.1     90.4   u_sram_port.launch_ce[1][7] -> u_sram_dmap[7] gate ENA
   register clock-gate enables   144.1     84.0   evt_ready -> u_clkrst.u_cg_event_out ENA
   evt_ready                     101.4     60.4   evt_ready -> u_event.out_data[24]
   servo inputs                  190.1    122.8   servo_wedge_start -> u_capture.wedge_start_in
   event outputs                 106.4    153.1   u_clkrst.u_wrst_sync.stage[2] -> evt_valid
   ADC capture                   476.9    411.4   u_adc/a0[3] -> u_capture.adc_a0_fall[3]
   crossings                     623.4    482.3   u_ahb.eq_mu[3] -> u_shadow.settings[226]

The figures equal those of r24 and r25. The report's worst word-clock
figure for 1.3 (28.7 ps) lies 10 ps under sign-off's +38.7 ps (finding G4).

Before and after, against release 1.3
-------------------------------------

Both columns from this run (the 1.3 figures equal r23's).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, func, SS (sign-off)
     - +38.7 ps (1,000 ps)
     - +46.3 ps (909 ps)
   * - setup, shift, SS (sign-off)
     - +1.64 ns
     - +1.68 ns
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
   * - word-clock port registers from the mean, SS (limit)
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
   * - wire length
     - 346,286 um
     - 339,142 um
   * - mutants, design's own bench (all / control)
     - 90% / 80%
     - 90% / 80%
   * - coverage, lines / branches
     - 98.8% / 96.7%
     - 98.8% / 96.7%

Power split and models
----------------------

``make VARIANT=low_power power_split`` gave 48.861 mW for 1.3 (0.18 mW,
0.4%, above sign-off) and ``make VARIANT=fast power_split`` 50.490 mW for
1.4 (0.17 mW, 0.3%, above sign-off), the tables of r23 and r25 line for
line. ``make VARIANT=fast compare_models`` gave the arcs of r25 (worst at
SS: ``evt_ready`` setup 336.6 ps against 405.0 ps in 1.3, servo setup 325.4
against 366.1 ps, event output delay 295.4 against 329.3 ps, AHB hold -31.4
against 12.9 ps; AHB hold at FF 7.5 against 25.1 ps).

Not run
-------

The unit proofs of 1.3 against 1.1 (``make VARIANT=low_power prove_units``)
and the comparison of the 1.4 RTL with the 1.3 copy (``make VARIANT=fast
same_sources``) are not part of ``make signoff``; both ran in CI on the same
commit. Sign-off's mutant check does not count the gate bench at a release,
so its binding figures are those of the design's own bench (90% and 80%).
