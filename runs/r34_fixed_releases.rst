r34: releases 1.0.1 to 1.5.1, the fixes laid out and signed off
===============================================================

Three faults of every release from 1.0 to 1.5 were fixed: a stop written
just after a wedge start merged, tore or lost the wedge-end updates or left
the run unstoppable; STATUS.RUNNING read 1 while the word domain was in
reset with its clock stopped; and the ADC macro's views timed one launch
delay per corner instead of the 40 to 160 ps range. This run laid each
release out again with the fixes and signed each off with its own
configuration, in the working tree at commits 2c95b82 to 48a376b.

Cause and fix
-------------

Stop near a wedge start. The classifier kept one pending wedge end and one
``end_wedge``. A wedge start closes the open wedge and its end waits for the
last window's sums; a stop a few cycles later closed the new wedge and
overwrote ``end_wedge``, so one update ran for the second wedge with the
first wedge's pass. Where the second end came while the statistics engine's
read-modify-write was under way, the engine restarted and tore the record,
never cleared ``active``, and held ``u_shadow`` in its stop state, so
RUNNING never fell. The map engine kept the old ``write_wedge`` for a
wedge end during a tail write. The fix holds a stop's close in the
classifier (``stop_held``) while an end is pending or issued or
``update_busy`` (statistics or map engine busy) is high, and then closes the
wedge normally; ``stop_held`` joins the classifier's busy, so no run or clear
starts meanwhile. A start's update ends at most 19 cycles after its close,
behind one fabric record read, and starts are at least 32 cycles apart, so
no other pair of wedge ends comes closer. The engines are unchanged.

RUNNING in word reset. ``u_shadow.running`` has a synchronous reset, which
does not act with the word clock stopped, and reached the fabric's
synchronizer ungated. The top now passes ``running & wrst_n``, as the
acknowledges are gated.

ADC views. ``scripts/views/adc_lib.py`` wrote 160 ps as the only arc at SS
and 40 ps at FF. Each corner now has two rising-edge arcs per sample bit, of
160 ps and of 40 ps; the early one carries ``sdf_cond`` because the timer
merges arcs that differ in their tables alone into the first one read.
OpenSTA then takes 40 ps for hold and 160 ps for setup at every corner (38
and 168 ps with the 5% derates). The views check requires both arcs and
both bounds; it failed on the old views (six failures) and on a copy
without the ``sdf_cond``.

Tests
-----

``stop_sweep`` (in the ``update_reset`` run) and ``running_reset`` (in the
``disable`` run, and alone with the gate watchers) were written from the
interface specification. Before the fixes they failed on the RTL of every
release: on 1.1 with offsets +2 to +9 of the stop failing, RUNNING never
clearing at +5 to +8, records not updated and maps holding an earlier pass;
and STATUS read 0x0B (WRESET and RUNNING) after EN = 0 in a run. With the
fixes both pass on all seven source trees, in Verilator under sign-off and
in the simulator. The bound check failed when tightened to 10 word cycles,
so it can fail. Sign-off's ``faults`` check plants the released RTL in
copies of 1.1.1 and 1.5.1 B (the rtl.patch removed); there the bench failed
on both runs::

   FAIL  bench        14 of 16 items passed, 68 s
     fail run/test=disable: ... STATUS 0000000b with ADC_CTRL.EN cleared in a run: WRESET 1 and RUNNING 1, expected 1 and 0
     fail run/test=update_reset: ... statistics wedge 360 word 0 = 00010001, expected 00030002

Layouts
-------

``make VARIANT=NAME final`` ran for the six new variants three at a time at
4 layout threads, from synthesis to the final views in 146 to 188 s each,
and the metal-only ECO of 1.5 on revision A of 1.5.1 in 83 s. Every layout
met timing in the flow's own final reports. The ECO found its spares as on
1.5 and changed only M2, V1, V2 and M3, which the mask comparison confirmed
(235 s)::

   20/0   M2 drawing                4.2127       331      0  differs (allowed)
   21/0   V1 drawing                0.0609       188      0  differs (allowed)
   PASS mask_compare: 4 layers differ (20/0, 21/0, 25/0, 30/0), all on V1 M2 V2 M3

Sign-off
--------

A first partial sign-off (structure, crossings, slack, clocks, electrical,
equivalence) of each layout failed crossings on 1.1.1 and revision B: every
chain of the new layouts ends on the AHB slave, but in 1.0.1 and 1.4.1 one
ends on the access unit, and the ``u_access.*`` scan-out entry then matched
nothing. The configurations of 1.1.1, 1.2.1 and revision A and B of 1.5.1
dropped it. Revision B's frozen check failed on M1 alone, 46 VIA12 changes,
the fault of the check listed for 1.5 (design review X1); the row went into
``signoff/pending`` for revision B of 1.5.1.

``make signoff SIGNOFF_FLAGS=--record`` with three chains side by side then
ran out of the machine's 47 GB twice, first beside a CI run and then beside
the own scripts: the kernel killed the sign-off of 1.0.1, 1.1.1, 1.2.1 and
1.3.1, and later the routing check's router of 1.3.1 and the sign-off of
1.0.1 again. Each was run again alone with ``--record``, and the routing
check of 1.3.1 once more with ``--only routing`` (pass). ``make signoff``
now runs two chains side by side. The verdicts::

   SIGNOFF PASS turda_dsc_eco3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS turda_dsc_eco1_eco3: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS turda_dsc_compact_eco3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL turda_dsc_low_power_eco3 (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS turda_dsc_fast_eco3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS turda_dsc_spare_eco3: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN turda_dsc_eco2_eco3 (not signed off): 30 passed; open: frozen; not applicable: antenna, levels, record

The failure of 1.3.1 is the killed router (``openroad exited with -9``).
The recorded figures went into ``runs/signoff.csv``.

The hand-off views of 1.0.1, 1.1.1 and revision A stopped in the model
writer: ``ahb_hrdata[4]`` (1.0.1), ``[5]`` (1.1.1) and ``[16]`` (1.5.1 A)
carry 1.20, 1.17 and 1.35 fF of their own wire, over the first load index
of 1 fF. The index now starts at 2 fF; 1.0.1's views then passed their QA
test.

.. csv-table:: Sign-off figures in ps and mW (setup at SS in func mode, hold in func mode at SS and FF, the worst hold of all modes and corners), against the release fixed (r33)
   :header: "Release", "Setup", "Hold SS / FF", "Worst hold", "Power", "Synthesized cells", "Fixed release: setup, worst hold, power, cells"

   "1.0.1", "+36.4", "+35.8 / +11.0", "+1.1 (shift, FF)", "51.40", "36,665", "1.0: +35.1, +2.9, 51.50, 36,886"
   "1.1.1", "+29.7", "+34.2 / +10.6", "+1.4 (shift, FF)", "51.01", "37,034", "1.1: +35.1, +2.9, 51.51, 36,949"
   "1.2.1", "+46.6", "+39.1 / +15.1", "+15.1", "51.31", "37,034", "1.2: +47.7, +14.9, 51.20, 36,949"
   "1.3.1", "+48.1", "+29.3 / +13.2", "+13.2", "48.88", "35,828", "1.3: +38.7, +11.3, 48.69, 36,409"
   "1.4.1", "+18.6 (909 ps)", "+35.4 / +9.8", "+9.8", "50.30", "36,633", "1.4: +46.3, +10.7, 50.32, 36,533"
   "1.5.1 A", "+33.4 (909 ps)", "+34.0 / +12.6", "+12.6", "50.47", "37,176", "1.5 A: +38.6, +10.3, 50.56, 36,095"
   "1.5.1 B", "+33.4 (909 ps)", "+34.0 / +12.6", "+12.6", "50.47", "36,478", "1.5 B: +38.6, +10.3, 50.56, 36,456"

Synthesis of the fixed sources moves the cell count by up to 1,081 (1.5.1 A)
either way; the fixes themselves add one flip-flop and a few gates.

What stayed unchecked
---------------------

The power-up STATUS read before the first enable runs in the RTL runs of
``running_reset`` (with the gate watchers) but not on netlists: from random
flop values the word reset synchronizer keeps its start value, since its
reset is low from time 0 and the word clock is stopped, so RUNNING and
WRESET can read either value there. A Verilator run of 1.1's bench from
random start seed 3 failed at 52 ns ("evt_valid fell or evt_data changed
without a transfer"); it was seen on the released sources and not tried on
the fixed ones. Wedge starts closer than the specification's 32 cycles can
still bring two wedge ends together.
