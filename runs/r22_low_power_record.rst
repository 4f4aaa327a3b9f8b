r22: sign-off of the low-power block with its record
=====================================================

``signoff run signoff/turda_dsc_low_power.toml --record`` on the layout of
r19, after the crossing entries moved (commit 37cf4da) and with the bench
additions of the block in place (commit b2232d5: ``held_record``,
``settings_copy`` and the register-gate watcher). It gave **SIGNOFF PASS**,
with 29 checks passed and the block's 15 figures written to ``signoff.csv``.
Every figure equals that of r20. The quiet-window rule of the register-gate
watcher (commit 021967e) came after this run started and is first signed off
in the release run.

Sign-off summary (excerpt)::

   PASS  crossings    10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1661 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS turda_dsc_low_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals hold: 48.69 mW against at most 49.5 mW, a die of 27,000 um2
within 26,998 to 27,001 um2, and two samples per reader per cycle.

Mutants
-------

The draw on the 1.3 sources leaves four survivors in the design's own bench,
three of which are the survivors of 1.2 under other numbers (9 and 110 on
``u_access.req_armed``, 94 on ``u_access.notice_armed``; the specification
gives why no test reaches them). The fourth, 91, is new: the select of the
holding register's quarter 3 stuck at 1, so that quarter loads at every
edge that delivers any quarter. The refill always delivers quarters 0 to 3
on consecutive cycles under one grant and sets the tag only when quarter 3
has arrived, so the right value overwrites the wrong ones before any read can
use them, and no port shows the mutant. Mutant 100 of r20
(``u_class.wedge_open`` not reset, a survivor of 1.2) was killed in this
draw once the bench additions were in. With the gate bench the draw kills 29
of 30 and 17 of 20; by the design's own bench alone, which binds at a
release, 90% and 80%.
