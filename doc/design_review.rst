Design review
=============

The architecture of Turda-DSC was checked before design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design itself. Each row below is a case that failed, with its
severity, the change that was made, and the test or run that covers it.
Rows R1 to R15 come from the first review and rows S1 to S5 from a second
review of the same architecture. Rows D1 to D5 come from a review of the plan
of the compact derivative (release 1.2), and rows E1 to E4 from findings on
the derivative's layouts as built (runs r14 to r16). Rows P1 to P5 come from
a review of the plan of the low-power derivative (release 1.3), and rows F1 to
F6 from findings on its sources and layouts as built (runs r18 to r20). Rows
V1 to V4 come from a review of the plan of the 1.1 GHz speed grade (release
1.4), and rows G1 to G4 from findings on its sources and layouts as built
(runs r24 to r26). Rows W1 to W4 come from a review of the plan of release
1.5 (spare cells and a metal-only ECO), and rows X1 to X7 from findings on its
layouts and ECO runs (runs r28 and r29). Rows Y1 to Y3 come from findings
on the released blocks 1.0 to 1.5, fixed in releases 1.0.1 to 1.5.1 (run
r34). Rows T1 to T4 come from a review of the clock
tree as built, with its one gate per enable at the root instead of one per
branch tap, its trunk layers and the position of its test mux. Every case
held, and the fixes are part of the interface specification and the
microarchitecture, and for rows T1 to T4 also of the specification and the
floorplan.

A case is serious when the block would break a requirement or return wrong
results in normal use, and minor when the fault needs an unusual sequence or
costs only margin.

The bench runs are the testbench's plusargs: ``test=workload``, ``regs``,
``adapt``, ``classify``, ``records``, ``wreset``, ``hreset``, ``disable``,
``update_reset``, ``clear`` and ``handshake``. Every row's bench case passes in CI. The layout
cases of rows R and S were run on the routed layout of run r03 and in the
whole sign-off run r04 (runs/), and those of rows T1 to T4 in the whole
sign-off run r09.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The clock gates of the equalizer, LMS and correlator opened only with
       the run, which the word reset holds low. Their flops saw no edge in
       reset, so the first run started from unknown coefficients and a
       coefficient write while stopped was lost.
     - serious
     - The enables of these gates include the domain reset, and the LMS gate
       also opens for a coefficient write.
     - bench: run start after reset, coefficients checked in the first cycle;
       four-state simulation after reset with the gates closed
   * - R2
     - A word reset of one cycle during an AHB write ended the write with
       ERROR, yet the word side still saw the request after the reset and
       performed it. Its late acknowledge then completed the next access
       with stale data.
     - serious
     - Four-phase request and acknowledge. The word side takes a request only
       after seeing it low since its reset ended, the fabric side waits for
       the acknowledge to fall, and a sticky flag ends the access in flight
       with ERROR.
     - bench: word reset pulses of 1, 2 and 5 cycles at each phase of an
       access, and an access in the first cycle after the reset
   * - R3
     - A record read through a 64-bit register took four round trips of about
       30 ns, so a wedge-end update of under 16 ns could fall between
       quarters. A read of word 5 of one wedge after word 0 of another
       returned the other wedge's data with OKAY.
     - serious
     - One request reads all four quarters under one grant into a 256-bit
       holding register, which is tagged with group and wedge and refilled
       on a mismatch.
     - bench: record reads started from 4 cycles before to 16 cycles after the
       wedge's update; reads out of order across wedges and groups; an INCR4
       burst from word 4
   * - R4
     - Writes to ADC_CTRL.EN and ADC_CFG ended with ERROR while the macro was
       enabled, so only the fabric reset could disable it. The rule that the
       configuration stays static while the macro is disabled was also read
       the wrong way round.
     - serious
     - EN and ADC_CFG can be written at any time. The configuration reaches
       the macro only while it is enabled, and the pins are held at zero
       while it is disabled and in test mode.
     - bench: macro disabled in mid-traffic, pins checked while disabled,
       then enabled and scanning again
   * - R5
     - The servo and event budgets counted from the word clock inside the
       block, which the SoC never sees, so it could not meet them.
     - serious
     - The word clock is forwarded from leaves of its tree to the ports
       ``servo_clk`` and ``evt_clk``, and those budgets count from them.
     - sign-off timing in the functional mode, port budgets against the
       forwarded clocks
   * - R6
     - The test mux is an AO22 of about 50 ps, since ASAP7 has no MUX2. With
       RVT buffers the word clock reached the far SRAM after about 390 ps at
       the slow corner, over the 350 ps limit.
     - serious
     - The word-clock tree is built from SLVT cells, with a budget of 290 ps
       (mux 40, trunk 60, branches 70, below the taps 120).
     - insertion-delay and skew script on the first tree and on every routed
       layout
   * - R7
     - An M7 routing blockage over the ADC also keeps the grid generator from
       placing its own vias there, which cuts the macro's M6 supply pins off
       from M8 and M9.
     - serious
     - The M7 blockage is added for signal routing after the grid is built,
       and the grid's vias over the macro stay.
     - sign-off grid and macro checks; drop check at the ADC supply pins (1%)
   * - R8
     - The falling-edge SRAM bus ran about 270 um from registers at the right
       end of the band to the far defect-map memory: 382 ps against about
       395 ps at the slow corner, before skew.
     - serious
     - A rising-edge stage in the SRAM port feeds falling-edge launch
       registers in the middle channel of each row, so no half-cycle path is
       longer than about 90 um.
     - placed timing at the slow corner, then sign-off setup and hold at the
       SRAM pins
   * - R9
     - Gated and free sinks shared a tap, and the tree builder does not
       balance an extra gate stage (84 ps of skew with 72 gates in ASAP7).
     - serious
     - Coarse gates sit at the branch taps. The free sinks of a region hang
       from a gate of the same size with its enable tied high, and each SRAM
       has its own gate.
     - skew script (80 ps) on every tree
   * - R10
     - The update's delay line was fixed at 8 samples. An added fan-out stage
       would pair each error with a sample two taps away while the delay
       check still passed.
     - minor
     - The delay line, the target delay and the adaptation delay follow from
       one stage count, in the RTL and in the model.
     - model runs at adaptation delays 6, 7 and 8; bench comparison of the
       coefficient trajectory
   * - R11
     - When the clock stopped during a wedge-end update, the falling-edge
       launch registers kept the chip and write enables at 1, and the first
       edge after re-enable wrote while the domain was still in reset.
     - minor
     - The asynchronous word reset forces the chip enables low. A record cut
       by a reset may be partly updated, as the specification states.
     - bench: word reset and macro disable during a wedge-end update, then
       the neighbouring records read back
   * - R12
     - ADC_CTRL.EN and ADC_CFG are scan flops, so shifting toggled the macro
       enable and the word reset synchronizer at 100 MHz.
     - minor
     - Test mode forces the enable pin low and takes the enable out of the
       word reset.
     - scan shift simulation through every chain; sign-off crossings and
       timing in the shift mode
   * - R13
     - The drop count crossed to the fabric without being held, so a read
       while it stepped from 0x0FF to 0x100 could return 0x1FF or 0x000.
     - minor
     - The count is copied into the read register of the word access when
       its request is served.
     - bench: event stream stalled and the count read repeatedly
   * - R14
     - Sign-off adds the 1.5 mW allowed per SRAM to the clock energy of the
       memory view (2.69 pJ a cycle), which gave about 4.3 mW a memory with
       free-running clocks.
     - minor
     - Each SRAM clock is gated by its chip enable, which brings the analysis
       to about 1.6 mW a memory.
     - sign-off power and drop; the integration notes give the figure per
       memory
   * - R15
     - The 53% utilization was defined with the tree and repair buffers,
       which do not exist when the outline is frozen.
     - minor
     - Utilization is measured at global placement (cells, taps and macros
       over the core) and held to 53 +/- 1%, with the final figure reported
       beside it.
     - floorplan check in CI
   * - S1
     - When EN was cleared, the same value forced the configuration pins to
       zero, so they could change with the enable pin or after it. Nothing
       ordered the two, since neither has a timing arc, and the same race
       occurred on enable and on the fabric reset.
     - serious
     - Fabric flops that the fabric reset does not clear drive the pins. The
       enable rises one cycle before the configuration leaves zero and falls
       one cycle after it returns to zero.
     - bench: macro enable and disable by register writes and by the fabric
       reset, with the macro model flagging any configuration change while
       the enable is low or in the same instant as the enable
   * - S2
     - After a refill of the holding register was cut by a word reset, the
       old tag still matched, so a read of another word of the previous
       record returned data of the interrupted one with OKAY. The drop count
       shared the same register.
     - serious
     - The tag is made invalid when a refill starts and at every word reset,
       and set only when a refill completes. The drop count and coefficient
       reads use a register of their own.
     - bench: record read cut by a word reset, then a read of another word of
       the earlier record
   * - S3
     - A word reset during a run left CTRL.RUN at 1 in the fabric. The word
       side could then restart the scan unasked with reset coefficients and
       write false defects, or stay idle while every settings write ended
       with ERROR.
     - serious
     - A word reset clears CTRL.RUN and CTRL.CLEAR in the fabric, and the word
       side takes a run or clear only after seeing it low since its reset
       ended.
     - bench: word reset and macro disable in the middle of a run, with no
       scanning until software starts a new run
   * - S4
     - ``ahb_hreadyout`` was high while the fabric logic was still held by
       its reset synchronizer, so a write in the first cycle after
       ``hresetn`` rose got OKAY and was lost.
     - serious
     - ``ahb_hreadyout`` stays low until the synchronized fabric reset ends,
       and the interconnect must hold ``ahb_hready`` low with it.
     - bench: fabric reset, then an access in the first cycle after
       ``ahb_hreadyout`` rises
   * - S5
     - The delay line length was derived from the update stage, so each tap
       was updated with a sample one cycle too old, which is not the LMS
       gradient. A model built from the same stage count would agree with
       the RTL.
     - serious
     - The line length follows from the fan-out stage (8 samples at the
       planned depth). The model pairs each error directly with the samples
       that produced it and delays only the coefficient update.
     - bench comparison of the coefficient trajectory against that model, at
       adaptation delays 6, 7 and 8
   * - T1
     - The floorplan left the word-clock test mux free, and placement put it
       at (100.8, 76.4) um near the centroid of the sinks, about 100 um from
       the corner where the requirements place it. The documents described
       the tree from that position.
     - minor
     - The floorplan fences the mux into the capture strip under the macro's
       clock pin, and the documents place it there.
     - run r09: the floorplan check finds the mux inside the capture fence
       (26 cells, none outside), and the routed tree takes 255.6 ps at SS to
       its latest sink
   * - T2
     - The stage breakdown of the microarchitecture hung the three
       word-reset synchronizer flip-flops from the buffer after the mux,
       about 94 ps after the macro pin at SS, which would be about 140 ps of
       skew, while the skew figure counted them among its 5,540 sinks.
     - minor
     - The documents describe them as sinks of the balanced tree, which the
       clock report of the tree stage confirms.
     - run r09: the routed tree gives the three synchronizer flip-flops
       244.0 to 244.8 ps at SS, inside the 234.8 to 255.6 ps of all 5,540
       sinks
   * - T3
     - The documents gave every clock net the layer range M4 to M7 and said
       the tree was routed on M5. The router applies that range only to the
       clock nets that drive no register, and the leaf nets take the signal
       range M2 to M7.
     - minor
     - The specification and the microarchitecture state both ranges, and
       the clock tree script names M5 only as the layer whose RC the tree is
       estimated with.
     - run r09: 79 trunk nets with 83% of their wire on M6 and M7, and 265
       leaf nets mostly on M2 and M3, in the routed DEF
   * - T4
     - The specification said that every word-clock gate is open in the word
       reset and that no tap carries both gated and free sinks. The 16 memory
       gates follow their chip enables, which the word reset forces low, so
       they are closed in reset, and the free subtree carries them beside
       2,163 flip-flops.
     - minor
     - The documents state both. The memory clock pins still arrive within
       the tree's skew, so the structure stays.
     - run r09: the memory clock pins arrive 246.4 to 255.6 ps at SS, and
       the skew over all sinks is 20.7 ps (word-clock target script)
   * - D1
     - With the SRAM rows in the upper right of the smaller outline, the units
       of the bottom band (about 84% of the cells, about 5,100 um2) had
       7,350 um2 (69%), while the column above the ADC stayed at about 24%
       and reached the band only past the halo.
     - serious
     - The rows move to the lower right, so the logic takes one region: the
       band above the rows and the column above the ADC.
     - runs r14 and r15, before the outline was frozen: density map, routing
       usage map and worst paths at global placement and global route. In
       r15 the cells cover 56.6% of the band's rows, 49.8% of the column's
       and 39.6% of the row gap's at global placement (59.0%, 50.5% and
       40.6% in the final layout); the global route after the repairs leaves
       1 track of overflow, and the detailed route 0 violations
   * - D2
     - One launch group per row in the row gap left the far row's bus pins,
       in the upper half of each memory, up to about 106 um from their
       registers, over the 90 um of finding R8.
     - serious
     - One group a row at its middle, the lower row's in the row gap and the
       upper row's just above it, no memory flipped about its horizontal
       axis.
     - the floorplan check's reach figure and the macro-interface script:
       96.4 um (defect map) and 94.9 um (statistics) in r15, over the plan's
       about 90 um, which counts from the middle of the group (row E2); the
       bus pins keep at least +151.5 ps of setup at SS and +499.5 ps of hold
       at FF (estimate), and sign-off passes slack at every corner (r16)
   * - D3
     - A 3:2 core at 70 +/- 1% utilization was 0.3 to 1.7 um too narrow for
       the SRAM row, while the die-area goal needs at least about 69%.
     - serious
     - The outline is the smallest 3:2 rectangle on the site grid that holds
       the arrangement, frozen after the first placement that routes.
     - the floorplan check (outline 201.204 x 134.190 um, 1.499 wide; 16
       SRAMs inside the core on the macro grid; 69.07% at global placement)
       and the sign-off goal of at most 27,300 um2 (27,000 um2), run r16
   * - D4
     - The plan synthesized the 1.1 sources and also ran the ECO stage,
       which would apply the functional change a second time or stop on
       names that the new netlist lacks.
     - serious
     - The derivative starts from the 1.1 synthesis, runs no functional ECO,
       and runs the flow's timing ECO stage like every layout.
     - sign-off equivalence of the derivative's netlist against the 1.1 RTL
       (r16, r17), the placed netlist's equivalence check against the 1.1
       RTL (``make VARIANT=compact equiv``), and ``make signoff`` from a
       clean checkout (r17, the release run of 1.2)
   * - D5
     - No uniform M5 strap pitch clears the four shared channels, which lie
       at different offsets on it.
     - minor
     - A grid blockage keeps M5 straps out of each shared channel, and each
       memory keeps at least three straps.
     - the floorplan check (8 shared channels with no M5 strap, at least 6
       straps of each supply across every SRAM), sign-off grid check (r16)
       and the routing usage map of the channels (r15)
   * - E1
     - The channel blockage of row D5 also cut the straps over the short
       row segments in each channel between the two SRAM rows, and the
       power grid tool warned that the rails at the top of the row gap in
       the channels got no via (PDN-0242): cells on them would have had no
       supply.
     - serious
     - The floorplan cuts the rows of each shared channel as far as the
       SRAMs' halo reaches, so no row segment is left where the straps stop.
     - the power grid stage of r14 and later runs gives no PDN warning, and
       sign-off's grid check passes (r16)
   * - E2
     - The plan's reach of about 89 um counts from the middle of a group. The
       pin of bit 0 of the far memory lies 65.7 um across and 23.4 um below
       the row gap's bottom, so that only a register at the best point of the
       fence meets it: the first layout read 103.9 um with a 24 um fence.
       Release 1.0, measured the same way, reads 111.6 um, where its review
       gave at most about 90 um.
     - minor
     - The fences are 12 um wide (96.4 um). The bar on these half-cycle
       paths is their timing, which keeps large margins in both releases.
     - the floorplan check's reach figure (r14, r15) and the macro-interface
       script
   * - E3
     - In the derivative the AHB registers sit right under their ports. In
       shift mode the tester's ports are timed against the mean arrival of
       ``scan_clk``, which the AHB registers see later, so their short input
       paths missed hold at SS (r14: -29.6 ps on 72 AHB inputs).
     - minor
     - The flow's timing ECO stage repairs shift-mode hold on the routed
       layout (1,034 buffers in r15, which also lift the scan paths to its
       15 ps margin); shift hold at FF rose from +2.9 ps in 1.0 to
       +16.1 ps.
     - the timing ECO stage's report and sign-off slack in shift mode at
       every corner (r16)
   * - E4
     - The forwarded clocks of the derivative lag the registers' mean by
       35.9 ps (``servo_clk``) and 43.1 ps (``evt_clk``) at SS, where 18 ps
       was derived, as in 1.0 (37.8 and 39.0 ps).
     - minor
     - None in the layout: the interface margins stay positive, and the
       integration notes give the derivative's port budgets.
     - sign-off slack and clocks (r16); listed among the known weaknesses
   * - P1
     - Removing the shift-mode hold checks from the functional inputs would
       fail sign-off. The kit's SDFHx1 keeps an unconditional hold check on D
       beside the two that scan enable conditions, and sign-off keeps a
       clocked port's hold check. Cutting them in the shared shift
       constraints would also move the exceptions of 1.0, 1.1 and 1.2.
     - serious
     - The checks stay. Only the routed shift-hold repair margin changes, to
       5 ps, in the low-power block's own settings, above the 1.2 ps by which
       sign-off read FF hold below the flow in r15 and r16.
     - sign-off slack in shift mode at every corner (r20: +12.4 / +11.3 ps at
       SS / FF); the 1.0, 1.1 and 1.2 rebuilds compared with their released
       DEF and netlists (1.2 byte-identical after the change of the shared
       ECO script; 1.0 and 1.1 in the release run)
   * - P2
     - Gates take utilization below the 1.2 band of 70 +/- 1%: each hold
       multiplexer that a gate replaces frees area, and the frozen outline
       can't follow.
     - serious
     - The 1.3 floorplan check takes its band from its own first placement,
       69.0 +/- 1.0% around 68.98%, and reports 1.2's 69.07% beside it. Every
       other floorplan figure is held.
     - the floorplan check of the low-power block, in CI and on the final
       layout
   * - P3
     - A gate that opens in the word reset over registers without a reset
       would load them with zeros. A record read in the first fabric cycles
       after a word reset would then hit the tag and return 0 with OKAY, and
       the event data would change in the reset.
     - serious
     - Only gates whose registers all have a synchronous reset open in the
       reset. The 13 gates over the holding register, the SRAM read data,
       the event data and the other unreset registers stay closed.
     - ``records`` with ``+held_record``, which fails on a 1.1 copy whose
       holding register or event output loads zero in reset; the register-gate
       watcher's reset rule in every ``+gates`` run
   * - P4
     - The locked testbench counts clock-gate cells by path and requires 1,
       1, 1 and 16 of the free, run, LMS and memory gates, filing any path
       with ``u_sram_`` as a memory gate, so a gate inside ``u_sram_port``
       would fail every gate-level run.
     - serious
     - The new gates sit in ``u_clkrst`` under names that contain none of the
       four strings. Their own rules have a watcher in the bench patch.
     - every ``+gates`` run and the gate-level bench runs of sign-off (r20);
       the mutant check (r20: 29 of 30 and 17 of 20 with the gate bench)
   * - P5
     - Leakage at TT is tens of nW a cell and the hold buffers barely toggle,
       so threshold recovery and hold-buffer savings can't reach the goal.
     - serious
     - The goal is 49.5 mW, budgeted from register gating alone out of the
       measured split (r18: at most 2.35 mW from seven units).
     - the power split before and after (r18: standard-cell leakage 46 uW;
       r19: 2.50 mW saved); the sign-off power goal (r20: 48.69 mW)
   * - F1
     - Two crossing entries of the configurations' common part matched
       nothing in the 1.3 netlist: no scan chain ends on the word access unit
       any more, and synthesis dropped the unused term of the adapt setting in
       ``u_shadow.lms_active``. Sign-off's crossing check failed (r20).
     - minor
     - Both entries moved into the 1.0, 1.1 and 1.2 configurations, whose
       netlists keep them. The function is unchanged.
     - the crossing check on all four netlists
   * - F2
     - The equivalence tool can't prove the 1.3 RTL equal to the 1.1 RTL:
       the 19 new gate latches have no partner in 1.1, so it pairs nothing or
       finds no register relation, in every mode tried, without finding a
       difference.
     - minor
     - The open prover stands in: one miter for each changed unit and one for
       the top wiring, with the gate cells modelled as latches and every
       register of the same name compared, proves the 1.3 RTL equal to the
       1.1 RTL by k-induction, and rejects three wrong copies. The locked
       testbench's cycle-exact runs pass on the 1.3 sources and on every 1.3
       netlist.
     - ``make VARIANT=low_power prove_units`` in CI (r21); the sign-off bench
       and gate-level runs
   * - F3
     - Stuck at 1, the enables of ``u_cg_dmap_codes``, ``u_cg_dmap_state`` and
       ``u_cg_class_count`` change only the power: each of their registers
       keeps its own load condition behind the gate, so an extra edge reloads
       the same value.
     - minor
     - The register-gate watcher holds the statistics, defect-map and
       classifier gates closed in the quiet window after a run ends, and
       every ``+gates`` run must judge edges there.
     - hand-made mutants of the 19 enables: all 57 killed, these three only
       by that rule
   * - F4
     - The event FIFO entries took ``evt_ready`` through their hold
       multiplexers and so counted as port registers of the word clock.
       Through a gate's enable they don't: sign-off counts 55 port registers
       in place of 279, and times the enables as clock-gating checks.
     - minor
     - None needed. The remaining port registers lie within 17.2 ps of the
       mean (limit 50 ps).
     - sign-off clocks and slack (r20)
   * - F5
     - The synthesis of the 1.3 sources took about 2,000 more SLVT cells in
       the LMS unit, which the patch does not touch, for no request of the
       design.
     - minor
     - None: the share is 11.9% against a limit of 35%, and standard-cell
       leakage at TT is 57 uW in all.
     - the SLVT script and the power split (r19)
   * - F6
     - In the 1.3 mutant draw the holding register's quarter-3 select stuck at
       1 survives: the quarter is rewritten with its own data at the end of
       every refill before the tag is set, so no port shows it. A rule of the
       ``+gates`` bench that sees it can't bind in sign-off's flattened mutant
       run.
     - minor
     - None in the design. Listed with its reason among the survivors.
     - the mutant check (r22); section Mutants of the specification
   * - V1
     - Power and drop can't be judged at 909 ps from a workload at 1.0 ns,
       and the locked ADC model makes the word clock with fixed delays of a
       1.0 ns period; a fabric clock of 2.75 ns would also leave the workload
       at 1.0 GHz activity.
     - serious
     - The grade simulates its own patched copy of the ADC model
       (``fast/word_clock.patch``), which takes the word period from
       ``+word_period_ns`` (1.0 ns by default), and every run of its bench,
       the workload included, gets ``+word_period_ns=0.909`` with the fabric
       clock at 2.5 ns. The locked model is unchanged. A bench addition
       checks the period at the ``servo_clk`` port against the argument within
       1% in every run (G1).
     - sign-off power and ir of ``turda_dsc_fast`` (r25: 50.32 mW on
       ``test=workload,word_period_ns=0.909``, drop 0.62% and 0.78%); the
       bench on the RTL and gatesim on both netlists at 909 ps
   * - V2
     - The SRAM chip enable is the falling-edge launch register ANDed with
       the rising-edge word reset, a full-cycle path from the reset, and the
       memories' clock-gate enables come from the same net: the plan
       expected about +45 ps at 909 ps.
     - minor
     - None needed. Listed as a family at risk and measured: the binding
       ``ce_in`` path starts at the falling-edge launch register, a half-cycle
       path, and keeps +129.4 ps at SS (1.3: +135.9 ps); the memories' gate
       enables keep +90.4 ps. Hold at the chip enables is +151.1 ps at SS and
       +52.5 ps at FF (1.3: +94.7 ps at FF), on the path from the word-reset
       synchronizer, whose clock arrives earlier in the new tree and which
       holds fewer repair buffers (r25).
     - the family report and the macro-interface script at SS and FF (r24,
       r25); sign-off's clock-gating checks (slack)
   * - V3
     - ``evt_ready`` would keep about +4 ps: 1.3's model gives it a 405 ps
       setup requirement at SS against its 500 ps budget in a 909 ps period.
     - minor
     - None needed after lever 1: synthesis and repair at 909 ps shortened
       the cone, and the grade's model asks 336.6 ps at SS, which leaves
       +72.4 ps. The earlier ``evt_clk`` tap was not taken.
     - sign-off port budgets in func at SS (r25); ``make VARIANT=fast
       compare_models`` against 1.3 (r25)
   * - V4
     - The common part of the configurations named the 1,000 ps constraints
       and the ADC model, and included files can't override one another.
     - minor
     - The modes and the ADC macro entry moved into each configuration; the
       word period is one variable of ``constraints/func.sdc``, set to 909 ps
       by ``constraints/func_fast.sdc`` read first, and bounds the crossings.
     - r26 (1.0 to 1.3 rebuilt byte for byte); ``make signoff`` of all five
       configurations in the release run
   * - G1
     - Sign-off's power check compares no period for a clock that starts
       inside the block (its note: "no period was compared at u_adc/clk"), so
       a model that ignored its period argument would give a workload at
       1.0 ns and a low power figure without any check failing.
     - minor
     - The grade's bench measures every rising edge of ``servo_clk`` and
       requires the period given to the model within 1%, and some periods
       in band; all twelve runs fail when the model ignores the argument.
     - every bench and gatesim run of ``turda_dsc_fast``
   * - G2
     - At 909 ps against 2.5 ns the word edges drift across every phase of
       the fabric edges, so on a picosecond grid some fall in the same time
       step as a fabric edge (6 to 64 a run), whatever the start phase.
     - minor
     - The model copy runs at a femtosecond precision and starts a quarter
       picosecond off the picosecond grid at any period but 1.0 ns, so the
       closest approach is 0.25 ps; a bench addition fails any coincidence
       and prints the closest approach. With the offset taken out, all twelve
       runs fail.
     - every bench and gatesim run of ``turda_dsc_fast``
   * - G3
     - The forwarded clocks leave later after the registers' mean than in
       1.3: 51.0 ps (``servo_clk``) and 42.9 ps (``evt_clk``) at the tree
       stage, against 35.9 and 34.0 ps, because every tap within reach of
       their drivers comes late; 47.2 and 38.0 ps at SS in the final clock
       report (1.3: 33.7 and 31.3 ps).
     - minor
     - None in this release: the servo inputs keep +122.8 ps and the event
       outputs +153.1 ps of setup at SS, and the tap rule is shared with
       releases 1.0 to 1.3. Listed as open, as since 1.0.
     - the tree stage's report (r24); sign-off port budgets (r25)
   * - G4
     - The family report reads the final databases about 10 ps below
       sign-off (r23: +28.7 against +38.7 ps; r24/r25: +39.6 against
       +46.3 ps). The cause was not traced: the report reads the flow's SPEF,
       where sign-off extracts its own parasitics.
     - minor
     - None: the report ranks families and decides levers; closure is judged
       by sign-off alone.
     - r24
   * - W1
     - A select on the rule-1 term, the end of the classifier's worst path
       (``u_corr.s_ma`` to ``u_class.offset_run``), would cost an AO level,
       its pins and about 20 um of wire to a spare group, about 105 ps at SS,
       and miss setup.
     - serious
     - The fix keeps the rule-1 term as it is. Four spare flops keep the
       count of the last accepted window, and the count that the next window
       reads, and that ``offset_run`` holds between windows, takes them where
       the registered code shows a rule-1 window away from window 0. The RTL
       patch has the same structure, and AO21 and AO22 cells, two flops and a
       group at each unit's register centroid are in the pool.
     - ``make eco_paths`` on revision A before the ECO and on revision B
       (r29): the rule-1 endpoints keep +79.1 and +78.2 ps at SS; sign-off
       setup of ``turda_dsc_eco2``
   * - W2
     - The router reroutes neighbours and clock trunks whatever their wire
       type, and the flow's ECO routing uses M2 to M7, so the held layers
       could not be held.
     - serious
     - Changed nets route on M2 and M3 alone in a scratch session where every
       other net is special wire, and the wiring is spliced back. An existing
       net keeps its wire but the stubs to pins it lost, and its new pins join
       it by a branch (X3).
     - sign-off's frozen check with its layer list, and ``nets_rerouted``
       (r29)
   * - W3
     - An ECO built as release 1.1 was built would take 1.0's database,
       settings, 1,000 ps constraints and sources, and run the timing ECO stage
       that adds buffers.
     - serious
     - Revision B builds as ``make VARIANT=spare ECO=eco2`` from revision A's
       database, settings, period and sources (patches of eco1, low_power,
       fast, spare, then eco2), without the timing ECO stage.
     - sign-off's frozen, sdc and power checks of ``turda_dsc_eco2`` (r29)
   * - W4
     - Two more bench runs would break sign-off's limit of twelve.
     - serious
     - The new cases run inside ``classify_adjacent``.
     - sign-off's design and bench checks of ``turda_dsc_eco2``; each new case
       fails on the revision A sources
   * - X1
     - M1 can't pass as held: every pin that the ECO joins or leaves is a
       VIA12, whose lower enclosure is drawn on M1, and sign-off counts those
       vias as M1 changes (40 nets in the first ECO sign-off, 50 changes on
       the layout of r29 with M1 held, run r31).
     - minor
     - M1 stays in the held list, as the plan asks, and the item stands open
       in ``signoff/pending`` as a fault of the check. Two checks stand in.
       The mask comparison XORs each merged layer of revision A's and
       revision B's final GDS and fails on any difference outside V1, M2, V2
       and M3; it found M1, every base layer and V3 to M9 unchanged (r32),
       and failed on a copy of B's GDS with one M1 shape added. The ECO stage
       stops on a new or removed VIA12 whose enclosure lies outside its pin's
       M1 shape (212 vias in r29, none outside) and on a changed shape on any
       layer but V1, M2, V2 and M3; both checks were seen to fail on a
       tampered wiring file (r31).
     - the mask comparison (r32, r33); the ECO stage's report (r29, r31);
       sign-off's frozen check (r31, and again with 1.6d in r32); the same on
       revision B of 1.5.1, 46 changes and the mask comparison passing (r34)
   * - X2
     - A pin that revision A leaves unwired can be shut in by the routing over
       it: the router found no way into the tie-high of the AHB unit's group.
     - minor
     - Each group's tie-high drives its XOR's second input, so its pin is wired
       and keeps a way in. A group's tie-low net is routed again with every
       ECO that uses the group, and so are the other nets of a logic cell
       whose pin changes net where they lie on M2 and M3 alone.
     - the ECO runs of r29
   * - X3
     - The router tears up the whole wire of a net that gains or loses a pin
       and routes it anew, so nets that reach M4 to M6 lost those layers (9
       nets in the first ECO try).
     - serious
     - An existing net with wire on a held layer keeps it. Its stubs to lost
       pins go, one shape at a time while its pins and held shapes stay
       joined, on V1 to M3 only; new pins move to a branch net whose pin is a
       piece of the net's own M2 or M3 wire, and the branch's wiring is added
       to the net after routing.
     - the ECO stage's report of layers changed; sign-off's frozen check (r29)
   * - X4
     - The scratch session's rule check counts stand-ins (obstructions, a
       branch's pin) and stops early, and a real end-of-line spacing between a
       moved pin's new via and its neighbour's wire stayed there.
     - minor
     - The ECO stage checks the whole spliced layout and stops on any rule
       other than a dead wire end or a net's own overlap (seen to stop on a
       bad input); the other nets of a touched logic cell are routed again
       with it (X2), which cleared the end-of-line case.
     - sign-off's routing check of ``turda_dsc_eco2`` (r29)
   * - X5
     - The extraction saw two branch nets as open where the branch landed a
       few nm beyond a point of the old wire or ran along it.
     - minor
     - The splice cuts the old wire at a landing point inside a segment,
       adds a joint where the landing is within one wire width of a point, and
       leaves out branch wires that run along the old wire.
     - sign-off's parasitics check of ``turda_dsc_eco2`` (r29)
   * - X6
     - The revision tie left with no connection counted as a removed cell.
     - minor
     - It keeps a net of its own, with no load.
     - ``cells_removed`` of 0 in sign-off (r29)
   * - X7
     - The revision ties change the synthesis of the whole block (36,112
       cells against 1.4's 36,550), and the target family read -41.0 ps at
       placement (1.4: +9.3 ps).
     - minor
     - None needed: repair after the tree and routing closed it, +45.7 ps in
       the final family report.
     - the family reports of r28
   * - Y1
     - A stop written a few cycles after a wedge start closed a second wedge
       while the first wedge's end still waited: the classifier kept one
       pending end, so the two passes merged into one update, and a second
       end during the statistics engine's read-modify-write tore the record
       and left the run unstoppable.
     - serious
     - A stop's close waits in the classifier while an earlier end is
       pending or the statistics or map engine is busy; wedge starts at least
       32 cycles apart leave no other pair of ends closer than one update.
     - ``stop_sweep`` in the ``update_reset`` run, and sign-off's faults
       check with the released RTL planted (1.1.1, 1.5.1 B)
   * - Y2
     - STATUS.RUNNING came from a register with a synchronous reset, which
       does not act with the word clock stopped, so it read 1 in word reset.
     - serious
     - RUNNING reaches the fabric gated by the word reset, as the
       acknowledges do.
     - ``running_reset`` in the ``disable`` run and alone with the gate
       watchers
   * - Y3
     - The ADC macro's views gave one launch delay per corner (160 ps at SS,
       40 ps at FF), so hold at SS and setup at FF were timed against a
       launch that the macro does not promise.
     - minor
     - Every corner's view carries an arc of 40 ps and one of 160 ps.
     - the views check (``make check_views``), which fails on a view with
       one bound; sign-off's slack and rebuilt checks
