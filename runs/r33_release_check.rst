r33: every release again from a clean checkout, with the mask comparison
========================================================================

A clean clone of commit cb7bf32, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``, at 4 layout
threads and two sign-off chains side by side, as r31 did. ``make signoff``
took 89 minutes (01:10 to 02:39) and ended with exit status 2, since
revision B's sign-off fails under ``--release`` on its one open item;
``make handoff`` took 14 s with exit status 0. The commit differs from the
release commit of 1.5 (31ac653) by the mask comparison among revision B's
own scripts and by documents, so this run is the first whole ``make
signoff`` with that check in it.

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

Revision B fails on the pending row alone (``layer/M1``, 50 changes, the
same VIA12 list as r31 and r32). The record check passed on all seven
configurations.

Against r31
-----------

The final DEF and netlist of each of the seven layouts are byte for byte
those of r31. Every figure in each configuration's ``report.json`` equals
r31's but the run times, and the mutant survivors are the same (6, 14 and
19 of all and 94, 101 and 110 of control mutants on 1.0 to 1.2; 5, 9, 19,
91, 94, 100 and 110 on 1.3, 1.4 and revision A; 111 for 110 on revision
B). Every line that the project's target and floorplan scripts printed (277
lines) is the same as in r31 but the new mask comparison. So every figure of
r31 that the README and the release notes give stands as a figure of this
run.

Own scripts
-----------

Every script of the project's own passed on each of the seven layouts
("floorplan check: all passed" and "hand-off check passed" seven times each).
Among revision B's, the mask comparison ran for the first time inside
``make signoff`` and gave the report of r32 line for line (183 s)::

   PASS mask_compare: 4 layers differ (20/0, 21/0, 25/0, 30/0), all on V1 M2 V2 M3

What was not run
----------------

The power split, the family reports and the model comparisons were not run
again; their figures come from r27, r28, r29 and r31 as the documents say.
