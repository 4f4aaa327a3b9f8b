r21: unit proofs of release 1.3 against release 1.1
===================================================

Commit 6993440, ``make VARIANT=low_power prove_units`` from an empty
``build/low_power/prove_units``. The RTL of release 1.3 (the 1.1 sources with
the low-power patch) was compared with the RTL of release 1.1, one miter for
each of the seven changed units and one for the top wiring, with Yosys 0.69,
SBY 0.68 and Yices 2.7.0 on eight jobs. The run took 56 s of wall time,
beside a sign-off run.

The flow's equivalence check pairs registers by name. On the 1.1 and 1.3
netlists it gave no answer, because the latches of the 19 new gates have no
partner, so the comparison of the two RTL releases runs on the open prover
(tools notes, section "RTL of release 1.3 against release 1.1"). Each miter models the gate cell as a latch that is
transparent while the clock is low, leaves the clocks, the asynchronous word
reset and every input free at each step, and compares the outputs and every
register of the same name at each step (``tests/equivalence/README.rst``).

Results
-------

Bits are those of the registers compared in the miter, with the clock unit's
six reset-synchronizer flops and the latches of its three older gates.

.. list-table::
   :header-rows: 1

   * - Miter
     - Register bits
     - Result (k-induction, depth 16)
     - Time (s)
   * - ``stats``
     - 413
     - PASS
     - 43.1
   * - ``sram_port``
     - 510
     - PASS
     - 53.3
   * - ``access``
     - 387
     - PASS
     - 8.8
   * - ``event``
     - 357
     - PASS
     - 10.3
   * - ``dmap``
     - 90
     - PASS
     - 8.4
   * - ``class``
     - 187
     - PASS
     - 7.9
   * - ``shadow``
     - 259
     - PASS
     - 11.4
   * - ``top``
     - 9
     - PASS
     - 5.8

Induction at depth 1 also passes in all eight miters (between 4.4 and 16.0 s
each). Every wrong copy failed with a counterexample from the common start:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - First difference
   * - ``pass_gate_open``
     - FAIL
     - step 2: ``u_stats.pass_wedge``, ``u_sram_port.st_addr``
   * - ``acc_gate_no_reset``
     - FAIL
     - step 18: ``u_stats.acc_count``, ``u_stats.acc_mm``, ``u_stats.acc_max_mm``
   * - ``out_gate_open_in_reset``
     - FAIL
     - step 10: ``evt_data``, ``u_event.out_data``

At depth 1 the same three copies end undecided, since their differences need
more than one step from the start. The target therefore runs depth 16.

Event miter
-----------

The first two runs of the event miter passed the base case and failed the
induction step, so the proof was undecided. Both causes lay in how the RTL was
read, not in the design.

In release 1.1 the output register and the FIFO array share a clock, and
Yosys merged ``out_data`` into a registered read port of the array, which left
a register with no partner in release 1.3. Read ports are now kept
combinational (``memory -nordff``). In the second run the induction step
started from ``read_ptr`` at 7, and a read past the seventh entry gave an
undriven word, free on each side. Undriven bits are now 0 on both sides. The
pointer never reaches 7 after a reset, as the tools notes on SV-276 explain.

.. list-table::
   :header-rows: 1

   * - Event miter (depth 6)
     - Base case
     - Induction
     - Result
   * - first run
     - pass
     - fail
     - undecided
   * - read ports kept combinational
     - pass
     - fail
     - undecided
   * - undriven bits at 0
     - pass
     - pass
     - PASS

Not checked
-----------

- Shift mode. ``scan_en`` and ``test_mode`` are held at 0, so every gate is
  compared only through its functional enable.
- Timing of the enables. That each enable settles before its gate's clock
  rises is left to the layout's timing.
- The 16 unchanged source files, which are byte-identical in both releases and
  cut at the same pins on both sides.
- Netlists. Each release's netlist is proven against its own RTL by the flow's
  equivalence check.
