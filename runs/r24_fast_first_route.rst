r24: the 1.1 GHz grade, first synthesis, placement and route with the 1.3 RTL
=============================================================================

Commit 4c379b3 (the grade's configuration, its word period of 909 ps and its
copy of the ADC model), ``make VARIANT=fast place`` and then ``make
VARIANT=fast final`` at 4 layout threads, from synthesis on. The sources are
those of release 1.3, byte for byte (``make VARIANT=fast same_sources``); only
the word period of the constraints differs. The layout stages, the floorplan
and every setting are those of release 1.3. This is lever 1 of the plan:
synthesis and repair at the new period, with SLVT allowed up to the 35% limit
(the flow's Vt choice is unchanged; it uses what repair takes).

The path families were read with ``make VARIANT=fast families`` (commit
7ccb2b0, ``scripts/timing/families.tcl``) on the placed and on the final
database, and on release 1.3's placed database of the same session and its
released final database (r23) for comparison. The same layout was built again
at commit 42ff0c5, which only centred the floorplan check's utilization band
on this placement, and came out byte for byte identical.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 at 1,000 ps
     - r24 at 909 ps
   * - cells / registers
     - 36,426 / 5,924
     - 36,550 / 5,924
   * - SLVT share of the netlist
     - 15.2%
     - 16.7%
   * - estimate of the layout
     - met with 2 ps to spare
     - met with 2 ps to spare
   * - cell area in synthesis
     - 17,637.8 um2 (macros included)
     - 17,663.1 um2 (macros included)

The estimate's latest path is a product of the equalizer: a delay-line sample
with a fan-out of 25 into the 8x6 multiply, then a chain of full adders.

Placement: setup by path family (decides the levers)
----------------------------------------------------

Slow corner, ideal clocks, wires estimated from the placement, as the flow
times a placement. Slack in ps, failing endpoints in brackets.

.. list-table::
   :header-rows: 1

   * - Family
     - 1.3 placed, 1,000 ps
     - 1.4 placed, 909 ps (r24)
     - 1.3 final, 1,000 ps (r23)
     - 1.4 final, 909 ps (r24)
   * - multiply, stage n+1 (LMS accumulator or sample to product)
     - -11.2 (2)
     - -10.1 (5)
     - +41.7
     - +39.6
   * - equalizer sum, stage n+2
     - -21.0 (4)
     - -11.5 (13)
     - +28.7
     - +50.7
   * - error
     - +26.1
     - +18.1
     - +42.6
     - +81.0
   * - LMS update (step)
     - +30.9
     - +0.8
     - +40.5
     - +41.7
   * - LMS accumulator
     - +7.0
     - +28.3
     - +44.6
     - +40.4
   * - target
     - +18.6
     - +9.3
     - +56.0
     - +51.8
   * - correlator
     - +24.5
     - +31.9
     - +45.7
     - +57.7
   * - classifier
     - +176.4
     - +32.7
     - +120.0
     - +48.9
   * - SRAM read data
     - +128.8
     - -16.3 (2)
     - +190.5
     - +88.9
   * - SRAM chip enables (``ce_in``)
     - +183.5
     - +132.4
     - +135.9
     - +129.4
   * - SRAM clock-gate enables
     - +229.0
     - +182.0
     - +127.1
     - +90.4
   * - register clock-gate enables
     - +259.5
     - +176.2
     - +144.1
     - +84.0
   * - ``evt_ready`` (any endpoint)
     - +143.3
     - +84.2
     - +101.4
     - +60.4
   * - servo inputs
     - +227.7
     - +153.8
     - +190.1
     - +122.8
   * - event outputs
     - +122.7
     - +183.8
     - +106.4
     - +153.1
   * - ADC capture (falling edge)
     - +256.7
     - +209.1
     - +476.9
     - +411.4
   * - crossings (bounded to one word period)
     - +624.5
     - +519.0
     - +623.4
     - +482.3
   * - word clock, all paths
     - -21.0 (6)
     - -16.3 (22)
     - +28.7
     - +39.6

The family script reads the final databases about 10 ps below sign-off (r23:
+28.7 ps against sign-off's +38.7 ps; here +39.6 ps against r25's +46.3 ps).
The cause was not traced: the script reads the flow's SPEF, where sign-off
extracts its own parasitics. The placed figures are the
flow's (-16.3 ps, 22 endpoints failing).

Reading: at 909 ps the placement is no worse than 1.3's was at 1,000 ps
(-16.3 ps against -21.0 ps), because synthesis and repair now work to the
shorter period: the loop's two worst families (n+1 and n+2) miss by 10 to
12 ps, the rest of the loop and the feed-forward units meet, and the SRAM
read data misses by 16 ps on two endpoints. In 1.3 the same flow took the
placement from -21.0 ps to +28.7 ps (flow) after the tree and repair. So the
plan's lever 1 was judged enough at placement, and the route was started
with the RTL unchanged. Lever 2 (rebalancing inside the loop) and lever 3
(a spare adaptation cycle) were not taken.

``evt_ready`` (finding V3) keeps +60.4 ps at the final layout and the SRAM
chip enables (finding V2) +129.4 ps: the binding ``ce_in`` path starts at the
falling-edge launch register (a half-cycle path), not at the word reset.

Route and final
---------------

Global route ended with 1 track of overflow on one gcell edge, as in 1.2 and
1.3, and detailed route with no violation and no antenna fault. The timing
ECO stage repaired three shift-mode hold misses at SS (-5.6 ps) with 202
buffers, which stand in front of the AHB unit's setting registers (seeds,
targets, thresholds; the endpoints that the new buffers drive) on the paths
from the AHB write data and address registers::

   mode   corner check  worst before  worst after   failing before   failing after
   func   slow   setup       39.6 ps      39.6 ps                0               0
   func   slow   hold        34.3 ps      35.2 ps                0               0
   func   fast   hold        10.6 ps      11.8 ps                0               0
   shift  slow   hold        -5.6 ps      35.2 ps                3               0
   shift  fast   hold         4.2 ps      11.8 ps                0               0
   cells added: 202 (182 BUFx2_ASAP7_75t_R, 20 BUFx4_ASAP7_75t_R)

The final timing of the flow, one session for each mode and corner::

   func slow:    setup worst 39.6 ps, hold worst 35.2 ps
   func typical: setup worst 155.4 ps, hold worst 22.3 ps
   func fast:    setup worst 203.5 ps, hold worst 11.8 ps
   shift slow:   setup worst 1674.2 ps, hold worst 35.2 ps
   shift fast:   setup worst 1803.6 ps, hold worst 11.8 ps

The tree: word-clock sinks 5,540, latency 213.4 to 244.5 ps (skew 31.1 ps)
at the tree stage; 57 port registers within 9.9 ps of the mean. The
forwarded clocks came out 51.0 ps (``servo_clk``, 5 taps tried, one delay
cell) and 42.9 ps (``evt_clk``, 8 taps tried) after the registers' mean,
against 35.9 and 34.0 ps in 1.3 at the same stage: every tap within reach
comes late, and the flow's rule takes the earliest late tap. The final clock
report reads 47.2 and 38.0 ps at SS (1.3: 33.7 and 31.3 ps) and 23.6 and
23.7 ps at FF.

Hold buffers: 1,131 in the final layout, 202 of them from the timing ECO
stage (1.3: 1,126 and none).

Run r25 gives the full before-and-after table against 1.3 for this layout,
with sign-off's figures, the drop and the power split.
