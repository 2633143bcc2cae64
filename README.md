# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

**Revision A0 is signed off**: the release run's whole sign-off of A0,
`signoff-4`, ends in SIGNOFF PASS (27 checks pass, 7 have nothing to
judge) and is recorded in `runs/signoff.csv`. **Revision A1 is signed off** too: its whole
sign-off in the same release run, `signoff-a1-2`, ends in SIGNOFF PASS (28
checks pass, frozen among them) and is recorded.
**Release 1.0 is declared**
(`doc/release-1.0.rst`): the release run's verdicts are the figures below.

**The speed grade `fast` is signed off**: `frc` at 765 ps (1.307 GHz) with
revision A1's function, laid out from RTL in A0's outline and pins
(`doc/spec.rst`, Speed grade fast). Its whole sign-off `signoff-fast-1`
(commit 661e31d, layout `fast-1`) ends in SIGNOFF PASS (29 checks pass, 5
have nothing to judge) and is recorded in `runs/signoff.csv`.
**Release 1.1 is declared** (`doc/release-1.1.rst`): in its release run
(`runs/signoff-5.rst`), `make signoff` from a fresh clone of 661e31d with
the release bars (`--release`) gives SIGNOFF PASS for A0 (`signoff-5`, 29
passed), A1 (`signoff-a1-3`, 30 passed) and fast (`signoff-fast-2`, 30
passed), lock and record among them. A0 and A1 rebuild there to release
1.0's final netlists and layouts, with release 1.0's figures.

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

## Targets and results

The release run of 1.0 (`runs/signoff-4.rst`) is `make signoff` from a
fresh clone with an empty `build/`, in two parts in that clone: A0 at commit
30e26fc (layout `full-12`, sign-off `signoff-4`), then A1 at commit
87d51ac, which changes only A1's proof rules (`make signoff-a1`, sign-off
`signoff-a1-2`). Both sign-offs ran with `--record`. The fast column comes
from `signoff-fast-1` (`runs/signoff-fast-1.rst`), the whole sign-off of
layout `fast-1` at commit 661e31d with `--record`. Release 1.1's release
run (`runs/signoff-5.rst`, a fresh clone of 661e31d, all three parts with
`--release`) gave the same figures for each part. A figure comes from
those runs unless its row names another.

| Target | Limit | A0 result | A1 result | fast result | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff-4`, `signoff-a1-2`, `signoff-fast-1` |
| Core clock | A0, A1: 841.75 ps; fast: 765 ps | 841.75 ps | 841.75 ps | 765 ps | sdc |
| Cycles per block, 200 ns read latency | 80 | 74 | 74 | 74 | sign-off bench (A0, fast), `design-a1.json` bench (A1) |
| Cycles per block, 400 ns read latency | 80 | | 73.26 | 73.26 | stress run of the bench (`runs/fast-bench-1.rst`) |
| Cycles per block over a 3840x2160 frame | 95 | 74.2 | | | `model/throughput.py 74 1700` |
| Block-to-block loop | 10 cycles | 10 | 10 | 10 | assertion in every bench run |
| Setup, `clk_core`, SS with OCV, both modes | 0 ps | +23.0 ps | +23.0 ps | +30.6 ps | slack |
| Setup, compare stage of `frc_cmp` | 100 ps at A0 | +191.6 ps (flow) | +164.9 ps (flow) | no respin: not held | `make a1-timing` |
| Hold, every corner and mode | 0 ps | +8.9 ps (FF, shift) | +8.9 ps (FF, shift) | +8.1 ps (FF, shift) | slack |
| Port skew, `clk_core` at SS, func | 5% of the period: 42 ps, fast 38.25 ps | 5.4 ps | | 4.6 ps | clocks |
| Cells | 150,000 (1.5 x 100,000) | 81,239 | A0's placed cells | 83,146 synthesized | size |
| SLVT share of cells | 32% | 4.7% | A0's placed cells | 6.0% placed, 10.1% final | `scripts/slvt_share.tcl` |
| Die | A0: 3:2, 59,800 to 60,500 um2; fast: A0's | 300.888 x 200.610 um, 1.4999:1, 60,361 um2 | frozen | 300.888 x 200.610 um, frozen to A0's | goals, frozen |
| Core, starting utilization | A0: 52%; fast: reported | 296.568 x 196.290 um, 52.1% | frozen | A0's core, 52.2% | `make check` |
| Signal pins | fast: A0's | | frozen | every pin and its order as A0's; LEF equal to A0's | frozen, `make VARIANT=fast lef-compare` |
| Keep-out 35 x 35 um, mid-north | no cell, no M1 to M7 wire | empty | frozen | empty | `make check` |
| Signal layers | M1 to M7 | M2 to M7 used | | M2 to M7 used | routing |
| Power on the workload, TT | | 174.6 mW | | 189.5 mW | power |
| Static IR drop per rail | 2.5% | 2.12% VDD, 2.39% VSS | 2.12% VDD, 2.39% VSS | 2.31% VDD, 2.47% VSS | ir |
| DRC | no marker | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (131 of 651 windows) | drc; a second draw of windows passes too on A0 (`runs/v1-grid-cuts.rst`) |
| LVS | clean | clean | clean | clean | lvs |
| RTL comparison | every register | 7 of 7 items | 7 of 7 items, against the patched RTL | 7 of 7 items, against fast's RTL | rtl |
| Equivalence with the RTL | proved | EQUIVALENT | tie, clip and both EQUIVALENT | placed and final EQUIVALENT | `make equivalence EQ_STAGE=final`, `make a1-equivalence` (`runs/a1-proof-chain.rst`), `make VARIANT=fast fast-checks` |
| Spare cells | 40 um, under 3% of cell area | 35.8 um, 0.72%, 33 clusters | 10 spares used, 1.1 to 25.3 um from the logic they join; no cell placed, moved or resized | 35.8 um, 0.72%, 33 clusters | `make check`; `make a1-spares` (`runs/a1-spares.rpt`); frozen and goals |
| GDS XOR A0 against A1 | no device-layer difference | | none; 709 metal and via shapes changed | | `make a1-xor` |
| Scan | full scan, 100 MHz shift | 18 chains, 15,981 flops, flush passes | | 18 chains, 15,982 flops, flush passes | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | coverage, mutants |
| Gate-level simulation | every run | 24 of 24 | 24 of 24, with both A1 switches | 24 of 24, at 765 ps | gatesim |
| Tie rule off | fast passes the bench | | | 12 of 12 runs, 74 cycles | `make fast-bench-tie-off` (`runs/fast-bench-1.rst`) |

## Open items and limits of what was checked

| Item | Figure | Cause | State |
|---|---|---|---|
| Sign-off bars of a release (`signoff run --release`) | A0: SIGNOFF PASS, 29 passed; A1: 30 passed; fast: 30 passed | Release 1.1's release run ran every part with `--release` in a fresh clone (`runs/signoff-5.rst`). fast's record comes from `signoff-fast-1` in the project tree at the same commit, on a layout with the same final netlist and DEF. | all pass |
| DRC coverage | 131 of 651 windows a run | The deck samples windows. Two draws on `full-10` (seeds 1 and 2) and the release run's draw on each revision pass; the other windows were not run. | listed |
| Mutants | 4 survivors of 50 | Survivors 30, 95, 105 and 106 stay, each with its reason in `runs/mutants-1.rst`; the bars pass. | listed |
| Hold margin at the next level | +8.9 ps at FF | Flat timing of the block inside the SoC can read hold a few ps worse than the block alone (`doc/integration.rst`). | listed |
| A1 proof 1 | no counterexample seen | On two bad inputs the first proof of the A1 chain ran out of time rather than giving NOT EQUIVALENT; the rule still fails on them (`runs/a1-proof-chain.rst`). | listed |
| fast: VSS drop margin | 2.47% against 2.5% (17.27 mV, 0.24 mV to spare) | The worst VSS point is a clock buffer in the north edge's top row, 48 um from the last VSS feed row. No current was moved for fast; a change that adds current there needs that margin first (`runs/fast-1-first-layout.rst`). | listed |
| fast: reads in flight | 216 beats, 36 bursts at 400 ns (est.) | The locked bench prints no reads in flight; the figures follow by Little's law from its totals and the 30.2 beats a block of a 3840-pixel picture (`doc/integration.rst`, `runs/fast-bench-1.rst`). | listed |
| fast: hold margin at the next level | +8.1 ps at FF | As for A0, flat timing in the SoC can read hold a few ps worse. | listed |

What closed in this round (records in `runs/`):

- The speed grade `fast`: constraints whose every core-period bound follows
  from one figure (`constraints/frc_period.sdc`), a flow variant into
  `build/frc-fast` (`make VARIANT=fast`), the first layout at 765 ps with
  its path classes (`runs/fast-1-first-layout.rst`), its benches at 765 ps
  with the tie rule on and off (`runs/fast-bench-1.rst`), its own checks
  (`runs/fast-checks-1.rst`) and its whole sign-off `signoff-fast-1`
  (`runs/signoff-fast-1.rst`). No RTL changed: every path class closed in
  the layout.
- A0 and A1 rebuilt on this machine with the new constraints give release
  1.0's final netlist and DEF digests (`doc/release-1.1.rst`).
- Release 1.1: the release run of all three parts from a fresh clone, with
  the release bars (`runs/signoff-5.rst`).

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
the pins and the pin order to A0's routed DEF by `[frozen]`. Only SIGNOFF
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
| `make handoff` (`views`, `views-a1`, `views-fast` for one part) | the hand-off views of A0, A1 and fast: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
| `make VARIANT=fast final` (or `make fast`) | the speed grade fast from its RTL to GDS, into `build/frc-fast/`; any target of A0 takes `VARIANT=fast` |
| `make VARIANT=fast fast-checks` | fast's own checks: layout and floorplan against A0's outline, scan flush, four-state run, SLVT share, equivalence of the placed and final netlists, LEF against A0's |
| `make fast-bench`, `make fast-bench-tie-off` | fast's bench runs at 765 ps, and the same with the tie rule off |
| `make path-classes CLASS_STAGE=STAGE` | the worst setup paths of a saved stage, by class (with `VARIANT=fast` for fast) |
| `make signoff` | every stage of both revisions and of fast, the project's own checks, then the sign-off command on each in turn: A0, A1, fast (`SIGNOFF_FLAGS=--record` renews the record; `SIGNOFF_FAST_FLAGS` sets fast's flags alone) |

Each stage saves its database under `build/frc/STAGE/` (A1 under
`build/a1/`, fast under `build/frc-fast/`) and runs again only when the content of its inputs changes.
Views are built, not committed. The flow needs the machine's tools:
synthesis, place and route, simulation, equivalence and the `signoff`
command. `tools/README.rst` lists them, their versions and the step each one
runs. CI (`.ci/run`) runs the tests, the sign-off's lock, design, bench,
coverage and mutants checks, the flow through placement, the equivalence
proof of the placed netlist, the early sign-off, the layout checks and
their cases, the four-state check, the crossing cases, the bench at A1,
and the sign-off's design and bench checks of fast. That last step adds
under a minute (39 and 47 s in `runs/fast-bench-1.rst`, 36 s in the CI run
below); it runs no second flow. A fresh clone of commit 730ef06 passed
`.ci/run` with an empty HOME in 23 minutes on the shared machine
(14:04 to 14:27 UTC); earlier runs took about 33 minutes, against an aim
of 20. The sign-off's mutants and early checks and the crossing cases are
most of it.

## Documents

- `doc/spec.rst`: the function, units, memories, budgets, clocks and test
- `doc/interface.rst`: ports, words, registers, ordering and reset
- `doc/floorplan.rst` and `doc/clocking.rst`: the floorplan, power grid and clock trees
- `doc/test.rst`: scan, spare cells and the layout checks
- `doc/integration.rst`: what the SoC must provide around the block, and the hand-off views
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/release-1.0.rst`, `doc/release-1.1.rst`: what each release holds and the runs behind it
- `runs/runs.rst`: the table of runs, and a record of each run that decided something
