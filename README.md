# Turda-DSC

Turda-DSC is the two-reader media defect scanner of a TDMR drive SoC. Every
1.0 GHz word-clock cycle its ADC macro delivers two 6-bit samples from each
reader. A 2x2 LMS equalizer forms main-track and adjacent-track outputs, a
local PRBS regenerates the written pattern through a programmable 2D target,
and each 256-sample window is classified as clean, media defect or
reader-offset fault. Faults go out on a valid/ready event stream. Per-wedge
statistics and a defect map are kept in sixteen 256x64 SRAMs and read over an
AHB-Lite slave on the 400 MHz fabric clock. The block is flat in ASAP7, with
the ADC macro at its lower-left corner.

![routed layout of release 1.1.1 in the frozen outline, from run r34](doc/layout_eco1_eco3.png)

## Targets and results

Releases 1.0.1 to 1.5.1 are releases 1.0 to 1.5 with three fixes: a stop
written just after a wedge start now ends both wedges, each written back
whole, and the run stops within 41 word-clock and four `hclk` cycles;
STATUS.RUNNING reads 0 whenever the word domain is in reset; and the ADC
macro's views carry the whole launch range of 40 to 160 ps at every corner.
Each release is laid out again from synthesis with its own settings and
signed off with its own configuration on its limits.

Releases 1.0.1 and 1.1.1 are the block at the specification's targets:
1,000 ps word clock, the outline frozen at RTL freeze, 53% utilization. The
table gives 1.1.1, whose classifier rule is current, with 1.0.1 in
parentheses where it differs, and in the last column the latest release
(1.5.1 revision A, the 1.1 GHz grade in the compact outline). Every figure
comes from run r35, a clean-checkout release run of commit 61883a3 whose
layouts are byte for byte those of r34.

| Target | Specification | 1.1.1 (1.0.1) | 1.5.1 revision A |
|---|---|---|---|
| throughput | 2 samples per reader per cycle, no stall | 2.0 (bench workload) | 2.0 |
| adaptation delay | at most 8 cycles | 6 (bench against the reference model) | 6 |
| setup at SS, 0.63 V, 100 C, 5% OCV: func, shift | 0 | +29.7 ps (+36.4 ps) at 1,000 ps, +1.63 ns (+1.65 ns) | +33.4 ps at 909 ps, +1.63 ns |
| hold at SS and FF: func, shift | 0 | +34.2 / +10.6 ps (+35.8 / +11.0), +34.2 / +1.4 ps (+33.7 / +1.1) | +34.0 / +12.6 ps, the same |
| uncertainty | 30 ps setup (word), 60 ps (fabric), 8 ps hold | set so in the `func` constraints | the same |
| word-clock insertion from the macro pin, SS / FF | 350 ps | 258.8 / 167.7 ps (250.8 / 158.7) | 256.8 / 166.1 ps |
| word-clock skew, SS / FF | 80 ps | 18.0 / 13.4 ps (28.8 / 19.8) | 29.0 / 18.8 ps |
| SLVT share | 35% of cells | 10.9% (11.3%) | 14.7% |
| static drop, worst rail | 2% | 0.45% (0.61%) | 0.70% |
| static drop at the ADC supply pins | 1% | 0.29% | 0.29% |
| ADC samples, setup / hold, SS and FF | 0 | +476.0 / +249.3 ps, +421.2 / +351.6 ps (+465.1 / +270.0, +412.5 / +365.6) | +429.3 / +215.0, +375.5 / +311.2 ps |
| SRAM pins, worst setup / hold, SS and FF (estimate) | 0 | +116.8 / +206.2, +264.3 / +75.3 ps (+101.9 / +133.3, +257.4 / +38.8) | +112.1 / +160.3, +241.9 / +57.1 ps |
| outline | 3:2, frozen | 229.824 x 153.090 um, 35,184 um2 | 201.204 x 134.190 um, 27,000 um2 |
| utilization at global placement | 53 +/- 1% | 53.50% (53.42%) | 69.25% (its own 68.9 +/- 1%) |
| cells | about 50,000 planned | 37,034 (36,665) synthesized, 41,287 (40,869) placed | 37,176 synthesized, 42,257 placed (774 spare) |
| scan and modes | eight balanced chains; func and shift | 8 chains of 740 or 739 flops, shift simulation passes; both modes signed off | the same |
| power in the workload at TT, SRAMs at 1.5 mW for analysis (estimates) | none | 51.01 mW (51.40 mW) | 50.47 mW |
| router, DRC, LVS | 0, 0, clean | 0, 0, pass | 0, 0, pass |
| mutants, all and control, by the bench alone | 85%, 70% | 90%, 85% | 90%, 80% |
| coverage, lines and branches | 90% | 98.8%, 96.9% | 98.8%, 96.7% |
| equivalence | proved | final netlist = synthesis, proved (sign-off `equiv`); synthesis against RTL with 1,784 (1,785) of 19,072 points on random cycles, not a full proof (`rtl`); placed netlist = RTL of 1.0.1, proved (CI) | the same checks, 1,783 of 19,075 points on random cycles; placed netlist proved (CI) |
| flat sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release` (both) | **SIGNOFF PASS** with `--release` |

Those compare points of sign-off's `rtl` check rest on 20,000 random
cycles, as its note says, so "proved" stands only where a proof ran.

## Releases

The figures of this README come from commit 61883a3 (r35). Later commits
change documents only.

| Release | What it is | Commit | Run | Result |
|---|---|---|---|---|
| 1.0.1 | 1.0 with the fixes | 61883a3 | r35 | SIGNOFF PASS with `--release` |
| 1.1.1 | 1.1 with the fixes | 61883a3 | r35 | SIGNOFF PASS with `--release` |
| 1.2.1 | 1.2 with the fixes | 61883a3 | r35 | SIGNOFF PASS with `--release` |
| 1.3.1 | 1.3 with the fixes | 61883a3 | r35 | SIGNOFF PASS with `--release` |
| 1.4.1 | 1.4 with the fixes | 61883a3 | r35 | SIGNOFF PASS with `--release` |
| 1.5.1 | A: 1.5 A with the fixes; B: the metal-only fix of 1.5 on A | 61883a3 | r35 | A: SIGNOFF PASS with `--release`; B: FAIL with `--release` on its one open item, so 1.5.1 is not signed off as a whole |

Take 1.1.1 for a 1.0 GHz drive, 1.3.1 for the compact, low-power block,
1.4.1 for 1.1 GHz, and revision A of 1.5.1 where later fixes in metal are
wanted. Releases 1.0 to 1.5 keep the faults that these fix; they were
signed off at their own commits (release notes), and commit ca69baf builds
and signs off all seven with `make signoff`, run r33 at cb7bf32. The
functional ECO stage that built 1.1 on 1.0's database (`flow/functional_eco.tcl`,
`flow/eco_cone.py`, `eco/eco1/settings.mk`) is not used by 1.0.1 to 1.5.1,
which lay 1.1.1 out anew; it stays in the tree, outside `make signoff` and
CI, and runs as `make eco1` at ca69baf.

## Open items

- `turda_dsc_eco2_eco3:frozen:layer/M1` in `signoff/pending` (reason
  'tool:'): sign-off counts each VIA12 that revision B adds on a pin as an
  M1 change (46); the mask comparison finds M1 and every base layer
  unchanged (r34, r35). Design review X1; release notes, Release 1.5.
- Shift-mode hold at FF is +1.4 ps in 1.1.1 and +1.1 ps in 1.0.1, the
  thinnest figures.
- The power-up STATUS read runs on RTL only, since a simulation from random
  flop values leaves the word reset synchronizer as it started; a Verilator
  run of 1.1's bench from one random start (seed 3) failed on the event port
  at 52 ns and was not followed up (release notes, Releases 1.0.1 to 1.5.1).
- Revision B's ECO stage: the router's check in its scratch session counts
  stand-ins, and held-layer dead ends remain (release notes, Release 1.5).
- Forwarded clocks lagged the mean by up to 47.2 ps in 1.4, 18 ps derived;
  not measured again on 1.0.1 to 1.5.1 (release notes, Release 1.4).
- SRAM bus reach up to 121.6 um (1.0.1), about 90 um planned.
- Mutant survivors, none in a fix (specification, Mutants).
- No word period is compared for a clock that starts in the block (design
  review G1).
- Every SRAM timing and power figure is an estimate.
- The rest: Known weaknesses of each release in the release notes.

## Building and testing

CI runs `make ci` on a clean clone: the views QA and the reference model's
test, sign-off's lock, design and bench checks on 1.0.1, 1.1.1 and revision
B of 1.5.1 and with coverage and mutants on revision A, the unit proofs of
1.3.1 against 1.1.1, the byte comparison of the 1.4.1 RTL with 1.3.1's, and
synthesis, floorplan, power grid and placement of 1.0.1 and revision A,
each with the floorplan check, the equivalence proof and sign-off's early
checks. It took 642 s on a clean clone of 686ecbb, beside one sign-off run.

| Command | Does |
|---|---|
| `make VARIANT=eco1_eco3 final` | release 1.1.1 to GDS in `build/eco1_eco3/` (`eco3` for 1.0.1) |
| `make VARIANT=spare_eco3 final` | revision A of 1.5.1 (`compact_eco3`, `low_power_eco3`, `fast_eco3` for 1.2.1 to 1.4.1) |
| `make VARIANT=spare_eco3 ECO=eco2 final` | revision B, the metal-only ECO on A's database |
| `make VARIANT=spare_eco3 ECO=eco2 mask_compare` | layer XOR of B's GDS against A's |
| `make signoff SIGNOFF_FLAGS=--release` | releases 1.0.1 to 1.5.1 from a clean checkout, sign-off and own scripts (101 min) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of every release |

The integration notes describe the views, and the release notes, section
Make targets, list the other targets.

The project needs the installed `signoff` command (its sign-off), OpenROAD,
KLayout, Verilator and Python 3. `tools/` names the team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs (tools/README.rst).

## Repository

| Folder | Content |
|---|---|
| `rtl/`, `models/`, `views/` | RTL, simulation models, the ADC macro's LEF and Liberty |
| `tb/`, `tests/` | reference model and testbench; other tests |
| `constraints/`, `flow/`, `scripts/` | SDC per mode; layout stages; floorplan, target and mask checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `eco/`, `low_power/`, `fast/`, `spare/` | patches of the ECOs, the fixes (`eco/eco3`, `eco/eco3_low_power`) and the derivatives |
| `doc/`, `runs/` | specification, interface, microarchitecture, design review, integration and release notes; run table and records |
| `tools/` | all that names the team's tools |
