Turda-DSC release notes
=======================

Turda-DSC has six releases of one design and a fixed revision of each, all
built from one checkout. Releases 1.0.1 to 1.5.1 are releases 1.0 to 1.5
with the fixes of the stop near a wedge start, of STATUS.RUNNING in word
reset and of the ADC macro's views, each laid out again. ``make signoff``
builds and signs off releases 1.0.1 to 1.5.1. Releases 1.0 to 1.5 are built
and signed off at commit ca69baf.

.. csv-table::
   :header: "Release", "What it is", "Derives from", "Build", "Sign-off configuration", "Release run"

   "1.0", "the block at the specification's targets", "the specification", "``make final``, ``build/``", "``turda_dsc``", "r10, commit 80ca30a"
   "1.1", "a functional ECO on 1.0: rule 1 of the classifier", "1.0", "``make eco1``, ``build/eco1/``", "``turda_dsc_eco1``", "r13, commit e1fb724"
   "1.2", "1.1 in a 27,000 um2 outline", "1.1", "``make VARIANT=compact final``", "``turda_dsc_compact``", "r17, commit 220661a"
   "1.3", "1.2 with register clock gates", "1.2", "``make VARIANT=low_power final``", "``turda_dsc_low_power``", "r23, commit f08a7a4"
   "1.4", "1.3 at a 1.1 GHz word clock", "1.3", "``make VARIANT=fast final``", "``turda_dsc_fast``", "r27, commit 5c35e26"
   "1.5 A", "1.4 with a spare-cell pool and a metal revision field", "1.4", "``make VARIANT=spare final``", "``turda_dsc_spare``", "r31, commit 31ac653"
   "1.5 B", "a metal-only ECO on revision A", "1.5 A", "``make VARIANT=spare ECO=eco2 final``", "``turda_dsc_eco2``", "r31, commit 31ac653"
   "1.0.1", "1.0 with the fixes", "1.0", "``make VARIANT=eco3 final``", "``turda_dsc_eco3``", "r35, commit 61883a3"
   "1.1.1", "1.1 with the fixes", "1.1", "``make VARIANT=eco1_eco3 final``", "``turda_dsc_eco1_eco3``", "r35, commit 61883a3"
   "1.2.1", "1.2 with the fixes", "1.2", "``make VARIANT=compact_eco3 final``", "``turda_dsc_compact_eco3``", "r35, commit 61883a3"
   "1.3.1", "1.3 with the fixes", "1.3", "``make VARIANT=low_power_eco3 final``", "``turda_dsc_low_power_eco3``", "r35, commit 61883a3"
   "1.4.1", "1.4 with the fixes", "1.4", "``make VARIANT=fast_eco3 final``", "``turda_dsc_fast_eco3``", "r35, commit 61883a3"
   "1.5.1 A", "1.5 A with the fixes", "1.5 A", "``make VARIANT=spare_eco3 final``", "``turda_dsc_spare_eco3``", "r35, commit 61883a3"
   "1.5.1 B", "the metal-only ECO of 1.5 on 1.5.1 A", "1.5.1 A", "``make VARIANT=spare_eco3 ECO=eco2 final``", "``turda_dsc_eco2_eco3``", "r35, commit 61883a3"

The figures of releases 1.0 to 1.5 come from run r33 unless they name
another run. Run r33 is a clean checkout of commit cb7bf32 through ``make
signoff SIGNOFF_FLAGS=--release`` and ``make handoff``. It rebuilt all seven
layouts byte for byte as the release run of 1.5 (r31) did, sign-off's
record check found the figures recorded at each release's own sign-off
again, and every sign-off figure and every line of the project's target
scripts equals that of r31. The target scripts gave the figures of each
earlier release run as well. Each section compares a
release with the one it derives from. Figures that rest on the memory's
typical-only view are estimates, and so are the power figures, which carry
each memory at 1.5 mW for analysis. The section Releases 1.0.1 to 1.5.1
names the runs of its own figures.

Release 1.0
-----------

What it is
~~~~~~~~~~

Release 1.0 is the block that the specification asks for. The RTL is frozen
with 10 taps per FIR, inside the outline frozen at RTL freeze, 229.824 x
153.090 um (35,184 um2), with 53.47% utilization at global placement. The
sixteen SRAMs stand in two rows of eight, the defect-map row along the top
edge and the statistics row below it, and the ADC macro sits at the
lower-left corner. The specification, section Floorplan, gives the
arrangement.

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make final`` builds the layout into ``build/``, and ``make signoff``
builds its hand-off views into ``build/handoff/``. The configuration is
``signoff/turda_dsc.toml``. The first whole run to pass was r09. The release
run r10, a clean checkout of commit 80ca30a through ``make signoff`` and
``make handoff`` (42 minutes), gave **SIGNOFF PASS**, and every script of
the project's own passed. Release runs r17, r23, r27, r31 and r33 signed it
off again with ``--release``. The layout of r10 is byte for byte that of r09,
and r13, r17, r23 and r26 rebuilt it byte for byte again.

Targets
~~~~~~~

.. csv-table::
   :header: "Target", "Limit", "1.0"

   "throughput", "2 samples per reader per cycle", "2.0 (bench workload)"
   "adaptation delay", "at most 8 cycles", "6 (bench against the reference model)"
   "setup at SS, 0.63 V, 100 C, 5% OCV", "0", "+35.1 ps (func, 1,000 ps), +1.63 ns (shift)"
   "hold at SS and FF, func", "0", "+31.1 / +11.4 ps"
   "hold at SS and FF, shift", "0", "+31.1 / +2.9 ps"
   "word-clock insertion from the macro pin", "350 ps", "255.6 ps (SS), 165.6 ps (FF)"
   "word-clock skew", "80 ps", "20.7 ps (SS), 18.6 ps (FF)"
   "port registers from the mean arrival, worst of SS, TT and FF", "50 ps (``wclk``), 125 ps (``hclk``)", "11.5 ps, 1.9 ps"
   "forwarded clocks after the mean, SS", "18 ps derived", "37.8 ps (``servo_clk``), 39.0 ps (``evt_clk``)"
   "ADC samples to the capture flops, setup / hold", "0", "+476.3 / +367.6 ps (SS), +547.3 / +354.2 ps (FF)"
   "SRAM pins, worst setup / hold (estimate)", "0", "+112.8 / +184.0 ps (SS), +259.4 / +64.2 ps (FF)"
   "SRAM bus reach from the launch registers", "about 90 um planned", "111.6 um"
   "SLVT share", "35% of cells", "10.3%"
   "static drop per rail", "2%", "0.40% VDD, 0.54% VSS (3.75 mV)"
   "static drop at the ADC supply pins", "1%", "0.29% (2.02 mV VDD, 1.87 mV VSS)"
   "outline", "35,183 to 35,185 um2", "35,184 um2"
   "utilization at global placement", "53 +/- 1%", "53.47% (final 53.84%)"
   "cells", "about 50,000 planned", "36,886 synthesized, 40,889 placed, 5,999.8 um2; nothing padded"
   "scan", "eight balanced chains", "740, 740, 740, 740, 740, 740, 739, 739 flops; shift simulation passes"
   "wire length", "none", "379,655 um"
   "router and DRC violations, LVS", "0, 0, clean", "0, 0, pass"
   "equivalence", "proved", "final netlist against synthesis proved; synthesis against RTL with 1,783 of 19,069 compare points on random cycles; placed netlist against RTL proved (CI)"
   "mutants, all and control", "85%, 70%", "90%, 85% by the bench alone"
   "coverage, lines and branches", "90%", "98.8%, 96.9%"
   "power, workload at TT", "none", "51.50 mW, of which memories and ADC 33.37 mW"

Known weaknesses
~~~~~~~~~~~~~~~~

None of these fails a target.

* The forwarded clocks lag the registers' mean by 37.8 and 39.0 ps at SS,
  where 18 ps was derived, because one delay cell (about 25 ps) overshoots
  the +/- 5 ps window. Their interface margins stay positive (specification,
  section Forwarded clocks as built).
* Shift-mode hold at FF is +2.9 ps, the thinnest figure of the block.
* The SRAM bus registers reach their farthest pin over 111.6 um, where the
  plan gives about 90 um from the middle of each group. Those half-cycle
  paths keep the margins above.
* Placement leaves the upper-left corner and part of the bottom band empty
  at a target density of 0.55.
* In the draws of r31 and r33, 3 of 30 mutants and 3 of 20 control mutants
  survive the bench (``u_shadow.lms_active``, a clock gate's ``test_en``,
  ``u_clkrst.run_gate_en``, ``u_access.notice_armed``, ``u_class.wedge_open``,
  ``u_access.req_armed``). The specification, section Mutants, explains why
  none changes a port in normal use.
* Sign-off's ``rtl`` comparison rests on random cycles for 1,783 of 19,069
  compare points (its note), so synthesis against RTL is not fully proved by
  sign-off. The project's proof in CI covers the placed netlist.
* Every SRAM timing and power figure rests on the memory's typical-only view,
  and the three SPEF files hold the same extraction, since the kit has one
  set of rules.

Release 1.1
-----------

What changed
~~~~~~~~~~~~

Release 1.1 changes rule 1 of the classifier: a window is a media defect
when S_MA reaches T_CROSS and either track's energy reaches T_MAIN. The
change is a functional ECO on the routed database of 1.0. The released RTL,
bench, models, constraints and stage scripts stay as they were, so ``make
final`` still builds 1.0. ``make eco1`` applies the patches of ``eco/eco1/``
to a copy of the sources, synthesizes the patched RTL with the 1.0 settings
and copies the changed cones into the 1.0 final database: 53 cells added and
15 removed near the classifier's sources, none moved or resized, and the
ports, pins, outline and clock tree unchanged. The interface specification,
section Classifier, gives the rule.

.. figure:: layout.png

   Release 1.1, routed. Drawn from the layout of r31, it gives the
   committed file byte for byte.

.. figure:: eco1_cells.png

   The cells of the 1.1 patch, highlighted where they stand.

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make eco1`` builds it into ``build/eco1/``, with its configuration
``signoff/turda_dsc_eco1.toml`` (the 1.0 limits, a [frozen] table and the
ECO's goals). The ECO's first whole sign-off was r12. The release run r13, a
clean checkout of commit e1fb724 through ``make signoff`` and ``make
handoff`` (64 minutes), gave **SIGNOFF PASS** for 1.0 and 1.1; r17, r23, r27,
r31 and r33 signed it off again with ``--release``. Its hand-off views are
in ``build/eco1/handoff/``.

Targets against 1.0
~~~~~~~~~~~~~~~~~~~

Every figure not listed here equals that of 1.0.

.. csv-table::
   :header: "Target", "Limit", "1.1", "1.0"

   "setup at SS, func", "at least +30.1 ps (5 ps under 1.0)", "+35.1 ps", "+35.1 ps"
   "cells added, removed, moved", "at most 60, 20, 0", "53, 15, 0", "n/a"
   "ports, pins, pin order, outline, clock tree", "unchanged", "0 changes each", "n/a"
   "cells", "about 50,000 planned", "36,949 synthesized, 40,927 placed, 6,004.2 um2", "36,886, 40,889, 5,999.8 um2"
   "utilization, final", "none", "53.85%", "53.84%"
   "SLVT share", "35% of cells", "10.4%", "10.3%"
   "SRAM pins, worst hold, SS and FF (estimate)", "0", "+187.8 / +65.7 ps", "+184.0 / +64.2 ps"
   "wire length", "none", "380,415 um", "379,655 um"
   "equivalence, synthesis against RTL", "proved", "1,784 of 19,069 compare points on random cycles", "1,783 of 19,069"
   "power, workload at TT", "none", "51.51 mW", "51.50 mW"

Known weaknesses
~~~~~~~~~~~~~~~~

Those of 1.0, and:

* The 1.1 timing models differ from those of 1.0 by up to 5.8 ps at the
  outputs, since the patch loads a word-reset branch that gates the event
  outputs and its wires couple to an AHB output net (run r12; integration
  notes, section Release 1.1).
* The ``workload`` run draws its defects in an order that differs between
  simulators, so only the run ``classify_adjacent`` tells the two rules
  apart reliably.

Release 1.2
-----------

What changed
~~~~~~~~~~~~

Release 1.2 is the compact derivative: the function of 1.1, with no RTL or
test change, laid out anew in a 201.204 x 134.190 um outline (27,000 um2).
Its netlist is the synthesis of the 1.1 sources. Every layout stage runs on
it from the floorplan to the GDS, the timing ECO stage on the routed layout
included. The SRAMs stand in the lower right as two rows of four mirrored
pairs, each pair's pins facing one shared 7.04 um channel. The logic takes
the band above the rows and the column above the ADC macro, and the scan
ports move to the right edge. The specification, section Compact derivative
(release 1.2), derives it.

.. figure:: layout_compact.png

   Release 1.2, routed (run r16).

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make VARIANT=compact final`` builds it into ``build/compact/`` with the
stage scripts of 1.0 and the outline, macro arrangement, pin edges and strap
blockages of ``flow/variants/compact.tcl``. The configuration is
``signoff/turda_dsc_compact.toml``. Its layout comes from r15, its first
whole sign-off is r16, and the release run r17, a clean checkout of commit
220661a through ``make signoff SIGNOFF_FLAGS=--release`` and ``make
handoff`` (98 minutes), gave **SIGNOFF PASS** with ``--release`` for 1.0,
1.1 and 1.2. Runs r23, r27, r31 and r33 signed it off again. Its hand-off views
are in ``build/compact/handoff/``.

Targets against 1.1
~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Target", "Limit", "1.2", "1.1"

   "die area", "at most 27,300 um2 (1.2)", "27,000 um2", "35,184 um2"
   "utilization at global placement", "70 +/- 1% (1.2), 53 +/- 1%", "69.07% (final 69.93%)", "53.47%"
   "setup at SS, func and shift", "0", "+47.7 ps, +1.67 ns", "+35.1 ps, +1.63 ns"
   "hold at SS and FF, func", "0", "+39.7 / +14.9 ps", "+31.1 / +11.4 ps"
   "hold at SS and FF, shift", "0", "+39.7 / +14.9 ps", "+31.1 / +2.9 ps"
   "hold buffers, of them from the timing ECO stage", "none", "2,068, 1,034 (r23)", "n/a"
   "word-clock insertion, SS and FF", "350 ps", "249.7 / 162.9 ps", "255.6 / 165.6 ps"
   "word-clock skew, SS and FF", "80 ps", "23.7 / 18.7 ps", "20.7 / 18.6 ps"
   "port registers from the mean arrival, worst corner", "50 ps, 125 ps", "8.4 ps, 1.2 ps", "11.5 ps, 1.9 ps"
   "forwarded clocks after the mean, SS", "18 ps derived", "35.9 / 43.1 ps", "37.8 / 39.0 ps"
   "ADC samples, setup / hold", "0", "+469.7 / +377.6 ps (SS), +541.9 / +359.6 ps (FF)", "+476.3 / +367.6, +547.3 / +354.2 ps"
   "SRAM pins, worst setup / hold (estimate)", "0", "+118.0 / +185.0 ps (SS), +270.8 / +64.9 ps (FF)", "+112.8 / +187.8, +259.4 / +65.7 ps"
   "SRAM bus reach", "about 90 um planned", "96.4 um", "111.6 um"
   "SLVT share", "35% of cells", "9.0%", "10.4%"
   "static drop per rail", "2%", "0.52% VDD, 0.62% VSS", "0.40%, 0.54%"
   "static drop at the ADC supply pins", "1%", "0.29% (2.03 mV VDD, 1.88 mV VSS)", "0.29%"
   "cells", "about 50,000 planned", "36,949 synthesized, 42,340 placed, 6,088.5 um2", "36,949, 40,927, 6,004.2 um2"
   "wire length", "none", "354,001 um", "380,415 um"
   "router and DRC violations, LVS", "0, 0, clean", "0, 0, pass", "0, 0, pass"
   "equivalence, synthesis against RTL", "proved", "1,782 of 19,069 compare points on random cycles", "1,784 of 19,069"
   "mutants, all and control", "85%, 70%", "90%, 85%", "90%, 85%"
   "coverage", "90%", "98.8%, 96.9%", "98.8%, 96.9%"
   "power, workload at TT", "none", "51.20 mW", "51.51 mW"
   "power split (project's measure)", "none", "51.36 mW: clock network 3.07, registers 8.39, combinational 6.48, memories and macro 33.37, leakage 0.05 (r18)", "not measured"

Known weaknesses
~~~~~~~~~~~~~~~~

* The AHB inputs missed shift-mode hold at SS once their registers sat
  under the ports, and the timing ECO stage repairs that with 1,034 buffers
  (runs r15 and r17).
* The SRAM bus registers reach their farthest pin over 96.4 um, where the
  plan gives about 90 um. Those half-cycle paths keep at least +151.5 ps of
  setup at SS (r17).
* The forwarded clocks lag the mean by 35.9 and 43.1 ps at SS, where 18 ps
  was derived.
* The project's power split reads 0.3% above sign-off's figure (51.36
  against 51.20 mW, r18); the cause was not traced.
* The 1.2 timing models differ from those of 1.1 as a new layout does; the
  integration notes, section Release 1.2, give the worst arcs.

Release 1.3
-----------

What changed
~~~~~~~~~~~~

Release 1.3 is the low-power derivative: the function of 1.1, cycle for
cycle at every port, in the outline and floorplan of 1.2, with 19 register
clock gates in place of hold multiplexers over 1,553 registers that hold
their value most cycles (statistics, SRAM port read data, word access, event
FIFO, defect-map packer, classifier, settings copy). It is the synthesis of
the 1.1 sources with ``low_power/rtl.patch`` applied to a copy, laid out
with the 1.2 settings and those of ``flow/variants/low_power.tcl``. Nothing
changes at the ports. The specification, section Low-power derivative
(release 1.3), derives it.

.. figure:: layout_low_power.png

   Release 1.3, routed (run r23).

The 1.1 function is kept in two ways. The locked testbench runs unchanged on
the 1.3 sources and on every 1.3 netlist, cycle for cycle against the
reference model, with bench additions for the new gates
(``low_power/bench.patch``). The open prover proves the 1.3 RTL equal to the
1.1 RTL unit by unit (``make VARIANT=low_power prove_units``, run r21, and in
every CI run), because the team's equivalence tool can't pair the new gate
latches (tools/README.rst).

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make VARIANT=low_power final`` builds it into ``build/low_power/``. The
configuration is ``signoff/turda_dsc_low_power.toml``, whose limits add a
power goal of at most 49.5 mW. The layout comes from r19, its first whole
sign-off is r20 and its recorded sign-off r22. The release run r23, a clean
checkout of commit f08a7a4 through ``make signoff SIGNOFF_FLAGS=--release``
and ``make handoff`` (136 minutes), gave **SIGNOFF PASS** with ``--release``
for 1.0 to 1.3. Runs r27, r31 and r33 signed it off again. Its hand-off views are
in ``build/low_power/handoff/``.

Targets against 1.2
~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Target", "Limit", "1.3", "1.2"

   "power, workload at TT", "at most 49.5 mW (1.3)", "48.69 mW", "51.20 mW"
   "power split (project's measure)", "none", "48.86 mW: clock network 2.43, registers 6.49, combinational 6.51, memories and macro 33.37, leakage 0.06 (r23)", "51.36 mW (r18)"
   "gated registers", "none", "1,553 behind 19 new gates", "none beyond the 19 of 1.0"
   "utilization at global placement", "69.0 +/- 1% (1.3, from its own first placement)", "68.98% (final 69.54%)", "69.07%"
   "setup at SS, func and shift", "0", "+38.7 ps, +1.64 ns", "+47.7 ps, +1.67 ns"
   "hold at SS and FF, func", "0", "+33.5 / +11.3 ps", "+39.7 / +14.9 ps"
   "hold at SS and FF, shift", "0", "+12.4 / +11.3 ps", "+39.7 / +14.9 ps"
   "hold buffers, of them from the timing ECO stage", "none", "1,126, 0 (r23)", "2,068, 1,034"
   "word-clock insertion, SS and FF", "350 ps", "257.6 / 168.8 ps", "249.7 / 162.9 ps"
   "word-clock skew, SS and FF", "80 ps", "25.1 / 19.9 ps", "23.7 / 18.7 ps"
   "port registers from the mean arrival, worst corner", "50 ps, 125 ps", "17.2 ps, 1.7 ps", "8.4 ps, 1.2 ps"
   "forwarded clocks after the mean, SS", "18 ps derived", "33.7 / 31.3 ps", "35.9 / 43.1 ps"
   "ADC samples, setup / hold", "0", "+476.9 / +371.9 ps (SS), +549.2 / +354.1 ps (FF)", "+469.7 / +377.6, +541.9 / +359.6 ps"
   "SRAM pins, worst setup / hold (estimate)", "0", "+135.9 / +234.0 ps (SS), +272.3 / +94.7 ps (FF)", "+118.0 / +185.0, +270.8 / +64.9 ps"
   "SRAM bus reach", "about 90 um planned", "96.5 um", "96.4 um"
   "SLVT share", "35% of cells", "11.9%", "9.0%"
   "static drop per rail", "2%", "0.48% VDD, 0.62% VSS", "0.52%, 0.62%"
   "static drop at the ADC supply pins", "1%", "0.29%", "0.29%"
   "cells", "about 50,000 planned", "36,409 synthesized, 40,888 placed, 5,984.1 um2", "36,949, 42,340, 6,088.5 um2"
   "wire length", "none", "346,286 um", "354,001 um"
   "router and DRC violations, LVS", "0, 0, clean", "0, 0, pass", "0, 0, pass"
   "equivalence, synthesis against RTL", "proved", "1,783 of 19,072 compare points on random cycles", "1,782 of 19,069"
   "1.3 RTL against 1.1 RTL", "none", "proved unit by unit by the open prover (r21)", "n/a"
   "mutants, all and control", "85%, 70%", "90%, 80% by the bench alone; 96.7%, 85% with the gate watchers (r22)", "90%, 85%"
   "coverage", "90%", "98.8%, 96.7%", "98.8%, 96.9%"

Known weaknesses
~~~~~~~~~~~~~~~~

* Shift-mode hold is +12.4 ps at SS and +11.3 ps at FF (+39.7 and +14.9 ps
  in 1.2). No mode misses at any corner after routing, so 1.3 needs no
  buffers from the timing ECO stage, and its AHB inputs ask 12.9 ps of hold
  at SS of the SoC again (integration notes, section Release 1.3).
* In the draws of r31 and r33, 3 of 30 mutants and 4 of 20 control mutants
  survive the bench alone, the same seven as in r27; the specification, section
  Mutants, gives the reason for each.
* The SRAM bus reach is 96.5 um, and the forwarded clocks lag the mean by
  33.7 and 31.3 ps at SS, where 18 ps was derived.
* The project's power split reads 0.3% above sign-off's figure (48.86
  against 48.69 mW).

Release 1.4
-----------

What changed
~~~~~~~~~~~~

Release 1.4 is the 1.1 GHz speed grade of the low-power block: the function,
register clock gates, outline and floorplan of 1.3 at a 909 ps word clock,
for a drive whose ADC runs at 2.2 GS/s per reader. Its RTL files are those
of 1.3 byte for byte (``make VARIANT=fast same_sources``, which CI runs).
Synthesis and repair at the new period, the first of the plan's levers, met
every target at the first placement (run r24, whose table of setup by path
family decided it), so no stage moved, the adaptation delay stays 6 cycles,
and no timing exception was added. Nothing changes at the ports but the
period. The specification, section Speed grade (release 1.4), derives it.

.. figure:: layout_fast.png

   Release 1.4, routed (run r27).

Its ``func`` constraints take the word period from one variable, which also
bounds the crossings; ``constraints/func_fast.sdc`` sets it to 909 ps ahead
of the shared file, which keeps 1,000 ps for the other releases. Every run
of its bench, the workload that gives sign-off its power included, runs at
909 ps through a copy of the ADC model (``fast/word_clock.patch``) that
takes its period from ``+word_period_ns``. The bench additions in
``fast/bench.patch`` check that period at the forwarded ``servo_clk`` port
and that no forwarded-clock edge falls in the time step of a fabric-clock
edge.

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make VARIANT=fast final`` builds it into ``build/fast/`` with the 1.3
settings and those of ``flow/variants/fast.tcl``. The configuration is
``signoff/turda_dsc_fast.toml``, whose limits set no power goal. The first
route was r24 and the first whole sign-off r25. Run r26 showed that the
shared files 1.4 changed (the word-period variable, the mode and ADC model
entries moved into each configuration) rebuild 1.0 to 1.3 byte for byte as
in r23. The release run r27, a clean checkout of commit 5c35e26 through
``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` (160 minutes),
gave **SIGNOFF PASS** with ``--release`` for 1.0 to 1.4; r31 and r33
signed it off again. Its hand-off views are in ``build/fast/handoff/``, with the SDC at
909 ps.

Targets against 1.3
~~~~~~~~~~~~~~~~~~~

The setup by path family comes from ``make VARIANT=fast families
FAMILIES_STAGE=6_final`` (and ``VARIANT=low_power``) on the final layouts
of r27, and the power split from ``make VARIANT=fast power_split`` in r27.

.. csv-table::
   :header: "Target", "Limit", "1.4", "1.3"

   "setup at SS, func and shift", "0", "+46.3 ps (909 ps), +1.68 ns", "+38.7 ps (1,000 ps), +1.64 ns"
   "setup by family, SS: products, sums, targets, errors, update, accumulators, correlator, classifier", "0", "+39.6, +50.7, +51.8, +81.0, +41.7, +40.4, +57.7, +48.9 ps (r27)", "+41.7, +28.7, +56.0, +42.6, +40.5, +44.6, +45.7, +120.0 ps (r27)"
   "setup by family, SS: SRAM read data, chip enables, memory gate enables, register gate enables, ``evt_ready``, servo inputs, event outputs, ADC capture, crossings", "0", "+88.9, +129.4, +90.4, +84.0, +60.4, +122.8, +153.1, +411.4, +482.3 ps (r27)", "+190.5, +135.9, +127.1, +144.1, +101.4, +190.1, +106.4, +476.9, +623.4 ps (r27)"
   "hold at SS and FF, func", "0", "+34.5 / +10.7 ps", "+33.5 / +11.3 ps"
   "hold at SS and FF, shift", "0", "+34.5 / +10.7 ps", "+12.4 / +11.3 ps"
   "hold buffers, of them from the timing ECO stage", "none", "1,131, 202 (r27)", "1,126, 0"
   "word-clock insertion, SS and FF", "350 ps", "242.3 / 157.3 ps", "257.6 / 168.8 ps"
   "word-clock skew, SS and FF", "80 ps", "33.3 / 24.9 ps", "25.1 / 19.9 ps"
   "port registers from the mean arrival, worst corner", "45.45 ps (1.4), 50 ps (1.3); 125 ps", "7.1 ps, 1.9 ps", "17.2 ps, 1.7 ps"
   "forwarded clocks after the mean, SS", "18 ps derived", "47.2 / 38.0 ps", "33.7 / 31.3 ps"
   "ADC samples, setup / hold", "0", "+411.4 / +347.6 ps (SS), +488.5 / +325.3 ps (FF)", "+476.9 / +371.9, +549.2 / +354.1 ps"
   "SRAM pins, worst setup / hold (estimate)", "0", "+109.2 / +151.1 ps (SS), +243.1 / +52.5 ps (FF)", "+135.9 / +234.0, +272.3 / +94.7 ps"
   "SRAM bus reach", "about 90 um planned", "95.7 um", "96.5 um"
   "SLVT share", "35% of cells", "17.1%", "11.9%"
   "static drop per rail", "2%", "0.62% VDD, 0.78% VSS", "0.48%, 0.62%"
   "static drop at the ADC supply pins", "1%", "0.29% (2.03 mV VDD, 1.88 mV VSS)", "0.29%"
   "power, workload at TT", "none (1.3: at most 49.5 mW)", "50.32 mW at 1.1 GHz", "48.69 mW at 1.0 GHz"
   "power split (project's measure)", "none", "50.49 mW: clock network 2.70, registers 7.09, combinational 7.23, memories and macro 33.40, leakage 0.08 (r27)", "48.86 mW: 2.43, 6.49, 6.51, 33.37, 0.06 (r27)"
   "throughput, adaptation delay", "2 samples per reader per cycle, at most 8 cycles", "2.0, 6", "2.0, 6"
   "die area", "26,998 to 27,001 um2", "27,000 um2", "27,000 um2"
   "utilization at global placement", "69.1 +/- 1% (1.4, from its own first placement)", "69.06% (final 69.61%)", "68.98%"
   "cells", "about 50,000 planned", "36,533 synthesized, 40,881 placed, 6,002.8 um2", "36,409, 40,888, 5,984.1 um2"
   "wire length", "none", "339,142 um", "346,286 um"
   "router and DRC violations, LVS", "0, 0, clean", "0, 0, pass", "0, 0, pass"
   "equivalence, synthesis against RTL", "proved", "1,783 of 19,073 compare points on random cycles", "1,783 of 19,072"
   "1.4 RTL against 1.3 RTL", "none", "the same files byte for byte (CI)", "n/a"
   "mutants, all and control", "85%, 70%", "90%, 80% by the bench alone; 96.7%, 85% with the gate bench (r25)", "90%, 80%"
   "coverage", "90%", "98.8%, 96.7%", "98.8%, 96.7%"

Known weaknesses
~~~~~~~~~~~~~~~~

* The forwarded clocks lag the registers' mean by 47.2 ps (``servo_clk``)
  and 38.0 ps (``evt_clk``) at SS, where 18 ps was derived: no tap of their
  branch near the port comes earlier. The earlier ``evt_clk`` tap that the
  plan offers as a lever was not taken, because ``evt_ready`` met its budget
  with +60.4 ps at SS (r24 and r27). The interface margins stay positive
  (integration notes, section Release 1.4).
* 1.4 needs 202 hold buffers from its timing ECO stage, for three
  shift-mode hold misses at SS (-5.6 ps after routing) in front of the AHB
  unit's setting registers (r24, and the same 202 in r27).
* The hold slack at the SRAM chip enables at FF fell to +52.5 ps (+94.7 ps
  in 1.3): the word-reset synchronizer's clock arrives earlier and its path
  holds fewer buffers that setup repair left (r25).
* Sign-off compares no word period in the workload for a clock that starts
  inside the block, so it would give its power for a 1.0 GHz simulation as
  well. The bench addition on the ``servo_clk`` period stands in (design
  review, finding G1).
* In the release draws of r27, r31 and r33 the bench leaves three of 30
  mutants and four of 20 control mutants alive (``u_shadow.lms_active``,
  ``u_clkrst.run_gate_en``, ``u_class.wedge_open``, ``u_access.req_armed``
  twice, ``u_access.notice_armed``, the holding register's quarter-3
  select). With the gate bench, which sign-off does not count at a release,
  r25 left four, which change no port (specification, section Mutants).
* In the timing models, the hold that the AHB inputs ask of the SoC at SS
  moved from 12.9 ps (1.3) to -31.4 ps, and that move was not traced.
* The project's power split reads 0.3% above sign-off's figure (50.49
  against 50.32 mW, r27); the cause was not traced.

Release 1.5
-----------

What changed
~~~~~~~~~~~~

Release 1.5 makes the 1.1 GHz block ready for fixes in metal alone, and
makes the first one. Revision A is release 1.4 laid out again with a pool of
43 spare groups (774 cells, 91.5 um2, every logic site within 21.0 um of a
group) and a metal revision field in bits 7:0 of ID, one tie cell per bit.
It reads 0x0D5C_0100 and behaves as 1.4 at every port. The revision ties
change the whole synthesis, so revision A is a new netlist and layout.

Revision B is a metal-only ECO on revision A's routed database. Rule 1 of the
classifier now leaves the offset run count as it is, so a reader-offset
fault that media defects interrupt is still reported, and ID reads
0x0D5C_0101. The ECO reconnects 35 cells, 24 of them spares found by query,
and routes 52 nets again on M2 and M3, with every other net held. No cell is
added, removed, moved or resized. The fix keeps the rule-1 term as it was
(+78.2 ps at SS, revision A +79.1 ps): four spare flops keep the count. The
specification, section Spare cells and a metal-only ECO (release 1.5), the interface
specification, sections Classifier and Revisions, and the integration notes,
section Release 1.5, describe both revisions.

.. figure:: layout_eco2.png

   Revision B, routed, with the ECO's spare cells and changed nets marked
   (run r29).

.. figure:: eco2_cells.png

   The ECO's cells and nets in a window around them (x 143.9 to 164.1 um,
   y 95.2 to 127.6 um, run r29).

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make VARIANT=spare final`` builds revision A into ``build/spare/``; its
``place`` adds the spare pool after global placement. ``make VARIANT=spare
ECO=eco2 final`` builds revision B into ``build/eco2/`` from A's final
database, with the rewiring of ``eco/eco2/metal.tcl`` and no timing ECO
stage. The configurations are ``signoff/turda_dsc_spare.toml`` and
``signoff/turda_dsc_eco2.toml`` (with a [frozen] table that holds the base
layers, M1 and V3 to M9, and goals of 0 cells added, removed, moved or
resized and at most 60 nets rerouted). The first layouts and sign-offs were
r28 (A) and r29 (B); the release runs of r30 did not complete.

The release run r31, a clean checkout of commit 31ac653 through ``make
signoff SIGNOFF_FLAGS=--release`` (85 minutes, two sign-off chains side by
side) and ``make handoff``, gave **SIGNOFF PASS** with ``--release`` for
revision A (30 checks) and for 1.0 to 1.4 again, and every script of the
project's own passed on all seven layouts. Revision B passed 30 checks and
failed one item, the open M1 item of its frozen check, which ``--release``
does not allow. Its frozen check held the base layers, ports, pins, pin
order, outline, clock tree and V3 to M9 with no change, and its goals passed
(0 cells added, removed, moved and resized, 52 nets rerouted). Release 1.5
is therefore not signed off as a whole: revision A is, and revision B passes
every check but that item. Run r33, a clean checkout of commit cb7bf32
through the same two targets (89 minutes), rebuilt both revisions byte for
byte and gave the same verdicts, with the mask comparison among revision B's
own scripts. The hand-off views are in ``build/spare/handoff/`` and
``build/eco2/handoff/``.

Masks of revision B
~~~~~~~~~~~~~~~~~~~

``signoff/pending`` holds one row, ``turda_dsc_eco2:frozen:layer/M1``,
whose reason starts with 'tool:'. Sign-off's frozen check counts each VIA12
that the ECO adds or removes on a cell pin as an M1 change (50 in r31),
since the via's lower enclosure is drawn on M1, though each lies inside the
pin's own M1 shape. Two checks of the project's stand in for the item:

* The ECO stage (``flow/metal_splice.tcl``) stops on a via enclosure
  outside its pin and on any changed shape outside V1, M2, V2 and M3. It
  compares via enclosures with the pin rectangles of the net's cells and does
  not merge polygons. Both stops were seen on tampered wiring (r31).
* The mask comparison (``make VARIANT=spare ECO=eco2 mask_compare``, which
  ``make signoff`` runs among revision B's own scripts) merges each layer of
  revision A's and revision B's final GDS and XORs them. It fails when any
  layer but V1, M2, V2 and M3 differs. In run r32, on the GDS files that a
  clean checkout of commit 2024353 built, M1, every base layer and V3 to M9
  are unchanged, so the M1 mask keeps its shapes. Run r33 gave the same
  report inside ``make signoff``:

.. csv-table:: Mask comparison of revision B against revision A (run r32)
   :header: "Layer", "Differing area", "Differing polygons"

   "M2 (20/0)", "3.1457 um2", "271"
   "V1 (21/0)", "0.0590 um2", "182"
   "V2 (25/0)", "0.1354 um2", "418"
   "M3 (30/0)", "2.6418 um2", "197"
   "M1, every base layer, V3 to V8, M4 to M9, every pin and label layer", "0", "0"

Targets against 1.4
~~~~~~~~~~~~~~~~~~~

The setup by family comes from ``make VARIANT=spare families
FAMILIES_STAGE=6_final`` in r28 and ``make eco_paths`` in r29, and r31
gave every recorded figure of r28 and r29 again. Revision B's figures equal
A's where the column says nothing else.

.. csv-table::
   :header: "Target", "Limit", "1.5 A", "1.5 B", "1.4"

   "setup at SS, func (909 ps) and shift", "0", "+38.6 ps, +1.66 ns", "the same", "+46.3 ps, +1.68 ns"
   "setup by family, SS: products, sums, targets, errors, update, accumulators, correlator, classifier", "0", "+31.6, +43.2, +45.7, +61.2, +49.3, +55.0, +60.3, +79.1 ps", "classifier +78.2 ps", "+39.6, +50.7, +51.8, +81.0, +41.7, +40.4, +57.7, +48.9 ps"
   "hold at SS and FF, func and shift", "0", "+31.8 / +10.3 ps", "the same", "+34.5 / +10.7 ps"
   "word-clock insertion, SS and FF", "350 ps", "240.7 / 153.3 ps", "the same tree", "242.3 / 157.3 ps"
   "word-clock skew, SS and FF", "80 ps", "26.5 / 14.3 ps", "the same tree", "33.3 / 24.9 ps"
   "port registers from the mean arrival, worst corner", "45.45 ps, 125 ps", "7.2 ps, 1.6 ps", "the same", "7.1 ps, 1.9 ps"
   "forwarded clocks after the mean, SS", "18 ps derived", "33.8 / 29.5 ps", "the same", "47.2 / 38.0 ps"
   "ADC samples, setup / hold", "0", "+408.5 / +344.8 ps (SS), +488.0 / +319.4 ps (FF)", "the same", "+411.4 / +347.6, +488.5 / +325.3 ps"
   "SRAM pins, worst setup / hold (estimate)", "0", "+104.3 / +197.7 ps (SS), +234.7 / +69.2 ps (FF)", "the same", "+109.2 / +151.1, +243.1 / +52.5 ps"
   "SRAM bus reach", "about 90 um planned", "96.3 um", "the same", "95.7 um"
   "SLVT share", "35% of cells", "22.1%", "22.1%", "17.1%"
   "static drop per rail", "2%", "0.51% VDD, 0.67% VSS", "the same", "0.62%, 0.78%"
   "static drop at the ADC supply pins", "1%", "0.29%", "0.29%", "0.29%"
   "power, workload at TT", "none", "50.56 mW", "50.56 mW", "50.32 mW"
   "power split (project's measure)", "none", "50.74 mW: clock network 2.67, registers 7.29, combinational 7.30, memories and macro 33.40, leakage 0.09", "50.75 mW, the same split", "50.49 mW: 2.70, 7.09, 7.23, 33.40, 0.08 (r27)"
   "utilization at global placement", "68.9 +/- 1% (from its own first placement)", "68.92% (spares after it)", "the same", "69.06%"
   "cells", "about 50,000 planned", "36,095 synthesized, 41,595 placed, 774 of them spare", "36,456 in the patched RTL's synthesis; 41,595 placed, 35 reconnected, 24 spares in use", "36,533, 40,881"
   "spare groups, largest distance to one", "about 40, about 20 um", "43, 21.0 um", "43", "none"
   "cells added, removed, moved, resized", "0", "n/a", "0, 0, 0, 0", "n/a"
   "nets rerouted", "at most 60", "n/a", "52", "n/a"
   "masks changed against revision A", "V1, M2, V2, M3", "n/a", "V1, M2, V2, M3 by the mask comparison (r32) and the ECO stage's check; sign-off's M1 item open", "n/a"
   "router and DRC violations, LVS", "0, 0, clean", "0, 0, pass", "0, 0, pass", "0, 0, pass"
   "equivalence", "proved", "synthesis against RTL: 1,782 of 19,072 compare points on random cycles", "ECO netlist against the patched RTL's synthesis; that synthesis against its RTL: 1,783 of 19,084 on random cycles", "1,783 of 19,073"
   "mutants, all and control", "85%, 70%", "90%, 80% by the bench alone", "90%, 80%", "90%, 80%"
   "coverage", "90%", "98.8%, 96.7%", "98.8%, 96.7%", "98.8%, 96.7%"

Known weaknesses
~~~~~~~~~~~~~~~~

* Sign-off's frozen check can't hold M1 for a metal-only ECO that joins pins
  on M1 (above). The pending row stays open, and release 1.5 is not signed
  off as a whole; the row is tried again with each new sign-off version.
* The router's own check in the ECO's scratch session counts the stand-ins
  (a branch's pin, the held nets' obstructions) and stops early, so the ECO
  stage judges the spliced layout with its own rule check and stops on
  anything but the splice's dead wire ends and a net's overlaps with itself
  (19 and 6 in r29). Sign-off's routing and DRC checks pass.
* The pieces of held wire that led only to pins the ECO moved stay as they
  were (on M4 for ID bit 0's net), since held layers may not change. They are
  dead ends of their own net.
* Revision A's SLVT share is 22.1% (1.4: 17.1%), and the target family read
  -41.0 ps at placement before repair closed it (+45.7 ps final).
* The project's power split (50.74 mW for revision A, 50.75 mW for B, r31)
  reads 0.4% above sign-off's 50.56 mW, as for 1.4.
* The release draw of mutants leaves 5, 9 and 19 of all and 91, 94, 100 and
  110 of the control mutants alive on revision A (111 for 110 on B, the same
  mutant numbered one later), the seven of 1.4's draw, none in the fix.
* The SRAM bus reach (96.3 um) and the weaknesses of 1.4 that the layout
  does not change stay as in 1.4.

Releases 1.0.1 to 1.5.1
-----------------------

What changed
~~~~~~~~~~~~

Releases 1.0.1 to 1.5.1 are releases 1.0 to 1.5 with three fixes. Each is
laid out again from synthesis in the floorplan and with the settings of the
release it fixes, and has its own sign-off configuration on that release's
limits. Revision B of 1.5.1 is the metal-only ECO of 1.5 (``eco/eco2``) on
the routed database of revision A of 1.5.1, so it stays a metal-only
revision.

* Stop near a wedge start. A stop's close now waits in the classifier while
  an earlier wedge end is pending or the statistics or map engine is busy,
  and then ends the wedge as any close does. A stop that follows a wedge
  start by a few cycles therefore ends both wedges, each written back whole
  in its own record and map, and the run stops. STATUS.RUNNING reads 0 within
  41 word-clock cycles and four ``hclk`` cycles after the RUN = 0 write. Wedge
  starts are at least 32 cycles apart and an update ends at most 19 cycles
  after its close, so no other two wedge ends come closer.
* STATUS.RUNNING in word reset. RUNNING reaches the fabric's synchronizer
  gated by the word reset, as the acknowledges do, so it reads 0 whenever the
  word domain is in reset, also with the word clock stopped.
* ADC macro views. Every corner's Liberty view carries the whole launch
  range, an arc of 40 ps and one of 160 ps from ``clk`` to each sample bit, so
  hold is timed from 40 ps and setup from 160 ps at SS, TT and FF (design
  specification, section ADC interface margins).

The RTL fixes are the patches ``eco/eco3/rtl.patch`` (sources of 1.0 to 1.2)
and ``eco/eco3_low_power/rtl.patch`` (sources of 1.3 to 1.5), applied after
the release's own patches. Both change only ``dsc_class`` and the top: one
flip-flop and a few gates in the classifier, and one AND gate on RUNNING. The
unit proofs of 1.3.1 against 1.1.1 pass for every unit. The bench patches
add two tests, ``stop_sweep`` and ``running_reset``, which ride on the
``update_reset`` and ``disable`` runs, since design.json holds the twelve
runs that sign-off allows; ``running_reset`` also runs alone with the gate
watchers. Both fail on the RTL of every release 1.0 to 1.5 and pass on the
fixed RTL. The configurations of 1.1.1 and 1.5.1 B plant the released RTL as
a fault, which the bench must catch at every sign-off.

Releases 1.0 to 1.5 keep the faults that these fix. Their layouts and
sign-off configurations are those of commit ca69baf, at which ``make
signoff`` builds and signs them off (run r33 at cb7bf32). The current commit
still has their targets and configurations, but with the mended ADC views.

Building and sign-off
~~~~~~~~~~~~~~~~~~~~~

``make VARIANT=NAME final`` builds each release into ``build/NAME/``
(``eco3`` for 1.0.1, ``eco1_eco3``, ``compact_eco3``, ``low_power_eco3``,
``fast_eco3``, ``spare_eco3``), from the patched copy of its sources, and
``make VARIANT=spare_eco3 ECO=eco2 final`` builds revision B into
``build/eco2_eco3/``. The configurations are ``signoff/turda_dsc_NAME.toml``
on the limits of the release fixed; revision B's keeps the [frozen] table
and goals of 1.5's. Run r34 laid all seven out and signed them off in the
working tree, and recorded their figures. The release run r35, a
clean checkout of commit 61883a3 through ``make signoff
SIGNOFF_FLAGS=--release`` (101 minutes, two sign-off chains side by side)
and ``make handoff``, rebuilt every layout byte for byte as r34 did and gave
**SIGNOFF PASS** with ``--release`` for 1.0.1 to 1.4.1 and revision A of
1.5.1. Revision B failed only the open M1 item of its frozen check, which
``--release`` does not allow, so 1.5.1 is not signed off as a whole. Every
script of the project's own passed on the seven layouts, and ``make
handoff`` built the views of all seven.

Targets against the releases fixed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from run r35. Each release meets the targets of
the release it fixes, whose figures the sections above give. Revision B's
figures equal revision A's where its column says nothing else.

.. csv-table::
   :header: "Target", "1.0.1", "1.1.1", "1.2.1", "1.3.1", "1.4.1", "1.5.1 A", "1.5.1 B"

   "setup at SS, func (ps) and shift (ns)", "+36.4, +1.65", "+29.7, +1.63", "+46.6, +1.64", "+48.1, +1.67", "+18.6 at 909 ps, +1.63", "+33.4 at 909 ps, +1.63", "the same"
   "hold at SS / FF, func (ps)", "+35.8 / +11.0", "+34.2 / +10.6", "+39.1 / +15.1", "+29.3 / +13.2", "+35.4 / +9.8", "+34.0 / +12.6", "the same"
   "hold at FF, shift (ps)", "+1.1", "+1.4", "+15.1", "+13.2", "+9.8", "+12.6", "the same"
   "word-clock insertion SS / FF, skew SS / FF (ps)", "250.8 / 158.7, 28.8 / 19.8", "258.8 / 167.7, 18.0 / 13.4", "255.1 / 168.6, 23.4 / 20.3", "264.1 / 170.1, 25.3 / 16.5", "257.4 / 177.3, 41.2 / 40.4", "256.8 / 166.1, 29.0 / 18.8", "the same tree"
   "ADC samples, setup / hold at SS, at FF (ps)", "+465.1 / +270.0, +412.5 / +365.6", "+476.0 / +249.3, +421.2 / +351.6", "+474.1 / +262.3, +422.0 / +356.6", "+480.6 / +247.1, +423.1 / +350.6", "+412.7 / +215.5, +370.5 / +306.2", "+429.3 / +215.0, +375.5 / +311.2", "the same"
   "SRAM pins, worst setup / hold at SS, at FF (ps, estimate)", "+101.9 / +133.3, +257.4 / +38.8", "+116.8 / +206.2, +264.3 / +75.3", "+130.9 / +168.8, +270.3 / +61.5", "+124.4 / +212.1, +278.8 / +72.4", "+83.9 / +186.3, +214.0 / +70.8", "+112.1 / +160.3, +241.9 / +57.1", "the same"
   "SRAM bus reach (um)", "121.6", "111.2", "95.9", "95.3", "96.8", "96.8", "the same"
   "SLVT share", "11.3%", "10.9%", "12.8%", "10.2%", "16.0%", "14.7%", "14.7%"
   "static drop, worst rail; at the ADC pins", "0.61%; 0.29%", "0.45%; 0.29%", "0.79%; 0.29%", "0.63%; 0.29%", "0.77%; 0.29%", "0.70%; 0.29%", "the same"
   "utilization at global placement", "53.42%", "53.50%", "69.16%", "68.76%", "69.08%", "69.25%", "the same"
   "cells synthesized, placed", "36,665, 40,869", "37,034, 41,287", "37,034, 42,768", "35,828, 40,743", "36,633, 41,377", "37,176, 42,257", "36,478 in the patched RTL's synthesis; 42,257"
   "power, workload at TT (mW)", "51.40", "51.01", "51.31", "48.88", "50.30", "50.47", "50.47"
   "mutants by the bench alone, all and control", "90%, 85%", "90%, 85%", "90%, 85%", "90%, 80%", "90%, 80%", "90%, 80%", "90%, 80%"
   "coverage, lines and branches", "98.8%, 96.9%", "98.8%, 96.9%", "98.8%, 96.9%", "98.8%, 96.7%", "98.8%, 96.7%", "98.8%, 96.7%", "98.8%, 96.7%"
   "sign-off's rtl check, compare points on random cycles", "1,785 of 19,072", "1,784 of 19,072", "1,781 of 19,072", "1,781 of 19,074", "1,784 of 19,076", "1,783 of 19,075", "1,784 of 19,087"
   "masks changed against revision A", "n/a", "n/a", "n/a", "n/a", "n/a", "n/a", "V1, M2, V2, M3 (mask comparison); sign-off's M1 item open"
   "release sign-off", "PASS", "PASS", "PASS", "PASS", "PASS", "PASS", "FAIL on the frozen M1 item"

The setup of 1.4.1 at 909 ps is the thinnest of the 1.1 GHz releases (1.4:
+46.3 ps), and SLVT shares and cell counts move with each new synthesis. The
other targets of the fixed releases (outline, scan, router, DRC and LVS,
port registers) are met as in the releases fixed.

Known weaknesses
~~~~~~~~~~~~~~~~

* Sign-off's frozen check counts the 46 VIA12 that revision B adds on pins
  as M1 changes, the fault of the check described for 1.5, so 1.5.1 is not
  signed off as a whole. The mask comparison finds M1 and every base layer
  unchanged.
* Shift-mode hold at FF is +1.1 ps in 1.0.1 and +1.4 ps in 1.1.1, the
  thinnest figures (1.0 and 1.1: +2.9 ps).
* The SRAM bus registers of 1.0.1 reach their farthest pin over 121.6 um
  (1.0: 111.6 um), where the plan gives about 90 um.
* The power-up STATUS read runs in the RTL runs of ``running_reset`` but
  not on netlists. From random flop values the word reset synchronizer
  keeps its start value, since its reset is low from time 0 and the word
  clock is stopped, so RUNNING and WRESET can read either value in such a
  simulation. In silicon the asynchronous clear holds them.
* A Verilator run of 1.1's bench from random start seed 3 failed at 52 ns
  on the event port's rule (``evt_valid`` fell without a transfer). It was
  seen on the sources of 1.1 and not tried on the fixed releases.
* Wedge starts closer than the specification's 32 cycles can still bring two
  wedge ends together.
* The release draws of r35 leave the survivors of the releases fixed
  (``u_shadow.lms_active``, a clock gate's ``test_en``,
  ``u_clkrst.run_gate_en``, ``u_access.req_armed``, ``hold_data`` and
  ``word_ready``, ``u_class.wedge_open``), none in a fix.
* The weaknesses of each release that the fixes don't touch stay as given
  for it above.

Make targets
------------

Every target runs on release 1.0 unless ``ECO`` or ``VARIANT`` names
another release. ``build/`` holds every result and is never committed; each
stage reruns only when the content of its inputs changes.

.. csv-table::
   :header: "Target", "Does"

   "``make ci``", "the test command that CI runs on a clean clone"
   "``make synth``", "synthesis, with a per-unit cell count in ``build/synth/cell_counts.txt``"
   "``make place``", "floorplan, power grid, global placement, scan stitching, detailed placement"
   "``make check_floorplan``", "the floorplan check of the placed layout (``check_final_floorplan`` of the final one): outline, utilization, keep-outs, pin sides, macros, straps, bus reach, chains, layers and spare groups"
   "``make equiv``", "the placed netlist proved equal to its RTL"
   "``make final``", "clock tree, repairs, routing, the timing ECO stage on the routed layout, fill, final database, netlist, parasitics, GDS, timing per mode and corner"
   "``make views``", "the ADC macro's LEF and Liberty, rebuilt for comparison with the committed ones"
   "``make eco1``", "the 1.0 database, the ECO's patched sources and their synthesis, the ECO on the 1.0 final database, and its finishing stages into ``build/eco1/``"
   "``make signoff``", "every stage of releases 1.0.1 to 1.5.1 from a clean checkout and the whole sign-off of each of their seven configurations, in six independent chains of which ``SIGNOFF_JOBS`` (2) run side by side, then on each layout the floorplan check, the target scripts, the hand-off views with their QA test and, for revision B, the mask comparison, and the views QA (``SIGNOFF_FLAGS=--release`` for a release)"
   "``make targets``", "the targets that sign-off does not measure: word-clock insertion and skew, macro-interface timing, SLVT share, cell count, drop at the ADC pins, four-state and scan-shift simulations"
   "``make handoff``", "the hand-off views of releases 1.0.1 to 1.5.1 in ``build/NAME/handoff/`` (``eco3``, ``eco1_eco3``, ``compact_eco3``, ``low_power_eco3``, ``fast_eco3``, ``spare_eco3``, ``eco2_eco3``), with their QA test (``make check_handoff`` reads them back); ``make VARIANT=NAME handoff_views`` builds those of one release, 1.0 to 1.5 included"
   "``make ECO=eco1 TARGET``", "a target such as ``final``, ``targets``, ``picture`` or ``bench`` on the ECO's build and configuration"
   "``make VARIANT=NAME TARGET``", "the same targets on a derivative's build (``compact``, ``low_power``, ``fast``, ``spare``, and ``eco3``, ``eco1_eco3``, ``compact_eco3``, ``low_power_eco3``, ``fast_eco3``, ``spare_eco3`` for 1.0.1 to 1.5.1); ``compact`` reads the 1.1 sources, and the others' ``sources`` target writes their patched copy"
   "``make VARIANT=spare_eco3 ECO=eco2 TARGET``", "revision B of 1.5.1, the metal-only ECO of 1.5 on revision A of 1.5.1, built into ``build/eco2_eco3/``"
   "``make VARIANT=spare ECO=eco2 TARGET``", "revision B of 1.5: ``final`` runs the metal-only ECO on revision A's final database and the finishing stages"
   "``make VARIANT=spare ECO=eco2 mask_compare``", "each layer of revision B's final GDS merged and XORed with revision A's; fails on a difference outside V1, M2, V2 and M3 (``VARIANT=spare_eco3`` for 1.5.1)"
   "``make VARIANT=spare ECO=eco2 eco_paths``", "slack at SS and FF through the pins that the fix reads or drives (also on revision A)"
   "``make VARIANT=spare ECO=eco2 metal_eco_picture``", "the pictures of revision B with the ECO's cells and nets marked"
   "``make maps``", "density and routing-usage maps of the placement (``MAPS_STAGE=5_1_grt`` for the global route), into ``build/maps/``"
   "``make VARIANT=fast same_sources``", "the grade's RTL files compared byte for byte with the 1.3 copy"
   "``make VARIANT=fast families``", "setup at SS by path family of the placed layout (``FAMILIES_STAGE=6_final`` for the routed one)"
   "``make VARIANT=fast power_split``", "the power of a final layout in the workload at TT by group and by unit"
   "``make VARIANT=low_power prove_units``", "the 1.3 RTL proved equal to the 1.1 RTL unit by unit with the open prover, and three wrong copies rejected (``VARIANT=low_power_eco3``: 1.3.1 against 1.1.1)"
   "``make VARIANT=fast compare_models``", "the port arcs of a release's timing models against those of the release it derives from, corner by corner"
   "``make ECO=eco1 eco_picture``", "the picture of the 1.1 ECO's cells"
   "``make picture``", "the picture of a final layout, into ``doc/layout.png`` (``doc/layout_NAME.png`` with ``VARIANT``); the committed ``doc/layout.png`` is that of 1.1, drawn by ``make ECO=eco1 picture``, and ``doc/layout_eco1_eco3.png`` that of 1.1.1"
   "``make bench``", "the testbench through the sign-off command"
   "``make model``", "the reference model alone at adaptation delays 6, 7 and 8"
