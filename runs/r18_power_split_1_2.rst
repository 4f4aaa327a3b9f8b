r18: power split of release 1.2
================================

Commit fbf5fb5, ``make VARIANT=compact power_split`` on the final layout of
release 1.2 (byte-identical to that of r17). The final netlist ran the
testbench's workload (``+test=workload +period_ns=2.5``, seed 1) in the
simulator, which wrote the activity of every net. The power of each instance
was then taken at TT with the three Vt flavors, the macros' typical views and
the layout's own SPEF. The run took 2 min 45 s and passed the workload
(2.000 samples a cycle, 36,834 word cycles).

The total is 51.36 mW against sign-off's 51.20 mW in r17, 0.16 mW (0.3%) high.
Switching power is 0.21 mW above sign-off's and was not traced further. Two
causes are likely. The stimulus draws differ between the two simulators with
the same seed (62 media-defect and 114 reader-offset windows here, 47 and 137
in sign-off's run), and the split reads the router's extraction, not sign-off's.

By group
--------

Clock network, registers and combinational are internal and switching power
only. The leakage row holds the leakage of every standard cell. The memories
and the ADC are their typical views' power plus the specification's 1.5 mW
for each SRAM instance (24.0 mW), so that row is an estimate that no design
change moves.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - clock network (buffers, muxes and gates on clock nets)
     - 3.073
     - 6.0%
   * - registers
     - 8.390
     - 16.3%
   * - combinational
     - 6.481
     - 12.6%
   * - memories and macro (estimate)
     - 33.372
     - 65.0%
   * - leakage of standard cells
     - 0.046
     - 0.1%
   * - total
     - 51.362
     -

Leakage of the logic is 46 uW in all, so a change of threshold flavors can't
move the figure. The logic draws 17.99 mW, and the goal of 49.5 mW asks for
1.86 mW of it by this measure (1.70 mW by sign-off's).

By unit
-------

Repair and hold buffers count with the unit that holds most of the cells that
they drive. A clock buffer counts with a unit only where every register below
it belongs to that unit, otherwise with the shared tree (1.30 mW). Loading is
the mean share of its clock's cycles in which a register's output changes (its
toggle count over 36,836 word-clock or 14,754 fabric-clock cycles). Idle
registers change in fewer than 10% of the cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock net (mW)
     - Registers (mW)
     - Combinational (mW)
     - Total (mW)
     - Registers
     - Loading
     - Idle registers
   * - u_lms
     - 0.643
     - 2.613
     - 2.975
     - 6.248
     - 1,562
     - 25.5%
     - 474
   * - u_eq
     - 0.491
     - 2.329
     - 2.666
     - 5.499
     - 1,384
     - 28.0%
     - 22
   * - u_sram_port
     - 0.107
     - 0.588
     - 0.000
     - 0.696
     - 499
     - 0.0%
     - 499
   * - u_corr
     - 0.062
     - 0.320
     - 0.240
     - 0.623
     - 218
     - 20.3%
     - 87
   * - u_stats
     - 0.027
     - 0.473
     - 0.002
     - 0.504
     - 404
     - 0.1%
     - 404
   * - u_event
     - 0.101
     - 0.389
     - 0.009
     - 0.500
     - 348
     - 0.0%
     - 348
   * - u_access (both clocks)
     - 0.003
     - 0.407
     - 0.055
     - 0.466
     - 379
     - 0.1%
     - 378
   * - u_error
     - 0.000
     - 0.162
     - 0.268
     - 0.431
     - 80
     - 38.2%
     - 0
   * - u_shadow
     - 0.060
     - 0.300
     - 0.016
     - 0.377
     - 250
     - 0.0%
     - 250
   * - u_target
     - 0.013
     - 0.203
     - 0.147
     - 0.363
     - 114
     - 35.5%
     - 22
   * - u_ahb (fabric clock)
     - 0.061
     - 0.175
     - 0.063
     - 0.299
     - 357
     - 0.3%
     - 355
   * - u_class
     - 0.000
     - 0.208
     - 0.030
     - 0.239
     - 178
     - 1.2%
     - 174
   * - u_capture
     - 0.031
     - 0.125
     - 0.010
     - 0.166
     - 72
     - 28.8%
     - 24
   * - u_clkrst
     - 0.105
     - 0.005
     - 0.000
     - 0.111
     - 6
     - 0.0%
     - 6
   * - u_dmap
     - 0.000
     - 0.092
     - 0.001
     - 0.093
     - 81
     - 0.0%
     - 81

The two SRAM groups (13.2 mW each) and the ADC (7.0 mW) are left out of the
table. An idle register draws 1.17 to 1.19 uW here, somewhat below the plan's
1.36 uW for an SDFHx1 clock pin.

Budget for register gating
--------------------------

This budget was fixed before any RTL change. It counts the rising-edge
word-clock registers of the candidate units (the falling-edge bus registers
and the fabric-clock side of the access unit are left out), each closed in
every cycle in which its output does not change. It adds the unit's own clock
buffers for that share and takes 1.8 uW for each gate, at one gate per 32
registers. The plan's column prices a register at 1.36 uW and the measured
one at its present power.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Closed
     - Plan's figure (uW)
     - Measured (uW)
   * - u_stats
     - 404
     - 99.9%
     - 552
     - 476
   * - u_sram_port
     - 337
     - 100.0%
     - 477
     - 418
   * - u_access (word side)
     - 332
     - 99.9%
     - 431
     - 365
   * - u_event
     - 348
     - 100.0%
     - 554
     - 470
   * - u_dmap
     - 81
     - 100.0%
     - 105
     - 87
   * - u_class
     - 178
     - 98.8%
     - 229
     - 193
   * - u_shadow
     - 250
     - 100.0%
     - 386
     - 346
   * - total
     - 1,930
     -
     - 2,734
     - 2,354

Both totals are upper bounds. A register that loads an unchanged value counts
as closed, and a gate shared by several registers closes only when none of
them loads. The measured 2.35 mW leaves 0.65 mW over the 1.70 mW that the goal
asks of sign-off's figure, so the gates must reach about 70% of the bound.
The LMS accumulators were not budgeted (the plan puts them at 0.25 mW at
most), and the 355 idle fabric-clock registers of u_ahb (0.18 mW in all) are
not candidates.
