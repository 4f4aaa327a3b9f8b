r03: clock tree, hold repair and routing
========================================

The first routed layouts were made from the TAPS = 8 netlist, then from the
TAPS = 10 netlist of run r02 (``make final``). The word-clock tree is built in
SLVT from the macro pin through the test mux, with the SRAM clock gates as
leaves of the register tree.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS / TNS at SS
     - Hold SS / FF (func)
     - Hold (shift)
     - Overflow
     - Router DRC
   * - TAPS = 8, first route
     - +28.3 ps / 0
     - +26.9 / +9.9 ps
     - -24.9 ps at the forwarded-clock ports
     - 7 edges (adjustment 0.15)
     - 0
   * - TAPS = 8, forwarded clocks tapped from their own branches
     - +41.3 ps / 0
     - +24.7 / +9.7 ps
     - -3.8 ps at ``servo_clk``
     - 0
     - 0
   * - TAPS = 8, shift hold margin 20 ps
     - met
     - met
     - met, but 838 hold buffers in shift paths
     - 0
     - 0
   * - TAPS = 8, shift hold margin 15 ps
     - +38.9 ps / 0
     - +32.9 / +8.4 ps
     - +2.8 ps
     - 0
     - 0
   * - TAPS = 10 (commit 76c5bfa)
     - +27.6 ps / 0
     - +30.4 / +11.4 ps
     - +2.3 ps
     - 0
     - 0, no antenna violation

The first sign-off timing run (slack, electrical, clocks) on the first layout
failed twice. ``output_hold/shift/FF`` missed by 0.6 ps from ``scan_clk`` to
the ``evt_clk`` port: in shift mode the forwarded clocks are plain outputs of
the scan clock with a 3 ns budget, and their drivers sat earlier on the tree
than the registers' mean. ``port_buffers`` failed on ``scan_in[0]``, whose
buffer the repair had removed. Each forwarded clock is now tapped from a
branch of its own and aimed 55 ps after the registers' mean, and the scan-in
buffers are kept from repair. On the TAPS = 10 layout the same sign-off checks
pass: setup slack +35.4 ps, hold +6.0 ps, clock-pin slew 34.4 ps at TT, port
registers within 16.2 ps of the mean.

.. list-table::
   :header-rows: 1

   * - Clock target (TAPS = 10 layout)
     - Limit
     - Result
   * - insertion delay from the macro pin, SS
     - 350 ps
     - 216 to 244 ps
   * - skew over flip-flops and SRAM clock pins, SS
     - 80 ps
     - 28.1 ps
   * - word-clock tree cells
     - under 1% of cells
     - about 235 of 40,874

Left for later: the trunk is not confined to M6 and M7 (clock nets may use M4
to M7), and the RTL has one gate per enable (free, run, LMS) rather than one
per branch tap; the tree builder still balanced them to 28 ps of skew.
