r09: whole sign-off passes
==========================

Commit 085a34d (electrical repair with the scan ports free, from commit
3bcbd1b, and a comment change in the clock tree stage) was built from
synthesis to the final stage and judged by a whole sign-off run with
``--record``, which wrote ``signoff.csv``. The run gave **SIGNOFF PASS**:
29 checks passed, and frozen, antenna, levels, faults and record were not
applicable (record wrote its 15 figures). The ECO stage found nothing to
repair::

   func   slow   slew and capacitance                            0               0
   ...
   no mode misses setup, hold, slew or capacitance at any corner, so nothing was repaired and 5_route.odb is passed on unchanged

Sign-off summary (excerpt)::

   PASS  electrical   13 of 13 items passed, 362 s
   PASS  slack        45 of 45 items passed, 364 s
   PASS  clocks       13 of 13 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1203 s
   PASS  rtl          7 of 7 items passed, 1622 s
   SIGNOFF PASS turda_dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r09
   * - setup, func SS
     - +48.7 ps
     - +35.1 ps
   * - hold, func SS / FF
     - +34.2 / +11.7 ps
     - +31.1 / +11.4 ps
   * - hold, shift SS / FF
     - +3.8 / +6.0 ps
     - +31.1 / +2.9 ps
   * - slew violations at SS
     - 1
     - 0
   * - word-clock insertion, SS / FF
     - 235.8 / 151.7 ps
     - 255.6 / 165.6 ps
   * - word-clock skew, SS / FF
     - 26.9 / 21.4 ps
     - 20.7 / 18.6 ps
   * - power (workload, TT)
     - 51.2 mW
     - 51.5 mW
   * - IR drop, worst rail
     - 0.45%
     - 0.54%
   * - cells in the final layout, utilization
     - 40,506
     - 40,889, 53.84%

The project's own scripts on this layout (``make check_final_floorplan
targets`` with the sign-off folder of this run) all passed: the floorplan
check on the routed database, word-clock insertion and skew, macro-interface
timing at SS and FF, the SLVT share (10.3%), the drop at the ADC supply pins
(0.29%), the four-state simulation and the scan shift through all eight
chains.

Macro interfaces, func mode, worst slack in ps (``macro_interfaces.tcl``).
SRAM rows rest on the memory's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ADC samples to the capture flops (24 pins)
     - +476.3
     - +367.6
     - +547.3
     - +354.2
   * - SRAM address (estimate)
     - +144.6
     - +572.2
     - +274.8
     - +504.5
   * - SRAM chip enable (estimate)
     - +155.6
     - +184.0
     - +297.0
     - +64.2
   * - SRAM write data (estimate)
     - +112.8
     - +554.9
     - +259.4
     - +491.1
   * - SRAM write enable (estimate)
     - +148.9
     - +565.8
     - +275.4
     - +505.6
   * - SRAM read data to the capture registers (estimate)
     - +361.2
     - +270.6
     - +528.3
     - +225.2

Each figure is the worse of the two memory groups. The worst rows of the
report::

   u_sram_dmap wd_in      SS       512     112.8     554.9  estimate  u_sram_dmap[6].u_mem.u_ram/wd_in[60]  ...
   u_sram_stat ce_in      FF         8     297.0      64.2  estimate  ...  u_sram_stat[4].u_mem.u_ram/ce_in

Open points. The forwarded clocks were aimed at 28 ps after the mean on
placement estimates (18 ps routed), but each tap chosen lay too early and one
delay cell of about 25 ps took both ports past the window: 43.2 and 35.9 ps
on estimates, 37.8 and 39.0 ps routed at SS. The interface margins stay
positive (event outputs' hold at FF +38.2 ps in the hand-off models). The
shift-mode hold at FF is 2.9 ps, the thinnest figure of the run.
