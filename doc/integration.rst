Turda-DSC integration notes
===========================

Turda-DSC is delivered as one hard block, ``turda_dsc``, with an outline of
229.824 x 153.090 um. It contains the ADC macro and the sixteen memories, so
the SoC sees the macro's analog pins at the block's own outline. The block
runs on the word clock that the macro generates and on the SoC's fabric
clock, and it is powered from an M8 and M9 mesh that is also its supply pins.
Figures below come from run r09, the routed layout of commit 085a34d and its
sign-off. Figures that rest on the memory's typical-only view are marked as
estimates.

Placement in the SoC
--------------------

The ADC macro sits in the block's lower-left corner, at (0, 0) to (30, 48) um,
and abuts the left and bottom edges. Its reader inputs face out of the left
edge and its reference out of the bottom edge. They are not routed inside the
block, so the block is placed with its lower-left corner towards the analog
front end, and the SoC brings the analog routing to these pins at the
outline.

.. list-table::
   :header-rows: 1

   * - ADC pin
     - Edge
     - Layer
     - Position on the edge (um)
   * - ``rda_p``
     - left
     - M4
     - y 9.936 to 10.056
   * - ``rda_n``
     - left
     - M4
     - y 10.944 to 11.064
   * - ``rdb_p``
     - left
     - M4
     - y 29.952 to 30.072
   * - ``rdb_n``
     - left
     - M4
     - y 30.960 to 31.080
   * - ``vref``
     - bottom
     - M5
     - x 14.928 to 15.048

These pins are not ports of the netlist and have no timing model, and the
SoC's analog nets join them in layout only. The abstract carries them as
analog pins, so that the SoC's analog routing has a target.

Keep-outs
~~~~~~~~~

No SoC signal may cross the block on M1 to M7, and the abstract obstructs
those layers over the whole outline. The ADC macro's own rule, that no M7
signal crosses it, is covered by that keep-out, and inside the block it is
held by an M7 routing blockage over the macro. M8 and M9 over the block carry
its supply mesh.

Pins
----

Signal pins lie on the outline, on M4 along the left edge and on M5 along the
top and bottom edges. The pin plan of the flow settings gives each group a
region of its edge, and the pin placer sets each pin inside it. The table
gives the regions and the span that the pins of run r09 take. The abstract of
a hand-off is the reference for exact positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Region (um)
     - Pins of r09 (um)
   * - left, above the macro
     - M4
     - ``servo_wedge_start``, ``servo_wedge_num[8:0]``,
       ``servo_sector_sync``, ``servo_read_gate``, ``servo_clk``
     - y 54.0 to 112.9
     - y 89.8 to 112.8
   * - left
     - M4
     - ``wresetn``
     - y 112.9 to 117.8
     - y 112.9
   * - top, left part
     - M5
     - ``hclk``, ``hresetn``, ``ahb_*`` (92 pins)
     - x 1.0 to 40.0
     - x 1.1 to 39.9
   * - top
     - M5
     - ``evt_clk``, ``evt_data[31:0]``, ``evt_valid``, ``evt_ready``
     - x 40.0 to 56.8
     - x 46.9 to 56.7
   * - bottom, right of the macro
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_in[7:0]``, ``scan_en``,
       ``scan_out[7:0]``
     - x 36.0 to 76.0
     - x 36.0 to 36.9 and 75.2 to 75.9

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load, in both modes.

Supply
------

``VDD`` and ``VSS`` are pins on the block's M8 and M9 mesh, whose stripes are
1.6 um wide, horizontal on M8 and vertical on M9, with VDD and VSS alternating
at a pitch of 21.6 um for each pair. The SoC joins its own grid to these
stripes and brings no supply to the block in any other way. Inside the
block, M7, M6 and M5 straps take the supply down to the cell rails, the
memories' M4 stripes and the ADC's M6 pins.

The static drop limits of the requirements hold from the SoC's supply, so the
block's share adds to the SoC's own. The block's share, measured from its
mesh pins, is below.

.. list-table::
   :header-rows: 1

   * - Where
     - Limit
     - Block's share (r09)
     - Left for the SoC at the block's mesh pins
   * - any rail of the block
     - 2% (14 mV at 0.7 V)
     - 0.54% (3.75 mV on VSS, 2.83 mV on VDD)
     - 1.46% (10.2 mV)
   * - ADC supply pins
     - 1% (7 mV)
     - 0.29% (2.02 mV on VDD, 1.87 mV on VSS)
     - 0.71% (5.0 mV)

The block's share comes from the sign-off drop analysis and the project's
drop check at the ADC pins, with ideal supplies at the M9 pin shapes. That
analysis carries each memory at 1.5 mW on top of its view's clock energy and
leakage, so the share is an estimate. The block draws 51.5 mW in the
sustained workload at TT. The memories take about 1.65 mW each (an estimate,
from the memory's typical view) and the ADC macro 10 mA. The SoC should hold
the mesh pins near the lower-left corner within the smaller of its two
allowances, since the ADC is fed from there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation and use at the SoC
   * - ``wclk``
     - none, generated by the ADC macro
     - 1.0 ns
     - runs only while ADC_CTRL.EN is set and starts within 64 of its cycles
       after that
   * - ``servo_clk``
     - out, left edge
     - 1.0 ns
     - ``wclk`` forwarded to the servo controller, which times the servo
       inputs against it
   * - ``evt_clk``
     - out, top edge
     - 1.0 ns
     - ``wclk`` forwarded to the event consumer, which samples ``evt_data``
       and ``evt_valid`` and launches ``evt_ready`` on it
   * - ``hclk``
     - in, top edge
     - 2.5 ns
     - AHB fabric clock, asynchronous to ``wclk``
   * - ``scan_clk``
     - in, bottom edge
     - 10 ns
     - shift clock, drives both trees through the test muxes while
       ``test_mode`` is high

``servo_clk`` and ``evt_clk`` are copies of one clock and stop whenever the
macro is disabled. The SoC must treat ``hclk`` and the forwarded clocks as
asynchronous to each other. In shift mode both forwarded ports carry
``scan_clk``.

Each forwarded clock is driven from a tap of the word-clock tree near its
port, through one delay cell. The table gives how far each leaves the block
after the mean clock arrival at the word-clock registers, in the final timing
of r09. The lag derived for the interfaces is 18 ps at SS, and the design
specification, section Forwarded clocks as built, gives why the tree missed
it.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``servo_clk`` (ps)
     - ``evt_clk`` (ps)
   * - SS
     - 37.8
     - 39.0
   * - FF
     - 20.7
     - 22.3

The AHB budgets count from the mean arrival of ``hclk`` at the block's
registers. In the clock report of the final timing of r09 that is 156.8 ps
after the ``hclk`` pin at SS, 121.7 ps at TT and 103.1 ps at FF, with 5.5 ps
of skew at SS. The Liberty models include this latency in their arcs.

Port budgets
~~~~~~~~~~~~

The table gives what each interface asks of the SoC at the block's pins, and
the margin that the block leaves against the interface budget of the
requirements. The figures are read from the SS and FF timing models of run r09
(``turda_dsc_ss.lib`` and ``turda_dsc_ff.lib`` of the hand-off). Their arcs
count from the clock pins and include the clock latency inside the block and
the 5% derates, so the SoC must not derate the block's cell again. They leave
out the clock uncertainty, which belongs to the SoC. The figures were read as
follows:

* Setup and hold requirements are the constraint values at a port transition
  of 20 ps, the largest over the interface's pins and over rising and falling
  data. A negative hold requirement allows the data to change that long
  before the clock edge.
* Clock-to-output times are the late and early delays at a load of 10 fF,
  the latest and the earliest over the pins and both edges. The early times
  are the timing groups with ``sdf_cond : "1'b1"``.
* The ``hclk`` arcs are also indexed by the clock transition. They are read
  at the index nearest the slew at the ``hclk`` pin in the final timing,
  which is 20 ps at SS and 10 ps at FF, since the ``BUFx4_ASAP7_75t_R``
  driver gives that pin 19.2 ps and 9.8 ps. The servo and event arcs count
  from the forwarded clocks and have one index only.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block
     - Setup requirement or late clock to output, SS (ps)
     - Hold requirement or early clock to output, SS / FF (ps)
     - Setup margin, SS (ps)
     - Hold margin, SS / FF (ps)
   * - servo inputs (``servo_wedge_start``, ``servo_wedge_num[8:0]``,
       ``servo_sector_sync``, ``servo_read_gate``)
     - ``servo_clk``
     - input delay 450 ps
     - 235.5
     - -156.3 / -69.1
     - +284.5
     - +148.3 / +61.1
   * - event stream, ready (``evt_ready``)
     - ``evt_clk``
     - input delay 500 ps
     - 436.7
     - -150.2 / -79.0
     - +33.3
     - +142.2 / +71.0
   * - event stream, data (``evt_data[31:0]``, ``evt_valid``)
     - ``evt_clk``
     - output delay 500 ps
     - 319.9
     - 91.3 / 46.2
     - +150.1
     - +83.3 / +38.2
   * - AHB inputs (``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``)
     - ``hclk``
     - input delay 1.1 ns
     - 471.4
     - 64.2 / 54.7
     - +716.5
     - +57.7 / +24.0
   * - AHB outputs (``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``)
     - ``hclk``
     - output delay 1.1 ns
     - 624.7
     - 334.8 / 185.9
     - +845.2
     - +174.7 / +77.4
   * - ``hresetn``
     - ``hclk``
     - none, asynchronous
     - 1.8
     - no hold check
     - +868.3
     - none

The margins follow from the budgets, with S the setup requirement, H the hold
requirement, C the late and E the early clock-to-output time, the
uncertainties of the constraints (30 ps setup on the forwarded clocks, 60 ps
setup on ``hclk``, 8 ps hold on both) and a minimum delay of 0 outside the
block for every port:

* A servo input that arrives 450 ps after ``servo_clk`` meets setup when
  ``450 + S + 30 <= 1000``, so the setup margin is ``1000 - 30 - 450 - S``.
  With a minimum delay of 0 it can change right at the edge, where it must
  stay until ``H + 8``, so the hold margin is ``0 - H - 8``.
* ``evt_ready`` is taken the same way with its 500 ps budget, so its margins
  are ``1000 - 30 - 500 - S`` and ``0 - H - 8``.
* The event consumer needs the data 500 ps before its next ``evt_clk`` edge,
  so the setup margin of the event outputs is ``1000 - 30 - 500 - C``. The
  data must stay until 8 ps after the edge, so the hold margin is
  ``E - 0 - 8``.
* The AHB budgets count from the register nearest the mean ``hclk`` arrival
  at the block's registers, which is L after the pin, so an AHB input
  arrives at ``L + 1100`` and the setup margin is ``2500 - 60 - 1100 - L - S``.
  With its minimum delay it may change at L, so the hold margin is
  ``L - H - 8``.
* The SoC captures an AHB output at ``L + 2500`` and needs it 1100 ps before
  that, so the setup margin is ``2500 - 60 - 1100 + L - C``. It must hold
  past ``L + 8``, so the hold margin is ``E - L - 8``.
* The release of ``hresetn`` is asynchronous, and the constraints bound its
  path to the first synchronizer stage at 1000 ps without clock latency.
  The model's setup counts from the ``hclk`` pin, so that path and the
  recovery time take ``L + S`` and the margin is ``1000 - L - S``.

L is the latency from the ``hclk`` pin to that register, taken from a timing
session on the final layout of r09 at the clock transition of the tables and
without the driver's delay. The late value (152.1 ps at SS, 100.5 ps at FF) is
used for the input setup and the output hold, and the early value (129.9 ps at
SS, 86.7 ps at FF) for the input hold, the output setup and ``hresetn``.

The same session, with every input at a transition of 20 ps and the ``hclk``
slew at the index of the tables, gives slacks within 0.3 ps of every margin
above. The worst event output, for example, is
``evt_valid`` from the word reset synchronizer, and the SS setup report of the
final timing gives it 150.1 ps of slack, as the table does.

The final timing also credits the clock path that an AHB output register
shares with the register that the budgets count from, which the models cannot
carry, so it leaves the AHB outputs a little more: 857.2 ps of setup margin at
SS and 186.7 ps and 85.1 ps of hold margin at SS and FF.

The sign-off timing of r09 uses its own extraction and the port driver, and
its slacks differ from the table by up to 9 ps. The smallest of them is the
AHB input hold at FF, 18.2 ps against 24.0 ps in the table.

``ahb_htrans[0]`` and ``ahb_hwdata[31]`` drive no logic in the netlist, so
the models give them no arc. ``wresetn``, like ``hresetn``, is asynchronous
and passes a reset synchronizer, and the models give it no arc.

Resets
------

``hresetn`` and ``wresetn`` are asynchronous and active low. Each domain
enters reset at once and leaves it three of its own clock edges after the
pin rises. The word domain is also held in reset while the ADC macro is
disabled (ADC_CTRL.EN = 0), except in test mode.

After ``hresetn`` rises, ``ahb_hreadyout`` stays low for three ``hclk``
cycles, and the interconnect must hold ``ahb_hready`` low with it. The first
transfer can start in the cycle after ``ahb_hreadyout`` rises. After a word
reset, STATUS.WRESET reads 1 until 24 to 56 ns after the word domain leaves
reset, and a read of word-clock state (coefficients, EVT_DROP, records and
maps) or a coefficient write ends with ERROR while it does. The first such
access can start once WRESET reads 0.

A reset of one domain alone leaves the other running. ``hresetn`` alone
returns every fabric register to its reset value, which clears ADC_CTRL.EN,
so the macro stops and the word domain enters reset too. ``wresetn`` alone
resets the scanner, the event FIFO, the coefficients and EVT_DROP, drops
``evt_valid`` at once, and ends an AHB access in flight with ERROR. The
memories keep their contents in both cases. The outcome of each reset, and of
a reset in the middle of a wedge update or a clear, is specified in the
interface specification, section Resets.

Test
----

``test_mode`` is static: it is held high for a whole test session and low in
operation, and both modes are timed with it as a constant. With it high,
``scan_clk`` drives both clock trees through the test muxes at the block's
corner, the ADC macro is disabled and its configuration pins are held at
zero. ``scan_en`` high selects shift and opens every clock gate. After a
test session the flip-flops hold the last shifted pattern, so ``hresetn`` and
``wresetn`` are both applied before operation, as at power-up.

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. In run r09 six
chains hold 740 flip-flops and two hold 739, 5,918 in all, and each chain
has one lockup latch where it passes from the word-clock tree to the
fabric-clock tree. Falling-edge flip-flops stand at the head of their chains.
The six flip-flops of the two reset synchronizers are the only ones outside
the chains. The chain order of a layout is listed in ``scan_chains.txt``
beside its final database (``build/pnr``), and the scan-shift simulation runs
the final netlist through every chain.

Hand-off views
--------------

``make handoff`` writes the views of releases 1.0.1 to 1.5.1 from their
final databases into ``build/NAME/handoff/`` (``eco3``, ``eco1_eco3``,
``compact_eco3``, ``low_power_eco3``, ``fast_eco3``, ``spare_eco3`` and
``eco2_eco3``), and ``make check_handoff`` runs their QA test: every
netlist port is a LEF pin on its planned edge and layer, the supply pins lie
on M8 and M9 only, the obstructions cover the outline on M1 to M7, each
Liberty model loads at its own corner with every port timed against its
clock, and each SDC loads alone and creates the project's clocks. ``make
signoff`` runs the QA test on the views of every release it builds. The
models' output tables start at a load of 2 fF, above the wire of each
output pin's own net.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``turda_dsc.gds``
     - merged layout of the routed block, with the standard cells from the
       kit's GDS
   * - ``turda_dsc.lef``
     - abstract: outline, signal pins, the ADC's analog pins, ``VDD`` and
       ``VSS`` on the M8 and M9 mesh only, obstructions on M1 to M7
   * - ``turda_dsc_ss.lib``, ``turda_dsc_tt.lib``, ``turda_dsc_ff.lib``
     - timing models of the functional mode at SS, TT and FF, each written in
       a session of its own corner, with the forwarded-clock and scan-port
       arcs added from the layout's own timing
   * - ``turda_dsc.v``
     - netlist without the physical cells (taps, end caps, fill)
   * - ``turda_dsc_physical.v``
     - netlist with the physical cells and the supply connections
   * - ``turda_dsc_ss.spef``, ``turda_dsc_tt.spef``, ``turda_dsc_ff.spef``
     - parasitics, one file per corner
   * - ``turda_dsc_func.sdc``, ``turda_dsc_shift.sdc``
     - stand-alone constraints of each mode, with no sourced file and the
       driving cell named without its library

What the views leave out:

* The memory has a typical view only. Timing through the memories at SS and
  FF uses that view with 10% of derate each way, and the memory power is
  taken from it, so both are estimates. No port path passes a memory, so the
  port arcs of the models do not depend on it.
* The kit has no layout for the memory or the ADC macro. Both stay empty
  cells in the GDS, under their own names (``fakeram_256x64``,
  ``turda_adc``), and must be replaced by their layouts when the SoC's GDS
  is merged.
* The ADC macro's views are the project's own LEF and Liberty, written from
  the figures of the requirements (data valid 40 to 160 ps after its clock
  pin, 2 fF configuration inputs, 10 mA from the core supply).
* The kit has no antenna rules, so neither the router nor sign-off checked
  antennas, and the abstract carries no antenna figures.
* The flow has no LVS step of its own. LVS was run by the sign-off command on
  the merged GDS. The kit has no LVS deck, so that check traces the GDS's
  metal and vias to the cells' pins and extracts no device, and it compares
  the memory and the ADC at their pins.
* The kit has one set of extraction rules, so the three SPEF files hold the
  same extraction, and only the cell delays differ between the models.
* The models carry no power figures and no arcs for ``wresetn``,
  ``test_mode`` and ``scan_en``.

Release 1.1
-----------

Release 1.1 changes classifier rule 1 (interface specification, section
Classifier) by a functional ECO on the routed layout of release 1.0. Nothing
changes at the block's boundary: the outline, the pins and their shapes, the
LEF abstract, the supply mesh, the clock tree and the scan chains are those
of 1.0, and the SoC's floorplan and routing stay as they are. The SoC takes
new timing models, netlists, SPEF and GDS, since the patch adds and removes
cells inside the classifier. No port path passes the patch, but the port
arcs of the 1.1 models lie up to 5.8 ps from those of 1.0 (run r12). The
patch reads a branch of the word-reset tree that also gates the event
outputs, and its loads make ``evt_valid`` up to 5.8 ps later at SS. New
wires of the patch pass close to some AHB output nets, and their coupling
makes ``ahb_hrdata[27]`` up to 5.5 ps later at SS. The margins of the port
budgets below therefore shrink by at most 5.8 ps in 1.1. The input setup
and hold requirements move by less than 1 ps, so the smallest margin, the AHB
input hold at FF, stays as it is. The
software sequence and the register map do not change. Windows whose error energy falls mainly on the adjacent track
are now reported as media defects, where 1.0 coded them 10 or 00.

Release 1.2
-----------

Release 1.2 is a compact derivative of release 1.1 for a smaller slot: the
same function, netlist source and registers, laid out anew in an outline of
201.204 x 134.190 um (27,000 um2, 1.50 wide), against 229.824 x 153.090 um
in 1.0 and 1.1. The specification's section Compact derivative gives the
floorplan; the figures here come from runs r15 and r16 and the hand-off
views of ``make handoff`` (``build/compact/handoff/``, the same files as for
1.1). The release run r17 rebuilt the same layout and models byte for
byte.

What changes for the SoC against 1.1:

* Outline and abstract: the new outline and LEF. The SoC's slot, keep-outs
  and routing over the block follow the new abstract. The obstructions still
  cover the outline on M1 to M7, and no SoC signal may cross the block there.
* ADC macro and its analog pins: unchanged, at (0, 0) to (30, 48) um in the
  block's lower-left corner, with its halo, so the SoC's analog nets reach the
  same corner.
* Pins: every signal pin moves, and the scan ports move from the bottom edge
  to the right edge. Servo inputs and ``servo_clk`` lie on M4 along the left
  edge at y = 63.9 to 101.5 um, ``wresetn`` at y = 105.4 um; the AHB-Lite
  ports with ``hclk`` and ``hresetn`` on M5 along the top edge at x = 110.0
  to 169.5 um (``hclk`` at 130.0 um), the event ports with ``evt_clk`` on M5
  along the top edge at x = 182.3 to 197.5 um; ``scan_*`` and ``test_mode``
  on M4 along the right edge at y = 90.3 to 130.2 um, above the SRAM rows
  (pin centres; the LEF gives each shape).
* Supply: the same M8 and M9 mesh, stripes and pitches, over the smaller
  outline, so fewer stripes. The block's own drop rises, and the SoC's
  allowance shrinks:

  .. list-table::
     :header-rows: 1

     * - Where
       - Limit
       - Block's share (r16)
       - Left for the SoC at the block's mesh pins
     * - any rail of the block
       - 2% (14 mV at 0.7 V)
       - 0.62% (4.33 mV on VSS, 3.61 mV on VDD)
       - 1.38% (9.7 mV)
     * - ADC supply pins
       - 1% (7 mV)
       - 0.29% (2.03 mV on VDD, 1.88 mV on VSS)
       - 0.71% (5.0 mV)

  The block draws 51.2 mW in the sustained workload at TT (51.5 mW in 1.1),
  memories and ADC included (estimate).
* Clocks: the same structure and port clocks. The word-clock tree takes
  249.7 ps at SS and 162.9 ps at FF to its latest sink (255.6 and 165.6 ps
  in 1.1); the forwarded clocks leave 35.9 ps (``servo_clk``) and 43.1 ps
  (``evt_clk``) after the registers' mean at SS.
* Timing models: new models, netlists, SPEF and GDS. The locked port budgets
  of the requirements are unchanged and sign-off meets them at every corner,
  so an SoC that keeps those budgets at the pins needs no change of its
  constraints. The arcs of the models move with the new placement; the
  table gives the worst arc of each kind in each release at SS, from
  ``make VARIANT=compact compare_models`` (ps; a setup or hold figure is
  what the block asks of the SoC, a delay is clock to output).

  .. list-table::
     :header-rows: 1

     * - Ports, arc
       - 1.1, SS
       - 1.2, SS
       - 1.1, FF
       - 1.2, FF
     * - AHB outputs, delay from ``hclk``
       - 778.2
       - 553.1
       - 377.0
       - 260.9
     * - AHB inputs, setup to ``hclk``
       - 508.7
       - 543.5
       - 248.4
       - 264.9
     * - AHB inputs, hold to ``hclk``
       - 80.6
       - -57.0
       - 66.1
       - -7.2
     * - event outputs, delay from ``evt_clk``
       - 362.6
       - 341.2
       - 156.6
       - 144.0
     * - ``evt_ready``, setup to ``evt_clk``
       - 481.8
       - 378.2
       - 269.4
       - 220.8
     * - servo inputs, setup to ``servo_clk``
       - 269.8
       - 426.3
       - 134.1
       - 212.9
     * - servo inputs, hold to ``servo_clk``
       - -151.3
       - -138.6
       - -64.5
       - -72.6
     * - ``hresetn``, setup to ``hclk``
       - 39.5
       - 188.4
       - 0.5
       - 83.3

  At SS the worst servo setup requirement moves from 269.8 to 426.3 ps, and
  one arc by +167.5 ps (``servo_read_gate``); the worst AHB setup requirement
  moves by +34.8 ps, one arc by +189.5 ps (``ahb_haddr[14]``). The AHB
  outputs come up to 225 ps earlier, and the AHB inputs ask no hold. A servo input that arrives by its locked
  budget of 0.45 ns after ``servo_clk`` still meets setup, as sign-off
  shows. The cause of each move was not traced.
* Unchanged: the function, the register map, the software sequence, the
  scan chains' count and order of ports, the modes and their constraints.

Release 1.3
-----------

Release 1.3 is a low-power derivative of release 1.2: the same function,
cycle for cycle at every port, the same outline, pins, keep-outs, supply
mesh and port clocks, with register clock gates inside. The specification's
section Low-power derivative gives the gates and the power split. The
figures here come from runs r19 and r20 and the hand-off views of ``make
handoff`` (``build/low_power/handoff/``, the same files as for 1.1 and 1.2).
The release run r23 rebuilt the same layout and gave the same model arcs.

What changes for the SoC against 1.2:

* Power: the block draws 48.7 mW in the sustained workload at TT (51.2 mW in
  1.2), memories and ADC included (estimate), within the goal of 49.5 mW.
* Nothing at the boundary: the outline, the LEF's pins and obstructions, the
  ADC's corner and halo, the supply mesh, the modes and their constraints,
  the register map, the software sequence and the scan ports are those of
  1.2. The drop allowances stay as given for 1.2: the block's own drop is
  0.62% (VSS) and 0.48% (VDD), and 0.29% at the ADC supply pins.
* Clocks: the same structure and port clocks. The word-clock tree takes
  257.6 ps at SS and 168.8 ps at FF to its latest sink; the forwarded clocks
  leave 33.7 ps (``servo_clk``) and 31.3 ps (``evt_clk``) after the
  registers' mean at SS.
* Timing models: new models, netlists, SPEF and GDS, since the netlist and the
  placement are new. The locked port budgets are unchanged and sign-off meets
  them at every corner. The table gives the worst arc of each kind at SS and
  FF against 1.2, from ``make VARIANT=low_power compare_models`` (ps; a setup
  or hold figure is what the block asks of the SoC, a delay is clock to
  output).

  .. list-table::
     :header-rows: 1

     * - Ports, arc
       - 1.2, SS
       - 1.3, SS
       - 1.2, FF
       - 1.3, FF
     * - AHB outputs, delay from ``hclk``
       - 553.1
       - 528.2
       - 260.9
       - 247.8
     * - AHB inputs, setup to ``hclk``
       - 543.5
       - 521.4
       - 264.9
       - 265.8
     * - AHB inputs, hold to ``hclk``
       - -57.0
       - 12.9
       - -7.2
       - 25.1
     * - event outputs, delay from ``evt_clk``
       - 341.2
       - 329.3
       - 144.0
       - 140.1
     * - ``evt_ready``, setup to ``evt_clk``
       - 378.2
       - 405.0
       - 220.8
       - 217.3
     * - servo inputs, setup to ``servo_clk``
       - 426.3
       - 366.1
       - 212.9
       - 181.1
     * - servo inputs, hold to ``servo_clk``
       - -138.6
       - -129.2
       - -72.6
       - -73.6
     * - ``hresetn``, setup to ``hclk``
       - 188.4
       - 124.7
       - 83.3
       - 57.9

  The AHB inputs ask hold again (12.9 ps at SS, 25.1 ps at FF), as in 1.1
  (80.6 and 66.1 ps). In 1.2 the timing ECO stage's 1,034 shift-mode hold
  buffers sat on those inputs, and 1.3 needs none. ``evt_ready``, which
  now also reaches the enables of the event FIFO's gates, asks 26.8 ps more
  setup at SS. The other arcs move with the new netlist and placement, and
  the cause of each move was not traced.

Release 1.4
-----------

Release 1.4 is the speed grade of release 1.3 for a drive whose ADC runs at
2.2 GS/s per reader: the word clock runs at 1.1 GHz (909 ps), with the same
function cycle for cycle, the same outline, pins, keep-outs, supply mesh and
port clocks. The specification's section Speed grade gives its clocks,
pipeline and power. The figures here come from runs r24 and r25 and the
hand-off views of ``make handoff`` (``build/fast/handoff/``, the same files as
for 1.1 to 1.3).

What the SoC must give at 909 ps:

* The ADC macro at 2.2 GS/s per reader: its ``clk`` at 909 ps, two samples
  per reader per cycle as before. The block captures the samples on the
  falling edge with +411.4 ps of setup at SS.
* Servo inputs within 450 ps of the rising edge of ``servo_clk`` at the
  port (the requirements' budget); the block asks 325.4 ps of setup at SS,
  so it would take them up to 583.6 ps after the edge.
* ``evt_ready`` within 500 ps of the rising edge of ``evt_clk``; the block
  asks 336.6 ps of setup at SS, which allows 572.4 ps. The event outputs
  come 295.4 ps after ``evt_clk`` at SS (the budget allows 409 ps), so the
  SoC has 613.6 ps less its own setup to take them.
* The fabric clock, the AHB budgets, the scan clock and the shift-mode
  constraints are those of 1.3.

What changes for the SoC against 1.3:

* Power: 50.3 mW in the sustained workload at TT (48.7 mW in 1.3), memories
  and ADC included (estimate); there is no power goal for the grade. The
  block's own drop is 0.62% (VDD) and 0.78% (VSS), and 0.29% at the ADC
  supply pins.
* Nothing at the boundary but the period: the outline, the LEF's pins and
  obstructions, the ADC's corner and halo, the supply mesh, the register map,
  the software sequence and the scan ports are those of 1.3. The functional
  constraints set the word period in one variable; the hand-off SDC carries
  909 ps for ``wclk`` and its forwarded clocks, and 909 ps as the bound of
  every crossing.
* Clocks: the same structure and port clocks. The word-clock tree takes
  242.3 ps at SS and 157.3 ps at FF to its latest sink, with 33.3 and
  24.9 ps of skew; the forwarded clocks leave 47.2 ps (``servo_clk``) and
  38.0 ps (``evt_clk``) after the registers' mean at SS (1.3: 33.7 and
  31.3 ps).
* Timing models: new models, netlists, SPEF and GDS, since the netlist and the
  placement are new. The table gives the worst arc of each kind at SS and FF
  against 1.3, from ``make VARIANT=fast compare_models`` (ps; a setup or hold
  figure is what the block asks of the SoC, a delay is clock to output).

  .. list-table::
     :header-rows: 1

     * - Ports, arc
       - 1.3, SS
       - 1.4, SS
       - 1.3, FF
       - 1.4, FF
     * - AHB outputs, delay from ``hclk``
       - 528.2
       - 540.2
       - 247.8
       - 253.7
     * - AHB inputs, setup to ``hclk``
       - 521.4
       - 546.5
       - 265.8
       - 262.9
     * - AHB inputs, hold to ``hclk``
       - 12.9
       - -31.4
       - 25.1
       - 7.5
     * - event outputs, delay from ``evt_clk``
       - 329.3
       - 295.4
       - 140.1
       - 125.5
     * - ``evt_ready``, setup to ``evt_clk``
       - 405.0
       - 336.6
       - 217.3
       - 194.4
     * - ``evt_ready``, hold to ``evt_clk``
       - -122.1
       - -103.6
       - -59.1
       - -54.1
     * - servo inputs, setup to ``servo_clk``
       - 366.1
       - 325.4
       - 181.1
       - 173.2
     * - servo inputs, hold to ``servo_clk``
       - -129.2
       - -169.0
       - -73.6
       - -86.0
     * - ``hresetn``, setup to ``hclk``
       - 124.7
       - 242.7
       - 57.9
       - 116.2

  The word-clock arcs are shorter, because synthesis and repair worked to
  909 ps: ``evt_ready`` asks 68.4 ps less setup at SS, the servo inputs
  40.7 ps less, and the event outputs come 33.9 ps sooner. The AHB inputs
  ask no hold at SS and 7.5 ps at FF (1.3: 12.9 and 25.1 ps); the timing
  ECO stage's 202 shift-mode hold buffers stand in front of the AHB unit's
  setting registers, which the write data feed. ``hresetn`` asks
  118 ps more setup at SS; its cause, like that of the other moves, was not
  traced.

Release 1.5
-----------

Release 1.5 has two revisions of the 1.1 GHz block. Revision A is release 1.4
laid out again with a pool of spare cells and a metal revision field; revision
B changes only V1, M2, V2 and M3 of revision A. The hand-off views are in
``build/spare/handoff/`` and ``build/eco2/handoff/`` (``make handoff``).

How the SoC tells them apart:

.. list-table::
   :header-rows: 1

   * - Release
     - ID (offset 0x00)
     - Rule 1 of the classifier
   * - 1.0 to 1.4, 1.5 revision A
     - 0x0D5C_0100
     - the offset run count is set to 0
   * - 1.5 revision B
     - 0x0D5C_0101
     - the offset run count is left as it is

Software that reads reader-offset faults from the defect map or the events
reads bits 7:0 of ID: from revision B on, an offset run that media defects
interrupt reaches code 10 at the N_OFFSET-th threshold hit, counting the hits
before and after the defects, where earlier revisions start counting again.

What changes for the SoC against 1.4:

* Nothing at the boundary: the outline, the LEF's pins and obstructions, the
  keep-outs, the supply mesh, the port clocks, the register map and the
  software sequence are those of 1.4, at 909 ps.
* Revision A is a new layout, so its models, netlists, SPEF and GDS are new.
  Revision B's GDS differs from A's on V1, M2, V2 and M3 alone, so a
  metal-only tape-out of B reuses A's base masks and its M1 and V3 to M9
  masks. Sign-off's frozen check holds the base layers and V3 to M9 with no
  change. It counts each new VIA12's enclosure on M1 as an M1 change, and
  that item stays open. The mask comparison of the two final GDS files
  (``make VARIANT=spare ECO=eco2 mask_compare``, run r32) finds M1, every
  base layer and V3 to M9 unchanged, and the ECO stage shows each such
  enclosure inside its pin's M1 shape.
* Power: 50.56 mW in the workload at TT (1.4: 50.32 mW), both revisions. The
  word-clock tree takes 240.7 ps at SS and 153.3 ps at FF to its latest sink,
  with 26.5 and 14.3 ps of skew.
* Timing models, worst arc of each kind, from the views of both revisions and
  of 1.4 (ps; setup and hold are what the block asks of the SoC, a delay is
  clock to output):

  .. list-table::
     :header-rows: 1

     * - Ports, arc
       - 1.4, SS
       - A, SS
       - B, SS
       - 1.4, FF
       - A, FF
       - B, FF
     * - AHB outputs, delay from ``hclk``
       - 540.2
       - 580.6
       - 580.6
       - 253.7
       - 271.4
       - 271.4
     * - AHB inputs, setup to ``hclk``
       - 546.5
       - 549.8
       - 549.8
       - 262.9
       - 263.3
       - 263.3
     * - AHB inputs, hold to ``hclk``
       - -31.4
       - 14.6
       - 14.6
       - 7.5
       - 25.3
       - 25.3
     * - event outputs, delay from ``evt_clk``
       - 295.4
       - 304.0
       - 304.0
       - 125.5
       - 129.4
       - 129.4
     * - ``evt_ready``, setup to ``evt_clk``
       - 336.6
       - 363.9
       - 363.9
       - 194.4
       - 204.3
       - 204.3
     * - servo inputs, setup to ``servo_clk``
       - 325.4
       - 340.1
       - 340.1
       - 173.2
       - 175.5
       - 175.5
     * - ``hresetn``, setup to ``hclk``
       - 242.7
       - 125.7
       - 125.7
       - 116.2
       - 53.6
       - 53.6

  Revision B's arcs are within 0.1 ps of A's. A's against 1.4 follow the new
  synthesis and placement: the AHB read data leave up to 40.4 ps later at SS
  and the AHB inputs ask up to 46 ps more hold at SS, ``evt_ready`` asks
  27.3 ps more setup. Sign-off's port budgets pass on both revisions; the
  causes of the moves were not traced path by path.

Releases 1.0.1 to 1.5.1
-----------------------

Releases 1.0.1 to 1.5.1 are releases 1.0 to 1.5 with three fixes, each
laid out again in the outline and with the pins of the release it fixes,
and are used as those releases are. A stop written just after a wedge start
ends both wedges, each written back whole, and STATUS.RUNNING reads 0
within 41 word-clock cycles and four ``hclk`` cycles after the RUN = 0
write, so step 6 of the software sequence ends within that time. RUNNING
reads 0 whenever the word domain is in reset. The ADC macro's views carry
the launch range of 40 to 160 ps at every corner, so the block's own hold
and setup at the macro are timed against both bounds (design specification,
section ADC interface margins). The port arcs of the new views were not
compared with those of the releases fixed; sign-off's port budgets pass on
every release.

Software sequence
-----------------

1. Write ADC_CTRL.EN = 1 and ADC_CFG, then poll STATUS until WRESET reads 0.
2. Optionally write CTRL.CLEAR = 1 and poll until CTRL.CLEAR reads 0. If
   STATUS.WRESET_SEEN then reads 1, write 1 to it and start again from step 1.
3. Write the settings (EQ_CFG, SYNC_OFFSET, seeds, target taps, thresholds,
   N_OFFSET) and the initial coefficients.
4. Write CTRL with RUN = 1 and the wanted ADAPT, and poll STATUS.RUNNING.
5. The scanner then measures every wedge that the servo controller starts,
   and events arrive on the event stream.
6. Write CTRL.RUN = 0 and poll until STATUS.RUNNING reads 0, then read the
   statistics records and defect maps.
