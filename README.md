# Turda-DSC

Turda-DSC is the two-reader media defect scanner of a TDMR drive SoC. Every
word-clock cycle (1.0 GHz, or 1.1 GHz in the speed grade of releases 1.4 and 1.5) its
ADC macro delivers two 6-bit samples from each reader. A 2x2 LMS equalizer
forms main-track and adjacent-track outputs, a local PRBS regenerates the
written pattern through a programmable 2D target, and the errors are
measured over 256-sample windows that are classified as clean, media defect
or reader-offset fault. Faults go out on a valid/ready event stream;
per-wedge statistics and a defect map are kept in sixteen 256x64 SRAMs and
read out over an AHB-Lite slave on the 400 MHz fabric clock. The block is
flat in ASAP7, with the ADC macro at its lower-left corner.

![routed layout of release 1.5 revision B, the metal-only ECO on revision A, with the ECO's spare cells and changed nets highlighted (run r29)](doc/layout_eco2.png)

The ECO's cells and nets in a window around them (x 143.9 to 164.1 um, y 95.2
to 127.6 um):

![the spare cells and nets of the metal-only ECO (run r29)](doc/eco2_cells.png)

## Status

Release 1.5 makes the 1.1 GHz block ready for fixes in metal alone, and makes
the first one. Revision A (`make VARIANT=spare`, `build/spare/`,
`signoff/turda_dsc_spare.toml`) is release 1.4 laid out again with a pool of
43 spare groups (774 cells, 91.5 um2, every logic site within 21.0 um of a
group) and a metal revision field in bits 7:0 of ID, one tie cell per bit;
it reads 0x0D5C_0100 and behaves as 1.4 at every port. Revision B (`make
VARIANT=spare ECO=eco2`, `build/eco2/`, `signoff/turda_dsc_eco2.toml`) is a
metal-only ECO on revision A's routed database: rule 1 of the classifier now
leaves the offset run count as it is, so a reader-offset fault that media
defects interrupt is still reported, and ID reads 0x0D5C_0101. The ECO
reconnects 35 cells, 24 of them spares, found by query, and routes 52 nets again on M2 and M3, with
every other net held; no cell is added, removed, moved or resized, and the
masks that change are V1, M2, V2 and M3. M1 keeps its shapes, as the ECO
stage checks (every changed VIA12 has its M1 enclosure inside its pin), but
sign-off's frozen check counts each such via as an M1 change; that item is
open in `signoff/pending` as a fault of the check (design review X1). The fix keeps
the rule-1 term as it was (+78.2 ps at SS, revision A +79.1 ps): four spare
flops keep the count, and the count's own path takes them. The
specification (section Spare cells and a metal-only ECO), the interface
specification (Classifier, Revisions) and the integration notes (Release
1.5) describe both revisions.

The release run of 1.5 is run r31: a clean checkout of commit 31ac653
through `make signoff SIGNOFF_FLAGS=--release` (85 minutes, two sign-off
chains side by side) and `make handoff`. It gave **SIGNOFF PASS** with
`--release` for revision A (`turda_dsc_spare`, 30 checks, the record and the
goals included) and again for releases 1.0 to 1.4 (five configurations),
and every script of the project's own passed on all seven layouts; `make
handoff` built and checked the views of both revisions. Revision B
(`turda_dsc_eco2`) passed 30 checks and failed one item, the open M1 item of
its frozen check, which `--release` does not allow (**SIGNOFF FAIL** with
`--release`). Its frozen check
otherwise held the base layers, ports, pins, pin order, outline, clock tree
and V3 to M9 with no change, and its goals of 0 cells added, removed, moved
and resized and at most 60 nets rerouted (52) passed. **Release 1.5 is
therefore not signed off**: revision A is, and revision B passes every
check but that item. `signoff/pending` holds that one row:

| Item | Reason (shortened) | What stands in |
|---|---|---|
| `turda_dsc_eco2:frozen:layer/M1` | tool: the frozen check counts each VIA12 that the ECO adds or removes on a cell pin as an M1 change (50), though each enclosure lies inside the pin's own M1 shape; any ECO that joins a new pin on M1 needs such a via | the ECO stage (`flow/metal_splice.tcl`) stops on a via enclosure outside its pin and on any changed shape outside V1, M2, V2 and M3; both stops were seen on tampered input (r31) |

Earlier runs: the revisions were first signed off in r28 and r29 with M1
left out of the held list, and with `--release` from a clean checkout of
7f81cb7 in r30, whose release runs of all seven configurations did not
complete.

### Release 1.4

Release 1.4 is the 1.1 GHz speed grade of the low-power block: the function,
the register clock gates, the outline and the floorplan of release 1.3 at a
909 ps word clock, for a drive whose ADC runs at 2.2 GS/s per reader. Its
RTL is that of 1.3, file for file (`make VARIANT=fast same_sources`, which
CI runs): synthesis and repair at the new period, the first of the plan's
levers, met every target at the first placement (run r24, whose table of
setup by path family decided it), so no stage moved, the adaptation delay
stays 6 cycles, and no timing exception was added. `make VARIANT=fast final`
builds it into `build/fast/` with the 1.3 settings and the few of its own in
`flow/variants/fast.tcl`. Its `func` constraints take the word period from
one variable, which also bounds the crossings; `constraints/func_fast.sdc`
sets it to 909 ps ahead of the shared file, which keeps 1,000 ps for the
other releases. Every run of its bench, the workload that gives sign-off its
power included, runs at 909 ps through a copy of the ADC model
(`fast/word_clock.patch`) that takes its period from `+word_period_ns`; the
bench additions in `fast/bench.patch` check that period at the forwarded
`servo_clk` port and that no forwarded-clock edge falls in the time step of
a fabric-clock edge. It draws 50.3 mW in the workload at 1.1 GHz (1.3: 48.7
mW at 1.0 GHz); its limits set no power goal. Nothing changes at the ports
but the period.

Release 1.4 is signed off. It is commit 5c35e26, and run r27, a clean
checkout of that commit through `make signoff SIGNOFF_FLAGS=--release` (160
minutes) and `make handoff` (34 s), gave **SIGNOFF PASS** with `--release`
for the 1.1 GHz grade (`signoff/turda_dsc_fast.toml`, 30 checks passed, the
record and the goals included), for release 1.0 (30), the 1.1 ECO (31), the
compact block of 1.2 (30) and the low-power block of 1.3 (30), and every
script of the project's own passed on each of the five layouts.
`signoff/pending` was empty then. The 1.4 layout of r27 gives every figure of r24
and r25 again (sign-off's record check, the own scripts, the power split,
the timing models, and the layout picture, which came out as the same
file), and 1.0 to 1.3 give those of r23; the files of those runs were not on
the machine of r27, so no layout was compared byte for byte there. Every 1.4
figure below comes from r27 unless it names another run. Later commits
add release 1.5 and leave the 1.4 sources, settings and configuration as
they were; the release run of 1.5 (r31) signed off 1.0 to 1.4 again with
`--release`, and its record check found their figures of r27.

Releases 1.0 to 1.3 stay as they were, buildable by `make final`, `make
eco1`, `make VARIANT=compact final` and `make VARIANT=low_power final` and
signed off again in r27. The shared files that 1.4 changed (the word-period
variable in the `func` constraints, the mode and ADC model entries moved from
the common sign-off part into each configuration) rebuild them byte for byte
as in r23 (run r26).

How 1.4 keeps the 1.3 function: its RTL files are the 1.3 files byte for
byte, so no unit proof was needed; the locked testbench with the 1.3 and 1.4
bench additions runs on the 1.4 sources and on every 1.4 netlist, cycle for
cycle against the reference model, with only the word period changed; and
every 1.4 netlist is proved equal to the 1.4 RTL.

Known weaknesses, none of which fails a target:

- Release 1.5: the router's own check in the ECO's scratch session counts
  the stand-ins (a branch's pin, the held nets' obstructions) and stops
  early, so the ECO stage judges the spliced layout with its own rule check
  and stops on anything but the splice's dead wire ends and a net's overlaps
  with itself (19 and 6 in r29); sign-off's routing and DRC checks pass.
- Release 1.5: the pieces of held wire that led only to pins the ECO moved
  stay as they were (on M4 for ID bit 0's net), since held layers may not
  change; they are dead ends of their own net.
- Release 1.5: sign-off's frozen check can't hold M1 for a metal-only ECO
  that joins pins on M1 (above); the project's check that stands in for it
  compares via enclosures with the pin rectangles of the net's cells and
  does not merge polygons.
- Release 1.5: the revision ties change the whole synthesis (36,112 cells
  against 1.4's 36,550), so revision A is a new netlist; its SLVT share is
  22.1% (1.4: 17.1%), and the target family read -41.0 ps at placement before
  repair closed it (+45.7 ps final).
- Release 1.5: the project's power split (50.74 mW for revision A, 50.75
  mW for B, r31) reads 0.4% above sign-off's 50.56 mW, as for 1.4.

- The forwarded clocks lag the registers' mean by 47.2 ps (`servo_clk`) and
  38.0 ps (`evt_clk`) at SS in 1.4 (33.7 and 31.3 ps in 1.3, 35.9 and 43.1
  ps in 1.2), where 18 ps was derived: no tap of their branch near the port
  comes earlier. The earlier `evt_clk` tap that the plan offers as a lever
  was not taken, because `evt_ready` met its budget with +60.4 ps at SS
  (r24, and the family report on r27's layout); the interface margins stay
  positive (integration notes, section Release 1.4).
- The SRAM bus registers reach their farthest pin over 95.7 um in 1.4 and
  96.5 um in 1.3, where the plan gives about 90 um from the middle of each
  group (111.6 um in 1.0, measured the same way); those half-cycle paths
  keep positive margins at SS and FF (macro-interface script).
- 1.4 needs 202 hold buffers from its timing ECO stage, for three shift-mode
  hold misses at SS (-5.6 ps after routing) in front of the AHB unit's
  setting registers (r24, and the same 202 in r27); 1.3 needed none, 1.2 needed 1,034. Shift-mode
  hold is +34.5 ps at SS and +10.7 ps at FF in 1.4.
- The hold slack at the SRAM chip enables at FF fell to +52.5 ps in 1.4
  (+94.7 ps in 1.3): the word-reset synchronizer's clock arrives earlier and
  its path holds fewer buffers that setup repair left (r25).
- Sign-off compares no word period in the workload for a clock that starts
  inside the block, so it would give its power for a 1.0 GHz simulation as
  well; the bench addition on the `servo_clk` period stands in (design
  review, finding G1).
- In the release draw of r27 the design's own bench leaves three of 30
  mutants and four of 20 in control logic alive on the 1.4 sources, the
  same seven as on the 1.3 sources in the same run (`u_shadow.lms_active`,
  `u_clkrst.run_gate_en`, `u_class.wedge_open`, `u_access.req_armed`
  twice, `u_access.notice_armed`, the holding register's quarter-3 select).
  With the gate bench, which sign-off does not count at a release, run r25
  left four (`req_armed` twice, `notice_armed`, the quarter-3 select), which
  change no port, as the specification (section Mutants) explains.
- The timing models of each release differ from the one before as a new
  netlist and layout do; the integration notes give the worst arcs. In 1.4
  the hold that the AHB inputs ask of the SoC at SS moved from 12.9 ps to
  -31.4 ps, and that move was not traced.
- The `workload` run draws its defects in an order that differs between
  simulators, so only the 1.1 run `classify_adjacent` tells the two rules
  apart reliably. The project's power split, which runs the workload in the
  other simulator and reads the router's extraction, reads 0.3% above
  sign-off's figure for 1.2, 1.3 and 1.4 (50.49 against 50.32 mW in 1.4);
  the cause was not traced further.
- Placement in 1.0 and 1.1 leaves the upper-left corner and part of the
  bottom band empty at a target density of 0.55.
- Every SRAM timing and power figure rests on the memory's typical-only
  view and is an estimate, and the three SPEF files of each release hold the
  same extraction, since the kit has one set of rules.

## Targets and results

Release 1.5 beside release 1.4, all from the release run r31 (sign-off and
the own scripts on each layout, and the power split on the same layouts)
but the setup by family, which comes from `make VARIANT=spare families
FAMILIES_STAGE=6_final` in r28 and `make eco_paths` in r29 (for 1.4 from r27);
r31 gave every recorded figure of r27, r28 and r29 again.

| Target | Limit | 1.5 revision A | 1.5 revision B | 1.4 |
|---|---|---|---|---|
| setup, SS, func (909 ps) and shift | 0 | +38.6 ps, +1.66 ns | +38.6 ps, +1.66 ns | +46.3 ps, +1.68 ns |
| setup by family, SS: products, sums, targets, errors, update, accumulators, correlator, classifier | 0 | +31.6, +43.2, +45.7, +61.2, +49.3, +55.0, +60.3, +79.1 ps | the same but classifier +78.2 ps | +39.6, +50.7, +51.8, +81.0, +41.7, +40.4, +57.7, +48.9 ps |
| hold, SS and FF, func and shift | 0 | +31.8 / +10.3 ps | +31.8 / +10.3 ps | +34.5 / +10.7 ps |
| word-clock insertion, SS and FF | 350 ps | 240.7 / 153.3 ps | the same tree | 242.3 / 157.3 ps |
| word-clock skew, SS and FF | 80 ps | 26.5 / 14.3 ps | the same tree | 33.3 / 24.9 ps |
| port registers from the mean arrival | 45 ps | 7.2 ps | 7.2 ps | 6.3 ps |
| SRAM pins, worst setup and hold (estimate) | 0 | +104.3 / +197.7 ps (SS), +234.7 / +69.2 ps (FF) | the same | +109.2 / +151.1, +243.1 / +52.5 ps |
| SLVT share | 35% | 22.1% | 22.1% | 17.1% |
| static drop per rail | 2% | 0.51% VDD, 0.67% VSS | the same | 0.62%, 0.78% |
| drop at the ADC supply pins | 1% | 0.29% | 0.29% | 0.29% |
| power, workload at TT | none | 50.56 mW | 50.56 mW | 50.32 mW |
| power split (project's): clock network, registers, combinational, memories and macro, leakage | none | 50.74 mW: 2.67, 7.29, 7.30, 33.40, 0.09 | 50.75 mW, the same split | 50.49 mW: 2.70, 7.09, 7.23, 33.40, 0.08 |
| utilization at global placement | 68.9 +/- 1% (own first placement) | 68.92% (spares after it) | the same | 69.06% |
| cells (macros not counted) | about 50,000 planned | 36,095 synthesized, 41,595 placed, 774 of them spare | 36,456 in the patched RTL's synthesis; 41,595 placed, 35 of them reconnected, 24 spares in use | 36,533, 40,881 |
| spare groups, largest distance to one | about 40, about 20 um | 43, 21.0 um | 43 | none |
| cells added, removed, moved, resized | 0 | n/a | 0, 0, 0, 0 | n/a |
| nets rerouted | at most 60 (from the first ECO run) | n/a | 52 | n/a |
| masks changed against revision A | V1, M2, V2, M3 | n/a | V1, M2, V2, M3 by the ECO stage's check; sign-off's M1 item open (50 VIA12 counted) | n/a |
| router and DRC violations, LVS | 0, 0, clean | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| equivalence | proved | every netlist with its RTL | ECO netlist with the patched RTL's synthesis | pass |
| mutants (all, control) | 85%, 70% | 90%, 80% by the bench alone | 90%, 80% by the bench alone | 90%, 80% |
| coverage (lines, branches) | 90% | 98.8%, 96.7% | 98.8%, 96.7% | 98.8%, 96.7% |

Release 1.4 beside release 1.3:

Release 1.4 beside release 1.3, both from run r27 unless a row names
another run (the 1.3 figures of r27 equal those of r23). The setup by path
family comes from `make VARIANT=fast families FAMILIES_STAGE=6_final` (and
`VARIANT=low_power`) on the final layouts of r27, the forwarded clocks' lag
from the clock report of the final stage, the hold buffers from the
instances that hold repair named in the final DEF, the power split from
`make VARIANT=fast power_split` in r27, the rest from sign-off and the
project's own scripts in r27.

| Target | Limit | 1.4 | 1.3 | Run (1.4) |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV | 0 | +46.3 ps (func, 909 ps), +1.68 ns (shift) | +38.7 ps (1,000 ps), +1.64 ns | r27 |
| setup by path family, SS: products, sums, targets, errors, update, accumulators, correlator, classifier | 0 | +39.6, +50.7, +51.8, +81.0, +41.7, +40.4, +57.7, +48.9 ps | +41.7, +28.7, +56.0, +42.6, +40.5, +44.6, +45.7, +120.0 ps | r27 family report |
| setup by path family, SS: SRAM read data, chip enables, memory gate enables, register gate enables, `evt_ready`, servo inputs, event outputs, ADC capture, crossings | 0 | +88.9, +129.4, +90.4, +84.0, +60.4, +122.8, +153.1, +411.4, +482.3 ps | +190.5, +135.9, +127.1, +144.1, +101.4, +190.1, +106.4, +476.9, +623.4 ps | r27 family report |
| hold, SS and FF, func | 0 | +34.5 / +10.7 ps | +33.5 / +11.3 ps | r27 |
| hold, SS and FF, shift | 0 | +34.5 / +10.7 ps | +12.4 / +11.3 ps | r27 |
| hold buffers, of them from the timing ECO stage | none | 1,131, 202 | 1,126, 0 | r27 |
| word-clock insertion delay from the macro pin | 350 ps | 242.3 ps (SS), 157.3 ps (FF) | 257.6 / 168.8 ps | r27, word-clock script |
| word-clock skew | 80 ps | 33.3 ps (SS), 24.9 ps (FF) | 25.1 / 19.9 ps | r27, word-clock script |
| port registers from the mean arrival | 45.45 ps (wclk, 1.4), 50 ps (wclk, 1.3), 125 ps (hclk) | 6.3 ps, 1.3 ps | 17.2 ps, 1.1 ps | r27 |
| forwarded clocks after the mean, SS | 18 ps derived | 47.2 / 38.0 ps | 33.7 / 31.3 ps | r27 |
| SRAM pins, setup and hold (estimate) | 0 | worst +109.2 / +151.1 ps (SS), +243.1 / +52.5 ps (FF) | +135.9 / +234.0, +272.3 / +94.7 ps | r27, macro-interface script |
| SLVT share | 35% of cells | 17.1% | 11.9% | r27 |
| static drop per rail | 2% | 0.62% VDD, 0.78% VSS | 0.48%, 0.62% | r27 |
| static drop at the ADC supply pins | 1% | 0.29% (2.03 mV VDD, 1.88 mV VSS) | 0.29% | r27, ADC drop script |
| power (workload, TT) | none for 1.4 (1.3: at most 49.5 mW) | 50.3 mW at 1.1 GHz | 48.7 mW at 1.0 GHz | r27 |
| power split, workload at TT (project's own measure) | none | 50.49 mW: clock network 2.70, registers 7.09, combinational 7.23, memories and macro 33.40, leakage 0.08 | 48.86 mW: 2.43, 6.49, 6.51, 33.37, 0.06 | r27, `make VARIANT=fast power_split` (0.3% above sign-off's figure) |
| throughput | 2 samples per reader per cycle | 2.0 | 2.0 | r27, bench workload |
| adaptation delay | at most 8 cycles | 6 | 6 | bench trajectory check |
| die area | 26,998 to 27,001 um2 | 27,000 um2, 201.204 x 134.190 um | the same | r27, goal |
| utilization at global placement | 69.1 +/- 1% (1.4, from its own first placement), 69.0 +/- 1% (1.3) | 69.06% (final 69.61%) | 68.98% (final 69.54%) | r27, floorplan check |
| cells | about 50,000 planned | 36,533 synthesized, 40,881 placed; nothing padded | 36,409, 40,888 | r27 |
| cell area | none | 6,002.8 um2 | 5,984.1 um2 | r27 |
| wire length | none | 339,142 um | 346,286 um | r27 |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 | r27 |
| LVS | clean | pass | pass | r27 |
| equivalence of every 1.4 netlist with the 1.4 RTL | proved | pass | pass | r27 |
| 1.4 RTL against the 1.3 RTL | none | the same files byte for byte | proved against 1.1 unit by unit (r21) | CI, `same_sources` |
| mutants | 85% and 70% | 90% and 80% by the bench alone (r27), 96.7% and 85% with the gate bench (r25) | 90% and 80% by the bench alone | r27 |
| coverage | 90% of lines and branches | 98.8% and 96.7% | 98.8% and 96.7% | r27 |

## Release

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | 80ca30a | r10, `make signoff` and `make handoff` from a clean checkout | SIGNOFF PASS, every own script passed |
| 1.1 | e1fb724 | r13, `make signoff` and `make handoff` from a clean checkout | SIGNOFF PASS for both configurations, every own script passed |
| 1.2 | 220661a | r17, `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout | SIGNOFF PASS with `--release` for all three configurations, every own script passed |
| 1.3 | f08a7a4 | r23, `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout | SIGNOFF PASS with `--release` for all four configurations, every own script passed |
| 1.4 | 5c35e26 | r27, `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout | SIGNOFF PASS with `--release` for all five configurations, every own script passed |
| 1.5 | 31ac653 | r31, `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout | SIGNOFF PASS with `--release` for revision A and for 1.0 to 1.4 again; revision B fails `--release` on its one open item (M1 held, a fault of the check); every own script passed; not signed off |

The hand-off views of the releases (`make handoff`) are the merged GDS, a
LEF abstract, Liberty models at SS, TT and FF (each written in a session of
its own corner), the netlist with and without physical cells, SPEF for each
corner and a stand-alone SDC for each mode: those of 1.1 in
`build/eco1/handoff/`, those of 1.2 in `build/compact/handoff/`, those of
1.3 in `build/low_power/handoff/`, those of 1.4 (SDC at 909 ps) in
`build/fast/handoff/`, and those of 1.5 in `build/spare/handoff/` (revision
A) and `build/eco2/handoff/` (revision B), each with its QA test. Those of 1.0 are built into `build/handoff/` by `make
signoff`. The integration notes (doc/integration.rst) say how to use them,
what they leave out and what 1.1 to 1.5 change for the SoC.

## Building and testing

The test command, which CI runs on a clean clone, is

    make ci

It runs the QA test of the ADC macro's views, the reference model's own
test, the sign-off command's lock, design and bench checks on the 1.0
sources, on the 1.1 patched copy and on revision B of 1.5, and the unit
proofs of the 1.3 sources against the 1.1 RTL (`make VARIANT=low_power
prove_units`), and compares the 1.4 RTL files byte for byte with the 1.3 copy
(`make VARIANT=fast same_sources`). CI places two levels: release 1.0 and
revision A of release 1.5, whose settings read those of 1.2, 1.3 and 1.4. For
revision A it runs the lock, design, bench, coverage and mutant checks at
909 ps. For each of the two it runs synthesis, the floorplan, power grid and
placement stages (with the spare pool for revision A), the floorplan check
(outline, utilization, keep-outs, pin sides, macros, straps, bus reach,
chains, layers, and the spare groups with their distance figure), the
equivalence check of the placed netlist against its RTL, and the sign-off
command's early checks on the placed layout. The other releases are placed
and checked by `make signoff` only.

On a clean clone CI took 532 s (9 minutes) at commit 5d4e3f1, alone on this
machine's 15 cores (659 s at 254bb45 beside the release run r30). It prints
the wall time of each step and keeps them in `build/ci_times.txt`; in the run
at 5d4e3f1 release 1.0 took 129 s (synthesis and placement 20, floorplan check
1, equivalence 21, early checks 87), revision A of 1.5 286 s (bench with
coverage and mutants 152, synthesis and placement 22, floorplan check 1,
equivalence 24, early checks 86), the benches of 1.0, 1.1 and revision B 33,
31 and 35 s, the unit proofs 10 s and the reference model 5 s.

Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis, with a per-unit cell count in `build/synth/cell_counts.txt` |
| `make place` | floorplan, power grid, global placement, scan stitching, detailed placement |
| `make final` | clock tree, repairs, routing, the ECO stage on the routed layout, fill, final database, netlist, parasitics, GDS, timing per mode and corner |
| `make views` | the ADC macro's LEF and Liberty, rebuilt for comparison with the committed ones |
| `make eco1` | the 1.0 database, the ECO's patched sources and their synthesis, the ECO on the 1.0 final database, and its finishing stages into `build/eco1/` |
| `make signoff` | every stage from a clean checkout and the whole sign-off run of each of the seven configurations (1.0, the 1.1 ECO, the compact and low-power derivatives, the 1.1 GHz grade, revision A and revision B of 1.5), in five independent chains of which `SIGNOFF_JOBS` (2) run side by side, then on each of the seven layouts the floorplan check, the project's own target scripts and the hand-off views with their QA test, and the views QA (`SIGNOFF_FLAGS=--release` for a release) |
| `make targets` | the targets that sign-off does not measure: word-clock insertion and skew, macro-interface timing, SLVT share, cell count, drop at the ADC pins, four-state and scan-shift simulations |
| `make handoff` | the releases' hand-off views in `build/eco1/handoff/` (1.1), `build/compact/handoff/` (1.2), `build/low_power/handoff/` (1.3), `build/fast/handoff/` (1.4), `build/spare/handoff/` and `build/eco2/handoff/` (1.5, with their QA test): merged GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, stand-alone SDC per mode (`make check_handoff` reads them back) |
| `make ECO=eco1 TARGET` | a target such as `final`, `targets`, `picture` or `bench` on the ECO's build and sign-off configuration |
| `make VARIANT=compact TARGET` | a target such as `place`, `final`, `check_floorplan`, `targets`, `handoff_views` or `picture` on the compact derivative's build (`build/compact/`) and sign-off configuration |
| `make maps` | density and routing-usage maps of the placement (`MAPS_STAGE=5_1_grt` for the global route), with a summary for the SRAM channels and the rest, and the cell density of each region of rows, into `build/maps/` |
| `make VARIANT=low_power TARGET` | the same targets on the low-power derivative's build (`build/low_power/`), whose `sources` target writes the patched copy of the 1.1 sources |
| `make VARIANT=fast TARGET` | the same targets on the 1.1 GHz grade's build (`build/fast/`), whose `sources` target applies the ECO's, the 1.3 and the grade's patches to a copy of the 1.0 sources |
| `make VARIANT=fast same_sources` | the grade's RTL files compared byte for byte with the 1.3 copy |
| `make VARIANT=fast families` | setup at SS by path family (loop stages, feed-forward units, SRAM enables and read data, clock-gate enables, ports, crossings) of the placed layout (`FAMILIES_STAGE=6_final` for the routed one) |
| `make VARIANT=compact power_split` | the power of a final layout in the workload at TT by group and by unit, with each unit's registers, their loading and the gating budget (`VARIANT=low_power` for 1.3, `VARIANT=fast` for 1.4) |
| `make VARIANT=low_power prove_units` | the 1.3 RTL proven equal to the 1.1 RTL unit by unit with the open prover, and three wrong copies rejected |
| `make VARIANT=compact compare_models` | the port arcs of a derivative's timing models against those of the release it derives from (1.1 for 1.2, 1.2 for 1.3, 1.3 for 1.4), corner by corner |
| `make ECO=eco1 eco_picture` | the picture of the ECO's cells |
| `make VARIANT=spare TARGET` | the same targets on revision A of 1.5 (`build/spare/`), whose `place` adds the spare pool after global placement |
| `make VARIANT=spare ECO=eco2 TARGET` | revision B of 1.5 (`build/eco2/`): `final` runs the metal-only ECO on revision A's final database and the finishing stages, without the timing ECO stage |
| `make VARIANT=spare ECO=eco2 eco_paths` | slack at SS and FF through the pins that the fix reads or drives (also on revision A) |
| `make VARIANT=spare ECO=eco2 metal_eco_picture` | the README's pictures of revision B with the ECO's cells and nets marked |
| `make picture` | the picture of the final layout (`make VARIANT=fast picture` for release 1.4's, `doc/layout_fast.png`) |
| `make bench` | the testbench through the sign-off command |
| `make model` | the reference model alone at adaptation delays 6, 7 and 8 |

`build/` holds every result and is never committed; each stage reruns only
when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD and
KLayout, Verilator, Python 3, and the team's synthesis, place-and-route,
simulation and equivalence tools, which `tools/` names with their versions and
the step each runs (tools/README.rst). The ASAP7 platform of
OpenROAD-flow-scripts is read where it is installed (`$FLOW_HOME`).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | hand-written SystemVerilog, one module per file |
| `models/` | simulation models of the ADC macro and the SRAM |
| `views/` | the ADC macro's LEF and Liberty (generated by `scripts/views/`) |
| `tb/` | reference model and self-checking testbench |
| `tests/` | views QA, model test, four-state and scan-shift simulations, and the unit proofs of 1.3 against 1.1 (`tests/equivalence/`) |
| `constraints/` | SDC for the `func` and `shift` modes, and the 1.1 GHz grade's word period |
| `flow/` | floorplan, power grid, placement, scan, spare pool, clock tree, routing and finishing stages, the functional and the metal-only ECO stages, the maps, and in `flow/variants/` the settings of each derivative |
| `scripts/` | floorplan check, the target scripts that sign-off does not cover, the region densities, the model comparison and the power split |
| `signoff/` | sign-off configurations of 1.0, the ECO, the compact and low-power derivatives, the 1.1 GHz grade and both revisions of 1.5, their common part, the locked limits and the pending list |
| `eco/` | each ECO's patches to the released sources and its settings; `eco/eco2/metal.tcl` is revision B's spare rewiring |
| `spare/` | the patch of release 1.5 revision A to the 1.4 copy: the metal revision field |
| `low_power/` | the patches of release 1.3 to the 1.1 sources: the register clock gates and the bench additions |
| `fast/` | the patches of release 1.4 to the 1.3 copy: the ADC model's word period and the bench additions |
| `doc/` | specification, interface specification, microarchitecture, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
