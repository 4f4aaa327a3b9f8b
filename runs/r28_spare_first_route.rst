r28: release 1.5 revision A, first placement, route and sign-off
==================================================================

``make VARIANT=spare final`` at four layout threads, from synthesis to the
final database, on the sources of 1.4 with ``spare/rtl.patch``, then
``make VARIANT=spare check_final_floorplan``, ``families`` at the placement
and the final stage, ``own_checks`` and ``signoff run
signoff/turda_dsc_spare.toml --record`` (configuration and flow of commit
e1b1d60). The layout was built three
times while the pool was settled (spare flops of the highest threshold, then
the tie-high wired to the XOR's second input); the figures below are those of
the last build, which later rebuilds reproduced byte for byte.

Synthesis and placement
-----------------------

The eight revision ties are opaque to synthesis, so the read multiplexer of
ID no longer folds constants, and the whole block synthesizes differently:
36,112 cells and 17,629.3 um2 against 1.4's 36,550 and 17,663.1 um2 (1.4
resynthesized on this machine gave 36,550 again). Global placement is the
same as without spares, since the pool is made after it.

::

   utilization at global placement: 68.92% (band 68.9 +/- 1.0%; 1.4: 69.06%)
   spare pool: 43 groups, 774 cells, 91.5 um2
   PASS spare_groups: 43 groups of 18 cells (planned 43)
   PASS spare_reach: largest distance from a site of the band or the column to a group 21.0 um at (20.0 111.8), limit 22.0 um
   PASS revision_ties: 8 revision ties, the farthest 3.1 um from a spare tie-high, limit 5.0 um
   NOTE scan_flops: 86 spare flops stay out of the chains: spare_00_flop_0 ...

The groups stand 24 on the grid (ten columns and two rows over the band, two
and two over the column), two beside the lower row's bus registers and 17 at
the units' register centroids, a centroid off the rows moved to the nearest
row. The spare cells are 1.9% of the 41,595 cells and 0.5% of the core area;
the utilization band is measured before them. The check failed once while
it was written, on a pool whose flops had no clock (86 flops not clocked
from the free gate).

Setup by family, slow corner (ps)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Family
     - 1.4 placed (r24)
     - A placed
     - 1.4 final (r24)
     - A final
   * - multiply (n+1)
     - -10.1
     - -27.1
     - +39.6
     - +31.6
   * - equalizer sum (n+2)
     - -11.5
     - +19.8
     - +50.7
     - +43.2
   * - target
     - +9.3
     - -41.0
     - +51.8
     - +45.7
   * - correlator
     - +31.9
     - +6.9
     - +57.7
     - +60.3
   * - classifier
     - +32.7
     - +71.1
     - +48.9
     - +79.1

The target family's miss at placement is a chain of full adders that the new
synthesis gave it; repair after the tree and routing took it to +45.7 ps.

Sign-off
--------

::

   PASS  slack        45 of 45 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 417 s
   PASS  drc          3 of 3 items passed, 656 s
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  rtl          7 of 7 items passed, 952 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS turda_dsc_spare: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before and after against 1.4
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r27)
     - 1.5 revision A (r28)
   * - setup, worst (sign-off, SS)
     - +46.3 ps
     - +38.6 ps
   * - hold, worst (sign-off)
     - +10.7 ps
     - +10.3 ps
   * - insertion SS / FF
     - 242.3 / 157.3 ps
     - 240.7 / 153.3 ps
   * - skew SS / FF
     - 33.3 / 24.9 ps
     - 26.5 / 14.3 ps
   * - port registers, farthest from the mean
     - 6.3 ps
     - 8.1 ps
   * - SLVT share
     - 17.1%
     - 22.1%
   * - cells (spares)
     - 40,881
     - 41,595 (774)
   * - utilization at global placement
     - 69.06%
     - 68.92%
   * - ADC supply drop
     - 0.29%
     - 0.29%
   * - power, workload at TT
     - 50.32 mW
     - 50.56 mW

Every own script passed (floorplan, clock, macro interfaces, SLVT, drop,
scan shift, hand-off views) after the four-state simulation was given the
block's own design description: its list of RTL files came from release
1.0's, which has no revision wrapper, and the simulation stopped without a
result. The power split by unit was not run on this layout.
