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

![routed layout of release 1.1 (run r13)](doc/layout.png)

## Status

Release 1.1 changes classifier rule 1 (a window is a media defect when S_MA
reaches T_CROSS and either track's energy reaches T_MAIN) by a functional
ECO on the routed database of release 1.0. The released RTL, bench, models,
constraints and stage scripts stay as they were, so `make final` still
builds the 1.0 database. `make eco1` applies the patches of `eco/eco1/` to a
copy of the sources, synthesizes the patched RTL with the 1.0 settings, and
copies the changed cones into the 1.0 final database: 53 cells added and 15
removed near the classifier's sources, no start cell moved, and the ports,
pins, outline and clock tree unchanged.

Release 1.1 is signed off. It is commit e1fb724, and run r13, a clean
checkout of that commit through `make signoff` and `make handoff`, gave
**SIGNOFF PASS** for release 1.0 (`signoff/turda_dsc.toml`, 30 checks
passed) and for the ECO (`signoff/turda_dsc_eco1.toml`, 31 checks passed,
the record included), and every script of the project's own passed on each
layout. `signoff/pending` is empty. The 1.0 layout that r13 rebuilt is byte
for byte that of r10, and the ECO's layout that of r12, the ECO's first
whole sign-off. Every figure below comes from r13; the records are in
`runs/`.

![the 1.1 patch's cells, highlighted](doc/eco1_cells.png)

Known weaknesses, none of which fails a target:

- The forwarded clocks lag the registers' mean by 37.8 and 39.0 ps at SS
  where 18 ps was derived, because one delay cell (about 25 ps) overshoots
  the +/- 5 ps window. Their interface margins stay positive.
- Shift-mode hold at FF is +2.9 ps, the thinnest figure of the run.
- Three mutants survive every test (control draw 85%); the specification
  gives the reason for each.
- The 1.1 timing models differ from 1.0's by up to 5.8 ps at the outputs,
  since the patch loads a word-reset branch that gates the event outputs and
  its wires couple to an AHB output net (integration notes, section Release
  1.1, run r12).
- The `workload` run draws its defects in an order that differs between
  simulators, so only the 1.1 run `classify_adjacent` tells the two rules
  apart reliably.
- Placement leaves the upper-left corner and part of the bottom band
  empty at a target density of 0.55.
- Every SRAM timing and power figure rests on the memory's typical-only
  view and is an estimate.

## Targets and results

Figures of release 1.1, the ECO's layout, from run r13.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 2 samples per reader per cycle | 2.0 | r13, bench workload |
| adaptation delay | at most 8 cycles | 6 | bench trajectory check |
| setup, SS 0.63 V 100 C, 5% OCV | 0 | +35.1 ps (func), +1.63 ns (shift) | r13 |
| hold, SS and FF | 0 | +31.1 / +11.4 ps (func), +31.1 / +2.9 ps (shift) | r13 |
| ECO: setup against release 1.0 | at most 5 ps under +35.1 ps | +35.1 ps | r13 |
| ECO: start cells moved | 0 | 0 | r13, frozen check |
| ECO: cells added and removed | at most 60 and 20 | 53 and 15 (0 resized, 161 nets rerouted) | r13, frozen check |
| ECO: ports, pins, pin order, outline, clock tree | unchanged | unchanged | r13, frozen check |
| word-clock insertion delay from the macro pin | 350 ps | 255.6 ps (SS), 165.6 ps (FF) | r13, word-clock script |
| word-clock skew | 80 ps | 20.7 ps (SS), 18.6 ps (FF) | r13, word-clock script |
| port registers from the mean arrival | 50 ps (wclk), 125 ps (hclk) | 11.5 ps (wclk), 1.9 ps (hclk) | r13 |
| ADC samples to capture flops, setup and hold | 0 | +476.3 / +367.6 ps (SS), +547.3 / +354.2 ps (FF) | r13, macro-interface script |
| SRAM pins, setup and hold (estimate) | 0 | worst +112.8 / +187.8 ps (SS), +259.4 / +65.7 ps (FF) | r13, macro-interface script |
| SLVT share | 35% of cells | 10.4% | r13 |
| static drop per rail | 2% | 0.40% VDD, 0.54% VSS (3.75 mV) | r13 |
| static drop at the ADC supply pins | 1% | 0.29% (2.02 mV VDD, 1.87 mV VSS) | r13, ADC drop script |
| outline | 229.824 x 153.090 um, 35,183 to 35,185 um2 | 35,184 um2 | r13 |
| utilization at global placement | 53 +/- 1% | 53.47% (final 53.85%) | r13 |
| cells | about 50,000 planned | 36,949 synthesized at TAPS = 10, 40,927 placed; nothing padded | r13 |
| router and DRC violations | 0 | 0 and 0 | r13 |
| LVS | clean | pass | r13 |
| mutants | 85% and 70% | 90% and 85% by the bench alone, 100% and 85% with the gate watchers | r13 |
| coverage | 90% of lines and branches | 98.8% and 96.9% | r13 |
| power (workload, TT) | none | 51.5 mW, of which memories and ADC 33.4 mW (estimate) | r13 |

## Release

| Release | Commit | Run | Result |
|---|---|---|---|
| 1.0 | 80ca30a | r10, `make signoff` and `make handoff` from a clean checkout | SIGNOFF PASS, every own script passed |
| 1.1 | e1fb724 | r13, `make signoff` and `make handoff` from a clean checkout | SIGNOFF PASS for both configurations, every own script passed |

The hand-off views of the release (`make handoff`, into `build/eco1/handoff/`)
are the merged GDS, a LEF abstract, Liberty models at SS, TT and FF, the
netlist with and without physical cells, SPEF for each corner and a
stand-alone SDC for each mode. Those of 1.0 are built into `build/handoff/`
by `make signoff`. The integration notes (doc/integration.rst) say how to use
them, what they leave out and what 1.1 changes for the SoC.

## Building and testing

The test command, which CI runs on a clean clone, is

    make ci

It runs the QA test of the ADC macro's views, the reference model's own
test, the sign-off command's lock, design, bench, coverage and mutant checks
on the released sources and again on the ECO's patched copy, synthesis,
the floorplan, power grid and placement stages, the floorplan check
(outline, utilization, keep-outs, pin sides, macros, chains, layers), the
equivalence check of the placed netlist against the RTL, and the sign-off
command's early checks on the placed layout. Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis, with a per-unit cell count in `build/synth/cell_counts.txt` |
| `make place` | floorplan, power grid, global placement, scan stitching, detailed placement |
| `make final` | clock tree, repairs, routing, the ECO stage on the routed layout, fill, final database, netlist, parasitics, GDS, timing per mode and corner |
| `make views` | the ADC macro's LEF and Liberty, rebuilt for comparison with the committed ones |
| `make eco1` | the 1.0 database, the ECO's patched sources and their synthesis, the ECO on the 1.0 final database, and its finishing stages into `build/eco1/` |
| `make signoff` | every stage from a clean checkout, the whole sign-off run of 1.0, the ECO and its whole sign-off run, then on each layout the floorplan check, the project's own target scripts and the hand-off views with their QA test, and the views QA |
| `make targets` | the targets that sign-off does not measure: word-clock insertion and skew, macro-interface timing, SLVT share, cell count, drop at the ADC pins, four-state and scan-shift simulations |
| `make handoff` | the release's hand-off views in `build/eco1/handoff/`: merged GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF per corner, stand-alone SDC per mode (`make check_handoff` reads them back) |
| `make ECO=eco1 TARGET` | a target such as `final`, `targets`, `picture` or `bench` on the ECO's build and sign-off configuration |
| `make ECO=eco1 eco_picture` | the picture of the ECO's cells |
| `make picture` | the README's picture of the final layout (`make ECO=eco1 picture` for the release's) |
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
| `tests/` | views QA, model test, four-state and scan-shift simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and finishing stages, and the functional ECO stage |
| `scripts/` | floorplan check and the target scripts that sign-off does not cover |
| `signoff/` | sign-off configurations of 1.0 and of the ECO, their common part, the locked limits and the pending list |
| `eco/` | each ECO's patches to the released sources and its settings |
| `doc/` | specification, interface specification, microarchitecture, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
