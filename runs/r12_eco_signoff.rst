r12: first whole sign-off of the ECO
====================================

The ECO configuration (``signoff/turda_dsc_eco1.toml``) was run whole, with
``--record``, on the ECO built at commit df62a46: the released final database
of 1.0, the patch of commit f10a946 and the 1.1 bench. It gave **SIGNOFF
PASS**, 30 checks passed, and wrote the configuration's 15 figures to
``signoff.csv``. The sign-off of 1.0 was run whole in the same build just
before, and passed with the same 30 checks.

Sign-off summary (excerpt)::

   PASS  bench        16 of 16 items passed, 154 s
   PASS  slack        45 of 45 items passed, 250 s
   PASS  frozen       5 of 5 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  drc          3 of 3 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1078 s
   PASS  rtl          7 of 7 items passed, 1479 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=53 cells_removed=15 cells_resized=0 cells_moved=0 nets_rerouted=161
   SIGNOFF PASS turda_dsc_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check kept the ports, the pin shapes, the pin order, the outline
and the clock tree of 1.0. The ECO's goals hold: no start cell moved, 53
cells added against a bound of 60, 15 removed against 20, and setup slack
+35.062 ps against the goal of +30.1 ps (release 1.0's +35.1 ps less 5 ps).
Every slack of the sign-off equals that of 1.0, since the worst paths lie
outside the classifier. The patched registers' own paths, timed at SS with
the flow's extraction and the derates, lost slack but stay far from binding:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup 1.0 (ps)
     - Setup 1.1 (ps)
     - Hold 1.0 (ps)
     - Hold 1.1 (ps)
   * - ``u_class.offset_run[3:0]``
     - +115.5
     - +81.2
     - +109.3
     - +101.9
   * - ``u_class.win[86]`` (code, low bit)
     - +186.3
     - +106.2
     - +98.5
     - +148.7
   * - ``u_class.win[87]`` (code, high bit)
     - +126.9
     - +93.1
     - +119.7
     - +161.2

The mutant draw of the patched RTL left the three survivors of 1.0 (94, 101
and 110) and gave 90% and 85% by the bench alone, coverage stayed at 98.8% of
lines and 96.9% of branches, and the gate-level simulation ran the new
``classify_adjacent`` run on the netlists too (24 items, 22 in 1.0).

The 1.1 bench was also run once on the 1.0 RTL, with ``rtl.patch`` left out of
the ECO's sources, through the sign-off command's design and bench checks. It
fails there, at the first window that the two rules code differently::

   FAIL  bench        15 of 16 items passed, 70 s
           fail run/test=classify_adjacent: BENCH FAIL, after: ERROR 3920.6 ns [classify_adjacent] event b2008090, expected 72008030 (window closed in cycle 1876)

The project's own scripts on the ECO layout passed after one fix. The
floorplan check first failed, because it reads utilization at global
placement from the layout's own folder, and the ECO has no placement of its
own::

   FAIL input: /var/cache/turda-build/eco1/pnr/3_1_global_place.def cannot be read

It now reads the released global placement for an ECO (commit f3ca3b7), and
then passed every item (53.47% at global placement, 53.85% in the layout).
The target scripts::

   PASS word_clock: ss insertion 255.6 ps skew 20.7 ps, ff insertion 165.6 ps skew 18.6 ps (limits 350 ps, 80 ps)
   PASS macro_interfaces: SS corner, 11 groups, worst setup 112.8 ps at u_sram_dmap wd_in (estimate), worst hold 187.8 ps at u_sram_stat ce_in (estimate)
   PASS macro_interfaces: FF corner, 11 groups, worst setup 259.4 ps at u_sram_dmap wd_in (estimate), worst hold 65.7 ps at u_sram_stat ce_in (estimate)
   PASS slvt_share: 10.4% (4258 of 40927 cells in 6_final.def), limit 35%
   PASS adc_ir_drop: 0.29% of 0.7 V at u_adc/VDD (VDD 2.02 mV, VSS 1.87 mV), limit 1%
   PASS xcheck: no control output unknown in 60291 samples over 2952 word cycles after both resets, coefficients zero after each word reset (seed 1)
   PASS scan_shift: 8 chains, 5918 flops, every bit out after its chain's delay

The hand-off views of 1.1 passed their QA test. Their port arcs lie within
5.8 ps of those of 1.0 (run r10). The largest change is the late
clock-to-output of ``evt_valid`` at SS, 5.8 ps later on a rising output,
because the patch reads the word-reset branch that also gates the event
outputs, and its new loads slow that path by 3.8 ps in the final timing (574.5
to 578.3 ps at the ``evt_valid`` pin). The next largest, ``ahb_hrdata[27]``
at SS, is 5.5 ps later because new wires of the patch pass close to its net,
whose capacitance rose from 2.1 to 2.5 fF. Input requirements moved by less
than 1 ps. The event outputs keep
about 144 ps of setup margin against their 500 ps budget, where 1.0 had
150.1 ps.
