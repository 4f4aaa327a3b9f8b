Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the 5% derates and the locked uncertainty;
hold is given at SS and FF in func mode, and in shift mode where it was
timed. Each record (``rNN_*.rst``) gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area
   * - r01, TAPS = 8
     - 60073d3
     - synthesis
     - -158 (ideal clocks, no wires)
     - -20,587
     - not timed
     - n/a
     - n/a
     - 31,537 cells, 4,498 um2
   * - r02, TAPS = 8
     - 3c75551
     - placement
     - +20.8
     - 0
     - not timed
     - 0
     - n/a
     - 53.34% at global placement
   * - r02, TAPS = 10
     - 76c5bfa
     - placement
     - -20.3
     - -39.8
     - not timed
     - 0
     - n/a
     - 36,964 cells, 53.53% at global placement
   * - r03, TAPS = 8, first route
     - 3c75551 with the back-end stages
     - routed
     - +28.3
     - 0
     - +26.9 / +9.9; shift -24.9
     - 7 edges
     - 0
     - 53.6%
   * - r03, TAPS = 8, shift hold margin 15 ps
     - as above
     - routed
     - +38.9
     - 0
     - +32.9 / +8.4; shift +2.8
     - 0
     - 0
     - 53.6%
   * - r03, TAPS = 10
     - 76c5bfa
     - routed, GDS
     - +27.6 (sign-off +35.4)
     - 0
     - +30.4 / +11.4; shift +2.3 (sign-off +6.0)
     - 0
     - 0
     - 18,874 um2 of cells, 54%
   * - r04, whole sign-off
     - e77e2cc
     - sign-off (FAIL: rtl, structure, crossings)
     - +35.4
     - 0
     - +30.5 / +10.6; shift +6.0
     - 0
     - 0
     - 53.8%, 35,184 um2 die
   * - r05, whole sign-off
     - 42d94e5
     - sign-off (FAIL: rtl)
     - +35.4
     - 0
     - +30.5 / +10.6; shift +6.0
     - 0
     - 0
     - 53.8%, 35,184 um2 die
   * - r06, packed arrays, whole sign-off
     - d42d86c
     - sign-off (FAIL: rtl pending row, electrical, record)
     - +48.7
     - 0
     - +34.2 / +11.7; shift +6.0
     - 1 edge
     - 0
     - 40,506 cells, 53.7%
   * - r07, forwarded clocks at aim 28 ps
     - 5ee3f14 (rebuild from one placement)
     - routed, extracted
     - +37.2
     - 0
     - event outputs' hold at FF +38.8
     - not recorded
     - 0
     - not recorded
   * - r08, mux at the corner, whole sign-off
     - a63d43c
     - sign-off (FAIL: electrical, stopped before rtl)
     - +27.0 (flow)
     - 0
     - +32.7 / +12.3; shift +1.1 (flow)
     - not kept
     - 0
     - 53.8%
   * - r09, scan ports in electrical repair, whole sign-off
     - 085a34d
     - sign-off (PASS)
     - +35.1
     - 0
     - +31.1 / +11.4; shift +2.9
     - 3 edges
     - 0
     - 40,889 cells, 53.84%, 35,184 um2 die
   * - r10, release 1.0 from a clean checkout
     - 80ca30a
     - sign-off (PASS) and hand-off
     - +35.1
     - 0
     - +31.1 / +11.4; shift +2.9
     - 3 edges
     - 0
     - 40,889 cells, 53.84%, 35,184 um2 die
   * - r11, release 1.1 ECO, first patch
     - 817b119
     - ECO routed (FAIL: equiv on ``u_class.offset_run``)
     - +33.5 (flow)
     - 0
     - +31.9 / +12.9; shift +2.6 (flow)
     - n/a
     - 0
     - 53 cells added, 15 removed, 0 moved
   * - r11, patch from the released final netlist
     - f10a946
     - ECO routed, equivalence passed
     - +33.5 (flow)
     - 0
     - +31.9 / +12.9; shift +2.6 (flow)
     - n/a
     - 0
     - 53 cells added, 15 removed, 0 moved
   * - r12, ECO whole sign-off
     - df62a46
     - sign-off (PASS, both configurations)
     - +35.1
     - 0
     - +31.1 / +11.4; shift +2.9
     - n/a
     - 0
     - 40,927 cells, 53.85%, 35,184 um2 die
   * - r13, release 1.1 from a clean checkout
     - e1fb724
     - sign-off (PASS, both configurations) and hand-off
     - +35.1
     - 0
     - +31.1 / +11.4; shift +2.9
     - n/a
     - 0
     - 40,927 cells, 53.85%, 35,184 um2 die
   * - r14, compact derivative, first placement and route
     - 6c10f0e
     - routed (timing ECO stage: 1,408 shift-hold buffers)
     - +30.4 (flow)
     - 0
     - +39.7 / +15.5; shift +39.7 / +15.5 (flow)
     - 2 tracks
     - 0
     - 69.05% at global placement, 27,000 um2 die
   * - r15, compact, bus-register fences 12 um wide
     - 3a7c6b4
     - routed (timing ECO stage: 1,034 shift-hold buffers)
     - +39.1 (flow)
     - 0
     - +40.8 / +16.1; shift +40.8 / +16.1 (flow)
     - 1 track
     - 0
     - 42,340 cells, 69.07% at global placement, 27,000 um2 die
   * - r16, compact, whole sign-off (then again with ``--record``)
     - 3a7c6b4 (layout of r15)
     - sign-off (FAIL: record only; PASS with ``--record``)
     - +47.7
     - 0
     - +39.7 / +14.9; shift +39.7 / +14.9
     - 1 track
     - 0
     - 42,340 cells, 69.9%, 27,000 um2 die
   * - r17, release 1.2 from a clean checkout
     - 220661a
     - sign-off with ``--release`` (PASS, all three configurations) and hand-off
     - +47.7
     - 0
     - +39.7 / +14.9; shift +39.7 / +14.9
     - 1 track
     - 0
     - 42,340 cells, 69.9%, 27,000 um2 die
   * - r18, power split of release 1.2
     - fbf5fb5 (layout of r17)
     - final layout measured: 51.36 mW in the workload at TT (sign-off 51.20)
     - +47.7 (r17)
     - 0
     - +39.7 / +14.9; shift +39.7 / +14.9 (r17)
     - 1 track
     - 0
     - 42,340 cells, 69.9%, 27,000 um2 die
   * - r19, release 1.3, first synthesis, placement and route with gates
     - 8f35b27
     - routed (timing ECO stage: nothing to repair); 48.86 mW by the power split
     - +28.7 (flow)
     - 0
     - +33.6 / +12.0; shift +14.8 / +12.0 (flow)
     - 1 track
     - 0
     - 40,888 cells, 68.98% at global placement, 27,000 um2 die
   * - r20, release 1.3, first whole sign-off
     - 6637fec (layout of r19)
     - sign-off (FAIL: crossings and record); power 48.69 mW
     - +38.7
     - 0
     - +33.5 / +11.3; shift +12.4 / +11.3
     - 1 track
     - 0
     - 40,888 cells, 27,000 um2 die
   * - r21, unit proofs of release 1.3
     - 6993440
     - RTL of release 1.3 proven equal to release 1.1 in eight miters
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
   * - r22, release 1.3, sign-off with ``--record``
     - b2232d5 (layout of r19)
     - sign-off (PASS, 29 checks, figures recorded); power 48.69 mW
     - +38.7
     - 0
     - +33.5 / +11.3; shift +12.4 / +11.3
     - 1 track
     - 0
     - 40,888 cells, 68.98% at global placement, 27,000 um2 die
   * - r23, release 1.3 from a clean checkout
     - f08a7a4
     - sign-off with ``--release`` (PASS, all four configurations) and hand-off
     - +38.7
     - 0
     - +33.5 / +11.3; shift +12.4 / +11.3
     - 1 track
     - 0
     - 40,888 cells, 68.98% at global placement, 27,000 um2 die
   * - r24, release 1.4 (1.1 GHz), first synthesis, placement and route with the 1.3 RTL
     - 4c379b3
     - routed (timing ECO stage: 3 shift hold misses, 202 buffers); family table at placement
     - -16.3 placed, +39.6 routed (flow)
     - -95.5 placed, 0 routed
     - +35.2 / +11.8; shift +35.2 / +11.8 (flow)
     - 1 track
     - 0
     - 40,881 cells, 69.06% at global placement, 27,000 um2 die
   * - r25, release 1.4, first whole sign-off with ``--record``
     - 611a0d3 (layout of r24)
     - sign-off (FAIL: crossings, one unlisted chain end; passed with its entry); power 50.32 mW
     - +46.3
     - 0
     - +34.5 / +10.7; shift +34.5 / +10.7
     - 1 track
     - 0
     - 40,881 cells, 27,000 um2 die
   * - r26, releases 1.0 to 1.3 rebuilt after the word-period variable and the moved entries
     - 4c379b3
     - final layouts of 1.0 to 1.3, byte for byte those of r23
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
   * - r27, release 1.4 from a clean checkout
     - 5c35e26
     - sign-off with ``--release`` (PASS, all five configurations) and hand-off
     - +46.3
     - 0
     - +34.5 / +10.7; shift +34.5 / +10.7
     - 1 track
     - 0
     - 40,881 cells, 69.06% at global placement, 27,000 um2 die
   * - r28, release 1.5 revision A, first placement, route and sign-off
     - e1b1d60
     - sign-off with ``--record`` (PASS); power 50.56 mW
     - +38.6
     - 0
     - worst +10.3 (sign-off)
     - 0
     - 0
     - 41,595 cells (774 spare), 68.92% at global placement, 27,000 um2 die
   * - r29, release 1.5 revision B, metal-only ECO on r28
     - e1b1d60
     - sign-off with ``--record`` (PASS); 0 cells added, removed, moved or resized, 52 nets rerouted
     - +38.6
     - 0
     - worst +10.3 (sign-off)
     - 0
     - 0
     - 41,595 cells, 35 reconnected, 24 of them spares
   * - r30, release runs of 1.5 (not completed) and ``--release`` sign-off of revisions A and B
     - 254bb45, 7f81cb7
     - 1.0 and 1.1 signed off (first attempt); A and B SIGNOFF PASS with ``--release`` (third); the seven-configuration run did not complete
     - +38.6
     - 0
     - worst +10.3 (sign-off)
     - 0
     - 0
     - 41,595 cells (774 spare; in B 35 reconnected, 24 of them spares)
   * - r31, release 1.5: ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout; M1 held in revision B
     - 31ac653
     - SIGNOFF PASS with ``--release`` for 1.0 to 1.4 and revision A; revision B FAIL with ``--release`` on its one open item (frozen M1, a fault of the check); every own script passed on the seven layouts
     - +38.6
     - 0
     - worst +10.3 (sign-off)
     - 0
     - 0
     - 41,595 cells (774 spare, 35 reconnected in B, 24 of them spares)
   * - r32, mask comparison of revision B against revision A, from a clean checkout
     - 2024353
     - final layouts of A and B rebuilt (DEF, netlists and SPEF byte for byte those of r31); the GDS differ on V1, M2, V2 and M3 only; no sign-off rerun
     - +38.6 (r31)
     - 0
     - worst +10.3 (r31)
     - 0
     - 0 (r31)
     - 41,595 cells; M2 3.15 um2 and M3 2.64 um2 differ
   * - r33, ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout, with the mask comparison
     - cb7bf32
     - SIGNOFF PASS with ``--release`` for 1.0 to 1.4 and revision A; revision B FAIL with ``--release`` on the open M1 item; every own script passed, the mask comparison among them; all seven layouts byte for byte those of r31
     - +38.6
     - 0
     - worst +10.3 (sign-off)
     - 0
     - 0
     - 41,595 cells (774 spare, 35 reconnected in B, 24 of them spares)
   * - r34, releases 1.0.1 to 1.5.1: the fixes laid out from synthesis, ``make signoff SIGNOFF_FLAGS=--record`` in the working tree, killed runs repeated alone
     - 2c95b82 to 48a376b
     - SIGNOFF PASS for 1.0.1, 1.1.1, 1.2.1, 1.4.1 and revision A; revision B OPEN on the frozen M1 item; 1.3.1 FAIL on its routing check, whose router ran out of memory (passed alone)
     - +36.4, +29.7, +46.6, +48.1, +18.6, +33.4, +33.4
     - 0
     - worst +1.1, +1.4, +15.1, +13.2, +9.8, +12.6, +12.6 (sign-off)
     - 0
     - 0
     - 35,828 to 37,176 cells synthesized, 40,743 to 42,768 placed
   * - r35, releases 1.0.1 to 1.5.1: ``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout
     - 61883a3
     - SIGNOFF PASS with ``--release`` for 1.0.1 to 1.4.1 and revision A; revision B FAIL with ``--release`` on the open M1 item; every own script passed; all seven layouts byte for byte those of r34
     - +36.4, +29.7, +46.6, +48.1, +18.6, +33.4, +33.4
     - 0
     - worst +1.1, +1.4, +15.1, +13.2, +9.8, +12.6, +12.6 (sign-off)
     - 0
     - 0
     - 35,828 to 37,176 cells synthesized, 40,743 to 42,768 placed
