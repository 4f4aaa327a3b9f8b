r30: release runs of 1.5, not completed
=======================================

Release 1.5 is one clean-checkout run of ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff``. Two such runs were started in
this session and neither reached its end, so release 1.5 is not signed off as
a release. A third run signed off the two revisions of 1.5 alone.

First run, commit 254bb45
-------------------------

Started at 19:43 on a clean clone, with CI on another clean clone beside it
(CI passed in 659 s). Its base chain gave::

   SIGNOFF PASS turda_dsc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS turda_dsc_eco1: 31 passed; not applicable: antenna, levels, faults

and its four derivative chains did nothing::

   make[1]: Nothing to be done for 'signoff_chain_compact'.

Make finds no pattern rule for a phony target, and the chains of the
derivatives were written as one. Commit 7f81cb7 writes them as a static
pattern rule, which ``make -n signoff_chain_compact`` shows expanded. The run
was stopped while it began the own scripts.

Second run, commit 7f81cb7
--------------------------

Started at 20:29 with four chains side by side. At 21:05 a restart of the
session's shell ended every run of the session; none of the four sign-off
runs then under way (1.0, the compact, low-power and 1.1 GHz blocks) had
written its report after about 35 minutes, where one alone takes about 17,
and revision A's chain was still building. The default of ``SIGNOFF_JOBS``
went back to 2 after this; a release run at that setting was not made.

Third run: revisions A and B from a clean checkout of 7f81cb7
-------------------------------------------------------------

``make views``, ``make VARIANT=spare final``, ``make VARIANT=spare ECO=eco2
final``, then ``signoff run --release`` for ``turda_dsc_spare`` and
``turda_dsc_eco2`` side by side, then ``own_checks`` of both.

Build 21:12 to 21:16, both sign-offs 21:16 to 21:40::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS turda_dsc_spare: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       18 of 18 items passed, 211 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS turda_dsc_eco2: 31 passed; not applicable: antenna, levels, faults

The record check found every figure of r28 and r29 again. The release draw
of mutants left 5, 9 and 19 of all and 91, 94, 100 and 110 (111 in revision
B) of control mutants alive, the seven of 1.4's release draw (r27), none in
the fix.

The own scripts passed on revision A. On revision B the floorplan check
failed once::

   FAIL spare_ties: 56 inputs off the group's tie cells spare_07_inv_small/A ...

since it still held every spare to its tie nets, the 24 that the ECO uses
included. It now counts a spare whose output drives a net of its own as in
use and holds only the free ones to their tie nets; on this run's layout it
then passed ("24 spares in use, 0 inputs of free spares off their group's tie
cells"), and on revision A ("0 spares in use"). Every other own script passed
on revision B. ``make handoff`` was not run; the own scripts built and
checked both revisions' views.
