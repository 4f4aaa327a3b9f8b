Turda-DSC design specification
==============================

Turda-DSC is the two-reader media defect scanner of a TDMR drive SoC. It runs
during factory and field self-test. The ADC macro delivers two 6-bit samples
from each reader every word-clock cycle, at 1.0 GHz, so each reader is sampled
at 2 GS/s and the scanner never stalls. A 2x2 LMS equalizer turns the two
reader streams into a main-track and an adjacent-track output, and a local
PRBS regenerates what was written on both tracks. The errors between the two
are measured over windows of 256 samples, and each window is classified as
clean, media defect or reader-offset fault. Faults go out on an event stream,
and every window lands in a per-wedge statistics record and defect map held in
sixteen 256x64 SRAMs. Software reaches settings and records over an AHB-Lite
slave on the 400 MHz fabric clock.

The block is one flat level, ``turda_dsc``, in ASAP7. The ports, registers and
the behaviour seen at them are in the interface specification; the units and
their pipeline are in the microarchitecture document. This document derives
the main sizes, budgets and margins.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - samples per reader
     - 2 per word-clock cycle
     - two phases in every stage, no stall anywhere
   * - window
     - 128 cycles
     - 256 samples at 2 a cycle
   * - windows per wedge
     - at most 128
     - 2-bit codes, 256 bits of defect map per wedge
   * - wedge-end update
     - 8 SRAM cycles plus the port's latency, under 16
     - 4 reads, then 4 writes of the statistics record; the defect-map tail
       goes to the other group in parallel
   * - spacing of window results
     - at least 128 cycles
     - at most one window closes per 128 measured cycles, so the update never
       meets the next window's result
   * - clear
     - 256 cycles
     - all 8 memories of a group written at once, both groups together
   * - adaptation delay
     - 6 cycles (limit 8)
     - product, sum, error, fan-out, update, accumulate; see below

Adaptation delay
~~~~~~~~~~~~~~~~

A coefficient used for the products of cycle *n* shapes the sums at n+2 and
the error at n+3. The quantized error is copied beside each FIR at n+4, the
update term is registered at n+5 and the accumulator at n+6, so the updated
value is used from cycle n+6. The delay is 6 cycles, two below the limit of 8.
The spare cycles may be spent on an extra fan-out stage (``FANOUT_EXTRA``) if
placed timing needs it; the update's delay line then grows by two samples a
stage so that each error is still paired with the samples that produced it.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Reaches
   * - ``wclk``
     - 1.0 ns
     - 30 ps, 8 ps
     - every scanner register and all 16 SRAMs
   * - ``servo_clk``, ``evt_clk``
     - 1.0 ns
     - 30 ps, 8 ps
     - the servo controller and event consumer, forwarded from the word-clock
       tree
   * - ``hclk``
     - 2.5 ns
     - 60 ps, 8 ps
     - AHB slave, registers, fabric side of the word access
   * - ``scan_clk``
     - 10 ns
     - 60 ps, 8 ps
     - every scan flip-flop in shift mode

The word clock starts at the ADC macro in the lower-left corner. It passes the
word-clock test mux (an AO22 and an inverter, since the kit has no clock mux
cell) and a trunk on M6 and M7 to the centroid of its sinks, then balanced
branches to the equalizer tiles, the engine band and the two SRAM rows. The
farthest sink is the clock pin of the far defect-map SRAM, about 300 um of
wire from the macro pin. With SLVT tree cells the insertion budget at the slow
corner is 40 ps for the mux, 60 ps for the trunk, 70 ps for the branches and
120 ps below the taps, 290 ps against the limit of 350 ps. Skew is held to
80 ps over all sinks, and registers on port paths lie within 50 ps of the
mean arrival.

Word-clock gates sit at the branch taps. ``wclk_run`` (equalizer, target,
error, correlator) follows the run, ``wclk_lms`` follows adaptation and
coefficient writes, and the free sinks hang from a gate of the same size whose
enable is tied high, so that every subtree that the tree builder balances
starts from a gate. Each SRAM has its own gate, enabled by its chip enable.
Every gate is open while the word reset is asserted, so the synchronous reset
reaches gated registers.

ADC interface margins
~~~~~~~~~~~~~~~~~~~~~

The macro launches its samples 40 to 160 ps after its clock pin, while the
capture registers see the whole tree. The capture registers therefore take
the samples on the falling edge. With insertion delay *L* to the capture
registers (at most 350 ps):

* setup slack = 500 + L - 160 - t_setup - 30 ps, at least 280 ps for L = 0;
* hold slack = 40 + 500 - L - t_hold - 8 ps, at least 180 ps for L = 350 ps.

Both keep over 150 ps for any tree within the limit.

SRAM bus margins
~~~~~~~~~~~~~~~~

The memory's view asks for 50 ps of hold at every corner. Each group's
address, write data, write enable and chip enables are launched on the falling
edge from registers in the channel at the middle of its row, fed by a
rising-edge stage in the SRAM port. The hold check then has half a period, and
the setup check half a period less the wire: no falling-edge register is more
than about 90 um from the pins it drives, about 130 ps of buffered wire at the
slow corner against 500 ps less setup and uncertainty.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``wclk``, ``servo_clk``, ``evt_clk``, ``hclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` through both test muxes

Full scan uses eight chains whose lengths differ by at most one flip-flop,
stitched by placement after global placement. Falling-edge flip-flops (the
ADC capture registers and the SRAM launch registers) stand at the head of
their chains, and a lockup latch is placed where a chain passes from one tree
to the other. The two reset synchronizers are the only registers outside the
chains. ``scan_en`` gets a buffer tree.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - standard cells, about 50,000
     - about 7,000 um2 (scan flip-flops 0.45 um2)
   * - 16 x fakeram_256x64, 16.72 x 42 um
     - 11,236 um2
   * - ADC macro, 30 x 48 um
     - 1,440 um2
   * - total at 53% utilization
     - about 37,000 um2 of core

A 3:2 outline of 37,000 um2 is about 236 x 157 um. Utilization counts the
scan-inserted netlist's cells, the tap cells and the macros over the core at
global placement, before the tree and repair add their buffers, and is held to
53 +/- 1% there. The outline is measured and frozen at RTL freeze.

* The ADC macro sits at (0, 0) to (30, 48), abutting the left and bottom
  edges, with a 6 um halo on its right and top edges. No M7 signal crosses it:
  an M7 routing blockage is added after the power grid, which keeps the grid's
  M7 landings and vias over the macro.
* The word-clock test mux and root buffer sit above the halo, under the
  macro's clock pin, and the capture registers along the macro's top edge.
* The equalizer fills the bottom band right of the macro, as four FIR tiles
  with their coefficient units. The error unit sits at the centre of the four
  tiles, so its fan-out registers are equidistant.
* Correlator, classifier, statistics engine, defect-map writer and SRAM port
  follow to the right along the band, in data-flow order.
* The SRAMs form two rows of eight in the upper right, statistics in the
  lower row next to the engines and the defect map above. They are unrotated,
  so their horizontal M4 supply stripes cross M5 straps, and their pins face a
  channel of about 5 um on their left. Two rows of 8 x 16.72 um plus 5 um
  channels take about 174 x 84 um.
* The AHB slave, registers, word access and event FIFO take the upper left,
  under the top-edge ports. Events reach the FIFO through two pipeline
  registers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - left, above the macro
     - ``servo_*`` (12 inputs, ``servo_clk``), ``wresetn``
   * - top, left part
     - AHB-Lite, ``hclk``, ``hresetn``, ``evt_*``, ``evt_clk``
   * - bottom, right of the macro
     - ``scan_*``, ``test_mode``

Signals use M1 to M7; M8 and M9 carry power only.

Power
-----

Cells use the M1 and M2 rails. M5 vertical and M6 horizontal straps join the
rails to an M8 and M9 mesh, which is the block's supply pins. M5 straps cross
every SRAM's M4 supply stripes. The ADC's M6 supply pins reach M8 and M9
through dense via stacks.

The static drop limit is 2% of the supply on each rail, and 1% at the ADC's
supply pins. At the typical 0.7 V these are 14 mV and 7 mV; the macro's 10 mA
must therefore see at most 0.7 ohm from the mesh, which the via stacks and
the short M8 and M9 path to the corner provide. Analysis carries each SRAM at
1.5 mW on top of its view's clock energy (2.69 pJ a cycle) and leakage. The
SRAM clocks are gated by their chip enables, so a memory draws about 1.6 mW
in the analysis rather than about 4.3 mW with a free-running clock.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV
   * - hold
     - SS and FF
   * - uncertainty
     - 30 ps setup (word clock), 60 ps (fabric and scan), 8 ps hold
   * - word-clock insertion delay
     - at most 350 ps from the macro pin
   * - skew
     - at most 80 ps
   * - SLVT cells
     - at most 35% of cells
   * - static drop
     - 2% per rail, 1% at the macro supply pins
