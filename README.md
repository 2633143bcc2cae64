# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

| Part | What it is | State | Recorded sign-off: run, commit, layout | Release run of 1.3: run, commit |
|---|---|---|---|---|
| A0 | revision A0, the first tape-out: the release RTL at 841.75 ps (1.188 GHz), laid out from RTL in the statement of work's outline | signed off, release 1.0 (`doc/release-1.0.rst`) | `signoff-4`, SIGNOFF PASS, 27 passed, 7 with nothing to judge; 30e26fc; `full-12` | `signoff-7`, SIGNOFF PASS, 29 passed; c61b117 |
| A1 | revision A1, the metal-only respin of the routed A0 from spare cells: equal costs keep the last scored, and a sticky clip flag | signed off, release 1.0 (`doc/release-1.0.rst`) | `signoff-a1-2`, SIGNOFF PASS, 28 passed, frozen among them; 87d51ac; A0's `full-12` with A1's two changes | `signoff-a1-5`, SIGNOFF PASS, 30 passed; c61b117 |
| fast | speed grade: `frc` at 765 ps (1.307 GHz) with A1's function, laid out from RTL in A0's outline and pins (`doc/spec.rst`, Speed grade fast) | signed off, release 1.1 (`doc/release-1.1.rst`) | `signoff-fast-1`, SIGNOFF PASS, 29 passed, 5 with nothing to judge; 661e31d; `fast-1` | `signoff-fast-4`, SIGNOFF PASS, 30 passed; c61b117 |
| b0 | revision B0: `frc` at 841.75 ps with A1's function and three power switches, laid out from RTL in A0's outline and pins; 105.5 mW on the workload against the goal of 130 mW, 25.5 mW in the cells against 38 mW (`doc/spec.rst`, Revision B0) | signed off, release 1.2 (`doc/release-1.2.rst`) | `signoff-b0-1`, SIGNOFF PASS, 29 passed, 5 with nothing to judge; 53c0cab; `b0-2` | `signoff-b0-3`, SIGNOFF PASS, 30 passed; c61b117 |
| compact | derivative: b0's function, RTL and synthesis settings in a 3:2 die of 268.002 x 178.740 um (79.4% of A0's area), signal pins on A0's sides in A0's order; not a drop-in (`doc/spec.rst`, Derivative compact) | signed off, release 1.3 (`doc/release-1.3.rst`) | `signoff-compact-1`, SIGNOFF PASS, 29 passed, 5 with nothing to judge; 56ec0a1; `compact-6` | `signoff-compact-2`, SIGNOFF PASS, 30 passed; c61b117 |

Each recorded sign-off is a whole run with `--record` into
`runs/signoff.csv`, and the figures below come from it. The release run of
1.3 (`runs/signoff-7.rst`) judged A0, A1, fast, b0 and compact with the
release bars in a fresh clone at c61b117, lock and record among the passed
checks, and rebuilt each part to the digests of its recorded layout. The
release notes give each release's runs and digests.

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

![Routed layout of compact](doc/layout-compact.png)

Routed layout of derivative compact, run `compact-6` (commit 56ec0a1, signed
off as `signoff-compact-1`), drawn by `make VARIANT=compact
build/frc-compact/final/frc_routed.png`: the luma row on the north edge
around the keep-out, each chroma pair split into a column of two against the
west and east edges, the FIFO and vector-row macros in the south on the
lowest VSS feed row; the west and east pins on M6 cross the chroma columns.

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
`b0-2` at commit 53c0cab with `--record`. The compact column comes from
`signoff-compact-1` (`runs/signoff-compact-1.rst`), the whole sign-off of
layout `compact-6` at commit 56ec0a1 with `--record`. A figure comes from
those runs unless its row names another.

| Target | Limit | A0 result | A1 result | fast result | b0 result | compact result | Source |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff-4`, `signoff-a1-2`, `signoff-fast-1`, `signoff-b0-1` |
| Core clock | A0, A1, b0: 841.75 ps; fast: 765 ps | 841.75 ps | 841.75 ps | 765 ps | 841.75 ps | 841.75 ps | sdc |
| Cycles per block, 200 ns read latency | 80 | 74 | 74 | 74 | 74 | 74 | sign-off bench (A0, fast), `design-a1.json` bench (A1) |
| Cycles per block, 400 ns read latency | 80 | | 73.26 | 73.26 | 73.26 | 73.26 (b0's RTL copy, equal to compact's) | stress run of the bench (`runs/fast-bench-1.rst`); b0: `make b0-switch-bench` |
| Cycles per block over a 3840x2160 frame | 95 | 74.2 | | |  | | `model/throughput.py 74 1700` |
| Block-to-block loop | 10 cycles | 10 | 10 | 10 | 10 | 10 | assertion in every bench run |
| Setup, `clk_core`, SS with OCV, both modes | 0 ps | +23.0 ps | +23.0 ps | +30.6 ps | +22.4 ps | +20.1 ps | slack |
| Setup, compare stage of `frc_cmp` | 100 ps at A0 | +191.6 ps (flow) | +164.9 ps (flow) | no respin: not held | no respin: not held | no respin: not held | `make a1-timing` |
| Hold, every corner and mode | 0 ps | +8.9 ps (FF, shift) | +8.9 ps (FF, shift) | +8.1 ps (FF, shift) | +9.2 ps (FF, func and shift) | +9.6 ps (FF, func and shift) | slack |
| Port skew, `clk_core` at SS, func | 5% of the period: 42 ps, fast 38.25 ps | 5.4 ps | | 4.6 ps | 2.0 ps | 10.1 ps | clocks |
| Cells | 150,000 (1.5 x 100,000) | 81,239 | A0's placed cells | 83,146 synthesized | 79,388 synthesized | 79,388 synthesized (b0's netlist) | size |
| SLVT share of cells | 32% | 4.7% | A0's placed cells | 6.0% placed, 10.1% final | 6.0% placed, 5.7% final | 5.2% placed, 6.3% final | `scripts/slvt_share.tcl` |
| Die | A0: 3:2, 59,800 to 60,500 um2; fast, b0: A0's | 300.888 x 200.610 um, 1.4999:1, 60,361 um2 | frozen | 300.888 x 200.610 um, frozen to A0's | 300.888 x 200.610 um, frozen to A0's | 268.002 x 178.740 um, 1.4994:1, 47,903 um2 (at most 48,289 um2, 1.495 to 1.505) | goals, frozen |
| Core, starting utilization | A0: 52%; fast, b0: reported | 296.568 x 196.290 um, 52.1% | frozen | A0's core, 52.2% | A0's core, 51.3% | 263.682 x 174.420 um, 65.0% (held to 65.0%); 69.9% final | `make check` |
| Signal pins | fast, b0: A0's | | frozen | every pin and its order as A0's; LEF equal to A0's | every pin and its order as A0's; LEF equal to A0's | A0's sides and order (frozen `pin_order`); positions its own, west and east on M6 | frozen, `make VARIANT=fast lef-compare`, `make VARIANT=b0 lef-compare` |
| Keep-out 35 x 35 um, mid-north | no cell, no M1 to M7 wire | empty | frozen | empty | empty | empty, on the new north edge | `make check` |
| Signal layers | M1 to M7 | M2 to M7 used | | M2 to M7 used | M2 to M7 used | none above M7 | routing |
| Power on the workload, TT | b0: 130 mW | 174.6 mW | | 189.5 mW | **105.5 mW** | **104.5 mW** (goal 130) | power |
| Cell power on the workload (`cell_power_mw`: `power_mw` less `macro_power_mw`) | b0: 38 mW | 46.5 mW | | | **25.5 mW** | **24.5 mW** (goal 38) | power, goals |
| Static IR drop per rail | 2.5% | 2.12% VDD, 2.39% VSS | 2.12% VDD, 2.39% VSS | 2.31% VDD, 2.47% VSS | 1.15% VDD, 1.58% VSS | 1.11% VDD, 1.26% VSS | ir |
| DRC | no marker | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (98 of 486 windows) | drc; a second draw of windows passes too on A0 (`runs/v1-grid-cuts.rst`) |
| LVS | clean | clean | clean | clean | clean | clean | lvs |
| RTL comparison | every register | 7 of 7 items | 7 of 7 items, against the patched RTL | 7 of 7 items, against fast's RTL | 7 of 7 items, against b0's RTL, on its first synthesis and its final netlist | 7 of 7 items, against compact's RTL copy | rtl (b0: `runs/b0-1-first-layout.rst`, `signoff-b0-1`) |
| Equivalence with the RTL | proved | EQUIVALENT | tie, clip and both EQUIVALENT | placed and final EQUIVALENT | first synthesis, placed and final EQUIVALENT, clock gates as enables | placed and final EQUIVALENT | `make equivalence EQ_STAGE=final`, `make a1-equivalence` (`runs/a1-proof-chain.rst`), `make VARIANT=fast fast-checks`, `make VARIANT=b0 gate-equivalence` and `b0-checks` (`runs/b0-1-first-layout.rst`) |
| Spare cells | 40 um, under 3% of cell area | 35.8 um, 0.72%, 33 clusters | 10 spares used, 1.1 to 25.3 um from the logic they join; no cell placed, moved or resized | 35.8 um, 0.72%, 33 clusters | 36.6 um, 0.75%, 33 clusters | 35.3 um, 0.61%, 27 clusters | `make check`; `make a1-spares` (`runs/a1-spares.rpt`); frozen and goals |
| GDS XOR A0 against A1 | no device-layer difference | | none; 709 metal and via shapes changed | | |  | `make a1-xor` |
| Scan | full scan, 100 MHz shift | 18 chains, 15,981 flops, flush passes | | 18 chains, 15,982 flops, flush passes | 18 chains, 15,982 flops, flush passes | 18 chains, 15,970 flops, flush passes | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | 98.7% lines, 98.0% branches; mutants 96.7% and 90% in control | 98.7% lines, 98.0% branches; mutants 96.7% and 90% in control | coverage, mutants |
| Gate-level simulation | every run | 24 of 24 | 24 of 24, with both A1 switches | 24 of 24, at 765 ps | 24 of 24, with both A1 switches and the three power switches | 24 of 24, with both A1 switches and the three power switches | gatesim |
| Tie rule off | fast and b0 pass the bench | | | 12 of 12 runs, 74 cycles | 12 of 12 runs, 74 cycles | 12 of 12 runs, 74 cycles (b0's RTL copy) | `make fast-bench-tie-off` (`runs/fast-bench-1.rst`); `make b0-bench-tie-off` |
| Hold buffers in the final netlist | aim: A0's 4,742 | 4,742 | | | 7,117 | 2,196 | `scripts/hold_count.py`, `make hold-paths` (`runs/hold-1-cause.rst`, `runs/compact-1-first-layout.rst`) |
| Final cell area | aim: b0's 14,761 um2 | 15,715.1 um2 | | | 14,761 um2 | 14,222 um2 | size, `runs/signoff.csv` |
| Wire length | | | | | 728,640 um | 748,230 um | routing, `runs/signoff.csv` |

Power on the workload at TT by part, in mW, from the power check's
instances (`scripts/power_breakdown.py`; A0: `signoff-5`, the same netlist
and layout as `signoff-4`, `runs/power/a0-signoff-5.txt`; b0:
`signoff-b0-1`, `runs/power/b0-signoff-b0-1.txt`; compact:
`signoff-compact-1`, `runs/power/signoff-compact-1.txt`):

| Part | A0 | b0 | compact | What changed it |
|---|---|---|---|---|
| Specification's macro power | 56.50 | 56.50 | 56.50 | nothing: the command adds it |
| Macro models of the kit | 71.63 | 23.46 | 23.49 | the 22 macro clock gates |
| Clock tree (buffers and gates) | 25.94 | 8.65 | 7.53 | b0: one gate for up to 64 registers, unit gates, the tree's limits at 40 ps skew and 80 ps slew; compact: 1,298 tree buffers on `clk_core` against b0's 1,882 |
| Registers | 12.27 | 9.25 | 9.28 | unit gates; load enables on the SAD lanes' stages |
| Logic | 8.29 | 7.62 | 7.74 | inputs of the SAD lanes and interpolators held still |
| Total (`power_mw`) | 174.64 | 105.47 | 104.54 | goal 130; compact 0.9% under b0 |
| Cells, no macro (`cell_power_mw`) | 46.51 | 25.51 | 24.55 | goal 38; compact 3.8% under b0 |

The macro models charge every clock edge; compiled memories gate their own
clock, so 48.2 mW of b0's saving is the models' and would be less in
silicon. The cells' 21.0 mW is not (`doc/integration.rst`, Revision B0).

## Open items and limits of what was checked

| Item | Figure | Cause | State |
|---|---|---|---|
| Sign-off bars of a release (`signoff run --release`) | A0: SIGNOFF PASS, 29 passed; A1: 30 passed; fast: 30 passed; b0: 30 passed; compact: 30 passed | Release 1.3's release run ran every part with `--release` in a fresh clone (`runs/signoff-7.rst`). compact's record comes from `signoff-compact-1` in the project tree, on a layout with the same final netlist and DEF. | all pass |
| DRC coverage | 131 of 651 windows a run | The deck samples windows. Two draws on `full-10` (seeds 1 and 2) and the release run's draw on each revision pass; the other windows were not run. | listed |
| Mutants | 4 survivors of 50 | Survivors 30, 95, 105 and 106 stay, each with its reason in `runs/mutants-1.rst`; the bars pass. | listed |
| Hold margin at the next level | +8.9 ps at FF | Flat timing of the block inside the SoC can read hold a few ps worse than the block alone (`doc/integration.rst`). | listed |
| A1 proof 1 | no counterexample seen | On two bad inputs the first proof of the A1 chain ran out of time rather than giving NOT EQUIVALENT; the rule still fails on them (`runs/a1-proof-chain.rst`). | listed |
| fast: VSS drop margin | 2.47% against 2.5% (17.27 mV, 0.24 mV to spare) | The worst VSS point is a clock buffer in the north edge's top row, 48 um from the last VSS feed row. No current was moved for fast; a change that adds current there needs that margin first (`runs/fast-1-first-layout.rst`). | listed |
| fast: reads in flight | 216 beats, 36 bursts at 400 ns (est.) | The locked bench prints no reads in flight; the figures follow by Little's law from its totals and the 30.2 beats a block of a 3840-pixel picture (`doc/integration.rst`, `runs/fast-bench-1.rst`). | listed |
| fast: hold margin at the next level | +8.1 ps at FF | As for A0, flat timing in the SoC can read hold a few ps worse. | listed |
| Release 1.3 release run | A0, A1, fast, b0, compact: SIGNOFF PASS with `--release` | One run in a fresh clone at c61b117, every part built from synthesis, make's exit 0 (`runs/signoff-7.rst`). | all pass |
| b0 and compact: mutants | 3 survivors of 50 | 17 (the compensator's unit gate enable stuck at 1: the gate stays open and no output changes; the command's proof left it undecided), 95 and 109 (A0's 95 and 105 in b0's RTL copy) (`runs/signoff-b0-1.rst`, `runs/signoff-compact-1.rst`). Mutant 17 fails the unit gate check of `make b0-unit-gate-cases` (`runs/b0-unit-gate-check-1.rst`); the command's design check refuses that check in the sign-off's bench (it reaches inside the design), and its mutants run a flat netlist, so the command still counts 17 as a survivor. | listed |
| compact: the luma row | north face 1.092 um below the core's north edge | Four rows above the row hold the luma macros' clock drivers and gates at their pins (review C-3; the plan had the row flush with the edge); the macro origin snaps to the 0.048 um grid. | listed |
| compact: west and east pins | on M6, across the chroma columns | The columns cover the west and east edges but for 5.34 um; the abstract compare lists the layer change against A0's M4 (`runs/compact-checks-1.rst`). | listed |
| compact: chroma arrangement | columns | Corners, with their pockets planned, had fewer edges in the reserve (360 against 432) but 97.8 ps less setup on the global routes (`runs/compact-fp-1.rst`). | listed |
| compact: west strip congestion | 300 edges listed in the reserve at the strip's mouth, none over the full capacity | The west luma pairs' capture registers crowd the strip at density 0.80; density 0.72 cleared most of it but cost 45.5 ps of setup on the global routes (`runs/compact-fp-1.rst`). Detailed routing leaves 0 markers. | listed |
| compact: band advance | 43.6 ps at SS (36.4 to 47.4), asked 50 ps | The tree builds the advance as skew within its 40 ps limit and gave 27.9 to 36.0 ps when asked for 40 ps (`runs/compact-1-first-layout.rst`). | listed |
| compact: scan wires | inverter pairs on 6 of 18 scan inputs at placement | Chains ordered by clock gate start and end where their first and last gates' flops stand; repair buffers the long scan wires; flush passes. | listed |
| compact: hold margin at the next level | +9.6 ps at FF | As for A0, flat timing in the SoC can read hold a few ps worse. | listed |
| b0: the macro models' share | 48.2 mW of 69.2 mW saved | The kit's macro models charge every clock edge; compiled memories gate their own clock, so the macro gates save less in silicon than the models show. The cells' 21.0 mW does not rest on the models. | listed |
| b0: hold buffers | 7,117 in the final netlist (A0 4,742) | 2,116 of the 2,375 over A0 hold paths whose clock branches part above a unit gate of the RTL, 1,648 of them scan links (`runs/hold-1-cause.rst`). b0's layout is released and stays; compact keeps each clock gate's flops together in its chains and has 2,196. | listed for b0 |
| b0: RTL comparison | 1,028 of 50,197 compare points on random cycles | The command's register-by-register comparison proves the rest; eqcheck proves the netlists equivalent with clock gates as enables. | listed |
| b0: hold margin at the next level | +9.2 ps at FF | As for A0, flat timing in the SoC can read hold a few ps worse. | listed |

What closed in this round (records in `runs/`):

- Derivative compact: a flow variant into `build/frc-compact`
  (`make VARIANT=compact`) on b0's RTL copy and synthesis, its outline as
  numbers (`flow/frc/compact/floorplan.tcl`), the floorplan study of three
  chroma arrangements (`runs/compact-fp-1.rst`, `make groute`,
  `scripts/congestion_classes.py`), its own IR feed points, the macro clock
  gates and drivers at their own pins, scan chains ordered by clock gate
  against the hold buffers' cause (`runs/hold-1-cause.rst`,
  `runs/compact-1-first-layout.rst`), its own checks at 65.0% starting
  utilization with a failing case at 52% (`runs/compact-checks-1.rst`), and
  the whole sign-off `signoff-compact-1` (`runs/signoff-compact-1.rst`).
- The unit gate check of b0 and compact (`make b0-unit-gate-cases`,
  `runs/b0-unit-gate-check-1.rst`).
- The README opens with the table of the parts; the release history is in
  the release notes; the luma row's sum reads 198.92 um.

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
cells on the workload) and freezes the outline and pins in the same way.
Derivative compact is judged by `signoff/frc-compact.toml`, which includes
its locked limits (`signoff/frc-compact.limits.toml`: b0's clock and power
goals, a 3:2 die of at most 48,289 um2) and freezes only the pin order
against A0's routed DEF; its IR feed points are laid out for its die. Only SIGNOFF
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
| `make handoff` (`views`, `views-a1`, `views-fast`, `views-b0`, `views-compact` for one part) | the hand-off views of A0, A1, fast, b0 and compact: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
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
| `make VARIANT=compact final` (or `make compact`) | derivative compact from b0's RTL copy to GDS, into `build/frc-compact/`; any target of A0 takes `VARIANT=compact`; `COMPACT_CHROMA` and `BUILD` build another chroma arrangement for a study |
| `make VARIANT=compact compact-checks` | compact's own checks: layout and floorplan at its 65.0% starting utilization, scan flush, four-state run, SLVT share, equivalence of the placed and final netlists, its abstract against A0's by side and order (`lef-compare`) |
| `make VARIANT=compact groute` | global route of the placement, for floorplan studies: edges in the reserve, wire length, band macro path slack; `scripts/congestion_classes.py` sorts the edges |
| `make b0-unit-gate-cases` | the unit gate check on b0's RTL copy (compact's is the same), and its three cases that must fail |
| `make signoff` | every stage of both revisions, of fast, b0 and compact, the project's own checks, then the sign-off command on each in turn: A0, A1, fast, b0, compact (`SIGNOFF_FLAGS=--record` renews the record; `SIGNOFF_FAST_FLAGS`, `SIGNOFF_B0_FLAGS` and `SIGNOFF_COMPACT_FLAGS` set one part's flags alone) |

Each stage saves its database under `build/frc/STAGE/` (A1 under
`build/a1/`, fast under `build/frc-fast/`, b0 under `build/frc-b0/`, compact under `build/frc-compact/`) and runs again only when the content of its inputs changes.
Views are built, not committed. The flow needs the machine's tools:
synthesis, place and route, simulation, equivalence and the `signoff`
command. `tools/README.rst` lists them, their versions and the step each one
runs. CI (`.ci/run`) runs the tests, the sign-off's lock, design, bench,
coverage and mutants checks, the flow through placement, the equivalence
proof of the placed netlist, the early sign-off, the layout checks and
their cases, the four-state check, the crossing cases, the bench at A1,
the sign-off's design and bench checks of fast, b0 and compact, and the
unit gate check's cases. The design and bench steps add under a minute
each (20 s each for fast and b0 in the CI run below); they run no second
flow. The compact step and the unit gate cases are new since that run. A fresh clone of commit c8bd95e passed `.ci/run` with an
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
- `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst`, `doc/release-1.3.rst`: what each release holds and the runs behind it
- `doc/b0_macro_gates.rst`: the 22 macro clock gates of revision B0, their enables and budget
- `runs/runs.rst`: the table of runs, and a record of each run that decided something
