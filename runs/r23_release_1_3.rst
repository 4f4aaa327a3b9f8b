r23: release 1.3 from a clean checkout
======================================

A clean clone of commit f08a7a4, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, then
``make VARIANT=compact power_split``, ``make VARIANT=low_power power_split``
and ``make VARIANT=low_power compare_models``, at 4 layout threads. The
sign-off of each of the four configurations ran whole with ``--release``.
``make signoff`` took 136 minutes (00:52 to 03:08), ``make handoff`` and
the rest 7 minutes more, all with exit status 0. CI passed on a clean clone
of the same commit beside this run in 1,482 s.

Sign-off
--------

::

   SIGNOFF PASS turda_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS turda_dsc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_low_power: 30 passed; not applicable: frozen, antenna, levels, faults

The low-power block's run (excerpt)::

   PASS  grid         7 of 7 items passed, 85 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  crossings    10 of 10 items passed, 147 s
   PASS  macros       11 of 11 items passed, 158 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   13 of 13 items passed, 274 s
   PASS  slack        45 of 45 items passed, 282 s
   PASS  corners      11 of 11 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  equiv        6 of 6 items passed, 481 s
   PASS  routing      5 of 5 items passed, 618 s
   PASS  power        3 of 3 items passed, 733 s
   PASS  constrained  19 of 19 items passed, 778 s
   PASS  clocks       13 of 13 items passed, 778 s
   PASS  exceptions   3 of 3 items passed, 778 s
   PASS  sdc          21 of 21 items passed, 779 s
   PASS  gatesim      24 of 24 items passed, 785 s
   PASS  ir           2 of 2 items passed, 918 s
   PASS  drc          3 of 3 items passed, 971 s
   PASS  mutants      2 of 2 items passed, 1026 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 1558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s

Every script of the project's own passed on each of the four layouts
(``own_checks``: the floorplan check of the final layout, the target scripts
and the hand-off views' QA), and the views QA passed::

   PASS outline: die 201.204 x 134.190 um, 1.499 wide, core (0.000 0.270) (201.204 133.920), frozen die 0 0 201.204 134.190, core 0 0.270 201.204 133.920
   PASS utilization: 68.98% at global placement, target 69.0 +/- 1.0%, 69.54% in this layout, release 1.2 placed at 69.07%
   PASS sram_straps: at least 6 M5 straps of each supply across every SRAM
   PASS channel_straps: 8 shared channels, 0 M5 strap pieces in them
   PASS keepout: 0 cells in the ADC halo or on a macro 
   PASS reach_defect_map_launch: 584 SRAM pins driven, farthest 94.0 um (u_sram_port.launch_wdata[1][3]$_DFF_N_ to u_sram_dmap[7].u_mem.u_ram/wd_in[3]); the plan's figure is about 90 um
   PASS reach_statistics_launch: 584 SRAM pins driven, farthest 96.5 um (u_sram_port.launch_wdata[0][4]$_DFF_N_ to u_sram_stat[7].u_mem.u_ram/wd_in[4]); the plan's figure is about 90 um
   PASS pins_planned: 0 ports in no group or in several 
   PASS routing_layers: signals on M2-M7, at most M7
   PASS scan_chains: lengths 740 740 740 740 740 740 739 739, 5918 of 5918 scan flops on a chain 
   PASS word_clock: ss insertion 257.6 ps skew 25.1 ps, ff insertion 168.8 ps skew 19.9 ps (limits 350 ps, 80 ps)
   PASS macro_interfaces: SS corner, 11 groups, worst setup 135.9 ps at u_sram_dmap ce_in (estimate), worst hold 234.0 ps at u_sram_stat ce_in (estimate)
   PASS macro_interfaces: FF corner, 11 groups, worst setup 272.3 ps at u_sram_dmap wd_in (estimate), worst hold 94.7 ps at u_sram_stat ce_in (estimate)
   PASS slvt_share: 11.9% (4882 of 40888 cells in 6_final.def), limit 35%
   INFO cell_count: 36409 cells in turda_dsc.v, 0.73 of the planned 50000 (17 macros and 0 physical cells not counted)
   PASS adc_ir_drop: 0.29% of 0.7 V at u_adc/VDD (VDD 2.03 mV, VSS 1.88 mV), limit 1%
   PASS xcheck: no control output unknown in 60291 samples over 2952 word cycles after both resets, coefficients zero after each word reset (seed 1)
   PASS scan_shift: 8 chains, 5918 flops, every bit out after its chain's delay
   hand-off check passed
   constraints check passed
   constraints check passed

On the 1.0, 1.1 and 1.2 layouts every script passed as well; the log of the
run holds no FAIL line.

Rebuilds
--------

The DEF and netlists of 1.0, 1.1 and 1.2 are byte for byte those of r17,
after the shared scripts that 1.3 changed (the routed shift-hold margin's
variable in the timing ECO stage, the floorplan check's utilization line, and
the crossing entries moved out of the common part of the configurations).
The 1.3 layout is byte for byte that of r19, r20 and r22, and its sign-off
figures equal theirs.

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.def`` and ``6_final.v``
   * - 1.0
     - identical to r17
   * - 1.1
     - identical to r17
   * - 1.2
     - identical to r17
   * - 1.3
     - identical to r19

Before and after, against release 1.2
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r17)
     - Release 1.3 (r23)
   * - power, workload at TT (sign-off)
     - 51.20 mW
     - 48.69 mW
   * - internal / switching / leakage
     - 11.18 / 6.91 / 9.11 mW
     - 9.20 / 6.36 / 9.12 mW
   * - sequential / combinational / macros
     - 8.40 / 9.35 / 33.37 mW
     - 6.46 / 8.76 / 33.37 mW
   * - mutants, design's own bench (all / control)
     - 90% / 85%
     - 90% / 80%
   * - coverage, lines / branches
     - 98.8% / 96.9%
     - 98.8% / 96.7%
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

Power split
-----------

``make VARIANT=compact power_split`` gave 51.362 mW for 1.2, the table of
r18 line for line, and ``make VARIANT=low_power power_split`` 48.861 mW for
1.3, the table of r19 line for line (clock network 2.433, registers 6.487,
combinational 6.512, memories and macro 33.372, standard-cell leakage
0.057 mW). Against the recorded sign-off figures the split reads 0.16 mW
(0.3%) high for 1.2 and 0.18 mW (0.4%) high for 1.3. ``make VARIANT=low_power
compare_models`` gave the arcs that the integration notes list against 1.2.

Not run
-------

The unit proofs of 1.3 against 1.1 (``make VARIANT=low_power prove_units``)
are not part of ``make signoff``; they ran in CI on the same commit and in
r21. Sign-off's mutant check does not count the gate bench at a release, so
its binding figures are those of the design's own bench (90% and 80%).
