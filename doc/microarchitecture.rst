Turda-DSC microarchitecture
===========================

The top level ``turda_dsc`` (rtl/turda_dsc.sv) instantiates the units below
and the ADC macro. Constants and the shared types are in ``dsc_pkg``. This
document gives each unit's job and the timing of the signals between units.
The externally visible behaviour is in the interface specification.

Pipeline stages
---------------

Stage names count word-clock rising edges from the sample register. Sample
pair *q* is captured on the falling edge after edge *q* and enters the sample
register (stage S0) at edge q+1, together with the servo inputs of cycle *q*,
which ``u_capture`` delays by one cycle to match. Every ``_s0`` signal belongs
to the pair that is in the sample register in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Unit
   * - S0
     - samples ``x_*``, delay lines ``line_a``, ``line_b``, servo ``*_s0``
     - ``u_capture``, ``u_eq``
   * - S1
     - 64 products, using the coefficients present in the cycle before S1
     - ``u_eq``
   * - S2
     - output sums ``y_*`` (before the shift by 4), targets ``t_*``
     - ``u_eq``, ``u_target``
   * - S3
     - errors ``e8_*`` and the internal full error; ``meas_s3``,
       ``win_first_s3``, ``win_last_s3``
     - ``u_error``, ``u_class``
   * - S4
     - quantized errors ``e4_tile``, one copy per FIR tile
     - ``u_error``
   * - S5
     - update terms D(p) for all 32 coefficients
     - ``u_lms``
   * - S6
     - accumulators; the new coefficient is used for the pair at S0 in the
       same cycle
     - ``u_lms``

The stages are the same in every release. The 1.1 GHz grade (release 1.4)
runs them at 909 ps with the RTL unchanged: synthesis and repair at the
shorter period met every stage (design specification, section Speed grade).

The adaptation delay is 6 (``ADAPT_DELAY``). ``FANOUT_EXTRA`` adds fan-out
stages between S3 and the update when placed timing needs them; the delay line
length ``LINE_LEN`` = TAPS + 1 + 2 * ``FANOUT_STAGE`` follows from it, so the
update always pairs e4 of sample *m* with x[m-k].

Delay line. ``line_a[i]`` is x_A[2n+1-i] when pair *n* is at S0 (``line[0]``
is the newest sample, ``x_a1``). The FIR of pair *n* uses ``line[0..TAPS]``.
The update at S5 of pair p = n - FANOUT_STAGE uses, for tap *k* and phase *ph*,
``line[2*FANOUT_STAGE + 1 - ph + k]`` as seen in the cycle before S5.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``u_clkrst`` (``dsc_clkrst``)
     - all
     - test-clock muxes for the word and fabric clocks, reset synchronizers,
       the word-clock gates (``wclk_free`` with its enable tied high,
       ``wclk_run``, ``wclk_lms``), forwarded-clock drivers for ``servo_clk``
       and ``evt_clk``
   * - ``u_capture`` (``dsc_capture``)
     - ``wclk_free``
     - falling-edge capture of the 24 sample bits next to the macro, rising-edge
       retiming, servo input registers
   * - ``u_eq`` (``dsc_eq``)
     - ``wclk_run``
     - delay lines, four FIRs with two phases each, output sums
   * - ``u_target`` (``dsc_target``)
     - ``wclk_run``
     - two PRBS31 generators, sector-sync alignment, 2D target
   * - ``u_error`` (``dsc_error``)
     - ``wclk_run``
     - errors, saturation, quantization, fan-out registers
   * - ``u_lms`` (``dsc_lms``)
     - ``wclk_lms``
     - 32 coefficient accumulators and their updates, coefficient access
   * - ``u_class`` (``dsc_class``)
     - ``wclk_free``
     - measured cycles, window and wedge control, classification
   * - ``u_corr`` (``dsc_corr``)
     - ``wclk_run``
     - window sums of squares and cross products
   * - ``u_event`` (``dsc_event``)
     - ``wclk_free``
     - two pipeline registers, 8-entry FIFO, event port, drop counter
   * - ``u_stats`` (``dsc_stats``)
     - ``wclk_free``
     - current-pass accumulator, wedge-end read-modify-write of the record
   * - ``u_dmap`` (``dsc_dmap``)
     - ``wclk_free``
     - packs window codes into 64-bit words, writes them and the wedge's tail
   * - ``u_sram_port`` (``dsc_sram_port``)
     - ``wclk_free``
     - two SRAM buses, arbitration, falling-edge launch registers, read
       multiplexers, record reads, clear engine
   * - ``u_sram_stat[i]``, ``u_sram_dmap[i]`` (``sram_256x64``)
     - ``wclk_free``
     - one ``fakeram_256x64`` behind a clock gate enabled by its chip enable
   * - ``u_access`` (``dsc_access``)
     - ``hclk_fab`` and ``wclk_free``
     - four-phase request crossing for AHB accesses to word-clock state, the
       256-bit holding register, word-reset reporting to the fabric
   * - ``u_shadow`` (``dsc_shadow``)
     - ``wclk_free``
     - RUN and CLEAR synchronizers, run control, word copy of the settings
   * - ``u_ahb`` (``dsc_ahb``)
     - ``hclk_fab``
     - AHB-Lite slave, fabric registers, held-record tag, macro enable and
       configuration sequencing

Wrappers: ``sram_256x64``, ``clock_gate`` (ICGx2 cell, SLVT), ``clock_mux`` (AO22
and inverter cells), ``clock_buf`` (buffer cell), ``sync_bit`` (two flip-flops),
``reset_sync`` (three flip-flops with asynchronous clear).

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``run_clk_en``
     - shadow, clkrst
     - enable of ``wclk_run``; rises at the synchronized RUN rise, 16 cycles
       before ``run_active``, and stays high while ``scan_busy``
   * - ``run_active``
     - shadow, all
     - settings loaded and run requested; falls when RUN falls
   * - ``lms_active``
     - shadow, lms
     - ``run_active`` and the shadowed ADAPT
   * - ``scan_busy``
     - class, stats, dmap to shadow
     - a wedge end or its write-back is in progress, or a stop's close is held
   * - ``update_busy``
     - stats, dmap to class
     - a record update or a map write is in progress
   * - ``running``
     - shadow, ahb (asynchronous)
     - ``run_active`` or ``scan_busy``, low while the word domain is in reset;
       STATUS.RUNNING
   * - ``clear_start``, ``clear_busy``
     - shadow, sram_port
     - one-cycle start of the clear engine; high for its 256 cycles
   * - ``clear_ack``
     - shadow, ahb (asynchronous)
     - four-phase acknowledge of ``clear_req``, high once the clear has
       finished, low after ``clear_req`` falls
   * - ``tgt_ready_s0``
     - target, class
     - the pattern is aligned and the targets of both samples of the S0 pair
       are defined
   * - ``meas_s3``
     - class, corr and lms
     - the pair at S3 is measured (interface specification, Measured cycles)
   * - ``win_first_s3``, ``win_last_s3``
     - class, corr
     - the S3 pair is the first, or the 128th, cycle of a window; a window is
       only closed by ``win_last_s3``
   * - ``corr_valid``, ``s_mm``, ``s_aa``, ``s_ma``
     - corr, class
     - one-cycle pulse with the sums of a window that closed
   * - ``win_valid``, ``win``
     - class, event, stats, dmap
     - one-cycle pulse with the classified window (``window_t``)
   * - ``wedge_end``, ``end_wedge``
     - class, stats, dmap
     - one-cycle pulse, after the last ``win_valid`` of that wedge; a stop's
       close waits while an earlier wedge end or ``update_busy`` is pending, so
       that each wedge end finds stats and dmap idle
   * - ``coef_wr``, ``coef_idx``, ``coef_wdata``, ``coef_rdata``
     - access, lms
     - one-cycle write strobe (also the ``wclk_lms`` gate enable); index
       {f[1:0], k[3:0]}; read data of ``coef_idx`` each cycle
   * - ``rec_req``, ``rec_group``, ``rec_wedge``
     - access, sram_port
     - record read request, held until ``rec_done``; group 0 statistics, 1
       defect map
   * - ``rec_qvalid``, ``rec_qidx``, ``rec_qdata``, ``rec_done``
     - sram_port, access
     - four quarters in consecutive cycles, then a one-cycle done
   * - ``st_req``/``st_gnt``, ``dm_req``/``dm_gnt``
     - stats, dmap to sram_port
     - the client holds ``req`` for a whole sequence; while ``gnt`` is high it
       drives ``ce``, ``we``, ``addr`` ({wedge[8:0], quarter[1:0]}) and
       ``wdata`` each cycle; ``st_rvalid`` marks read data in ``st_rdata``
   * - ``acc_*``
     - ahb, access (fabric side)
     - ``acc_start`` one-cycle pulse; ``acc_index`` is {f, k} for coefficients
       and {group, wedge} for records; ``acc_done`` one-cycle pulse, with
       ``acc_error`` when the word side was reset during the access
   * - ``w_in_reset``, ``w_reset_event``
     - access, ahb
     - synchronized word reset level, and a one-cycle pulse for every word
       reset however short

Clock tree
----------

The word clock leaves the ADC macro at its clock pin, on the macro's top edge
at (18.2, 48.0) um. One root buffer carries it to the word-clock test mux,
which the floorplan fences with the capture registers into the strip above the
macro's halo, under the pin. The mux output feeds three clock gates of the
same cell (ICGx2, SLVT), one for each enable. Each gate starts a subtree that
the tree builder balances on its own, and every memory has a further gate at
its clock pin. All tree cells are SLVT except the delay cells of the
forwarded clocks (``BUFx2_ASAP7_75t_R``). The test enable of every gate is
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Units
     - Sinks in run r09
   * - ``u_clkrst.u_gate_free``
     - tied high
     - capture, class, event, stats, dmap, sram_port, shadow, word side of
       access
     - 2,163 flip-flops (186 on the falling edge), the 16 memory gates, 4
       lockup latches, the ``servo_clk`` and ``evt_clk`` drivers, each behind
       one delay cell
   * - ``u_clkrst.u_gate_run``
     - ``run_clk_en`` or word reset
     - eq, target, error, corr
     - 1,796 flip-flops, 1 lockup latch
   * - ``u_clkrst.u_gate_lms``
     - ``lms_active``, ``coef_wr`` or word reset
     - lms
     - 1,562 flip-flops, 3 lockup latches
   * - ``u_sram_stat[i].u_mem.u_cg``, ``u_sram_dmap[i].u_mem.u_cg``
     - the memory's chip enable, forced low by the word reset
     - one memory each
     - its clock pin, through one buffer

In release 1.3 the mux output also feeds 19 register gates of the same cell
in ``u_clkrst`` (``u_cg_*``), beside ``u_gate_free``. Each takes a load
condition from its unit (``*_clk_en``) and passes the gated clock down to the
registers that the free gate's hold multiplexers served in 1.2, 1,553 in all,
so that ``u_gate_free`` keeps 610 flip-flops. The specification's section
Low-power derivative lists them with their enables and reset rules.

``wclk_free`` never closes, and ``wclk_run`` and ``wclk_lms`` are open while
the word reset is asserted, so the synchronous reset reaches every register
behind them. The memory gates are closed in reset, because the asynchronous
word reset forces the chip enables low.

The three flip-flops of the word-reset synchronizer (``u_clkrst.u_wrst_sync``)
are clocked from the mux output, ahead of the gates. The tree builder balances
them with the other sinks, and every skew figure counts them. In run r09 the
clock report of the tree stage gives all 5,540 sinks, these three included, a
latency of 234.8 to 254.4 ps on placement estimates, and in the routed layout
at SS the three arrive 244.0 to 244.8 ps after the macro pin, inside the
range of the other sinks.

Built against planned
~~~~~~~~~~~~~~~~~~~~~

The plan put the test mux and root buffer under the macro's clock pin, ran a
trunk on M6 and M7 to the centroid of the sinks and placed one gate per
enable at each branch tap. The mux and root buffer sit where the plan puts
them, and the layout differs in two ways.

Gates at the root. The RTL instantiates one gate per enable, and the tree
builder keeps every gate as it is given (``-no_gate_clones``), so gates at the
branch taps would need one instance per region and enable in the RTL. With the
gates at the root every subtree still starts from a gate of the same size,
which was the point of the planned structure (design review, R9). A closed
gate also stops every buffer of its subtree, where gates at the taps would
have left the trunk and branch buffers above them running. The free subtree
does carry gated sinks, the 16 memory gates beside its 2,163 flip-flops, and
the tree builder balances the memory clock pins with the registers. In run
r09 the memory clock pins are the latest sinks, and the skew over all 5,540
sinks, memories included, is about a quarter of the 80 ps limit (section
Measured tree). The RTL was therefore left with one gate per enable.

Trunk layers. The clock nets that drive no register (the trunk and branch
nets, 79 in the word and fabric trees of run r09) carry the trunk rule, double
width and double spacing. The router gives these nets the clock layer range,
M4 to M7, rather than M6 and M7 alone, and the leaf nets, which drive the
registers, take the signal range, M2 to M7. The router still put most of the
trunk on M6 and M7. Wire length of the clock nets of both trees in the routed
DEF of run r09:

.. list-table::
   :header-rows: 1

   * - Layer
     - Trunk nets (um)
     - Leaf nets (um)
   * - M2
     - 20
     - 1,831
   * - M3
     - 25
     - 3,005
   * - M4
     - 218
     - 1,564
   * - M5
     - 372
     - 454
   * - M6
     - 1,756
     - 448
   * - M7
     - 1,416
     - 426
   * - total
     - 3,807 (83% on M6 and M7)
     - 7,729

The 265 leaf nets reach registers a few microns from their buffer, mostly on
M2 and M3.

Measured tree
~~~~~~~~~~~~~

Latency counts from the macro's clock pin to each register or memory clock
pin at its active edge, on the late side, with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - After the tree (placement estimate)
     - Routed, SS
     - Routed, FF
   * - insertion delay
     - 350 ps
     - 254.4 ps
     - 255.6 ps
     - 165.6 ps
   * - skew over all sinks
     - 80 ps
     - 19.5 ps
     - 20.7 ps
     - 18.6 ps
   * - memory clock pins
     -
     - 245.7 to 254.4 ps
     - 246.4 to 255.6 ps
     - 157.6 to 165.6 ps
   * - port registers, farthest from the mean
     - 50 ps
     - 8.2 ps
     - 11.6 ps
     - 10.3 ps
   * - ``servo_clk``, ``evt_clk`` after the mean
     -
     - 43.4 ps, 36.2 ps
     - 37.8 ps, 39.0 ps
     - 20.7 ps, 22.3 ps

Every figure in the table is from run r09, with the mux fenced at the corner.
The placement estimates are the clock report at the end of its tree stage,
and the routed figures are the word-clock target script and the final timing
with extracted parasitics. The tap choice of the tree stage read the
forwarded clocks at 43.2 ps and 35.9 ps, before the stage's repairs, against
an aim of 28 +/- 5 ps (design specification, section Forwarded clocks as
built). The worst clock-pin slew is 28.4 ps at TT, against 60 ps. The sign-off
clocks check of r09, on its own extraction, passes with the port registers
within 11.5 ps of the mean at SS and a worst clock-pin slew of 28.0 ps. The
two trees use 319 SLVT buffers, 0.8% of the 40,889 cells, beside the 19 clock
gates and the two test muxes, which are SLVT too.
