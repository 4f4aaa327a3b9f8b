# Turda-DSC

Turda-DSC is the two-reader media defect scanner of a TDMR drive SoC. Every
1.0 GHz word-clock cycle its ADC macro delivers two 6-bit samples from each
reader. A 2x2 LMS equalizer forms main-track and adjacent-track outputs, a
local PRBS regenerates the written pattern through a programmable 2D target,
and the errors are measured over 256-sample windows that are classified as
clean, media defect or reader-offset fault. Faults go out on a valid/ready
event stream; per-wedge statistics and a defect map are kept in sixteen
256x64 SRAMs and read out over an AHB-Lite slave on the 400 MHz fabric clock.
The block is flat in ASAP7, with the ADC macro at its lower-left corner.

![routed layout of release 1.3, the low-power derivative (run r23)](doc/layout_low_power.png)

## Status

Release 1.3 is the low-power derivative: the function of release 1.1, cycle
for cycle at every port, in the outline and floorplan of release 1.2, with
19 register clock gates in place of hold multiplexers over 1,553 registers
that hold their value most cycles (statistics, SRAM port read data, word
access, event FIFO, defect-map packer, classifier, settings copy). It is the
synthesis of the 1.1 sources with `low_power/rtl.patch` applied to a copy,
laid out with the 1.2 settings and the few of its own in
`flow/variants/low_power.tcl`. `make VARIANT=low_power final` builds it into
`build/low_power/`. It draws 48.7 mW in the sustained workload against 51.2
mW for 1.2 and the goal of at most 49.5 mW. Nothing changes at the ports.

Release 1.3 is signed off. It is commit f08a7a4, and run r23, a clean
checkout of that commit through `make signoff SIGNOFF_FLAGS=--release` and
`make handoff` (143 minutes), gave **SIGNOFF PASS** with `--release` for the
low-power block (`signoff/turda_dsc_low_power.toml`, 30 checks passed, the
record and the power goal included), for release 1.0 (30), for the 1.1 ECO
(31) and for the compact block of 1.2 (30), and every script of the
project's own passed on each of the four layouts. `signoff/pending` is
empty. The 1.3 layout in r23 is byte for byte that of r19, whose first whole
sign-off is r20 and whose recorded sign-off is r22. Every 1.3 figure below
comes from r23 unless it names another run. Later commits change documents
only.

Releases 1.0, 1.1 and 1.2 stay as they were, buildable by `make final`,
`make eco1` and `make VARIANT=compact final` and signed off. The shared
scripts that 1.3 changed (the routed shift-hold margin, the floorplan check's
utilization line, the crossing entries that only the released netlists
match) rebuild their layouts byte for byte as in r17 (DEF and netlists),
which r23 shows again.

How 1.3 keeps the 1.1 function: the locked testbench runs unchanged on the
1.3 sources and on every 1.3 netlist, cycle for cycle against the reference
model, with bench additions for the new gates (`low_power/bench.patch`); and
the open prover proves the 1.3 RTL equal to the 1.1 RTL unit by unit
(`make VARIANT=low_power prove_units`, run r21), because the team's
equivalence tool can't pair the new gate latches (tools/README.rst).

Known weaknesses, none of which fails a target:

- The forwarded clocks lag the registers' mean by 33.7 ps (`servo_clk`) and
  31.3 ps (`evt_clk`) at SS in 1.3 (35.9 and 43.1 ps in 1.2, 37.8 and 39.0
  ps in 1.1), where 18 ps was derived: no tap of their branch near the port
  comes earlier. Their interface margins stay positive.
- The SRAM bus registers reach their farthest pin over 96.5 um in 1.3 and
  96.4 um in 1.2, where the plan gives about 90 um from the middle of each
  group (111.6 um in 1.0, measured the same way); those half-cycle paths
  keep positive margins at SS and FF (macro-interface script).
- 1.2 needs 1,034 shift-mode hold buffers from its timing ECO stage, on the
  AHB inputs whose registers sit under their ports. 1.3 needs none: no mode
  misses at any corner after routing, so its own 5 ps routed margin was never
  applied. Shift-mode hold is +12.4 ps at SS and +11.3 ps at FF in 1.3
  (+39.7 and +14.9 ps in 1.2), and its AHB inputs ask 12.9 ps of hold at SS
  of the SoC again (integration notes, section Release 1.3).
- Four mutants survive every test in the 1.3 draw (three in 1.2); the
  specification gives the reason for each.
- The timing models of each release differ from the one before as a new
  netlist and layout do; the integration notes give the worst arcs.
- The `workload` run draws its defects in an order that differs between
  simulators, so only the 1.1 run `classify_adjacent` tells the two rules
  apart reliably. The project's power split, which runs the workload in the
  other simulator and reads the router's extraction, reads 0.3% above
  sign-off's figure for 1.2 (51.36 against 51.20 mW); the cause was not
  traced further.
- Placement in 1.0 and 1.1 leaves the upper-left corner and part of the
  bottom band empty at a target density of 0.55.
- Every SRAM timing and power figure rests on the memory's typical-only
  view and is an estimate, and the three SPEF files of each release hold the
  same extraction, since the kit has one set of rules.

## Targets and results

Release 1.3 from run r23, beside release 1.2 from run r17. The forwarded
clocks' lag comes from the clock report of the final stage, the rest from
sign-off and the project's own scripts.

| Target | Limit | 1.3 | 1.2 | Run (1.3) |
|---|---|---|---|---|
| power (workload, TT) | at most 49.5 mW (1.3) | 48.7 mW, of which memories and ADC 33.4 mW (estimate) | 51.2 mW | r23, goal |
| power split, workload at TT (project's own measure) | none | 48.86 mW: clock network 2.43, registers 6.49, combinational 6.51, memories and macro 33.37, leakage 0.06 | 51.36 mW: 3.07, 8.39, 6.48, 33.37, 0.05 | r23, `make power_split` (the same as r19, and r18 for 1.2) |
| gated registers, gates | none | 1,553 registers behind 19 new gates (38 gate cells in all) | none beyond the 19 of 1.0 | r23 |
| throughput | 2 samples per reader per cycle | 2.0 | 2.0 | r23, bench workload |
| adaptation delay | at most 8 cycles | 6 | 6 | bench trajectory check |
| die area | 26,998 to 27,001 um2 (1.2, 1.3) | 27,000 um2, 201.204 x 134.190 um | the same | r23, goal |
| utilization at global placement | 69.0 +/- 1% (1.3, from its own first placement), 70 +/- 1% (1.2) | 68.98% (final 69.54%) | 69.07% (final 69.9%) | r23, floorplan check |
| setup, SS 0.63 V 100 C, 5% OCV | 0 | +38.7 ps (func), +1.64 ns (shift) | +47.7 ps, +1.67 ns | r23 |
| hold, SS and FF, func | 0 | +33.5 / +11.3 ps | +39.7 / +14.9 ps | r23 |
| hold, SS and FF, shift | 0 | +12.4 / +11.3 ps | +39.7 / +14.9 ps | r23 |
| hold buffers, of them from the timing ECO stage | none | 1,126, 0 | 2,068, 1,034 | r23 |
| word-clock insertion delay from the macro pin | 350 ps | 257.6 ps (SS), 168.8 ps (FF) | 249.7 / 162.9 ps | r23, word-clock script |
| word-clock skew | 80 ps | 25.1 ps (SS), 19.9 ps (FF) | 23.7 / 18.7 ps | r23, word-clock script |
| port registers from the mean arrival | 50 ps (wclk), 125 ps (hclk) | 17.2 ps, 1.1 ps | 8.4 ps, 1.2 ps | r23 |
| forwarded clocks after the mean, SS | 18 ps derived | 33.7 / 31.3 ps | 35.9 / 43.1 ps | r23 |
| SRAM pins, setup and hold (estimate) | 0 | worst +135.9 / +234.0 ps (SS), +272.3 / +94.7 ps (FF) | +118.0 / +185.0, +270.8 / +64.9 ps | r23, macro-interface script |
| SLVT share | 35% of cells | 11.9% | 9.0% | r23 |
| static drop per rail | 2% | 0.48% VDD, 0.62% VSS (4.33 mV) | 0.52%, 0.62% | r23 |
| static drop at the ADC supply pins | 1% | 0.29% (2.03 mV VDD, 1.88 mV VSS) | 0.29% | r23, ADC drop script |
| cells | about 50,000 planned | 36,409 synthesized, 40,888 placed; nothing padded | 36,949, 42,340 | r23 |
| cell area | none | 5,984.1 um2 | 6,088.5 um2 | r23 |
| wire length | none | 346,286 um | 354,001 um | r23 |
| router and DRC violations | 0 | 0 and 0 | 0 and 0 | r23 |
| LVS | clean | pass | pass | r23 |
| equivalence of every 1.3 netlist with the 1.3 RTL | proved | pass | pass (against 1.1) | r23 |
| 1.3 RTL against the 1.1 RTL | none | proved unit by unit by the open prover | n/a | r21 |
| mutants | 85% and 70% | 90% and 80% by the bench alone (r23), 96.7% and 85% with the gate watchers (r22) | 90% and 85%, 100% and 85% | r23 |
| coverage | 90% of lines and branches | 98.8% and 96.7% | 98.8% and 96.9% | r23 |

## Release

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | 80ca30a | r10, `make signoff` and `make handoff` from a clean checkout | SIGNOFF PASS, every own script passed |
| 1.1 | e1fb724 | r13, `make signoff` and `make handoff` from a clean checkout | SIGNOFF PASS for both configurations, every own script passed |
| 1.2 | 220661a | r17, `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout | SIGNOFF PASS with `--release` for all three configurations, every own script passed |
| 1.3 | f08a7a4 | r23, `make signoff SIGNOFF_FLAGS=--release` and `make handoff` from a clean checkout | SIGNOFF PASS with `--release` for all four configurations, every own script passed |

The hand-off views of the releases (`make handoff`) are the merged GDS, a
LEF abstract, Liberty models at SS, TT and FF, the netlist with and without
physical cells, SPEF for each corner and a stand-alone SDC for each mode:
those of 1.1 in `build/eco1/handoff/`, those of 1.2 in
`build/compact/handoff/` and those of 1.3 in `build/low_power/handoff/`.
Those of 1.0 are built into `build/handoff/` by `make signoff`. The
integration notes (doc/integration.rst) say how to use them, what they leave
out and what 1.1, 1.2 and 1.3 change for the SoC.

## Building and testing

The test command, which CI runs on a clean clone, is

    make ci

It runs the QA test of the ADC macro's views, the reference model's own
test, and the sign-off command's lock, design, bench, coverage and mutant
checks on the released sources (lock, design and bench alone on the 1.1
patched copy). CI places two levels: release 1.0 and the low-power block of
1.3. For each it runs synthesis, the floorplan, power grid and placement
stages, the floorplan check (outline, utilization, keep-outs, pin sides,
macros, straps, bus reach, chains, layers), the equivalence check of the
placed netlist against its RTL, and the sign-off command's early checks on
the placed layout. For 1.3 it also builds the patched sources, proves them
equal to the 1.1 RTL unit by unit (`make VARIANT=low_power prove_units`),
and runs the lock, design, bench, coverage and mutant checks on them. The
compact block of 1.2 shares the floorplan settings that the 1.3 check holds,
and is placed and checked by `make signoff` only. On a clean clone CI took
1,482 s (about 25 minutes) at commit f08a7a4, beside the release run, on
this machine's 15 cores (980 s at commit 0f5f656, when it placed 1.0 and
1.2). Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis, with a per-unit cell count in `build/synth/cell_counts.txt` |
| `make place` | floorplan, power grid, global placement, scan stitching, detailed placement |
| `make final` | clock tree, repairs, routing, the ECO stage on the routed layout, fill, final database, netlist, parasitics, GDS, timing per mode and corner |
| `make views` | the ADC macro's LEF and Liberty, rebuilt for comparison with the committed ones |
| `make eco1` | the 1.0 database, the ECO's patched sources and their synthesis, the ECO on the 1.0 final database, and its finishing stages into `build/eco1/` |
| `make signoff` | every stage from a clean checkout, the whole sign-off run of 1.0, the ECO and its whole sign-off run, the compact and low-power derivatives and their whole sign-off runs, then on each of the four layouts the floorplan check, the project's own target scripts and the hand-off views with their QA test, and the views QA (`SIGNOFF_FLAGS=--release` for a release) |
| `make targets` | the targets that sign-off does not measure: word-clock insertion and skew, macro-interface timing, SLVT share, cell count, drop at the ADC pins, four-state and scan-shift simulations |
| `make handoff` | the releases' hand-off views in `build/eco1/handoff/` (1.1), `build/compact/handoff/` (1.2) and `build/low_power/handoff/` (1.3): merged GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, stand-alone SDC per mode (`make check_handoff` reads them back) |
| `make ECO=eco1 TARGET` | a target such as `final`, `targets`, `picture` or `bench` on the ECO's build and sign-off configuration |
| `make VARIANT=compact TARGET` | a target such as `place`, `final`, `check_floorplan`, `targets`, `handoff_views` or `picture` on the compact derivative's build (`build/compact/`) and sign-off configuration |
| `make maps` | density and routing-usage maps of the placement (`MAPS_STAGE=5_1_grt` for the global route), with a summary for the SRAM channels and the rest, and the cell density of each region of rows, into `build/maps/` |
| `make VARIANT=low_power TARGET` | the same targets on the low-power derivative's build (`build/low_power/`), whose `sources` target writes the patched copy of the 1.1 sources |
| `make VARIANT=compact power_split` | the power of a final layout in the workload at TT by group and by unit, with each unit's registers, their loading and the gating budget (`VARIANT=low_power` for 1.3) |
| `make VARIANT=low_power prove_units` | the 1.3 RTL proven equal to the 1.1 RTL unit by unit with the open prover, and three wrong copies rejected |
| `make VARIANT=compact compare_models` | the port arcs of a derivative's timing models against those of the release it derives from (1.1 for 1.2, 1.2 for 1.3), corner by corner |
| `make ECO=eco1 eco_picture` | the picture of the ECO's cells |
| `make picture` | the picture of the final layout (`make VARIANT=low_power picture` for the README's, of release 1.3) |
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
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and finishing stages, the functional ECO stage, the maps, and in `flow/variants/` the settings of each derivative |
| `scripts/` | floorplan check, the target scripts that sign-off does not cover, the region densities, the model comparison and the power split |
| `signoff/` | sign-off configurations of 1.0, the ECO and the compact and low-power derivatives, their common part, the locked limits and the pending list |
| `eco/` | each ECO's patches to the released sources and its settings |
| `low_power/` | the patches of release 1.3 to the 1.1 sources: the register clock gates and the bench additions |
| `doc/` | specification, interface specification, microarchitecture, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
