r01: first synthesis and the choice of TAPS
===========================================

The first synthesis of the complete RTL ran at TAPS = 8 (commit 60073d3,
``make synth``, slow corner, RVT, LVT and SLVT together). It counted 31,537
cells and 5,364 registers, against the plan's estimate of about 35,000 cells
before buffering and the requirements' 50,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Unit
     - Cells
   * - u_lms
     - 9,992
     - u_target
     - 759
   * - u_eq
     - 8,931
     - u_shadow
     - 786
   * - u_stats
     - 2,087
     - u_class
     - 641
   * - u_sram_port
     - 1,901
     - u_error
     - 554
   * - u_ahb
     - 1,603
     - u_dmap
     - 354
   * - u_access
     - 1,580
     - u_capture
     - 112
   * - u_corr
     - 1,209
     - u_clkrst
     - 31
   * - u_event
     - 956
     - wrappers, top
     - 41

The equalizer and the LMS unit scale with TAPS, at about 2,350 cells a tap.
Trial syntheses of the same RTL with the constant changed gave:

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
   * - 6
     - 27,195
   * - 8
     - 31,537
   * - 10
     - 37,437

Even TAPS = 10, the largest that the requirements accept, stays about 25%
below 50,000. TAPS is therefore set to 10, the value whose count comes
nearest; nothing is added to reach the planned size. The LMS unit is larger
than planned (7,500) because of its 32 registered 21-bit update terms, and the
equalizer smaller (13,000), since synthesis shares the partial products' sign
handling.

Synthesis's own estimate met the 1.0 ns period with 2 ps to spare; with ideal
clocks and unbuffered wires it reported -158 ps, from ``evt_ready`` into the
event FIFO's count (fanout 36). Placement, not synthesis, is judged for
timing (run r02).
