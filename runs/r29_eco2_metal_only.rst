r29: release 1.5 revision B, the metal-only ECO and its sign-off
================================================================

``make VARIANT=spare ECO=eco2 final`` on the final database of revision A
(r28), then ``make VARIANT=spare ECO=eco2 eco_paths`` on both revisions and
``signoff run signoff/turda_dsc_eco2.toml --record``. The ECO stage was run
about fifteen times on the same base while its method was found; the
paragraphs below give what each failure taught, and the figures are those of
the last run, with the flow of commit e1b1d60 (whose bound on
``nets_rerouted`` was added after this run).

Slack of the paths the fix touches, before the ECO
---------------------------------------------------

``make VARIANT=spare eco_paths`` on revision A, worst slack through each
group of pins, with the flow's SPEF (ps):

.. list-table::
   :header-rows: 1

   * - Pins
     - A, SS setup / hold
     - A, FF setup / hold
     - B, SS setup / hold
     - B, FF setup / hold
   * - rule-1 term, ``offset_run`` D
     - +79.1 / +99.5
     - +436.2 / +45.8
     - +78.2 / +114.3
     - +435.9 / +49.8
   * - ``offset_run`` QN (the count's own path)
     - +428.7 / +67.0
     - +660.1 / +22.1
     - +360.2 / +72.7
     - +623.2 / +23.5
   * - window code QN
     - +246.3 / +69.6
     - +568.6 / +32.3
     - +232.9 / +75.2
     - +561.1 / +35.8
   * - window index QN
     - +259.6 / +57.0
     - +588.7 / +19.6
     - +217.2 / +71.3
     - +550.5 / +26.9
   * - window gate enable (accept)
     - +483.6 / +261.0
     - +678.3 / +129.4
     - +437.2 / +301.5
     - +650.3 / +149.0
   * - kept count, spare flops D
     - (tied low)
     - (tied low)
     - +425.5 / +69.7
     - +661.8 / +28.7

The count's own path had over 400 ps to spare, and the select of the kept
count went there. The rule-1 term lost 0.9 ps, from the coupling of the new
wires; it gained no pin and no level.

The change
----------

``eco/eco2/metal.tcl`` finds the classifier's count and window-code registers
by name, the accept pulse at the window gate's enable, and the nearest free
spares by role, and wires (from groups 07 and 29, 4 to 9 um from the
registers' centroid): four spare flops as the kept count, with an AOI22 or
OAI22 each as its load select; four AO22 as the count that the next window
reads, which take every load of ``offset_run`` but its scan path; two NAND2,
two NOR2, an AO21 and inverters for the select (code 01, index not 0). ID bit
0 moves to the tie-high of group 27, which takes over the revision tie's net
with its wire to the read multiplexer. 35 cells reconnected, no cell added,
removed, moved or resized.

What the runs taught
--------------------

- The router tears up the whole wire of a net whose pins change: the first
  run changed M4 to M6 on 9 nets (the window-code nets and the accept net run
  on M4 and up). Existing nets with wire on a held layer now keep it, lose
  only the stubs to pins they lost (on V1 to M3), and get their new pins
  through a branch net whose pin is a piece of their own M2 or M3 wire.
- Pruning by overlapping edges kept stubs and cut real joins (opens that the
  router's check called ties): shapes now join only where a point lies on a
  centre line, and a held via keeps the wire it lands on and the via under it.
- With the spare flops resized by leakage recovery and the layout rebuilt,
  the router found no way into the unwired tie-high of group 27: the pool now
  wires it to the XOR's second input, and every group that the ECO uses has
  its tie net routed again.
- The extraction saw two branch nets as open where a branch landed a few nm
  beyond a point of the old wire: the splice adds a joint there or cuts the
  segment, and leaves out branch wires that run along the old wire.
- One end-of-line spacing at a moved pin (``u_class._0437_/B1`` beside net
  ``u_class._0180_``) stayed after the routing session, which stops early on
  its stand-ins; routing the other nets of a touched logic cell again with
  it cleared it. The splice's rule check of the whole layout now stops the
  stage on anything but the splice's own dead ends and overlaps; with only
  dead ends allowed it stopped, as it must, on the 6 overlaps.
- The revision tie, left with no connection, counted as a removed cell; it
  keeps a net of its own.

The stage's report::

   metal ECO: 35 cells reconnected, 58 nets changed, 24 of them new
   metal ECO routing: 46546 nets held as special wires, 58 changed nets, 11 of them joined by a branch
   nets changed: 58, 55 of them routed
   vias onto pins changed: 212, 0 with an enclosure outside the pin
   layer M2   changed on  52 nets
   layer M3   changed on  50 nets
   layer V1   changed on  52 nets
   layer V2   changed on  50 nets
   rule check after the splice: 6 Overlap
   rule check after the splice: 19 DeadEnd

Sign-off
--------

::

   PASS  frozen       18 of 18 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  slack        45 of 45 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  routing      5 of 5 items passed, 311 s
   PASS  drc          3 of 3 items passed, 461 s
   PASS  rtl          7 of 7 items passed, 992 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS turda_dsc_eco2: 30 passed; not applicable: antenna, levels, faults, record

Frozen figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 52; the held layers are V3 and M4 to
M9 (M1 left the list with its reason, design review X1). The equivalence
check proved the ECO netlist, with spare flops as the kept count, against the
synthesis of the patched RTL. Mutants: 90.0% of all and 80.0% of control
mutants by the design's own bench (96.7% and 85.0% with the extra benches);
the survivors (9, 91, 94, 111) lie in the word access unit, as in revision A
and 1.4, and none in the fix.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r27)
     - A (r28)
     - B (r29)
   * - setup, worst (sign-off, SS)
     - +46.3 ps
     - +38.6 ps
     - +38.6 ps
   * - classifier family (SS)
     - +48.9 ps
     - +79.1 ps
     - +78.2 ps
   * - hold, worst (sign-off)
     - +10.7 ps
     - +10.3 ps
     - +10.3 ps
   * - cells (spares)
     - 40,881
     - 41,595 (774)
     - 41,595 (774, 35 of them in use)
   * - power, workload at TT
     - 50.32 mW
     - 50.56 mW
     - 50.56 mW

Not done here: the power split by unit; the hand-off views of revision B
were built by the release run.
