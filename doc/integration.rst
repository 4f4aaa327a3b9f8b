Turda-DSC integration notes
===========================

Turda-DSC is delivered as one hard block with its GDS, LEF, Liberty for the
slow, typical and fast corners, netlist, SPEF and the SDC of both modes. It
contains the ADC macro, so the SoC sees the macro's analog pins at the
block's own outline.

Placement in the SoC
--------------------

The ADC macro sits in the block's lower-left corner and abuts its left and
bottom edges. Its reader inputs (``rda_p``, ``rda_n``, ``rdb_p``, ``rdb_n``)
face out of the left edge and its reference (``vref``) out of the bottom edge,
on M4 and M5. They are not routed inside the block, and the SoC must bring the
analog routing to them at the outline, so the block is placed with that corner
towards the analog front end.

Signal pins lie on M1 to M7. M8 and M9 carry the block's VDD and VSS mesh,
which is also its supply pins; the SoC connects to it from above. No SoC
signal may cross the block on M1 to M7, and none may cross the ADC area on M7.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Use at the SoC
   * - ``hclk``
     - in
     - AHB fabric clock, 400 MHz, asynchronous to the word clock
   * - ``servo_clk``
     - out
     - word clock forwarded to the servo controller; the servo inputs are
       timed against it with 450 ps of input delay
   * - ``evt_clk``
     - out
     - word clock forwarded to the event consumer; ``evt_data`` and
       ``evt_valid`` are launched on it and ``evt_ready`` is sampled on it,
       500 ps budget each way
   * - ``scan_clk``
     - in
     - 100 MHz scan shift clock, used while ``test_mode`` is high

The word clock itself starts inside the block at the ADC macro, which runs it
only while ADC_CTRL.EN is set. Both forwarded clocks stop with it.

Resets
------

``hresetn`` and ``wresetn`` are asynchronous, active low, and synchronized
inside. After ``hresetn`` rises, ``ahb_hreadyout`` stays low for three
``hclk`` cycles; the interconnect must hold ``ahb_hready`` low with it. The
word domain is also held in reset while the ADC macro is disabled, so a
software sequence starts with writing ADC_CTRL.EN = 1 and waiting for
STATUS.WRESET to read 0 (the macro's clock starts within 64 of its cycles).

Test
----

``test_mode`` must be static. With it high, ``scan_clk`` drives both clock
trees through the muxes at the block's corner and the ADC macro is disabled.
``scan_en`` selects shift; the eight chains run from ``scan_in[i]`` to
``scan_out[i]`` and differ in length by at most one flip-flop. The two reset
synchronizers are outside the chains.

Software sequence
-----------------

1. Write ADC_CTRL.EN = 1 and ADC_CFG; poll STATUS until WRESET reads 0.
2. Optionally write CTRL.CLEAR = 1 and poll until CTRL.CLEAR reads 0.
3. Write the settings (EQ_CFG, SYNC_OFFSET, seeds, target taps, thresholds,
   N_OFFSET) and the initial coefficients.
4. Write CTRL with RUN = 1 and the wanted ADAPT, and poll STATUS.RUNNING.
5. The scanner then measures every wedge that the servo controller starts;
   events arrive on the event stream.
6. Write CTRL.RUN = 0 and poll until STATUS.RUNNING reads 0; read the
   statistics records and defect maps.
