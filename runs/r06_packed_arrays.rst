r06: whole sign-off with the arrays packed
==========================================

The RTL of commit d42d86c declares ``u_eq.product``, ``u_lms.step`` and
``u_lms.acc`` as packed arrays, so that each register keeps one flat name in
the RTL and in the netlist (the fix named in r05). Synthesis counted 36,903
cells (36,886 by the sign-off size check). The flow of that commit ran from
synthesis to the final stage in about ten minutes, with the outline still
derived from the cell area, which gave the same die as before (229.824 x
153.090 um). The whole sign-off run then took 27 minutes.

Before the whole run, the ``rtl`` check alone was run on the placed DEF of
the same netlist and passed, with a note that 1,783 of 19,069 compare points
rest on random cycles rather than a proof.

.. list-table::
   :header-rows: 1

   * - Check
     - r05
     - r06
   * - rtl
     - error, 92 registers unproved
     - every item passes; fails only because ``turda_dsc:rtl`` still stands in
       ``signoff/pending``
   * - electrical
     - pass
     - fail, one pin 5.5 ps over the slew limit at SS
   * - record
     - recorded
     - fail, wire length 363,420 um against 377,850 recorded
   * - every other check
     - pass
     - pass

The failing lines::

   FAIL  electrical   11 of 13 items passed, 453 s
           fail slew/func/SS: 1 pins over; worst u_sram_port.launch_addr[1][1]$_DFF_N_/SI 0.3255 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_sram_port.launch_addr[1][1]$_DFF_N_/SI 0.3255 ns (at most 0.32)
   FAIL  rtl          7 of 8 items passed, 1596 s
           fail pending/*: nothing fails under the pending row turda_dsc:rtl: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 3.6342e+05, recorded as 3.7785e+05 (within 7.56e+03)

Diagnosis and fixes:

* ``rtl``: the packed declarations pair every register, so the row goes.
* ``electrical``: the scan input of one SRAM launch register is reached by a
  long stitch wire. The flow's own final timing found no slew violation on
  its extraction, and sign-off read 325.5 ps against the 320 ps limit. The
  electrical repair at placement and at global routing now keeps 10% under
  the slew and capacitance limits, which covers the difference between the
  estimates, the routed wires and sign-off's extraction.
* ``record``: the new netlist routes with 4% less wire than the recorded
  layout of r05. The figures are recorded again by the whole run on the
  closing layout, not by this one.

Other figures of this run: setup +48.7 ps (func SS), hold +34.2 / +11.7 ps
(func SS / FF), shift hold +3.8 / +6.0 ps (SS / FF), power 51.2 mW, IR drop
0.45%, coverage 98.6% of lines and 96.9% of branches, mutants 86.7% (all)
and 85.0% (control). The project's own target scripts were not run on this
layout.
