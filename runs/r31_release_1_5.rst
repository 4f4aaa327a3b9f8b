r31: release 1.5 from a clean checkout
======================================

A clean clone of commit 31ac653, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``, at 4 layout
threads and two sign-off chains side by side (``SIGNOFF_JOBS`` 2). The
sign-off of each of the seven configurations ran whole with ``--release``.
``make signoff`` took 85 minutes (22:42 to 00:08) and ended with exit status
2, since revision B's sign-off failed under ``--release`` on its one open
item; ``make handoff`` took 15 s (the own scripts had built every view
already) with exit status 0.

Before it, on the layout of the same sources in the working tree, two
checks were made that the run depends on: sign-off's frozen check with M1
held, and the ECO stage's stand-in for it on bad input (below).

Sign-off
--------

::

   SIGNOFF PASS turda_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS turda_dsc_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_low_power: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_spare: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL turda_dsc_eco2 (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults

Revision B's one failure is the row of ``signoff/pending`` (a fault of the
check, reason shortened here), which ``--release`` does not allow::

   FAIL  frozen       18 of 19 items passed, 151 s
           fail layer/M1: 50 changes: _2219_ (VIA12 new at 140.805 95.229), _2220_ (VIA12 new
           at 140.697 95.157), _2221_ (VIA12 new at 150.363 100.287), ... and 45 more
           [open: tool: the frozen check counts each VIA12 that the metal-only ECO adds or
           removes on a cell pin as an M1 change ...]

Every other item of its frozen check passed: base layers, ports, pins, pin
order, outline and clock tree with 0 changes, and V3 and M4 to M9 with 0
changes each. Its goals passed with ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0 and ``nets_rerouted`` at 52
(bound 60). Every other check of revision B passed, equivalence of the ECO
netlist with the patched RTL's synthesis and the record included.

The record check passed on all seven configurations, so every recorded
figure of r27 (1.0 to 1.4) and of r28 and r29 (revisions A and B) came out
again. The release draw of mutants left 5, 9 and 19 of all and 91, 94, 100
and 110 of control mutants alive on revision A (27 of 30 and 16 of 20
caught), and the same with 111 for 110 on revision B (the same mutant of
``u_access.req_armed``, numbered one later), the seven of 1.4's release
draw, none in the fix.

Revision A's run (excerpt)::

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1782 of 19072 compare points rest on 20000 random cycles
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       17 of 17 items passed

Its slack items: setup +38.6 ps (func, SS, 909 ps), +1.663 ns (shift, SS);
hold +31.8 ps at SS and +10.3 ps at FF in both modes; word-clock port
registers 7.2 ps from the mean at SS (limit 45.45 ps), fabric 1.4 ps; drop
0.51% (VDD) and 0.67% (VSS); power 50.56 mW. Revision B gave the same
figures but the port registers (7.2 ps, 0.002 ps more).

Own scripts and hand-off
------------------------

Every script of the project's own passed on each of the seven layouts: the
floorplan check of the final layout, the target scripts and the hand-off
views' QA (seven of each: "floorplan check: all passed" and "hand-off check
passed" seven times, the constraints check fourteen times, and no FAIL line
from a project script in the log). ``make handoff`` then built and checked
the views of both revisions of 1.5 with their QA test. On revision B
(excerpt)::

   PASS utilization: 68.92% at global placement, target 68.9 +/- 1.0%, 69.97% in this layout, release 1.4 placed at 69.06%
   PASS spare_groups: 43 groups of 18 cells (planned 43)
   PASS spare_ties: 24 spares in use, 0 inputs of free spares off their group's tie cells , 0 cells or tie nets with the wrong dont_touch
   PASS spare_clock: 0 spare flops not clocked from u_clkrst.u_gate_free.u_cell
   PASS spare_reach: largest distance from a site of the band or the column to a group 21.0 um at (20.0 111.8), limit 22.0 um, 75265 sites sampled
   PASS revision_ties: 8 revision ties, the farthest 3.1 um from a spare tie-high, limit 5.0 um
   PASS scan_chains: lengths 740 740 740 740 740 740 739 739, 5918 of 5918 scan flops on a chain
   floorplan check: all passed
   PASS word_clock: ss insertion 240.7 ps skew 26.5 ps, ff insertion 153.3 ps skew 14.3 ps (limits 350 ps, 80 ps)
   PASS macro_interfaces: SS corner, 11 groups, worst setup 104.3 ps at u_sram_dmap wd_in (estimate), worst hold 197.7 ps at u_sram_stat ce_in (estimate)
   PASS macro_interfaces: FF corner, 11 groups, worst setup 234.7 ps at u_sram_dmap wd_in (estimate), worst hold 69.2 ps at u_sram_stat ce_in (estimate)
   PASS slvt_share: 22.1% (9185 of 41595 cells in 6_final.def), limit 35%
   PASS adc_ir_drop: 0.29% of 0.7 V at u_adc/VDD (VDD 2.03 mV, VSS 1.89 mV), limit 1%
   PASS scan_shift: 8 chains, 5918 flops, every bit out after its chain's delay
   hand-off check passed

The ECO stage's report in this run::

   nets changed: 58, 55 of them routed
   nets left unrouted: 0
   vias onto pins changed: 212, 0 with an enclosure outside the pin
   layer M2   changed on  52 nets
   layer M3   changed on  50 nets
   layer V1   changed on  52 nets
   layer V2   changed on  50 nets

Revision A's and revision B's final DEF are byte for byte those of the
working tree's build, on which the power split below ran.

M1 held, and the stand-in check
-------------------------------

Before this run, revision B's configuration left M1 out of the held layers
(design review X1). With M1 held, as the plan asks, sign-off's frozen check
of the layout of r29 failed on M1 alone, with the 50 changes above, each a
VIA12 of a net that the ECO joins to a pin; it names no M1 wire. M1 went
back into the held list and the item into ``signoff/pending`` with a reason
that starts with 'tool:'.

The ECO stage stands in for it, and now stops on a via onto a pin whose M1
enclosure lies outside that pin, and on a changed shape on any layer but V1,
M2, V2 and M3. Both stops were seen on a copy of the stage's inputs with the
router's wiring tampered: one VIA12 of net ``_2219_`` moved 1 um off its
pin, and, in a second try, one M3 piece of the same net put on M4::

   Error: metal_splice.tcl, 267 metal ECO: 1 vias onto pins draw an enclosure outside the pin: {_2219_ VIA12 at 151079 100546}
   Error: metal_splice.tcl, 276 metal ECO: shapes changed outside the ECO's layers (V1 M2 V2 M3): M4

Neither wrote a database. The stage's enclosure check compares each via's
enclosure with the pin rectangles of its net's cell pins; it does not merge
polygons.

Power split
-----------

``make VARIANT=spare power_split`` and ``make VARIANT=spare ECO=eco2
power_split`` on the working tree's layouts (byte for byte this run's), the
workload at TT, mW::

   group                 revision A   revision B   1.4 (r27)
   clock network              2.671        2.671       2.70
   registers                  7.286        7.286       7.09
   combinational              7.297        7.297       7.23
   memories and macro        33.400       33.400      33.40
   leakage                    0.091        0.091       0.08
   total                     50.744       50.745      50.49

As for 1.4, the project's figure lies 0.4% above sign-off's (50.56 mW). The
spare cells' inputs are tied and their flops hold a tied-low input, so the
pool adds leakage and the spare flops' clock pin power only.

Before and after, against release 1.4
-------------------------------------

All columns from this run's sign-off and own scripts unless the row names
another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - 1.5 revision A
     - 1.5 revision B
   * - setup, func, SS (909 ps)
     - +46.3 ps
     - +38.6 ps
     - +38.6 ps
   * - setup, shift, SS
     - +1.675 ns
     - +1.663 ns
     - +1.663 ns
   * - setup of the classifier family, SS
     - +48.9 ps (r27 family report)
     - +79.1 ps (r28)
     - +78.2 ps (r29)
   * - hold, func and shift, SS / FF
     - +34.5 / +10.7 ps
     - +31.8 / +10.3 ps
     - +31.8 / +10.3 ps
   * - word-clock insertion, SS / FF
     - 242.3 / 157.3 ps
     - 240.7 / 153.3 ps
     - 240.7 / 153.3 ps
   * - word-clock skew, SS / FF
     - 33.3 / 24.9 ps
     - 26.5 / 14.3 ps
     - 26.5 / 14.3 ps
   * - port registers from the mean, SS (wclk)
     - 6.3 ps
     - 7.2 ps
     - 7.2 ps
   * - SRAM pins, worst setup / hold (estimate), SS and FF
     - +109.2 / +151.1, +243.1 / +52.5 ps
     - +104.3 / +197.7, +234.7 / +69.2 ps
     - the same
   * - SLVT share
     - 17.1%
     - 22.1%
     - 22.1%
   * - cells: synthesized, placed, spare
     - 36,533, 40,881, none
     - 36,095, 41,595, 774
     - 36,456 (ECO netlist's synthesis), 41,595, 774 (24 in use)
   * - cell area, wire length
     - 6,002.8 um2, 339,142 um
     - 6,097.9 um2, 356,951 um
     - 6,097.9 um2, 357,224 um
   * - utilization at global placement (final)
     - 69.06% (69.61%)
     - 68.92% (69.97%)
     - the same placement
   * - static drop, VDD / VSS
     - 0.62% / 0.78%
     - 0.51% / 0.67%
     - 0.51% / 0.67%
   * - drop at the ADC supply pins
     - 0.29%
     - 0.29%
     - 0.29%
   * - power, workload at TT (sign-off)
     - 50.32 mW
     - 50.56 mW
     - 50.56 mW
   * - power split total (project's)
     - 50.49 mW (r27)
     - 50.74 mW
     - 50.75 mW
   * - cells added, removed, moved, resized; nets rerouted
     - n/a
     - n/a
     - 0, 0, 0, 0; 52
   * - sign-off with ``--release``
     - PASS
     - PASS
     - FAIL on the open M1 item alone
