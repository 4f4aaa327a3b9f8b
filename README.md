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

![routed layout of release 1.1 in the frozen outline, drawn from the layout of run r31, whose DEF r33 rebuilt byte for byte](doc/layout.png)

## Targets and results

Releases 1.0 and 1.1 are the block at the specification's targets: 1,000
ps word clock, the outline frozen at RTL freeze, 53% utilization. The table
gives 1.1, whose classifier rule is current, with 1.0 in parentheses where
it differs. Every figure comes from run
r33, a clean-checkout release run of commit cb7bf32 that rebuilt every
release byte for byte as r31 did and whose record check found the recorded
figures again. The last column is the latest release (1.5
revision A, the 1.1 GHz grade in the compact outline).

| Target | Specification | 1.1 (1.0) | 1.5 revision A |
|---|---|---|---|
| throughput | 2 samples per reader per cycle, no stall | 2.0 (bench workload) | 2.0 |
| adaptation delay | at most 8 cycles | 6 (bench against the reference model) | 6 |
| setup at SS, 0.63 V, 100 C, 5% OCV: func, shift | 0 | +35.1 ps at 1,000 ps, +1.63 ns | +38.6 ps at 909 ps, +1.66 ns |
| hold at SS and FF: func, shift | 0 | +31.1 / +11.4 ps, +31.1 / +2.9 ps | +31.8 / +10.3 ps, the same |
| uncertainty | 30 ps setup (word), 60 ps (fabric), 8 ps hold | set so in the `func` constraints | the same |
| word-clock insertion from the macro pin, SS / FF | 350 ps | 255.6 / 165.6 ps | 240.7 / 153.3 ps |
| word-clock skew, SS / FF | 80 ps | 20.7 / 18.6 ps | 26.5 / 14.3 ps |
| SLVT share | 35% of cells | 10.4% (10.3%) | 22.1% |
| static drop per rail, VDD / VSS | 2% | 0.40% / 0.54% | 0.51% / 0.67% |
| static drop at the ADC supply pins | 1% | 0.29% | 0.29% |
| ADC samples, setup / hold, SS and FF | 0 | +476.3 / +367.6 ps, +547.3 / +354.2 ps | +408.5 / +344.8, +488.0 / +319.4 ps |
| SRAM pins, worst setup / hold, SS and FF (estimate) | 0 | +112.8 / +187.8, +259.4 / +65.7 ps (hold 184.0, 64.2) | +104.3 / +197.7, +234.7 / +69.2 ps |
| outline | 3:2, frozen | 229.824 x 153.090 um, 35,184 um2 | 201.204 x 134.190 um, 27,000 um2 |
| utilization at global placement | 53 +/- 1% | 53.47% | 68.92% (its own 68.9 +/- 1%) |
| cells | about 50,000 planned | 36,949 (36,886) synthesized, 40,927 (40,889) placed | 36,095 synthesized, 41,595 placed (774 spare) |
| scan and modes | eight balanced chains; func and shift | 8 chains of 740 or 739 flops, shift simulation passes; both modes signed off | the same |
| power in the workload at TT, SRAMs at 1.5 mW for analysis (estimates) | none | 51.51 mW (51.50 mW) | 50.56 mW |
| router, DRC, LVS | 0, 0, clean | 0, 0, pass | 0, 0, pass |
| mutants, all and control | 85%, 70% | 90%, 85% | 90%, 80% |
| coverage, lines and branches | 90% | 98.8%, 96.9% | 98.8%, 96.7% |
| equivalence | proved | final netlist = synthesis, proved (sign-off `equiv`); synthesis against RTL with 1,784 (1,783) of 19,069 points on random cycles, not a full proof (`rtl`); placed netlist = RTL of 1.0, proved (CI) | the same checks, 1,782 of 19,072 points on random cycles; placed netlist proved (CI) |
| flat sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release` (both) | **SIGNOFF PASS** with `--release` |

Those compare points of sign-off's `rtl` check rest on 20,000 random
cycles, as its note says, so "proved" stands only where a proof ran.

## Releases

The figures of this README come from commit cb7bf32 (r33), whose layouts
are those of 31ac653 (r31); it adds only the mask comparison (r32) and
documents. Later commits change documents only.

| Release | What it is | Commit | Run | Result |
|---|---|---|---|---|
| 1.0 | the block at the targets | 80ca30a | r10 | SIGNOFF PASS (with `--release` from r17 on) |
| 1.1 | rule-1 fix as a functional ECO on 1.0 | e1fb724 | r13 | SIGNOFF PASS (with `--release` from r17 on) |
| 1.2 | 1.1 in a 27,000 um2 outline | 220661a | r17 | SIGNOFF PASS with `--release` |
| 1.3 | 1.2 with register clock gates, 48.7 mW | f08a7a4 | r23 | SIGNOFF PASS with `--release` |
| 1.4 | 1.3 at 1.1 GHz | 5c35e26 | r27 | SIGNOFF PASS with `--release` |
| 1.5 | A: 1.4 with spare cells; B: a metal-only fix on A | 31ac653 | r31 | A: SIGNOFF PASS with `--release`; B: FAIL with `--release` on its one open item, so 1.5 is not signed off as a whole |

Each later release run signed off the earlier releases again, and r33 did
so for 1.0 to 1.4 and revision A of 1.5 once more. Take 1.1 for a 1.0 GHz drive, 1.3 for the compact,
low-power block, 1.4 for 1.1 GHz, and revision A of 1.5 where later fixes
in metal are wanted.

## Open items

- `turda_dsc_eco2:frozen:layer/M1` in `signoff/pending` (reason 'tool:'):
  sign-off counts each VIA12 that revision B adds on a pin as an M1 change
  (50); the mask comparison finds M1 and every base layer unchanged (r32,
  r33).
  Design review X1; release notes, Release 1.5.
- Revision B's ECO stage: the router's check in its scratch session counts
  stand-ins, and held-layer dead ends remain (release notes, Release 1.5).
- Forwarded clocks lag the mean by up to 47.2 ps, 18 ps derived (release
  notes, Release 1.4).
- SRAM bus reach up to 111.6 um, about 90 um planned (release notes).
- Mutant survivors, none in a fix (specification, Mutants).
- No word period is compared for a clock that starts in the block (design
  review G1).
- Every SRAM timing and power figure is an estimate.
- The rest: Known weaknesses of each release in the release notes.

## Building and testing

CI runs `make ci` on a clean clone: the views QA and the reference model's
test, sign-off's lock, design and bench checks on 1.0, 1.1 and revision B
and with coverage and mutants on revision A, the unit proofs of 1.3 against
1.1, the byte comparison of the 1.4 RTL with 1.3's, and synthesis,
floorplan, power grid and placement of 1.0 and revision A, each with the
floorplan check, the equivalence proof and sign-off's early checks. It took
497 s at c1e890d.

| Command | Does |
|---|---|
| `make final` | release 1.0 to GDS in `build/` (`make eco1` for 1.1) |
| `make VARIANT=spare final` | revision A of 1.5 (`compact`, `low_power`, `fast` for 1.2 to 1.4) |
| `make VARIANT=spare ECO=eco2 final` | revision B, the metal-only ECO on A's database |
| `make VARIANT=spare ECO=eco2 mask_compare` | layer XOR of B's GDS against A's |
| `make signoff SIGNOFF_FLAGS=--release` | every release from a clean checkout, sign-off and own scripts (85 min) |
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
| `eco/`, `low_power/`, `fast/`, `spare/` | patches of the ECOs and derivatives |
| `doc/`, `runs/` | specification, interface, microarchitecture, design review, integration and release notes; run table and records |
| `tools/` | all that names the team's tools |
