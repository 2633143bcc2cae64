# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

| Part | What it is | State | Recorded sign-off: run, commit, layout | Release run of 1.2: run, commit |
|---|---|---|---|---|
| A0 | revision A0, the first tape-out: the release RTL at 841.75 ps (1.188 GHz), laid out from RTL in the statement of work's outline | signed off, release 1.0 (`doc/release-1.0.rst`) | `signoff-4`, SIGNOFF PASS, 27 passed, 7 with nothing to judge; 30e26fc; `full-12` | `signoff-6`, SIGNOFF PASS, 29 passed; 290714c |
| A1 | revision A1, the metal-only respin of the routed A0 from spare cells: equal costs keep the last scored, and a sticky clip flag | signed off, release 1.0 (`doc/release-1.0.rst`) | `signoff-a1-2`, SIGNOFF PASS, 28 passed, frozen among them; 87d51ac; A0's `full-12` with A1's two changes | `signoff-a1-4`, SIGNOFF PASS, 30 passed; 290714c |
| fast | speed grade: `frc` at 765 ps (1.307 GHz) with A1's function, laid out from RTL in A0's outline and pins (`doc/spec.rst`, Speed grade fast) | signed off, release 1.1 (`doc/release-1.1.rst`) | `signoff-fast-1`, SIGNOFF PASS, 29 passed, 5 with nothing to judge; 661e31d; `fast-1` | `signoff-fast-3`, SIGNOFF PASS, 30 passed; 290714c |
| b0 | revision B0: `frc` at 841.75 ps with A1's function and three power switches, laid out from RTL in A0's outline and pins; 105.5 mW on the workload against the goal of 130 mW, 25.5 mW in the cells against 38 mW (`doc/spec.rst`, Revision B0) | signed off, release 1.2 (`doc/release-1.2.rst`) | `signoff-b0-1`, SIGNOFF PASS, 29 passed, 5 with nothing to judge; 53c0cab; `b0-2` | `signoff-b0-2`, SIGNOFF PASS, 30 passed; 290714c |
| compact | derivative: b0's function, RTL and synthesis settings in a 3:2 die of at most 80% of A0's area (planned 268.002 x 178.740 um), signal pins on A0's sides in A0's order; not a drop-in (`doc/spec.rst`, Derivative compact) | in layout | no sign-off yet | none |

Each recorded sign-off is a whole run with `--record` into
`runs/signoff.csv`, and the figures below come from it. The release run of
1.2 (`runs/signoff-6.rst`) judged A0, A1, fast and b0 with the release bars
in a fresh clone, lock and record among the passed checks. The release
notes give each release's runs and digests.

![Routed layout of frc](doc/layout.png)

Routed layout of run `full-11` (commit 105aa05), whose final netlist the
release run's `full-12` repeats byte for byte; drawn by `make picture`: the
luma band macros in two frame groups along the north edge around the
keep-out, chroma macros outboard, and the FIFO and vector-row macros in the
south on the lowest VSS feed row.

![Routed layout of fast](doc/layout-fast.png)

Routed layout of the speed grade, run `fast-1` (commit 26272e4), drawn by
`scripts/layout_picture.tcl`: the same macros in the same places, with
fast's own cells and wires.

![Routed layout of b0](doc/layout-b0.png)

Routed layout of revision B0, run `b0-2` (commit 53c0cab, signed off as
`signoff-b0-1`), drawn by `make VARIANT=b0 build/frc-b0/final/frc_routed.png`:
A0's macros in A0's places, with b0's own cells, clock gates and wires.

## Targets and results

The release run of 1.0 (`runs/signoff-4.rst`) is `make signoff` from a
fresh clone with an empty `build/`, in two parts in that clone: A0 at commit
30e26fc (layout `full-12`, sign-off `signoff-4`), then A1 at commit
87d51ac, which changes only A1's proof rules (`make signoff-a1`, sign-off
`signoff-a1-2`). Both sign-offs ran with `--record`. The fast column comes
from `signoff-fast-1` (`runs/signoff-fast-1.rst`), the whole sign-off of
layout `fast-1` at commit 661e31d with `--record`. Release 1.1's release
run (`runs/signoff-5.rst`, a fresh clone of 661e31d, all three parts with
`--release`) gave the same figures for each part. The b0 column comes from
`signoff-b0-1` (`runs/signoff-b0-1.rst`), the whole sign-off of layout
`b0-2` at commit 53c0cab with `--record`. A figure comes from those runs
unless its row names another.

| Target | Limit | A0 result | A1 result | fast result | b0 result | Source |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff-4`, `signoff-a1-2`, `signoff-fast-1`, `signoff-b0-1` |
| Core clock | A0, A1, b0: 841.75 ps; fast: 765 ps | 841.75 ps | 841.75 ps | 765 ps | 841.75 ps | sdc |
| Cycles per block, 200 ns read latency | 80 | 74 | 74 | 74 | 74 | sign-off bench (A0, fast), `design-a1.json` bench (A1) |
| Cycles per block, 400 ns read latency | 80 | | 73.26 | 73.26 | 73.26 | stress run of the bench (`runs/fast-bench-1.rst`); b0: `make b0-switch-bench` |
| Cycles per block over a 3840x2160 frame | 95 | 74.2 | | | | `model/throughput.py 74 1700` |
| Block-to-block loop | 10 cycles | 10 | 10 | 10 | 10 | assertion in every bench run |
| Setup, `clk_core`, SS with OCV, both modes | 0 ps | +23.0 ps | +23.0 ps | +30.6 ps | +22.4 ps | slack |
| Setup, compare stage of `frc_cmp` | 100 ps at A0 | +191.6 ps (flow) | +164.9 ps (flow) | no respin: not held | no respin: not held | `make a1-timing` |
| Hold, every corner and mode | 0 ps | +8.9 ps (FF, shift) | +8.9 ps (FF, shift) | +8.1 ps (FF, shift) | +9.2 ps (FF, func and shift) | slack |
| Port skew, `clk_core` at SS, func | 5% of the period: 42 ps, fast 38.25 ps | 5.4 ps | | 4.6 ps | 2.0 ps | clocks |
| Cells | 150,000 (1.5 x 100,000) | 81,239 | A0's placed cells | 83,146 synthesized | 79,388 synthesized | size |
| SLVT share of cells | 32% | 4.7% | A0's placed cells | 6.0% placed, 10.1% final | 6.0% placed, 5.7% final | `scripts/slvt_share.tcl` |
| Die | A0: 3:2, 59,800 to 60,500 um2; fast, b0: A0's | 300.888 x 200.610 um, 1.4999:1, 60,361 um2 | frozen | 300.888 x 200.610 um, frozen to A0's | 300.888 x 200.610 um, frozen to A0's | goals, frozen |
| Core, starting utilization | A0: 52%; fast, b0: reported | 296.568 x 196.290 um, 52.1% | frozen | A0's core, 52.2% | A0's core, 51.3% | `make check` |
| Signal pins | fast, b0: A0's | | frozen | every pin and its order as A0's; LEF equal to A0's | every pin and its order as A0's; LEF equal to A0's | frozen, `make VARIANT=fast lef-compare`, `make VARIANT=b0 lef-compare` |
| Keep-out 35 x 35 um, mid-north | no cell, no M1 to M7 wire | empty | frozen | empty | empty | `make check` |
| Signal layers | M1 to M7 | M2 to M7 used | | M2 to M7 used | M2 to M7 used | routing |
| Power on the workload, TT | b0: 130 mW | 174.6 mW | | 189.5 mW | **105.5 mW** | power |
| Cell power on the workload (`cell_power_mw`: `power_mw` less `macro_power_mw`) | b0: 38 mW | 46.5 mW | | | **25.5 mW** | power, goals |
| Static IR drop per rail | 2.5% | 2.12% VDD, 2.39% VSS | 2.12% VDD, 2.39% VSS | 2.31% VDD, 2.47% VSS | 1.15% VDD, 1.58% VSS | ir |
| DRC | no marker | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (131 of 651 windows) | drc; a second draw of windows passes too on A0 (`runs/v1-grid-cuts.rst`) |
| LVS | clean | clean | clean | clean | clean | lvs |
| RTL comparison | every register | 7 of 7 items | 7 of 7 items, against the patched RTL | 7 of 7 items, against fast's RTL | 7 of 7 items, against b0's RTL, on its first synthesis and its final netlist | rtl (b0: `runs/b0-1-first-layout.rst`, `signoff-b0-1`) |
| Equivalence with the RTL | proved | EQUIVALENT | tie, clip and both EQUIVALENT | placed and final EQUIVALENT | first synthesis, placed and final EQUIVALENT, clock gates as enables | `make equivalence EQ_STAGE=final`, `make a1-equivalence` (`runs/a1-proof-chain.rst`), `make VARIANT=fast fast-checks`, `make VARIANT=b0 gate-equivalence` and `b0-checks` (`runs/b0-1-first-layout.rst`) |
| Spare cells | 40 um, under 3% of cell area | 35.8 um, 0.72%, 33 clusters | 10 spares used, 1.1 to 25.3 um from the logic they join; no cell placed, moved or resized | 35.8 um, 0.72%, 33 clusters | 36.6 um, 0.75%, 33 clusters | `make check`; `make a1-spares` (`runs/a1-spares.rpt`); frozen and goals |
| GDS XOR A0 against A1 | no device-layer difference | | none; 709 metal and via shapes changed | | | `make a1-xor` |
| Scan | full scan, 100 MHz shift | 18 chains, 15,981 flops, flush passes | | 18 chains, 15,982 flops, flush passes | 18 chains, 15,982 flops, flush passes | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | 98.7% lines, 98.0% branches; mutants 96.7% and 90% in control | coverage, mutants |
| Gate-level simulation | every run | 24 of 24 | 24 of 24, with both A1 switches | 24 of 24, at 765 ps | 24 of 24, with both A1 switches and the three power switches | gatesim |
| Tie rule off | fast and b0 pass the bench | | | 12 of 12 runs, 74 cycles | 12 of 12 runs, 74 cycles | `make fast-bench-tie-off` (`runs/fast-bench-1.rst`); `make b0-bench-tie-off` |

Power on the workload at TT by part, in mW, from the power check's
instances (`scripts/power_breakdown.py`; A0: `signoff-5`, the same netlist
and layout as `signoff-4`, `runs/power/a0-signoff-5.txt`; b0:
`signoff-b0-1`, `runs/power/b0-signoff-b0-1.txt`):

| Part | A0 | b0 | What changed it |
|---|---|---|---|
| Specification's macro power | 56.50 | 56.50 | nothing: the command adds it |
| Macro models of the kit | 71.63 | 23.46 | the 22 macro clock gates |
| Clock tree (buffers and gates) | 25.94 | 8.65 | one gate for up to 64 registers, unit gates, the tree's limits at 40 ps skew and 80 ps slew |
| Registers | 12.27 | 9.25 | unit gates; load enables on the SAD lanes' stages |
| Logic | 8.29 | 7.62 | inputs of the SAD lanes and interpolators held still |
| Total (`power_mw`) | 174.64 | 105.47 | goal 130 |
| Cells, no macro (`cell_power_mw`) | 46.51 | 25.51 | goal 38 |

The macro models charge every clock edge; compiled memories gate their own
clock, so 48.2 mW of b0's saving is the models' and would be less in
silicon. The cells' 21.0 mW is not (`doc/integration.rst`, Revision B0).

## Open items and limits of what was checked

| Item | Figure | Cause | State |
|---|---|---|---|
| Sign-off bars of a release (`signoff run --release`) | A0: SIGNOFF PASS, 29 passed; A1: 30 passed; fast: 30 passed; b0: 30 passed | Release 1.2's release run ran every part with `--release` in a fresh clone (`runs/signoff-6.rst`). b0's record comes from `signoff-b0-1` in the project tree, on a layout with the same final netlist and DEF. | all pass |
| DRC coverage | 131 of 651 windows a run | The deck samples windows. Two draws on `full-10` (seeds 1 and 2) and the release run's draw on each revision pass; the other windows were not run. | listed |
| Mutants | 4 survivors of 50 | Survivors 30, 95, 105 and 106 stay, each with its reason in `runs/mutants-1.rst`; the bars pass. | listed |
| Hold margin at the next level | +8.9 ps at FF | Flat timing of the block inside the SoC can read hold a few ps worse than the block alone (`doc/integration.rst`). | listed |
| A1 proof 1 | no counterexample seen | On two bad inputs the first proof of the A1 chain ran out of time rather than giving NOT EQUIVALENT; the rule still fails on them (`runs/a1-proof-chain.rst`). | listed |
| fast: VSS drop margin | 2.47% against 2.5% (17.27 mV, 0.24 mV to spare) | The worst VSS point is a clock buffer in the north edge's top row, 48 um from the last VSS feed row. No current was moved for fast; a change that adds current there needs that margin first (`runs/fast-1-first-layout.rst`). | listed |
| fast: reads in flight | 216 beats, 36 bursts at 400 ns (est.) | The locked bench prints no reads in flight; the figures follow by Little's law from its totals and the 30.2 beats a block of a 3840-pixel picture (`doc/integration.rst`, `runs/fast-bench-1.rst`). | listed |
| fast: hold margin at the next level | +8.1 ps at FF | As for A0, flat timing in the SoC can read hold a few ps worse. | listed |
| Release 1.2 release run | A0, A1, fast, b0: SIGNOFF PASS with `--release` | The first run at 430fe22 passed A0, A1 and fast but its make failed in fast's own checks on the views' manifest rule (`tools/views.mk`); the rule was mended and the run made again in the same clone at 290714c, exit 0 (`runs/signoff-6.rst`). | all pass |
| b0: mutants | 3 survivors of 50 | 17 (the compensator's unit gate enable stuck at 1: the gate stays open and no output changes; the command's proof left it undecided), 95 and 109 (A0's 95 and 105 in b0's RTL copy) (`runs/signoff-b0-1.rst`). | listed |
| b0: the macro models' share | 48.2 mW of 69.2 mW saved | The kit's macro models charge every clock edge; compiled memories gate their own clock, so the macro gates save less in silicon than the models show. The cells' 21.0 mW does not rest on the models. | listed |
| b0: hold buffers | 7,117 in the final netlist (A0 4,742) | The gated tree's branches share less of their path, so OCV leaves more hold to repair; one buffer drives a band macro input (A0: 50). | listed |
| b0: RTL comparison | 1,028 of 50,197 compare points on random cycles | The command's register-by-register comparison proves the rest; eqcheck proves the netlists equivalent with clock gates as enables. | listed |
| b0: hold margin at the next level | +9.2 ps at FF | As for A0, flat timing in the SoC can read hold a few ps worse. | listed |

What closed in this round (records in `runs/`):

- Revision B0: three power switches in `rtl/frc_pkg.sv` (macro clock gates,
  unit clock gates, held data), each 0 at A0, A1 and fast, whose A0
  synthesis stays as released; b0's synthesis and tree settings
  (`flow/frc/b0/`); a flow variant into `build/frc-b0` (`make VARIANT=b0`);
  the power breakdown of a sign-off run (`scripts/power_breakdown.py`,
  `runs/power/`); the macro gates (`runs/b0-macro-gates-1.rst`) and unit
  gates (`runs/b0-unit-gates-1.rst`) with their benches; the first layout
  and the tree trials (`runs/b0-1-first-layout.rst`); the whole sign-off
  `signoff-b0-1` (`runs/signoff-b0-1.rst`).
- The GDS difference of release 1.1: fast's, A0's and A1's GDS from the
  release clone equal the project tree's but for the date records
  (`runs/gds-compare-fast.rst`).
- A0 and fast rebuilt in the project tree with this round's flow (the
  macro clock driver step and synthesis settings) give their release
  digests.

The RTL of commit ae71c4e is revision A0's. Since the RTL freeze proposed at
997480b, review findings changed it (`doc/design_review.rst`, R-1 and
R-2): the tie rule's carry-in from a kept tie cell, and the band's place,
replay and pair registers.

## Sign-off

The sign-off is the installed `signoff` command, configured in
`signoff/frc.toml`, which includes the specification's locked limits in
`signoff/frc.limits.toml`. Revision A1 is judged by `signoff/frc-a1.toml`,
with the same limits, its own goals (no cell moved or resized) and a
`[frozen]` table that starts from the routed A0. The speed grade is judged
by `signoff/frc-fast.toml`, which includes its own locked limits
(`signoff/frc-fast.limits.toml`: 765 ps, A0's die) and holds the outline,
the pins and the pin order to A0's routed DEF by `[frozen]`. Revision B0 is
judged by `signoff/frc-b0.toml`, which includes its locked limits
(`signoff/frc-b0.limits.toml`: A0's clock and die, 130 mW and 38 mW of
cells on the workload) and freezes the outline and pins in the same way. Only SIGNOFF
PASS signs a revision off. What is open stands in `signoff/pending`.
Excerpts of its reports are kept in `runs/`.

## Use

| Command | Does |
|---|---|
| `make test` | lint, the unit benches, the model's self-test and the top-level bench with the crossing checks (CI's test command) |
| `make place` | synthesis, floorplan, power grid and placement into `build/frc/` |
| `make final` | the clock tree, routing, ECO and the GDS of A0 |
| `make check` | the layout check against the floorplan and scan targets |
| `make xcheck`, `make cdc-cases` | the four-state run; each crossing assertion seen failing on a broken copy |
| `make a1` | revision A1: both changes on the routed A0, into `build/a1/both/final/` (`a1-tie`, `a1-clip` for each alone) |
| `make a1-equivalence`, `a1-timing`, `a1-spares`, `a1-xor` | A1's proofs, timing, spare-cell report and GDS XOR against A0 |
| `make handoff` (`views`, `views-a1`, `views-fast`, `views-b0` for one part) | the hand-off views of A0, A1, fast and b0: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
| `make VARIANT=fast final` (or `make fast`) | the speed grade fast from its RTL to GDS, into `build/frc-fast/`; any target of A0 takes `VARIANT=fast` |
| `make VARIANT=fast fast-checks` | fast's own checks: layout and floorplan against A0's outline, scan flush, four-state run, SLVT share, equivalence of the placed and final netlists, LEF against A0's |
| `make fast-bench`, `make fast-bench-tie-off` | fast's bench runs at 765 ps, and the same with the tie rule off |
| `make VARIANT=b0 final` (or `make b0`) | revision b0 from its RTL to GDS, into `build/frc-b0/`; any target of A0 takes `VARIANT=b0`; `B0_PATCHES` names the switches |
| `make VARIANT=b0 b0-checks` | b0's own checks, as fast's |
| `make b0-switch-bench`, `make b0-bench-tie-off`, `make b0-gate-cases`, `make b0-gate-share` | the locked bench with each power switch on and off; with the tie rule off; broken gate enables that must fail; each gate's open share |
| `make VARIANT=b0 gate-equivalence`, `make gate-cases` | eqcheck of b0's synthesis with clock gates as enables; its small cases |
| `make power-breakdown POWER_RUN=FOLDER POWER_NAME=NAME` | the power of a saved sign-off run by part, unit, tree level and gated or free register, into `runs/power/NAME.txt` |
| `make path-classes CLASS_STAGE=STAGE` | the worst setup paths of a saved stage, by class (with `VARIANT=fast` or `VARIANT=b0`; b0 adds the macro gate enables) |
| `make hold-paths HOLD_STAGE=STAGE` | the hold buffers of a saved stage by endpoint kind and by the clock gates that part the launch and capture branches (`runs/hold-1-cause.rst`) |
| `make signoff` | every stage of both revisions, of fast and of b0, the project's own checks, then the sign-off command on each in turn: A0, A1, fast, b0 (`SIGNOFF_FLAGS=--record` renews the record; `SIGNOFF_FAST_FLAGS` and `SIGNOFF_B0_FLAGS` set one part's flags alone) |

Each stage saves its database under `build/frc/STAGE/` (A1 under
`build/a1/`, fast under `build/frc-fast/`, b0 under `build/frc-b0/`) and runs again only when the content of its inputs changes.
Views are built, not committed. The flow needs the machine's tools:
synthesis, place and route, simulation, equivalence and the `signoff`
command. `tools/README.rst` lists them, their versions and the step each one
runs. CI (`.ci/run`) runs the tests, the sign-off's lock, design, bench,
coverage and mutants checks, the flow through placement, the equivalence
proof of the placed netlist, the early sign-off, the layout checks and
their cases, the four-state check, the crossing cases, the bench at A1,
and the sign-off's design and bench checks of fast and of b0. Those two
steps add under a minute (20 s each in the CI run below); they run no
second flow. A fresh clone of commit c8bd95e passed `.ci/run` with an
empty HOME in 16.8 minutes on the shared machine (21:34 to 21:51 UTC),
while a release run used the same machine; earlier runs took 23 to 33
minutes, against an aim of 20. The sign-off's mutants and early checks and
the crossing cases are most of it.

## Documents

- `doc/spec.rst`: the function, units, memories, budgets, clocks and test
- `doc/interface.rst`: ports, words, registers, ordering and reset
- `doc/floorplan.rst` and `doc/clocking.rst`: the floorplan, power grid and clock trees
- `doc/test.rst`: scan, spare cells and the layout checks
- `doc/integration.rst`: what the SoC must provide around the block, and the hand-off views
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst`: what each release holds and the runs behind it
- `doc/b0_macro_gates.rst`: the 22 macro clock gates of revision B0, their enables and budget
- `runs/runs.rst`: the table of runs, and a record of each run that decided something
