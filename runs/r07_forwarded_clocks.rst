r07: forwarded clocks in shift mode, and their aim
==================================================

In shift mode the word-clock test mux passes ``scan_clk`` to ``servo_clk``
and ``evt_clk``. Until now both ports were timed there as data outputs of
``scan_clk`` with the 3 ns budget, and their taps were aimed 55 ps after the
registers' mean clock arrival so that this output hold passed (r03). The
shift constraints now make them generated clocks of ``scan_clk`` on their
ports, with no output delay, and time the servo and event ports against them.
The aim of the taps is then chosen from the func-mode interfaces alone.

These runs rebuilt the clock tree, scan-clock balancing, routing and
extraction from one placed database of the packed-array netlist, in a scratch
folder, and timed the result one corner a session. The before column is the
routed layout of r03 with the old constraints.

Worst func-mode slack per interface, in ps. The lag is how far each port
trails the registers' mean clock arrival at SS (``servo_clk``, ``evt_clk``).

.. list-table::
   :header-rows: 1

   * - Interface, check
     - Before (aim 55, lags 40.2 / 49.0)
     - Predicted at 18 ps of lag
     - Rebuilt at aim 28 (lags 21.6 / 28.0)
   * - servo inputs, setup SS
     - 287.2
     - 309.4
     - 299.9
   * - servo inputs, hold SS / FF
     - 122.1 / 53.8
     - 102.0 / 41.5
     - 133.4 / 58.0
   * - ``evt_ready``, setup SS
     - 90.0
     - 121.0
     - 94.3
   * - ``evt_ready``, hold SS / FF
     - 117.8 / 61.5
     - 89.8 / 44.4
     - 135.1 / 63.1
   * - event outputs, setup SS
     - 263.7
     - 235.7
     - 222.5
   * - event outputs, hold SS / FF
     - 67.1 / 22.4
     - 98.1 / 41.3
     - 92.5 / 39.6

The two binding margins are hold at FF of the event outputs, which falls by
0.61 ps for each ps of later port, and of the servo inputs, which rises by
0.55 ps. They meet at about 18 ps of routed lag, with about 41 ps each.
Placement estimates read the ports about 10 ps later than the routed layout
does, so the flow aims at 28 ps. The derivation stands in the specification
(Clocking, Forwarded clocks).

Two aims were tried and dropped:

* 57 ps (47 ps routed), where the margins centre if the servo inputs' hold
  buffers are left out. Routing repair padded the servo inputs anyway, and
  the event outputs kept 20.9 ps of hold at FF.
* 28 ps with the old tap rule, which takes the tap nearest the aim: the only
  taps of ``evt_clk`` gave +3 or +37.8 ps, and the later one was taken
  (36.7 ps of lag, 32.8 ps of output hold at FF). The rule now takes a tap
  later than the aim only where no earlier one serves, and pads an early one
  with delay cells.

On the aim-28 rebuild, sign-off's ``sdc``, ``constrained``, ``slack`` and
``clocks`` checks passed, with the shift-mode entry for the two clocks in the
sign-off configuration. Output hold at FF was 38.8 ps (r05: 21.4 ps), func
setup at SS 37.2 ps (r05: 35.4 ps). In shift mode the interface hold slacks
now equal those of func mode, since the clock path is shared. The ECO and
final stages were not run on this rebuild.

Open points: the earlier clock makes routing repair pad ``evt_ready``'s hold,
which takes back most of its predicted setup gain; one delay cell adds about
25 ps against a window of +/- 5 ps, so padding can overshoot.
