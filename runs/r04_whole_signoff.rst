r04: whole sign-off of the first routed layout
==============================================

The first whole sign-off run (``signoff run signoff/turda_dsc.toml``, both
modes, every check) read the TAPS = 10 layout of run r03 at commit e77e2cc.
It ended with SIGNOFF FAIL on three checks, with every layout, deck, timing
and function check passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - bench, coverage, mutants
     - pass
     - 2.0 samples per cycle; lines 98.6%, branches 96.8%; mutants 90% and 85%
   * - gatesim
     - pass
     - synthesized and final netlists, three random starts and all ones
   * - equiv
     - pass
     - final netlist against the synthesized one
   * - rtl
     - fail
     - 92 of 3,263 registers unproved
   * - structure
     - fail
     - 2 unread inputs
   * - crossings
     - fail
     - 574 unlisted crossings
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - utilization 53.8%, 0 router violations, 0 DRC violations
   * - power, ir
     - pass
     - 51.4 mW (macros 33.4 mW), drop 0.49% (3.4 mV)
   * - slack
     - pass
     - setup +35.4 ps (func, SS); hold +30.5 / +10.6 ps (func, SS / FF),
       +6.0 ps (shift, FF)
   * - clocks, electrical, sdc, constrained, exceptions
     - pass
     - skew 23.5 ps, clock-pin slew 34.4 ps, port registers within 16.2 ps
   * - record
     - error
     - no recorded run yet

Causes and fixes:

* ``rtl``: 2,680 registers of the RTL had no partner in the netlist, all
  bits of three multi-dimensional unpacked arrays (``u_eq.product``,
  ``u_lms.step``, ``u_lms.acc``), which synthesis and the RTL reader name
  differently. What they feed (``u_eq.y_*``, ``u_access.rdata32``) could not
  be proved. They are listed under ``[[retimed]]``, so those cones rest on
  the random runs; the project's own equivalence check proves the placed
  netlist equal to the RTL in CI.
* ``structure``: the slave never reads HTRANS[0] (SEQ and NONSEQ are treated
  alike) nor HWDATA[31] (no register has a writable bit 31). Both are listed
  under ``[[allow]]``.
* ``crossings``: the 574 crossings are the four-phase handshakes, the run and
  clear levels, the two reset synchronizers, the settings copied at run start,
  the word-side read data and the fabric-side request payload, and the scan
  chain ends. Each is listed with its scheme; structure and crossings then
  passed (``--only structure,crossings`` on the same layout).

The power figure carries each memory at about 1.65 mW: the macros' 33.4 mW
less the ADC's 7.0 mW, over 16 memories, against the 1.5 mW of analysis plus
the gated clock energy (review finding R14).
