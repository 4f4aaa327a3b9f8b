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
     - a wedge end or its write-back is in progress
   * - ``running``
     - shadow, ahb (asynchronous)
     - ``run_active`` or ``scan_busy``; STATUS.RUNNING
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
     - one-cycle pulse, after the last ``win_valid`` of that wedge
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
