r08: slew on the scan enable tree
=================================

The whole sign-off of commit a63d43c, the first layout with the word-clock
test mux fenced at the corner, the forwarded clocks aimed at 28 ps and the
10% electrical margin, ran through ``make signoff``. Its ``electrical`` check
failed with 37 pins over the slew limit at SS, up from one in r06::

   FAIL  electrical   9 of 13 items passed, 358 s
           fail slew/func/SS: 37 pins over; worst u_sram_port.launch_wdata[1][42]$_DFF_N_/SI 0.4252 ns (at most 0.32), u_error.fanout[0][20]$_DFF_P_/SE 0.3948 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst u_sram_port.launch_wdata[1][42]$_DFF_N_/SI 0.3229 ns (at most 0.32)

Every other check that finished passed: lock, rebuilt, size, structure,
design, bench, coverage, placement, grid, crossings, parasitics, slack,
corners, equiv, macros, gatesim, lvs, power, exceptions, clocks,
constrained, sdc, routing, mutants, drc and ir. The run was stopped before
``rtl`` and ``record`` ended, because the flow had been started again with
the fix.

Diagnosis. Most of the pins are scan enables (``SE``) under one subtree of
the ``scan_en`` buffers, and the rest a scan input and the buffers that drive
them. Both constraint files hold ``scan_en`` and the scan inputs constant,
so the flow's timing sees no slew on those nets and its electrical repair
never touches them. A session on the routed database found no violation
with the constraints as written and 36 once those ports were set free.
r06 had only one such pin by chance.

Fix (commit 3bcbd1b). The electrical repair after placement, after the
clock tree and at global routing frees ``scan_en`` and the scan inputs,
repairs, and holds them again. The ECO stage counts slew and capacitance
violations the same way and repairs them in func mode.

The ECO stage was tried on the routed database of this run, in a scratch
folder, before the flow was run again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - slew and capacitance violations, func SS (scan ports free)
     - 36
     - 0
   * - func setup, SS
     - +27.0 ps
     - +27.0 ps
   * - func hold, SS / FF
     - +32.7 / +12.3 ps
     - +32.7 / +12.3 ps
   * - shift hold, FF
     - +1.1 ps
     - +1.1 ps

It added 14 buffers, resized 6 cells, rerouted 23 nets and left no routing
violation, in 128 s. The rebuilt flow (r09) repairs these nets at placement,
so its ECO stage finds nothing to do.
