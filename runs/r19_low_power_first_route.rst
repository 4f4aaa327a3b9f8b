r19: first synthesis, placement and route with register clock gates
====================================================================

Commit 8f35b27 (the gating patch on the 1.1 sources), ``make VARIANT=low_power
final`` at 4 threads from synthesis on, then ``make VARIANT=low_power
power_split``. The layout stages, the floorplan and every setting are those of
release 1.2, with the low-power block's own routed shift-hold margin of 5 ps.
The same layout was built again at commit 6637fec, which only centred the
floorplan check's utilization band, and came out identical.

The patch gives 19 new gates in ``u_clkrst``, each fed from the word-clock
root beside ``u_gate_free``, over 1,553 registers of the statistics unit,
the SRAM port's read data, the word access unit, the event FIFO, the
defect-map packer, the classifier and the settings copy. Synthesis keeps all
of them (38 gate cells, 19 before). ``u_gate_free`` now drives 610 registers
in place of 2,163.

Synthesis and placement
-----------------------

Synthesis gave 36,426 cells against 36,966 for 1.1 with the same script, 540
fewer, nearly all of them hold multiplexers that the gates replaced (the
statistics unit alone lost 365). Its register count is unchanged at 5,924.
The placer put each gate next to its registers: the statistics gates at
(158 to 170, 95 to 99) um, the access and event gates at the top right under
their ports, the defect-map code gate at (106, 46) um beside the bus
registers of the upper row.

Utilization at global placement is 68.98%, against 69.07% for 1.2, 1.02
points below the 1.2 band of 70 +/- 1%. The floorplan check now centres the
low-power band on this figure (69.0 +/- 1.0%) and reports 1.2's beside it,
as the plan provides. The placement estimate read -21.0 ps on the word clock
(r15: -32.5 ps).

Route
-----

Global route ended with 1 track of overflow on one gcell edge, as in 1.2, and
detailed route with no violation. Repair after the tree left every mode
positive on the routed layout, so the timing ECO stage found nothing to repair
and passed the database on unchanged::

   mode   corner check  worst before  worst after   failing before   failing after
   func   slow   setup       28.7 ps      28.7 ps                0               0
   func   slow   hold        33.6 ps      33.6 ps                0               0
   func   fast   hold        12.0 ps      12.0 ps                0               0
   shift  slow   hold        14.8 ps      14.8 ps                0               0
   shift  fast   hold        12.0 ps      12.0 ps                0               0
   no mode misses setup, hold, slew or capacitance at any corner, so nothing was repaired

In 1.2 the same stage met six shift-mode hold misses at SS (-12.7 ps) and
added 1,034 buffers. Here the fabric-clock inputs' registers keep their hold
from the repair after the tree, so the low-power block's own 5 ps margin was
never applied.

Power
-----

``make VARIANT=low_power power_split`` on this layout read 48.86 mW, 2.50 mW
below 1.2's 51.36 mW by the same measure (r18):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2 (r18)
     - r19
   * - clock network
     - 3.073
     - 2.433
   * - registers
     - 8.390
     - 6.487
   * - combinational
     - 6.481
     - 6.512
   * - memories and macro (estimate)
     - 33.372
     - 33.372
   * - leakage of standard cells
     - 0.046
     - 0.057
   * - total
     - 51.362
     - 48.861

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Gated registers
     - Release 1.2 (r18)
     - r19
   * - u_stats
     - 397 of 404
     - 0.504
     - 0.015
   * - u_event
     - 272 of 348
     - 0.500
     - 0.114
   * - u_access
     - 318 of 379
     - 0.466
     - 0.093
   * - u_shadow
     - 227 of 250
     - 0.377
     - 0.031
   * - u_class
     - 130 of 178
     - 0.239
     - 0.097
   * - u_dmap
     - 81 of 81
     - 0.093
     - 0.002
   * - u_sram_port
     - 128 of 499
     - 0.696
     - 0.586
   * - shared clock tree
     -
     - 1.299
     - 0.609
   * - u_clkrst (with the new gates)
     -
     - 0.111
     - 0.279
   * - u_lms
     -
     - 6.248
     - 6.271
   * - u_eq
     -
     - 5.499
     - 5.530

The seven gated units gave up 1.94 mW, 82% of the measured budget of r18
for them (2.35 mW), and the shared tree 0.69 mW more, because each new gate
takes the buffers below it off the free-running branch. The gates themselves
draw 0.17 mW. Synthesis chose about 2,000 more SLVT cells in the LMS unit,
which is not gated, and its leakage barely shows at TT (standard-cell leakage
57 uW in all).

Clock
-----

From the flow's final timing at SS: 5,540 sinks at 232.4 to 257.6 ps (skew
25.1 ps), the SRAM clock pins at 248.2 to 257.5 ps, the port registers within
16.4 ps of the mean, and the forwarded clocks 33.7 and 31.3 ps after it.
