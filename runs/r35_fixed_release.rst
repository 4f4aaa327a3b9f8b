r35: releases 1.0.1 to 1.5.1 from a clean checkout
===================================================

A clean clone of commit 61883a3, with an empty build folder, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``, at 4 layout
threads and two sign-off chains side by side. ``make signoff`` took 101
minutes (00:27 to 02:08) and ended with exit status 2, since revision B's
sign-off fails under ``--release`` on its one open item; ``make handoff``
took 14 s with exit status 0.

Sign-off
--------

::

   SIGNOFF PASS turda_dsc_eco3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_eco1_eco3: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS turda_dsc_compact_eco3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_low_power_eco3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_fast_eco3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_spare_eco3: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL turda_dsc_eco2_eco3 (not signed off): 31 passed; failed: frozen; not applicable: antenna, levels

Revision B fails on the pending row alone::

   FAIL  frozen       18 of 19 items passed, 153 s
     fail layer/M1: 46 changes: _2219_ (VIA12 new at 150.309 100.557), _2220_ (VIA12 new at 150.525 100.557), ...

The record check passed on all seven configurations, and the faults check
of 1.1.1 and revision B caught the released RTL planted in a copy. The
routing check of 1.3.1, killed for memory in r34, passed.

Against r34
-----------

The synthesized netlist, final DEF and final netlist of each of the seven
layouts are byte for byte those of r34. Every figure in each
configuration's ``report.json`` equals r34's but the run times and the
mutant percentages, which ``--release`` gives by the bench alone: 90% of all
mutants and 85% (1.0.1 to 1.2.1) or 80% (1.3.1 to 1.5.1) of control
mutants. The survivors are 6, 14 and 19 of all and 94, 102 and 111 of
control mutants on 1.0.1 to 1.2.1 (``u_shadow.lms_active``, a clock gate's
``test_en``, ``u_clkrst.run_gate_en``, ``u_access.word_ready``,
``u_class.wedge_open``, ``u_access.req_armed``), and 5, 9, 19, 91, 94, 101
and 111 on 1.3.1 to 1.5.1 (112 for 111 on revision B), none in a fix. Every
line that the project's floorplan and target scripts printed equals r34's,
and the drop at the ADC pins, which r34 could not read for three layouts,
is 0.29% on all seven.

Own scripts and hand-off
------------------------

Every script of the project's own passed on each of the seven layouts:
"floorplan check: all passed" and "hand-off check passed" seven times each,
the constraints check fourteen times, the mask comparison on revision B, and
no FAIL line from a project script. The hand-off views of 1.0.1, 1.1.1 and
revision A, which stopped in r34 on the first load index, were built and
passed their QA test.
