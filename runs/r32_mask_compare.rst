r32: mask comparison of revision B against revision A
=====================================================

Sign-off's frozen check counts each VIA12 that revision B adds on a cell pin
as an M1 change (r31), and the project's stand-in until then compared via
enclosures with pin rectangles in the DEF without merging polygons. This run
compares the masks themselves. ``scripts/mask_compare.py`` reads both final
GDS files with KLayout, merges each layer and datatype over the whole
hierarchy in each file, XORs the two and reports the differing area and
polygon count per layer, with the text labels found in one file only. It
fails when anything differs on a layer outside V1, M2, V2 and M3, when a
file or the kit's layer-properties file can't be read, or when one of the
allowed masks is not named there. ``make VARIANT=spare ECO=eco2
mask_compare`` runs it, and ``make signoff`` now runs it among revision B's
own scripts.

What was run
------------

A clean clone of commit 2024353, with an empty build folder, ran ``make
eco1_sources``, ``make VARIANT=spare final`` (154 s), ``make VARIANT=spare
ECO=eco2 final`` (62 s) and ``make VARIANT=spare ECO=eco2 mask_compare``
(180 s, one core). The final DEF, netlists and SPEF of both revisions are
byte for byte those of r31. Their GDS files differ from r31's only in the
BGNLIB record and 244 BGNSTR records, which hold the dates of writing. The
report, with most of the 46 unchanged layers left out::

   mask comparison of build/eco2/pnr/6_final.gds against build/spare/pnr/6_final.gds
   top cell turda_dsc, 50 layers, masks that may differ: M2 V1 V2 M3
   layer   name                    area um2  polygons  texts  result
    19/0   M1 drawing                0.0000         0      0  same
    19/2   M1 label                  0.0000         0      0  same
    19/251 M1 pin                    0.0000         0      0  same
    20/0   M2 drawing                3.1457       271      0  differs (allowed)
    21/0   V1 drawing                0.0590       182      0  differs (allowed)
    25/0   V2 drawing                0.1354       418      0  differs (allowed)
    30/0   M3 drawing                2.6418       197      0  differs (allowed)
    35/0   V3 drawing                0.0000         0      0  same
    40/0   M4 drawing                0.0000         0      0  same
   compared in 178 s
   PASS mask_compare: 4 layers differ (20/0, 21/0, 25/0, 30/0), all on V1 M2 V2 M3

Every base layer (well, fin, gate, gate cut, active, the implants, LIG,
LISD, V0, SDT and the threshold layers), M1 with its pin and label datatypes, V3 to V8, M4 to
M9 and the boundary reported 0 differing polygons. So M1 keeps its shapes in
the merged mask: each VIA12 enclosure that revision B adds or removes lies
inside M1 that revision A already draws there. The pending row's reason is
therefore true, and it now names this comparison beside the ECO stage's
check.

The check on bad input
----------------------

On the working tree's build of the same layouts (the same DEF as r31), a
copy of revision B's GDS with one M1 rectangle of 0.072 x 0.5 um added at
(10.0, 60.0) um, made in a scratch folder and not kept::

    19/0   M1 drawing                0.0334         3      0  FAIL differs
   FAIL mask_compare: layers outside V1 M2 V2 M3 differ: 19/0 M1 drawing

The rectangle overlaps M1 that is already drawn there, so the difference is
smaller than the rectangle and falls in three pieces. A file that is not a
GDS failed with ``FAIL mask_compare: Stream has unknown format``, and a
missing layer-properties file with ``No such file or directory``, each with
exit status 1.

Sign-off's M1 item, tried again
-------------------------------

``signoff run signoff/turda_dsc_eco2.toml --only frozen`` with its own
output folder, on this run's layout, with sign-off 1.6d::

   OPEN  frozen       18 of 19 items passed, 68 s
           fail layer/M1: 50 changes: _2219_ (VIA12 new at 140.805 95.229), ...

The same 50 changes as in r31, so the row stays open.

What was not run
----------------

No whole sign-off and no hand-off build ran: the layouts are byte for byte
those of r31, whose figures stand, and the change adds a check and documents.
The mask comparison has not yet run inside a whole ``make signoff``.
