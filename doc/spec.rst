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

The word clock starts at the ADC macro's clock pin, on the macro's top edge in
the lower-left corner. A root buffer carries it to the word-clock test mux (an
AO22 and an inverter, since the kit has no clock mux cell), which sits with
the capture registers in the strip above the macro's halo, under the pin. The
mux feeds three clock gates of the same cell. ``wclk_free`` has its enable
tied high and reaches the engines, the SRAM port, the capture registers and
the word side of the access unit, ``wclk_run`` follows the run and reaches the
equalizer, target, error and correlator, and ``wclk_lms`` follows adaptation
and coefficient writes. Each gate starts a balanced subtree of its own. Each
SRAM has a further gate at its clock pin, enabled by its chip enable, and
these 16 gates hang from the free subtree beside its registers. The three
flip-flops of the word-reset synchronizer take the mux output ahead of the
gates. The tree builder balances the memory clock pins and the synchronizer
with the registers, and the skew is taken over all of them.

``wclk_run`` and ``wclk_lms`` are open while the word reset is asserted, so
the synchronous reset reaches the gated registers. The SRAM gates are closed
in reset, because the word reset forces the chip enables low.

The clock nets that drive no register (the trunk and the branches) carry a
double-width, double-spacing rule, and the router keeps them on M4 to M7. The
leaf nets, which drive the registers, take the signal range, M2 to M7. In run
r09, 83% of the trunk wire lies on M6 and M7. The microarchitecture document,
section Clock tree, describes the tree as built and why it differs from the
plan's gates at the branch taps.

The farthest sinks are the SRAM clock pins, each behind its gate and up to
about 300 um of wire from the macro pin. With SLVT tree cells the insertion
budget at the slow corner is 40 ps for the mux, 60 ps for the trunk, 70 ps for
the branches and 120 ps below the taps, 290 ps against the limit of 350 ps.
Skew is held to 80 ps over all sinks, and registers on port paths lie within
50 ps of the mean arrival. The routed tree of run r09 is measured in section
Known risks.

ADC interface margins
~~~~~~~~~~~~~~~~~~~~~

The macro launches its samples 40 to 160 ps after its clock pin, while the
capture registers see the whole tree. The capture registers therefore take
the samples on the falling edge. The macro's Liberty view of every corner
carries the whole range as two rising-edge arcs from the clock pin to each
data pin, of 40 ps and 160 ps, so the timer checks hold against 40 ps and
setup against 160 ps at SS, TT and FF. With insertion delay *L* to the
capture registers (at most 350 ps):

* setup slack = 500 + L - 160 - t_setup - 30 ps, about 275 ps for L = 0;
* hold slack = 40 + 500 - L - t_hold - 8 ps, about 160 ps for L = 350 ps.

The figures take the capture registers' t_setup and t_hold at SS, about
33 ps and 22 ps. The constraints' 5% derates also apply to the macro's arcs,
which the timer then takes as 38 ps and 168 ps, so setup loses a further 8 ps
and hold 2 ps. Both keep over 150 ps for any tree within the limit.

SRAM bus margins
~~~~~~~~~~~~~~~~

The memory's view asks for 50 ps of hold at every corner. Each group's
address, write data, write enable and chip enables are launched on the falling
edge from registers in the channel at the middle of its row, fed by a
rising-edge stage in the SRAM port. The hold check then has half a period, and
the setup check half a period less the wire: no falling-edge register is more
than about 90 um from the pins it drives, about 130 ps of buffered wire at the
slow corner against 500 ps less setup and uncertainty.

Forwarded clocks
~~~~~~~~~~~~~~~~

The servo controller and the event consumer get the word clock back at
``servo_clk`` and ``evt_clk``. Each port is driven by a buffer on a tap of the
word-clock tree near the port, and each is a generated clock on its port, of
``wclk`` in functional mode and of ``scan_clk`` through the word-clock test
mux in shift mode. The servo inputs, ``evt_ready`` and the event outputs are
timed against these clocks in both modes, with their functional budgets or the
3 ns shift budget, and the clock ports carry no output delay. Because a
forwarded clock shares the tree with the registers down to its tap, the hold
slack of a port path depends only on how far the port lags the registers, and
is the same in both modes.

A later port clock gives the inputs more hold and the outputs more setup, and
takes as much from the input setup and the output hold. Each tap is therefore
chosen to bring its port a set delay after the registers' mean clock arrival
at the slow corner, and the delay is set so that the worst margins on the two
sides are equal, with the 30 ps setup and 8 ps hold uncertainty of the
constraints.

The delay was derived from the routed layout of run r03 (TAPS = 10), with
its own parasitics, one corner a session, and the figures of this derivation
are from that run. Its ports lag the mean by 40.2 ps (``servo_clk``) and
49.0 ps (``evt_clk``) at SS, and by 24.3 ps and 29.9 ps at FF. The input paths
carry hold cells, worth up to 34 ps at FF on the servo inputs. Repair adds
such cells wherever an input's hold is narrow, also at an earlier port clock,
so the margins are taken as laid out.

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Routed slack, r03 (ps)
     - At an 18 ps lag (ps)
   * - servo inputs
     - setup, SS
     - 287.2
     - 309.4
   * - servo inputs
     - hold, SS
     - 122.1
     - 102.0
   * - servo inputs
     - hold, FF
     - 53.8
     - 41.5
   * - ``evt_ready``
     - setup, SS
     - 90.0
     - 121.0
   * - ``evt_ready``
     - hold, SS
     - 117.8
     - 89.8
   * - ``evt_ready``
     - hold, FF
     - 61.5
     - 44.4
   * - event outputs
     - setup, SS
     - 263.7
     - 235.7
   * - event outputs
     - hold, SS
     - 67.1
     - 98.1
   * - event outputs
     - hold, FF
     - 22.4
     - 41.3

A change of *x* in a port's late arrival at SS moves a losing margin by *x*
and a gaining one by 0.90 *x* (the early derate over the late one). At FF the
same tap moves the port by 0.61 *x*, the ratio of the routed lags at the two
corners. The two smallest margins are then the hold of the event outputs and
of the servo inputs at FF, for a lag *d* at SS:

* event outputs: 22.4 - 0.61 (d - 49.0) ps;
* servo inputs: 53.8 + 0.55 (d - 40.2) ps.

They are equal at d = 18 ps, with 41 ps each, and every setup margin then
exceeds 120 ps, less what the hold cells that repair adds on the inputs take
back. The event interface alone would be centred at 15 ps, and the
servo interface, which has only inputs, would take a much later clock, so the
event interface sets the delay for both ports. The flow aims on placement
estimates, which read about 10 ps later than the routed layout (53.5 ps and
55.5 ps there became 40.2 ps and 49.0 ps), so it aims at 28 ps with a
tolerance of 5 ps. It takes the tap nearest that aim that is not later than
the tolerance allows, and adds delay cells ahead of the port driver while the
port is too early.

Forwarded clocks as built
~~~~~~~~~~~~~~~~~~~~~~~~~

The aim was missed in run r09. No tap near either driver brought its port
inside the window of 23 to 33 ps, so the tree stage took an earlier tap for
each port and added one delay cell (``BUFx2_ASAP7_75t_R``). That cell adds
about 25 ps, more than the whole window, and carried both ports past it. The
window can therefore be met only from a tap that lies inside it or from one
that lies one delay cell before it.

.. list-table::
   :header-rows: 1

   * - Lag after the registers' mean arrival
     - ``servo_clk`` (ps)
     - ``evt_clk`` (ps)
   * - aim, placement estimate
     - 28 +/- 5
     - 28 +/- 5
   * - placement estimate, chosen tap and one delay cell
     - 43.2
     - 35.9
   * - routed, SS
     - 37.8
     - 39.0
   * - routed, FF
     - 20.7
     - 22.3
   * - derived for the routed layout at SS
     - 18
     - 18

Both ports lag about 20 ps more than derived. The table sets the interface
margins of r09, which the integration notes give in section Port budgets from
the SS and FF timing models, beside those that the derivation predicts at an
18 ps lag:

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - At an 18 ps lag, from r03 (ps)
     - Run r09 (ps)
   * - servo inputs
     - setup, SS
     - 309.4
     - 284.5
   * - servo inputs
     - hold, SS / FF
     - 102.0 / 41.5
     - 148.3 / 61.1
   * - ``evt_ready``
     - setup, SS
     - 121.0
     - 33.3
   * - ``evt_ready``
     - hold, SS / FF
     - 89.8 / 44.4
     - 142.2 / 71.0
   * - event outputs
     - setup, SS
     - 235.7
     - 150.1
   * - event outputs
     - hold, SS / FF
     - 98.1 / 41.3
     - 83.3 / 38.2

Every margin is positive. The binding hold margin, that of the event outputs
at FF, is 38.2 ps against the 41 ps of a centred lag. The smallest margin is
the setup of ``evt_ready`` at SS, and its path is also the worst setup path
of the block (section Known risks). That path carries three hold cells that
repair inserted, 104 ps at SS, and the late port clock takes about 20 ps more
from it. The setup margin of the event outputs is set by ``evt_valid``, whose
path starts at the word reset synchronizer.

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
     - ``scan_clk`` through both test muxes, and forwarded as ``servo_clk``
       and ``evt_clk``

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
     - Planned area
     - Built (run r09)
   * - standard cells
     - about 50,000 cells, about 7,000 um2 (scan flip-flops 0.45 um2)
     - 36,886 cells at TAPS = 10, 5,216 um2 after synthesis, 6,000 um2 in the
       final layout (40,889 cells)
   * - 16 x fakeram_256x64, 16.72 x 42 um
     - 11,236 um2
     - 11,236 um2
   * - ADC macro, 30 x 48 um
     - 1,440 um2
     - 1,440 um2
   * - core at 53% utilization
     - about 37,000 um2
     - 35,060 um2

The planned figure of about 50,000 cells was the first estimate of the
requirements, which give the size as an estimate and TAPS (6 to 10) as its
one parameter. The design is 36,886 cells at TAPS = 10 (36,903 instances with
the 17 macros, synthesis of run r09), the largest setting accepted and about
26% under that estimate. Nothing is padded to reach 50,000 and no function is
cut (run r01 gives the count per unit). The cell ceiling of the locked
sign-off limits (100,000) bounds that check and is not a target.

A 3:2 outline of 37,000 um2 would have been about 236 x 157 um. The outline
was instead measured from the synthesized netlist at RTL freeze and frozen at
229.824 x 153.090 um (1.50 wide), with one free row at the top and the bottom
of the core. Utilization counts the scan-inserted netlist's cells, the tap
cells and the macros over the core at global placement, before the tree and
repair add their buffers, and is held to 53 +/- 1% there. Run r09 has 53.47%
at global placement and 53.84% in the final layout.

* The ADC macro sits at (0, 0) to (30, 48), abutting the left and bottom
  edges, with a 6 um halo on its right and top edges. No M7 signal crosses it:
  an M7 routing blockage is added after the power grid, which keeps the grid's
  M7 landings and vias over the macro.
* The capture registers and the word-clock test mux are fenced into a strip
  along the top of the macro's halo, (0, 54) to (36, 57) um, under the
  macro's clock pin, so the word-clock tree starts at the corner.
* The equalizer fills the bottom band right of the macro, as four FIR tiles
  with their coefficient units. The error unit sits at the centre of the four
  tiles, so its fan-out registers are equidistant.
* Correlator, classifier, statistics engine, defect-map writer and SRAM port
  follow to the right along the band, in data-flow order.
* The SRAMs form two rows of eight in the upper right, statistics in the
  lower row next to the engines and the defect map above. They are unrotated,
  so their horizontal M4 supply stripes cross M5 straps, and their pins face a
  channel of about 5 um on their left. Two rows of 8 x 16.72 um plus 5 um
  channels take about 174 x 84 um. In the layout the columns repeat every
  21.6 um, a multiple of the M5 strap pitch, from x = 61.8 um to the right
  edge, and the rows stand at y = 62.6 um and 110.2 um, about 168 x 90 um in
  all.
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

Known risks
-----------

The requirements name three risks. The routed layout of run r09 (commit
085a34d) meets each of them, with the figures below. They come from the
flow's final timing of that layout, with its extracted parasitics, the 5%
derates and the constraints' uncertainty, and from the word-clock and
macro-interface target scripts. The sign-off run of the same layout, which
extracts its own parasitics, passes its slack and clocks checks in both modes
at every corner. Its worst setup slack is +35.1 ps, on the ``evt_ready`` path
that the flow's timing puts at +33.5 ps, and it finds the registers on port
paths within 11.5 ps of the mean arrival.

Clock from one corner
~~~~~~~~~~~~~~~~~~~~~

The word clock enters at the macro's clock pin at (18.2, 48.0) um. The SRAM
rows reach from x = 61.8 um to the right edge, with the far column 195 um to
the right of the pin and the upper row up to the top edge, and the AHB and
event ports lie along the top edge, 105 um above the pin. The tree meets
this with SLVT cells, with the test mux at the corner under the pin, and with
one balanced subtree under each clock gate (section Clocking).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run r09
   * - insertion delay, SS / FF
     - 350 ps
     - 255.6 ps / 165.6 ps
   * - skew over all 5,540 sinks, SS / FF
     - 80 ps
     - 20.7 ps / 18.6 ps
   * - SRAM clock pins, SS
     -
     - 246.4 to 255.6 ps
   * - port registers from the mean arrival, SS
     - 50 ps
     - 11.6 ps
   * - worst port setup slack, SS
     - 0
     - +33.5 ps (``evt_ready``)
   * - worst port hold slack, SS / FF
     - 0
     - +55.2 ps / +19.6 ps (AHB inputs)
   * - SRAM pins, setup at SS / FF (estimate)
     - 0
     - +112.8 ps / +259.4 ps
   * - SRAM pins, hold at SS / FF (estimate)
     - 0
     - +184.0 ps / +64.2 ps

The SRAM figures rest on the memory's typical-only view and are estimates.
Section Forwarded clocks as built explains the worst port setup slack, that
of ``evt_ready``. The figures of each interface are in the integration notes,
section Port budgets.

Adaptation loop
~~~~~~~~~~~~~~~

Each error sums the products of both readers in the partial-sum stage, and
the fan-out stage puts one registered copy of the quantized errors beside each
FIR tile, so that the fan-out to the 32 coefficients is a stage of its own.
The loop keeps its delay of 6 cycles, and the two spare cycles are unused
(``FANOUT_EXTRA`` = 0). Worst setup slack of its stages at SS in run r09:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack
   * - coefficients (``u_lms``) to products (``u_eq``)
     - +43.3 ps
   * - fan-out registers (``u_error``) to update terms (``u_lms``), 840
       registers
     - +38.6 ps, the worst stage of the loop
   * - update terms to accumulators (``u_lms``)
     - +70.7 ps

Hold at the macro
~~~~~~~~~~~~~~~~~

The capture registers take the samples on the falling edge, and hold is
checked against the early bound of 40 ps at every corner (section ADC
interface margins). Their clock arrives at most 254.8 ps after the pin at SS
on the late side, which is the side that the hold check takes. The routed
layout of run r09, timed with both bounds, gives the 24 capture registers
these worst slacks (the macro-interface target script):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
   * - setup
     - +476.3 ps
     - +421.3 ps
   * - hold
     - +253.6 ps
     - +354.2 ps

Hold at SS exceeds the 160 ps derived for a tree at the limit by about the
95 ps by which the routed tree is shorter.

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

Compact derivative (release 1.2)
--------------------------------

Release 1.2 is the function of release 1.1 in a smaller slot: the netlist
that ``make eco1`` synthesizes from the patched sources (TAPS = 10, the 1.0
synthesis settings), laid out anew in an outline about 23% smaller. No RTL,
test or constraint changes. The functional ECO stage does not run on it,
because its netlist already holds the change; every other stage runs, the
timing ECO stage on the routed layout included. Its settings are in
``flow/variants/compact.tcl``, its build in ``build/compact/`` and its
sign-off configuration is ``signoff/turda_dsc_compact.toml``. The figures
of this section come from run r15 and the sign-off run r16; the release run
r17 rebuilt the same layout byte for byte and gave the same sign-off
figures.

Outline
~~~~~~~

The SRAM rows set the width. The first memory starts at the ADC halo,
30 + 6 = 36 um, rounded up to the 0.432 um macro grid: 36.288 um. A pair is
a mirrored memory, a 7.04 um shared channel and a memory (40.48 um), and the
next pair starts 0.992 um further; both steps are multiples of the grid, so
every pin lies on the M4 and M5 tracks. Four pairs are
3 x 41.472 + 23.76 + 16.72 = 164.896 um, so the row ends at 201.184 um. On
the 0.054 um site grid the width is 201.204 um (3,726 sites). A 3:2 height
is 134.136 um; on the 0.270 um row grid the nearest is 134.190 um (497
rows). The die is 201.204 x 134.190 um (1.4994 wide), 27,000 um2, against
35,184 um2 in 1.0 and 1.1 and the goal of at most 27,300 um2. The core
leaves one row free at the top and the bottom, as in 1.0: (0, 0.270) to
(201.204, 133.920). The outline was frozen after run r14, the first
placement that routed.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2 (r15)
   * - die
     - 229.824 x 153.090 um, 35,184 um2
     - 201.204 x 134.190 um, 27,000 um2
   * - utilization at global placement (cells, taps, macros over the core)
     - 53.47%
     - 69.07%
   * - utilization in the final layout
     - 53.85%
     - 69.9%
   * - cells over the rows at global placement / final
     - 29.1% / 29.7% (global placement of 1.0)
     - 54.8% / 56.9%

The floorplan check holds utilization at global placement to 70 +/- 1%.

Regions and densities
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Rows
     - Cells at global placement
     - Cells in the final layout
   * - band above the SRAM rows, x 0 to 201.2 um, y 89.8 to 133.9 um
     - 8,874 um2
     - 5,019 um2 (56.6%)
     - 5,236 um2 (59.0%)
   * - column above the ADC, x 0 to 35.8 um, y 54 to 89.8 um
     - 1,265 um2
     - 631 um2 (49.8%)
     - 640 um2 (50.5%)
   * - row gap between the SRAM rows, y 42.8 to 46.8 um
     - 623 um2
     - 247 um2 (39.6%)
     - 253 um2 (40.6%)
   * - shared channels, 8 x 7.04 x 42 um
     - none (cut)
     - none
     - none

The figures come from ``scripts/targets/regions.py`` (``make maps``), with
taps and the tree's and repairs' buffers among the cells and fill left out.
The placer aims at a density of 0.62. The shared channels have no rows, so
they hold no cells and no taps and are kept for the memories' pins. The
capture strip and the word-clock test mux keep their fence at (0, 54) to
(36, 57) um. The samples rise from the strip into the equalizer in the column
and the left of the band; error, correlator, classifier, statistics,
defect-map writer and SRAM port follow to the right, and the AHB slave,
register file, word access and event FIFO sit under their ports at the top
right (in the final layout of r15 the medians of their cells lie at
x = 144 to 194 um, those of the equalizer and LMS at 50 and 60 um).

SRAM arrangement and bus
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - rows
     - defect map at y = 0.288 um (on the bottom of the core), statistics at
       y = 47.328 um (row gap 5.04 um), ending at y = 89.328 um
   * - pairs
     - left memory mirrored (MY) at x = 36.288, 77.760, 119.232 and
       160.704 um, right memory (R0) 23.76 um further; shared channels
       7.04 um, pairs 0.992 um apart
   * - bus registers
     - 81 falling-edge registers a row, fenced 12 x 4 um at the middle of the
       row (x 112.736 to 124.736 um): in the row gap for the defect map, just
       above the upper row for the statistics
   * - farthest SRAM pin from its bus register
     - 96.4 um (defect map), 94.9 um (statistics); the plan's figure, from
       the middle of the group, is about 89 um
   * - bus pins at SS / FF (estimate)
     - setup at least +151.5 / +282.4 ps, hold at least +499.5 ps at FF
   * - SRAM pins, worst (estimate)
     - setup +118.0 ps (SS, ``ce_in``), hold +64.9 ps (FF, ``ce_in``)

No memory is flipped about its horizontal axis, so the bus and clock pins
(y = 19.1 to 41.7 um in the memory) lie next to the row gap for the lower
row and next to the logic for the upper row.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Span (pin centres)
   * - left, above the ADC halo, M4
     - ``servo_*`` (with ``servo_clk``), ``wresetn``
     - y = 63.9 to 101.5 um, ``wresetn`` at 105.4 um
   * - top, M5
     - AHB-Lite, ``hclk``, ``hresetn``
     - x = 110.0 to 169.5 um
   * - top, M5
     - ``evt_*`` (with ``evt_clk``)
     - x = 182.3 to 197.5 um
   * - right, above the SRAM rows, M4
     - ``scan_*``, ``test_mode``
     - y = 90.3 to 130.2 um

Clock
~~~~~

The tree has the structure and budgets of section Clocking. From the macro
pin at (18.2, 48.0) um the farthest memory clock pin (``u_sram_stat[7]``) is
207 um of Manhattan distance away and the farthest register
(``u_event.out_data[31]``) 260 um. In 1.1 they were 299 um (``u_sram_dmap[7]``)
and 253 um (``u_sram_port.bus_wdata[1][61]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1 (r13)
     - Release 1.2 (r15)
   * - insertion delay, SS / FF
     - 350 ps
     - 255.6 / 165.6 ps
     - 249.7 / 162.9 ps
   * - skew over all 5,540 sinks, SS / FF
     - 80 ps
     - 20.7 / 18.6 ps
     - 23.7 / 18.7 ps
   * - SRAM clock pins, SS
     -
     - 246.4 to 255.6 ps
     - 226.7 to 249.7 ps
   * - port registers from the mean arrival, SS
     - 50 ps
     - 11.6 ps
     - 6.7 ps
   * - forwarded clocks after the mean, SS
     - 18 ps derived
     - 37.8 / 39.0 ps
     - 35.9 / 43.1 ps

Power grid
~~~~~~~~~~

The mesh and strap pitches are those of 1.0. While the grid is built, an M5
obstruction covers each shared channel and 0.3 um of both memories beside
it, and is removed after, so that M5 carries no strap in a channel but
carries signals there. Every memory keeps at least six M5 straps of each
supply across its M4 stripes. The same power in a smaller core raises the
rail drop; section Timing and power as built gives the figures.

Timing and power as built
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of run r16, the whole sign-off of the layout of r15, beside
those of release 1.1 (run r13).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup, func, SS
     - +35.1 ps
     - +47.7 ps (``u_lms.acc[154]`` to ``u_eq.product[264]``)
   * - hold, func, SS / FF
     - +31.1 / +11.4 ps
     - +39.7 / +14.9 ps
   * - hold, shift, SS / FF
     - +31.1 / +2.9 ps
     - +39.7 / +14.9 ps
   * - port registers from the mean arrival, SS (``wclk`` / ``hclk``)
     - 11.5 / 1.9 ps
     - 8.4 / 1.2 ps
   * - static drop, VDD / VSS
     - 0.40% / 0.54% (3.75 mV)
     - 0.52% / 0.62% (3.61 / 4.33 mV)
   * - static drop at the ADC supply pins
     - 0.29%
     - 0.29% (2.03 mV VDD, 1.88 mV VSS)
   * - power, workload at TT
     - 51.5 mW
     - 51.2 mW, of which memories and ADC 33.4 mW (estimate)
   * - wire length
     - 380,415 um
     - 354,001 um
   * - cells placed / SLVT share
     - 40,927 / 10.4%
     - 42,340 / 9.0%

The derivative has 1,413 more cells than 1.1, mostly the 1,034 hold buffers
that the timing ECO stage adds in shift mode (run r15; design review, row
E3). The drop stays within its limits, below the
plan's estimate of about 0.7%.

Low-power derivative (release 1.3)
----------------------------------

Release 1.3 is the function of release 1.1, cycle for cycle at every port, in
the outline and floorplan of release 1.2, with 19 register clock gates in
place of hold multiplexers. It is a synthesis of the 1.1 sources with the
patch ``low_power/rtl.patch`` applied to a copy (``make VARIANT=low_power
sources``). Its settings are those of 1.2, read first, and
``flow/variants/low_power.tcl``. It builds in ``build/low_power/`` and its
sign-off configuration is ``signoff/turda_dsc_low_power.toml``. Nothing
changes at the ports, in the constraints or in the shared layout settings.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Every new gate is a ``clock_gate`` instance in ``u_clkrst``, fed from the
word-clock root beside ``u_gate_free`` and opened by ``scan_en`` in shift mode.
Each unit passes the load condition of its registers up (``*_clk_en``) and
takes the gated clock down. A gate whose registers all have a synchronous
reset also opens while the word reset is asserted. A gate over registers
without a reset leaves the reset out of its enable, so it stays closed in the
reset as the multiplexer held those registers, and a word reset changes
nothing that the fabric or the event port can still read.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable (signals of the unit)
     - Registers
     - Count
     - In word reset
   * - ``u_cg_stats_acc``
     - ``win_valid | wedge_end``
     - statistics accumulators of the current pass
     - 161
     - open
   * - ``u_cg_stats_pass``
     - ``wedge_end``
     - statistics of the pass being written back
     - 170
     - closed
   * - ``u_cg_stats_write``
     - ``rvalid``
     - record write data and quarter
     - 66
     - closed
   * - ``u_cg_port_read``
     - ``|read_sel[0] | |read_sel[1]``
     - SRAM port read data of both groups
     - 128
     - closed
   * - ``u_cg_access_request``
     - ``take``
     - word-side copy of the request
     - 30
     - closed
   * - ``u_cg_access_rdata``
     - ``word_state`` in a drop-count read or a coefficient read
     - ``rdata32``
     - 32
     - closed
   * - ``u_cg_access_hold``
     - ``word_state == WORD_RECORD && rec_qvalid``
     - 256-bit holding register
     - 256
     - closed
   * - ``u_cg_event_array``
     - ``to_array``
     - event FIFO entries
     - 224
     - closed
   * - ``u_cg_event_out``
     - ``from_array | (push & ~to_array)``
     - event output register (``evt_data``)
     - 32
     - closed
   * - ``u_cg_event_drop``
     - ``post_p2 & full & (drop_count != 16'hFFFF)``
     - event drop count
     - 16
     - open
   * - ``u_cg_dmap_codes``
     - ``win_valid | issue``
     - defect-map code packer
     - 64
     - open
   * - ``u_cg_dmap_wedge``
     - ``part_full | (wedge_end & ~write_pending)``
     - wedge of the part being written
     - 9
     - closed
   * - ``u_cg_dmap_state``
     - ``issue | part_full | wedge_end``
     - packer state
     - 8
     - open
   * - ``u_cg_class_window``
     - ``accept``
     - classifier's window copy
     - 88
     - closed
   * - ``u_cg_class_pending``
     - ``last``
     - pending window index and wedge
     - 16
     - closed
   * - ``u_cg_class_wedge``
     - ``start_now``
     - ``wedge_id``
     - 9
     - closed
   * - ``u_cg_class_end``
     - ``closing``
     - ``end_wedge``
     - 9
     - closed
   * - ``u_cg_class_count``
     - ``start_now | last``
     - window counter
     - 8
     - open
   * - ``u_cg_shadow_settings``
     - ``run_take``
     - settings copy taken at a run start
     - 227
     - open

The 19 gates close 1,553 registers, and ``u_gate_free`` keeps 610 registers,
among them the 186 falling-edge bus registers and the 72 of the capture
strip, whose timing is fixed. The LMS accumulators stay behind ``u_gate_lms``
alone: with the workload's ESHIFT of 2 a bank's update term is zero in at
most about a quarter of the cycles, worth at most about 0.25 mW.

Five gates (``u_cg_port_read``, ``u_cg_access_hold``, ``u_cg_event_array``,
``u_cg_dmap_codes``, ``u_cg_dmap_state``) open when any of their registers
loads, and each register keeps its own select behind the gate. A gate per
array element would give elements of one array clocks of their own, or drive
fewer than 8 registers. Every other enable is the select that the multiplexer
had. The enables of ``u_cg_event_array`` and ``u_cg_event_out`` depend on the
``evt_ready`` input, as the selects did. Every other enable comes from
word-clock registers, one to about four gate levels deep.

A gate's enable must arrive before its own clock, which is earlier than its
registers' by the depth of its subtree. Sign-off times each enable as a
clock-gating check at both corners. The tree builder gives each gate a
balanced subtree of its own. The placer put every gate next to its
registers, for example the statistics gates at x = 158 to 170 um, y = 95 to
99 um.

Equivalence with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3 RTL is shown to keep the 1.1 function in two ways. The locked
testbench runs unchanged on the 1.3 sources and on every 1.3 netlist, and
compares every response, register, record, defect-map word and event with
the reference model cycle for cycle. A sequential proof with the open prover
(``make VARIANT=low_power prove_units``, run r21) compares the 1.1 RTL with
the 1.3 RTL in one miter for each changed unit and one for the top wiring,
with ``scan_en`` and ``test_mode`` at 0. Each miter models the gate cell as a
latch transparent while the clock is low, leaves the clocks, the word reset
and every input free at each step, compares the outputs and every register
of the same name at each step, and passes by k-induction. Three wrong copies
(a gate enable stuck at 1, a reset term removed, a reset term added over
unreset registers) each fail with a counterexample. The flow's equivalence
tool, which pairs registers by name, can't decide this comparison, because
the 19 new gate latches have no partner in 1.1. The proof does not cover
shift mode, and the timing of the enables is left to sign-off.

Floorplan and layout settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, SRAM pairs, fences, pins, straps and keep-outs are those of 1.2,
and the floorplan check holds them. Gates take the place of hold multiplexers,
so the same outline is filled less: 68.98% at global placement against 69.07%
(run r19). The check centres the block's band on its own first placement,
69.0 +/- 1.0%, and reports 1.2's figure beside it.

The timing ECO stage repairs shift-mode hold on the routed layout to 5 ps, where
the shared settings keep 15 ps for placement estimates. Sign-off read FF hold
1.2 ps below the flow's figure in runs r15 and r16, so 5 ps leaves room for
it. The shift-mode constraints and shared settings stay as released. In run r19
no mode missed at any corner after routing, so the stage added no buffer, where
1.2 added 1,034.

Power split before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make VARIANT=compact power_split`` and ``make VARIANT=low_power power_split``
run the final netlist in the workload and take the power of every instance
at TT (runs r18 and r19). The memories and the ADC are an estimate that no
design change moves. Sign-off reads 51.20 mW for 1.2 (r17) and 48.69 mW for
1.3 (r20), against the goal of at most 49.5 mW.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2 (r18)
     - Release 1.3 (r19)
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
     - Registers gated
     - Release 1.2 (r18)
     - Release 1.3 (r19)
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
   * - u_clkrst, with the gates
     -
     - 0.111
     - 0.279

The budget fixed before the change (r18) was 2.35 mW at most from the seven
units, by their registers' present power. They gave 1.94 mW, and the shared
tree 0.69 mW more, because each gate takes the buffers below it off the
free-running branch.

Timing and power as built
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures of run r20 beside those of release 1.2 (run r17). The
release run r23 rebuilt the same layout byte for byte and gave the same
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - power, workload at TT
     - 51.2 mW
     - 48.7 mW
   * - setup, func, SS
     - +47.7 ps
     - +38.7 ps
   * - hold, func, SS / FF
     - +39.7 / +14.9 ps
     - +33.5 / +11.3 ps
   * - hold, shift, SS / FF
     - +39.7 / +14.9 ps
     - +12.4 / +11.3 ps
   * - word-clock insertion, SS / FF
     - 249.7 / 162.9 ps
     - 257.6 / 168.8 ps
   * - word-clock skew, SS / FF
     - 23.7 / 18.7 ps
     - 25.1 / 19.9 ps
   * - word-clock port registers from the mean arrival, SS
     - 8.4 ps
     - 17.2 ps
   * - forwarded clocks after the mean, SS (flow)
     - 35.9 / 43.1 ps
     - 33.7 / 31.3 ps
   * - static drop, VDD / VSS
     - 0.52% / 0.62%
     - 0.48% / 0.62%
   * - static drop at the ADC supply pins
     - 0.29%
     - 0.29%
   * - cells placed, cell area
     - 42,340, 6,088.5 um2
     - 40,888, 5,984.1 um2
   * - hold buffers, of them from the timing ECO stage
     - 2,068, 1,034
     - 1,126, 0
   * - SLVT share
     - 9.0%
     - 11.9%

Sign-off counts 55 word-clock port registers, 224 fewer than in 1.2, because
the event FIFO entries now take ``evt_ready`` through their gate's enable
rather than through a multiplexer.

Speed grade (release 1.4)
-------------------------

Release 1.4 is the low-power block of release 1.3 at a word clock of 1.1 GHz
(909 ps), for drives whose ADC runs at 2.2 GS/s per reader. It has the same
function, cycle for cycle, the same register gates and the outline and
floorplan of release 1.2. Its sources are those of 1.3: the 1.1 sources with
``low_power/rtl.patch``, and only the grade's copies of the ADC model and of
the bench patched further (``fast/``); ``make VARIANT=fast same_sources``
compares every RTL file with 1.3's copy byte for byte. It builds in
``build/fast/`` (``make VARIANT=fast ...``), its settings are those of 1.3,
read first, and ``flow/variants/fast.tcl``, and its sign-off configuration is
``signoff/turda_dsc_fast.toml``. Releases 1.0 to 1.3 are built and signed off
as before.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.3
     - Release 1.4
   * - ``wclk`` (``u_adc/clk``)
     - 1,000 ps
     - 909 ps
   * - ``servo_clk``, ``evt_clk`` (forwarded ``wclk``)
     - 1,000 ps
     - 909 ps
   * - ``hclk``
     - 2,500 ps
     - 2,500 ps
   * - ``scan_clk`` (shift mode)
     - 10,000 ps
     - 10,000 ps

``constraints/func.sdc`` takes the word period from one variable,
``word_period``, which is 1,000 ps unless a file read before it sets it. The
grade's ``func`` mode reads ``constraints/func_fast.sdc`` first, which sets
909 ps. The same variable bounds every crossing and the asynchronous resets
to one word period. The port budgets stay the requirements' figures: servo
inputs 450 ps, ``evt_ready`` and the event outputs 500 ps of the shorter
period. The uncertainties, derates, port drive and load, the AHB budgets and
the shift-mode constraints are unchanged. The word-to-fabric period ratio is
2.75; the crossings are synchronizers and qualified transfers that don't
depend on it.

Pipeline
~~~~~~~~

Nothing moved. The plan's first lever, synthesis and repair at the new
period with SLVT allowed up to the 35% limit, was judged at placement against
the slack of each path family (run r24): at 909 ps the placement read
-16.3 ps, no worse than 1.3's placement at 1,000 ps (-21.0 ps), which the same
flow took to +38.7 ps at sign-off. The route met every family, so the
rebalancing inside the loop (lever 2) and a spare adaptation cycle (lever 3)
were not taken. The stage count, the adaptation delay of 6 and every latency
are those of 1.3. Worst setup slack of each stage at SS, from
``make VARIANT=fast families`` on the final layouts (the report reads about
10 ps below sign-off, review row G4):

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Release 1.3 at 1,000 ps (r23)
     - Release 1.4 at 909 ps (r24)
   * - S1
     - products (8x6 multiply of coefficient and sample)
     - +41.7 ps
     - +39.6 ps
   * - S2
     - equalizer sums ``y_*``
     - +28.7 ps
     - +50.7 ps
   * - S2
     - targets ``t_*``
     - +56.0 ps
     - +51.8 ps
   * - S3, S4
     - errors ``e8_*``, ``e4_*`` and their fan-out copies
     - +42.6 ps
     - +81.0 ps
   * - S5
     - update terms (step)
     - +40.5 ps
     - +41.7 ps
   * - S6
     - accumulators
     - +44.6 ps
     - +40.4 ps
   * - after S3
     - correlator
     - +45.7 ps
     - +57.7 ps
   * - after S3
     - classifier
     - +120.0 ps
     - +48.9 ps

Outside the loop, the families that the plan named at risk keep (SS, r24):
SRAM chip enables +129.4 ps (the binding path starts at the falling-edge
launch register), the memories' gate enables +90.4 ps, SRAM read data
+88.9 ps, ``evt_ready`` +60.4 ps (into the event FIFO's gate enables
+84.0 ps), servo inputs +122.8 ps, event outputs +153.1 ps, ADC capture
+411.4 ps and the crossings +482.3 ps of their 909 ps bound.

Word clock in simulation
~~~~~~~~~~~~~~~~~~~~~~~~

The locked ADC model makes the word clock with fixed delays of a 1.0 ns
period. The grade simulates its own copy (``fast/word_clock.patch``), which
takes the period from ``+word_period_ns`` (1.0 ns by default, with the
released behaviour), waits its start cycles at that period, keeps the
samples' 0.1 ns delay after the rising edge, and toggles every half period.
Every run of the grade's bench, the workload that gives sign-off its power
included, gets ``+word_period_ns=0.909``, with the fabric clock at 2.5 ns.
The four-state simulation and the power split run the same copy at 909 ps;
the scan-shift simulation runs in shift mode on ``scan_clk`` alone.

Start phase. At 909 ps against 2.5 ns the word edges drift across every
phase of the fabric edges (909 and 1,250 ps have no common factor), so on
a picosecond grid some word edges fall in the same time step as a fabric
edge, whatever the start phase: 6 to 64 in a run. The copy therefore runs at
a femtosecond precision and, at any period but 1.0 ns, starts 0.25 ps later
than the released start phase (0.3 ns after its start cycles). The rising
edges then lie on a quarter picosecond and the falling edges on three
quarters, off the fabric's whole picoseconds, and the closest approach is
0.25 ps.

Two bench additions of the grade (``fast/bench.patch``) check this in every
run, on the RTL and in gatesim:

* no edge of the forwarded ``servo_clk`` may fall in the time step of a
  fabric clock edge, and the run prints the closest approach (0.25 ps in all
  twelve runs); without the quarter-picosecond offset all twelve fail;
* every rising edge of ``servo_clk`` that follows another within one and a
  half periods must come one period of ``+word_period_ns`` later, within 1%,
  and some must (37,192 periods in the workload); with a model that ignores
  the argument all twelve runs fail. Sign-off's power check compares no
  period for a clock that starts inside the block, so this check is what
  ties the sign-off power to 909 ps.

Power at 1.1 GHz
~~~~~~~~~~~~~~~~

There is no power goal. Sign-off reads 50.32 mW in the workload at TT (1.3:
48.69 mW). The power split on the same layout (run r25):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.3 (r23)
     - Release 1.4 (r25)
   * - clock network
     - 2.433
     - 2.698
   * - registers
     - 6.487
     - 7.086
   * - combinational
     - 6.512
     - 7.229
   * - memories and macro (estimate)
     - 33.372
     - 33.401
   * - leakage of standard cells
     - 0.057
     - 0.075
   * - total (sign-off)
     - 48.861 (48.69)
     - 50.490 (50.32)

Logic power rose by 10.2%, as the clock did; the memories' fixed 1.5 mW
each does not scale. Standard-cell leakage at TT rose by 18 uW, with the
SLVT share at 17.1% of the cells (11.9% in 1.3).

Timing as built
~~~~~~~~~~~~~~~

Sign-off figures of run r25 beside those of release 1.3 (run r23).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - word period
     - 1,000 ps
     - 909 ps
   * - setup, func, SS
     - +38.7 ps
     - +46.3 ps
   * - hold, func, SS / FF
     - +33.5 / +11.3 ps
     - +34.5 / +10.7 ps
   * - hold, shift, SS / FF
     - +12.4 / +11.3 ps
     - +34.5 / +10.7 ps
   * - word-clock insertion, SS / FF
     - 257.6 / 168.8 ps
     - 242.3 / 157.3 ps
   * - word-clock skew, SS / FF
     - 25.1 / 19.9 ps
     - 33.3 / 24.9 ps
   * - word-clock port registers from the mean arrival, SS
     - 17.2 ps
     - 6.3 ps
   * - forwarded clocks after the mean, SS (final clock report)
     - 33.7 / 31.3 ps
     - 47.2 / 38.0 ps
   * - SRAM interface, worst setup SS / hold FF (estimate)
     - +135.9 / +94.7 ps
     - +109.2 / +52.5 ps
   * - static drop, VDD / VSS
     - 0.48% / 0.62%
     - 0.62% / 0.78%
   * - static drop at the ADC supply pins
     - 0.29%
     - 0.29%
   * - cells in synthesis / placed
     - 36,409 / 40,888
     - 36,533 / 40,881
   * - cell area
     - 5,984.1 um2
     - 6,002.8 um2
   * - utilization at global placement
     - 68.98%
     - 69.06%
   * - hold buffers, of them from the timing ECO stage
     - 1,126, 0
     - 1,131, 202
   * - SLVT share
     - 11.9%
     - 17.1%

The floorplan check centres the grade's utilization band on its own first
placement, 69.1 +/- 1.0%, and reports 1.3's 68.98% beside it.

Spare cells and a metal-only ECO (release 1.5)
-----------------------------------------------

Release 1.5 makes the 1.1 GHz block ready for fixes in metal alone, and makes
the first such fix. Revision A is the block of release 1.4 laid out again with
a pool of spare cells and a metal revision field in ID. Revision B is a
metal-only ECO on revision A's routed database: every cell keeps its master,
place and orientation, fill included, and only wires and vias on V1, M2, V2
and M3 change. Releases 1.0 to 1.4 are built and signed off as before.

.. list-table::
   :header-rows: 1

   * - Revision
     - Configuration
     - Build
     - Sources
   * - A
     - ``signoff/turda_dsc_spare.toml``
     - ``make VARIANT=spare`` in ``build/spare/``
     - 1.4's with ``spare/rtl.patch``
   * - B
     - ``signoff/turda_dsc_eco2.toml``
     - ``make VARIANT=spare ECO=eco2`` in ``build/eco2/``
     - A's with ``eco/eco2/*.patch``

Both include the locked limits of the 1.1 GHz grade (``turda_dsc_spare.limits.toml``),
and revision A reads the settings of 1.2, 1.3 and 1.4 before
``flow/variants/spare.tcl``.

Revision field
~~~~~~~~~~~~~~

Bits 7:0 of ID are the metal revision. The wrapper ``dsc_revision`` in the AHB
unit instantiates one kit tie cell per bit, as the clock-gate wrapper
instantiates its cell, so that synthesis keeps one cell per bit and repair
never buffers it (the ties and their nets are dont_touch in the layout). The
pool script places the eight ties beside the AHB unit's spare group, the
farthest 3.1 um from a spare tie-high. Revision A reads 0x0D5C_0100, as 1.0 to
1.4 do. A revision moves a bit by handing the bit's net to a spare tie of the
other value; revision B does so for bit 0 and reads 0x0D5C_0101.

Spare pool
~~~~~~~~~~

The pool is made after global placement and scan stitching, by
``flow/spare_pool.tcl``, which finds the rows, the memories, the row gap's bus
register region and each unit's registers by query. It stands outside the
function: no spare drives a functional net, every spare flop is outside the
scan chains, and sign-off's equivalence and RTL checks prove revision A
against its RTL with the spares in the netlist.

.. list-table::
   :header-rows: 1

   * - Groups
     - Where
   * - 24
     - a grid over the band above the memory rows (10 by 2) and the column
       above the ADC halo (2 by 2), at about 20 um pitch
   * - 2
     - in the row gap, 4 um either side of the lower row's bus registers
   * - 17
     - one at the register centroid of each unit, moved to the nearest row
       where the centroid falls on a memory

A group holds 18 cells, named ``spare_NN_ROLE``: an INVx1 and an INVx3, a
BUFx2 and a BUFx4, two NAND2, two NOR2, an AO21, two AO22, an AOI22, an OAI22
and an XOR2 (all LVT), two DFFHQNx1 (RVT), a tie-high and a tie-low. The
AO cells give a select in one non-inverting level. Every gate input is tied to
the group's tie-low, but the XOR's second input, which the tie-high drives so
that its pin is wired and keeps a way in. The flops have their data tied low
and their clock on the word clock's free branch, so the tree builder balances
them with the other sinks, and a fix that needs state finds a clocked flop
without a change to the tree. The pool holds no clock gate, since revision B
keeps the clock tree. Gates, ties and tie nets are dont_touch; the flops are
not, since a dont_touch flop stops the tree builder, and they are of the
highest threshold, which leakage recovery would give them anyway. The 774
spare cells take 91.5 um2 (0.5% of the core) and are counted apart: the
utilization band (68.9 +/- 1.0%, 1.4: 69.06%) is measured at global
placement, before them. The floorplan check counts the groups, checks each
group's cells, ties, clocks and dont_touch, and gives the largest Manhattan
distance from a site of the band or the column to a group's centre (21.0 um,
limit 22 um).

Metal-only ECO
~~~~~~~~~~~~~~

The ECO stage replaces the timing ECO stage, which adds buffers and does not
run on revision B. It runs in three sessions on revision A's final database:

1. ``flow/metal_eco.tcl`` reads the database and sources the fix
   (``eco/eco2/metal.tcl``), which finds the changed registers, the nets it
   reads and the nearest free spares by query and rewires spare pins from
   their tie nets. A net that lies on V1 to M3 alone is routed again whole,
   and so are the tie nets of every group the fix uses and the other nets of
   a logic cell whose pin changes net. A net with wire on a held layer keeps
   it and loses only its stubs to pins it lost, on V1 to M3, shape by shape
   while its pins and held shapes stay joined.
2. ``flow/metal_route.tcl`` reads the patched DEF into a scratch session,
   turns every other net into special wire, which the router leaves as it
   is, moves the new pins of an existing net to a branch net whose pin is a
   piece of that net's M2 or M3 wire, and routes the changed nets and the
   branches on M2 and M3.
3. ``flow/metal_splice.tcl`` adds the new wiring to the patched database, a
   branch's to its net, and reports the layers that changed by net. It stops
   when a VIA12 that changed has its M1 enclosure outside its pin, when a
   shape changed on a layer other than V1, M2, V2 and M3, and, after the
   router's rule check on the whole layout, on any rule but the splice's own
   dead wire ends and overlaps of a net with itself.

No cell is added, removed, moved or resized. Sign-off's frozen check holds
the base layers, ports, pins, pin order, outline and clock tree, and M1, V3
and M4 to M9. A pin that gains or loses a connection does so through a VIA12,
whose lower enclosure is drawn on M1; the check counts each such via as an M1
change, though its enclosure lies inside the pin's own M1 shape and the M1
mask keeps its shapes. That item stands open in ``signoff/pending`` as a
fault of the sign-off check. Two checks stand in for it: the mask comparison,
which merges each layer of revision A's and revision B's final GDS, XORs
them and fails on any difference outside V1, M2, V2 and M3
(``scripts/mask_compare.py``), and the ECO stage's enclosure and layer
checks.

The fix of revision B
~~~~~~~~~~~~~~~~~~~~~

Rule 1 must leave the offset run count as it is. A select on the rule-1 term
would sit at the end of the classifier's worst path, so the count is kept
beside it instead:

.. list-table::
   :header-rows: 1

   * - Signal
     - RTL
     - Spare cells
   * - ``kept_run``
     - the count of the last accepted window, loaded on ``accept``
     - four flops, each with an AOI22 or OAI22 as its load select
   * - ``kept_select``
     - ``win.code`` is 01 and ``win.index`` is not 0
     - two NAND2, two NOR2, an AO21 and inverters, from the window registers
   * - ``run_count``
     - ``kept_select ? kept_run : offset_run``, the count that the next
       window reads, and what ``offset_run`` holds between windows
     - four AO22, which take every load of ``offset_run`` but its scan path

``offset_run`` is still cleared by rule 1, and reloaded from ``kept_run`` in
the cycle after, so the rule-1 term gains no pin and no level. The RTL patch
(``eco/eco2/rtl.patch``) is written in this structure, so that equivalence
holds register for register. The fix has no reset of its own: the first
window after any reset is window 0, whose base is 0 whatever the kept count
holds. Its timing is in run r29 (``make eco_paths``): the rule-1 endpoints keep
+78.2 ps at SS (revision A: +79.1 ps), the kept count +425.5 ps.

Verification
------------

The testbench drives the block at its ports only. A reference model of the
interface specification predicts every AHB response, register, coefficient,
record, defect-map word and event, and the testbench compares each of them.
Each run is one plusarg of the testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - two full wedges with defects and offsets and the event stream 70%
       ready, with the throughput printed (2 samples per reader per cycle)
   * - ``regs``
     - reset values, every writable bit, unlisted offsets and sizes, the holes
       of the map, coefficients, STATUS and the CTRL write rules
   * - ``adapt``
     - coefficients at run start after a word reset, then their trajectory
       against the model
   * - ``classify``
     - windows, wedges, the offset run count, the 128-window limit, events,
       drops and every target tap bit
   * - ``records``
     - record reads at every offset around a wedge-end update, out of order,
       in INCR4 bursts and cut by word resets
   * - ``wreset``
     - word resets of 1, 2 and 5 ns at every half fabric cycle of a
       coefficient write, each followed at once by another access, and a
       reset in a run
   * - ``handshake``
     - a second word reset of 1, 2 or 5 ns, 0.5 to 95.5 ns after a first one
       in 1 ns steps, with coefficient writes back to back from the first
       fabric cycle after the first reset, then word-state accesses back to
       back
   * - ``hreset``
     - ``hresetn`` alone in mid-traffic, with a transfer presented as
       ``ahb_hreadyout`` rises
   * - ``disable``
     - the macro disabled in mid-traffic, its configuration pins static
       while disabled, then a new scan
   * - ``update_reset``
     - word reset and macro disable during a wedge-end update
   * - ``clear``
     - clear, reads during a clear, clear against run and a clear cut by a
       word reset
   * - ``classify_adjacent`` (release 1.1)
     - windows of defects mostly on the adjacent track, with S_MA at T_CROSS
       and one below it and S_AA at T_MAIN and one below it, between offset,
       main-track defect, negative-correlation and clean windows

The second reset of ``handshake`` lands on every phase of the first one's
reset handshake (notice raised, answered, dropped, answer dropped, the seven
settling cycles) and of the accesses that follow it. Each write of a step goes
to a coefficient of its own, so a write that ends with ERROR but still reaches
its accumulator shows in the read-back. A write in flight when the second reset
arrives may end with OKAY only within four ``hclk`` cycles of the reset, and is
then cleared by it.

The testbench's AHB master drives noise on ``ahb_haddr``, ``ahb_hwrite`` and
``ahb_hsize`` in IDLE cycles and on ``ahb_hwdata`` outside the data phase of a
write, as AHB-Lite allows, so that the slave is seen to ignore them.

The release 1.1 bench is the 1.0 bench with the patch of the ECO. Its
``classify_adjacent`` run expects every code, event word, statistics count and
defect-map entry from the rules alone, not from the reference model, and fails
unless the model has seen at least one window with S_MM < T_MAIN <= S_AA and
S_MA >= T_CROSS and one with S_MA = T_CROSS - 1. On the 1.0 RTL it fails at
the first window that the two rules code differently. No other run tells the
two rules apart reliably. ``workload`` draws its defects with several calls to
the random picker in one argument list, whose order of evaluation differs
between simulators, so the same seed gives 62 media-defect windows in one
simulator and 47 in the other, and only the first sees a window that the two
rules code differently.

Clock-gate rules
~~~~~~~~~~~~~~~~

Three rules of the clock gates change nothing at the ports, only the power or
what the reset reaches. Watchers bound into every clock-gate cell and every
SRAM check them:

* The ``wclk_free``, ``wclk_run`` and ``wclk_lms`` gates pass every
  word-clock edge while ``wresetn`` is low.
* The ``wclk_run`` and ``wclk_lms`` gates pass no edge in the 24 word cycles
  after STATUS.RUNNING has read 0 at the end of a run, with no coefficient
  written then.
* An SRAM's clock rises only while its chip enable is high.
* In release 1.1, the event FIFO's read pointer stays below 7 whenever the
  word reset is released. Synthesis warns that the read of its seven entries
  can pass the last one (Tools, section Warnings).

The sign-off testbench may not reach inside the block, so the watchers run in
a second bench of the same testbench, listed as an extra bench in the sign-off
configuration. It adds ``+gates`` to the runs ``adapt``, ``wreset`` and
``disable``, and in release 1.1 also to ``classify_adjacent``, where the read
pointer wraps twice, and then also requires every watcher to be bound. It runs on the
RTL only, because the gate-level simulation flattens the clock-gate cells. The
sign-off mutant check counts this bench, but not at a release.

Release 1.3 adds rules for its 19 register gates, which a watcher of their own
(``tb/dsc_power_gate_watch.sv`` in the bench patch) checks in every ``+gates``
run. The gate table of section Register clock gates names the gates and their
reset rule.

* Every register gate passes every word-clock edge while ``scan_en`` is high.
* Outside shift mode a register gate passes an edge only where its enable,
  latched while the clock was low, was high.
* A gate marked open in the word reset passes every edge of it. A gate marked
  closed passes none from the second edge of the reset on. The first edge may
  pass, exactly where the 1.1 multiplexer loaded, because the enable is the
  load condition alone.
* The eleven gates of the statistics, defect-map and classifier units pass no
  edge in the 24 word cycles after STATUS.RUNNING has read 0 at the end of a
  run, the window of the ``wclk_run`` rule. Every enable of those units comes
  from the run, its windows, wedge ends and record reads, which have all
  drained by then. Each ``+gates`` run must judge at least one edge under this
  rule.

The edges that a reset can reach in either order (the third edge after
``wresetn`` rises, and an edge in the time step in which the reset cause
changes) are left unjudged. A ``+gates`` run of 1.3 fails unless a watcher is
bound into each of the 19 gates and the table's 13 closed and 6 open gates
match. The run ``held_record`` (with ``+gates``) ends with a ``scan_en`` step
so that the shift rule is exercised.

Two cases of the 1.3 bench patch run inside the design's own runs, because
design.json already holds the twelve runs that sign-off allows:

* ``records`` with ``+held_record``: 24 times in mid-traffic, with events
  waiting at the port, a whole record is read, ``wresetn`` is pulsed for 1 to
  3 ns, and another word of that record is read during or just after the
  pulse. A read that ends OKAY must return the held word, a read that ends
  more than four fabric cycles after the reset must end with ERROR, and
  ``evt_valid`` must stay low and ``evt_data`` unchanged until three word-clock
  edges after the reset ends.
* ``adapt`` with ``+settings_copy``: the run is stopped in mid-window with MU
  written right behind RUN = 0, and every coefficient must match the run's
  own trajectory at a single cycle, so a settings copy that follows the
  registers while stopped is seen.

Both pass on the 1.1 sources as on 1.3. ``held_record`` fails on a copy of
1.1 whose holding register or event output register loads zero in reset.

Hand-made mutants of the 19 enables (stuck at 1, stuck at 0, the reset term
added or removed, 57 in all) are each killed by the 1.3 bench: 35 by the
design's own twelve runs, the rest by the watcher runs. Stuck at 1, the
enables of ``u_cg_dmap_codes``, ``u_cg_dmap_state`` and ``u_cg_class_count``
change no port, because each register keeps its own load condition behind the
gate, and only the quiet-window rule above sees them.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic. Before
the noise on the idle bus and the gate watchers were added, the draw left
seven survivors. The noise catches a changed case match in the write decode of
ADC_CTRL.EN, which then took ``ahb_hwdata`` in every idle cycle after a write
to ADC_CTRL. The gate watchers catch a ``wclk_lms`` gate left open between
runs, an SRAM gate whose test enable is stuck high, and a ``wclk_run`` gate
that is closed in the word reset and open between runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - Testbench alone
     - With the gate bench
   * - all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
     - 30 of 30 (100%)
   * - control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
     - 17 of 20 (85%)

In the control draw three further mutants are proved to change no output.
The three survivors change no output either, whatever the inputs and the
phase of the two clocks, but the proof does not finish in its time:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test reaches it
   * - the word side of the access handshake takes a request without having
       seen it low since its reset (``u_access.req_armed`` stuck at 1)
     - The fabric lowers its request no later than it answers the reset
       notice, and raises none until seven ``hclk`` cycles after the answer
       has fallen. Request and answer pass equal two-flop synchronizers, and
       the word side becomes ready only the cycle after it sees the answer, so
       it always sees the request low first. The flag is a second guard.
   * - the word side becomes ready on an answer left high from an earlier
       reset notice (``u_access.notice_armed`` ignored in ``word_ready``)
     - That answer makes the word side ready only until it raises its notice
       again, about three word cycles after the answer falls, while the
       fabric keeps its reset view for seven ``hclk`` cycles after the answer
       falls and raises no request in that time.
   * - the classifier's open-wedge flag is not reset (``u_class.wedge_open``)
     - The word reset lasts at least three word-clock edges. The run flags
       that hold the flag are reset at the first edge, and the flag clears at
       the second.

The draw on the 1.3 sources (runs r22 and the release run) catches 29 of 30
and 17 of 20 with the gate bench, and 90% and 80% with the design's own
bench alone. Three of its four survivors are those above under other numbers
(``req_armed`` twice, ``notice_armed``). The fourth is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test reaches it
   * - the select of the holding register's quarter 3 stuck at 1, so that
       quarter loads at every edge that delivers any quarter
       (``u_access.hold_data``, behind ``u_cg_access_hold``)
     - A refill delivers quarters 0 to 3 on consecutive cycles under one
       grant and sets the tag only when quarter 3 has arrived, and a refill
       cut by a word reset leaves the tag invalid. Quarter 3 is therefore
       rewritten with its own data before any read can use it. A rule in the
       ``+gates`` bench that a quarter changes only at the edge that delivers
       it killed the mutant, but sign-off's mutant check runs that bench on a
       flattened design, where the rule has nothing to bind to and its
       required count failed with no mutant on, so it was not kept.
