r11: first functional ECO
=========================

Release 1.1 changes classifier rule 1, and is built as an ECO on the final
database of release 1.0 (``make eco1``). The patched RTL was synthesized with
the 1.0 settings, and the ECO stage compared that netlist with the released
one by simulating both cones of every classifier register from the same
random leaf values (16,384 patterns). Six registers change their next state,
the code bits of the window result and the four bits of the offset run count.
The new netlist's cones of those registers needed 52 cells whose values no
released net already carries: the comparator of S_AA with T_MAIN and the
select logic behind it.

The first run (commit 817b119) matched those values against the nets of the
1.0 synthesized netlist, and the sign-off command's equivalence check of the
ECO netlist against the patched RTL's synthesis failed::

   fail registers: 4 of 5943 registers' next states differ from the synthesised netlist: u_class.offset_run[0], u_class.offset_run[1], u_class.offset_run[2], u_class.offset_run[3]
   figures: cells_added=53 cells_removed=15 cells_resized=0 cells_moved=0 nets_rerouted=165

The same simulation, run between the final netlist of 1.0 and its
synthesized netlist on the 44 nets that the patch reads, found one of them,
``_3666_``, carrying the complement in the layout. Repair had left the
synthesized name on the other side of an inverter. The patch now reads the
nets of the released final netlist (``build/pnr/6_final.v``), which is the
database that the ECO edits (commit f10a946). The patch kept its 52 cells and
the equivalence check passed (run r12).

The patch's cells were placed at the mean of their neighbours and legalized
with every start cell locked, then repaired on the global routes with every
start cell and net held. Before that repair the estimate read -115.3 ps at
``u_class.offset_run[1]``. The repair sized 30 of the new cells and added two
buffers, after which the worst path of the whole design by the estimate was a
released one, ``u_lms.step[139]`` at +26.7 ps. Detailed routing of the 129
touched nets left no violation, in 23 s for the whole stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the ECO stage
   * - setup, func SS (flow's extraction)
     - +33.5 ps
     - +33.5 ps
   * - hold, func SS / FF
     - +31.9 / +12.9 ps
     - +31.9 / +12.9 ps
   * - hold, shift FF
     - +2.7 ps
     - +2.6 ps
   * - cells added / removed / moved
     -
     - 53 / 15 / 0
   * - router violations
     - 0
     - 0

The flow's ECO stage on the routed ECO database found no mode missing setup,
hold, slew or capacitance at any corner, so it repaired nothing. Fill came
out under the 53 new cells (234 fill cells) and 92 new ones filled the rest;
the sign-off command counts no fill among the added and removed cells.
