r02: placement at 1.0 GHz on the planned floorplan
===================================================

Placement ran on the full netlist with ideal clocks, wires estimated from the
placement, the func constraints with their 5% derates and 30 ps of
uncertainty, at the slow corner (``make place``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Commit
     - Cells
     - Utilization at global placement
     - wclk WNS / TNS
     - hclk WNS
     - Overflow (global route)
   * - TAPS = 8
     - 3c75551
     - 31,537
     - 53.34%
     - +20.8 ps / 0
     - +617 ps
     - 0
   * - TAPS = 10
     - 76c5bfa
     - 36,964
     - 53.53%
     - -20.3 ps / -39.8 ps, 4 endpoints
     - +693 ps
     - 0

The die is 225.5 x 150.1 um (1.50 wide). Both netlists stay inside the aim
of 5% of the period (-50 ps). The worst path at TAPS = 10 is the equalizer's
output sum, from a product register to ``u_eq.y_adj1[17]``: 23 cells, almost
all full adders, 940 ps of arrival against 920 ps required::

   Startpoint: u_eq.product[3][1][6][2]$_DFF_P_
   Endpoint: u_eq.y_adj1[17]$_DFF_P_
       110.5  110.5 v u_eq.product[3][1][6][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        39.2  149.7 ^ u_eq._14795_/CON (FAx1_ASAP7_75t_L)
       ...
        21.1  940.2 ^ u_eq._15163_/SN (FAx1_ASAP7_75t_SL)
       -30.0  970.0   clock uncertainty
       -50.1  919.9   library setup time
                -20.3   slack (VIOLATED)

It is logic depth, not wire: 20 of the 23 stages are adder cells of the
carry-save tree over 20 products and the final carry-propagate adder, with
under 10% of the delay in wire. The next paths (target sum, correlator,
LMS update) have the same cause at a few ps less. The repair after the clock
tree closes them (run r03), so the RTL is left as it is; the two spare cycles
of the adaptation delay remain for the equalizer if a later layout needs them.

The picture (``r02_place.png``) shows the ADC at the lower-left corner, the
equalizer and engines in the bottom band and the left half, the SRAM rows in
the upper right, and the fenced falling-edge bus registers in each row's
middle channel. The right third of the bottom band is empty: at a density of
0.55 the placer keeps the logic next to its ports and the SRAM pins, and
spreading it evenly over the core cost 58 ps in a trial.
