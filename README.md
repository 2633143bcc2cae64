# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

| Part | What it is | State | Recorded sign-off: run, commit, layout |
|---|---|---|---|
| A0 | revision A0, the first tape-out: the release RTL at 841.75 ps (1.188 GHz), laid out from RTL in the statement of work's outline, with the pins of its released layout (`flow/frc/a0_pins.def`) | signed off with the mends of commit 58c9f4b | `signoff-8`, SIGNOFF PASS, 28 passed; bb206ae; `full-13` |
| A1 | revision A1, the metal-only respin of the routed A0 from spare cells: equal costs keep the last scored, and a sticky clip flag | made again from the new A0 and signed off | `signoff-a1-6`, SIGNOFF PASS, 29 passed, frozen among them; 13eb294; `full-13` with A1's two changes |
| fast | speed grade: `frc` at 765 ps (1.307 GHz) with A1's function, laid out from RTL in A0's outline and pins (`doc/spec.rst`, Speed grade fast) | signed off with the mends of commit 58c9f4b | `signoff-fast-5`, SIGNOFF PASS, 29 passed; fca7dea; `fast-2` |
| b0 | revision B0: `frc` at 841.75 ps with A1's function and three power switches, laid out from RTL in A0's outline and pins; 106.7 mW on the workload against the goal of 130 mW, 26.8 mW in the cells against 38 mW (`doc/spec.rst`, Revision B0) | signed off with the mends of commit 58c9f4b | `signoff-b0-4`, SIGNOFF PASS, 29 passed; 7a46fee; `b0-3` |
| compact | derivative: b0's function, RTL and synthesis settings in a 3:2 die of 268.002 x 178.740 um (79.4% of A0's area), signal pins on A0's sides in A0's order; not a drop-in (`doc/spec.rst`, Derivative compact) | signed off with the mends of commit 58c9f4b | `signoff-compact-3`, SIGNOFF PASS, 29 passed; 13eb294; `compact-7` |

Every part carries the two mends of commit 58c9f4b: pictures taller than
2064 lines are fetched whole, and a READ of CLIP during quiesce no longer
hangs the block (`runs/mend-1.rst`, `runs/tall-1.rst`,
`runs/quiesce-clip-1.rst`). Each part was laid out again from its RTL, A1
again from the new A0, and each recorded sign-off above is a whole run with
`--record` into `runs/signoff.csv`, in the project tree; the figures below
come from those runs. No release run has been made of these layouts.
Releases 1.0 to 1.3 (`doc/release-1.0.rst` to `doc/release-1.3.rst`) hold
the layouts made before the mends, which have both faults.

![Routed layout of frc](doc/layout.png)

Routed layout of A0, run `full-13` (signed off as `signoff-8`), drawn by
`make picture`: the luma band macros in two frame groups along the north
edge around the keep-out, chroma macros outboard, and the FIFO and
vector-row macros in the south on the lowest VSS feed row.

![Routed layout of fast](doc/layout-fast.png)

Routed layout of the speed grade, run `fast-2` (signed off as
`signoff-fast-5`), drawn by `scripts/layout_picture.tcl`: the same macros in
the same places, with fast's own cells and wires.

![Routed layout of b0](doc/layout-b0.png)

Routed layout of revision B0, run `b0-3` (signed off as `signoff-b0-4`),
drawn by `make VARIANT=b0 build/frc-b0/final/frc_routed.png`: A0's macros
in A0's places, with b0's own cells, clock gates and wires.

![Routed layout of compact](doc/layout-compact.png)

Routed layout of derivative compact, run `compact-7` (signed off as
`signoff-compact-3`), drawn by `make VARIANT=compact
build/frc-compact/final/frc_routed.png`: the luma row on the north edge
around the keep-out, each chroma pair split into a column of two against the
west and east edges, the FIFO and vector-row macros in the south on the
lowest VSS feed row; the west and east pins on M6 cross the chroma columns.

## Targets and results

Each column comes from its part's recorded sign-off in the parts table,
made in the project tree on the layouts of `runs/mend-1.rst`, and from the
project's own checks on the same layout. A figure comes from those runs
unless its row names another. Setup and hold slack of paths through the
SRAM macros are estimates: the kit's macros have a typical view only (TT,
0.7 V, 25 C), which every corner reads with a 10% delay derate
(`doc/spec.rst`, Clocks and resets).

| Target | Limit | A0 result | A1 result | fast result | b0 result | compact result | Source |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff-8`, `signoff-a1-6`, `signoff-fast-5`, `signoff-b0-4`, `signoff-compact-3` |
| Core clock | A0, A1, b0, compact: 841.75 ps; fast: 765 ps | 841.75 ps | 841.75 ps | 765 ps | 841.75 ps | 841.75 ps | sdc |
| Cycles per block, 200 ns read latency | 80 | 74 | 74 | 74 | 74 | 74 | bench |
| Cycles per block, 400 ns read latency | 80 | | 73.26 | 73.26 | 73.26 | 73.26 (b0's RTL copy, equal to compact's) | stress run of the bench: `make fast-bench`, `make b0-switch-bench` |
| Cycles per block over a 3840x2160 frame | 95 | 74.2 | | | | | `model/throughput.py 74 1700` |
| Pictures up to 4088 lines | every block as the model gives it | case `tall` passes | case `tall` passes | case `tall` passes | case `tall` passes | case `tall` passes | bench and gatesim; `make tall-cases` (`runs/tall-1.rst`) |
| CLIP read during quiesce | answered; the quiesce ends | 76 of 76 attempts | 76 of 76 | 76 of 76 | 76 of 76 | 76 of 76 | `make quiesce-clip-cases` (`runs/quiesce-clip-1.rst`) |
| Block-to-block loop | 10 cycles | 10 | 10 | 10 | 10 | 10 | assertion in every bench run |
| Setup, `clk_core`, SS with OCV, both modes (est. where a path passes a macro) | 0 ps | +5.8 ps | +5.8 ps | +26.0 ps | +39.5 ps | +24.7 ps | slack |
| Setup, compare stage of `frc_cmp` (est.) | 100 ps at A0 | +231.7 ps (flow) | +208.7 ps (flow) | no respin: not held | no respin: not held | no respin: not held | `make a1-timing` |
| Hold, every corner and mode (est. where a path passes a macro) | 0 ps | +11.5 ps (FF, func and shift) | +11.5 ps (FF, func and shift) | +10.0 ps (FF, shift), +10.7 ps (FF, func) | +9.6 ps (FF, func and shift) | +9.2 ps (FF, func and shift) | slack |
| Port skew, `clk_core` at SS, func | 5% of the period: 42 ps, fast 38.25 ps | 4.4 ps | 4.4 ps | 6.2 ps | 14.1 ps | 12.8 ps | clocks |
| Cells | 150,000 (1.5 x 100,000) | 81,584 | 82,134 synthesized from the patched RTL | 83,003 synthesized | 79,585 synthesized | 79,585 synthesized (b0's netlist) | size |
| SLVT share of cells | 32% | 6.8% placed | A0's placed cells | 9.4% placed, 18.0% final | 5.3% placed, 6.0% final | 5.4% placed, 6.6% final | `scripts/slvt_share.tcl` |
| Die | A0: 3:2, 59,800 to 60,500 um2; fast, b0: A0's | 300.888 x 200.610 um, 1.4999:1, 60,361 um2 | frozen | 300.888 x 200.610 um, frozen to A0's | 300.888 x 200.610 um, frozen to A0's | 268.002 x 178.740 um, 1.4994:1, 47,903 um2 (at most 48,289 um2, 1.495 to 1.505) | goals, frozen |
| Core, starting utilization | A0: 52%; fast, b0: reported | 296.568 x 196.290 um, 52.0% | frozen | A0's core, 52.2% | A0's core, 51.3% | 263.682 x 174.420 um, 65.0% (held to 65.0%) | `make check` |
| Signal pins | A0: its released layout's; fast, b0: A0's | as release 1.0's (`flow/frc/a0_pins.def`) | frozen | every pin and its order as A0's; LEF equal to A0's | every pin and its order as A0's; LEF equal to A0's | A0's sides and order (frozen `pin_order`); positions its own, west and east on M6 | frozen, `make VARIANT=fast lef-compare`, `make VARIANT=b0 lef-compare` |
| Keep-out 35 x 35 um, mid-north | no cell, no M1 to M7 wire | empty | frozen | empty | empty | empty, on the new north edge | `make check` |
| Signal layers | M1 to M7 | none above M7 | | none above M7 | none above M7 | none above M7 | routing, `make check` |
| Power on the workload, TT | b0, compact: 130 mW | 172.5 mW | 172.5 mW | 184.6 mW | **106.7 mW** | **106.1 mW** (goal 130) | power |
| Cell power on the workload (`cell_power_mw`: `power_mw` less `macro_power_mw`) | b0, compact: 38 mW | 44.4 mW | | | **26.8 mW** | **26.1 mW** (goal 38) | power, goals |
| Static IR drop per rail | 2.5% | 2.11% VDD, 2.4999% VSS | 2.11% VDD, 2.4999% VSS | 2.27% VDD, 2.37% VSS | 1.23% VDD, 1.59% VSS | 1.28% VDD, 1.14% VSS | ir |
| DRC | no marker | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (131 of 651 windows) | 0 (98 of 486 windows) | drc |
| LVS | clean | clean | clean | clean | clean | clean | lvs |
| RTL comparison | every register | 7 of 7 items; 1,155 of 50,164 compare points on random cycles | 7 of 7 items, against the patched RTL; 2,795 of 46,878 compare points on random cycles | 7 of 7 items, against fast's RTL copy; 1,162 of 50,168 compare points on random cycles | 7 of 7 items, against b0's RTL copy; 1,014 of 50,200 compare points on random cycles | 7 of 7 items, against compact's RTL copy; 1,025 of 50,180 compare points on random cycles | rtl |
| Equivalence with the RTL | proved | placed and final EQUIVALENT | tie, clip and both EQUIVALENT | placed and final EQUIVALENT | placed and final EQUIVALENT | placed and final EQUIVALENT | `make equivalence EQ_STAGE=final`, `make a1-equivalence`, `fast-checks`, `b0-checks`, `compact-checks` |
| Spare cells | 40 um, under 3% of cell area | 35.7 um, 0.72%, 33 clusters | 10 spares used, 1.1 to 16.6 um from the logic they join; no cell placed, moved or resized | 35.7 um, 0.72%, 33 clusters | 35.7 um, 0.74%, 33 clusters | 35.2 um, 0.61%, 27 clusters | `make check`; `make a1-spares`; frozen and goals |
| GDS XOR A0 against A1 | no device-layer difference | | none; 561 metal and via shapes changed | | | | `make a1-xor` |
| Scan | full scan, 100 MHz shift | 18 chains, 15,982 flops, flush passes | | 18 chains, 15,983 flops, flush passes | 18 chains, 15,983 flops, flush passes | 18 chains, 15,971 flops, flush passes | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.9% lines, 98.1% branches; mutants 96.7% and 85% in control | 98.9% lines, 98.1% branches; mutants 96.7% and 85% in control | 98.9% lines, 98.1% branches; mutants 96.7% and 85% in control | 98.9% lines, 98.1% branches; mutants 96.7% and 95% in control | 98.9% lines, 98.1% branches; mutants 96.7% and 95% in control | coverage, mutants |
| Gate-level simulation | every run | 24 of 24 | 24 of 24, with both A1 switches | 24 of 24, at 765 ps | 24 of 24, with both A1 switches and the three power switches | 24 of 24, with both A1 switches and the three power switches | gatesim |
| Tie rule off | fast and b0 pass the bench | | | 12 of 12 runs, 74 cycles | 12 of 12 runs, 74 cycles | 12 of 12 runs, 74 cycles (b0's RTL copy) | `make fast-bench-tie-off`; `make b0-bench-tie-off` |
| Hold buffers in the final netlist | aim: fewer than b0 | 5,869 | | 6,131 | 7,614 | 2,559 | `scripts/hold_count.py` |
| Final cell area | aim: b0's | 15,763.8 um2 | | 16,053.6 um2 | 14,850.8 um2 | 14,400.8 um2 | size, `runs/signoff.csv` |
| Wire length | | 738,389 um | | 745,716 um | 734,207 um | 779,868 um | routing, `runs/signoff.csv` |

Power on the workload at TT by part, in mW, from the power check's
instances (`scripts/power_breakdown.py`; A0: `signoff-8`,
`runs/power/a0-signoff-8.txt`; b0: `signoff-b0-4`,
`runs/power/b0-signoff-b0-4.txt`; compact: `signoff-compact-3`,
`runs/power/signoff-compact-3.txt`):

| Part | A0 | b0 | compact | What changed it |
|---|---|---|---|---|
| Specification's macro power | 56.50 | 56.50 | 56.50 | nothing: the command adds it |
| Macro models of the kit | 71.60 | 23.42 | 23.51 | the 22 macro clock gates |
| Clock tree (buffers and gates) | 23.73 | 9.74 | 8.93 | b0: one gate for up to 64 registers, unit gates, the tree's limits at 40 ps skew and 80 ps slew; compact: 2,052 tree buffers against b0's 2,438 |
| Registers | 12.16 | 9.25 | 9.29 | unit gates; load enables on the SAD lanes' stages |
| Logic | 8.48 | 7.78 | 7.87 | inputs of the SAD lanes and interpolators held still |
| Total (`power_mw`) | 172.48 | 106.69 | 106.10 | goal 130 |
| Cells, no macro (`cell_power_mw`) | 44.38 | 26.78 | 26.10 | goal 38 |

The macro models charge every clock edge; compiled memories gate their own
clock, so 48.2 mW of b0's saving of 65.8 mW is the models' and would be less
in silicon. The cells' 17.6 mW is not (`doc/integration.rst`, Revision B0).

## Open items and limits of what was checked

| Item | Figure | Cause | State |
|---|---|---|---|
| Release run of the mended layouts | not made | The recorded sign-offs ran in the project tree. A `make signoff` with `--release` from a fresh clone, which rebuilds every part to its recorded digests (`runs/mend-1.rst` lists them), was not run. | open |
| A0 and A1: VSS drop margin | 2.4999% against 2.5% (17.499 mV, 0.001 mV to spare) | The worst VSS point is `clkbuf_7_38__f_clk_core` at (252.261, 198.18) um, a clock buffer in the north edge's top row, the same place as fast's worst point. No current was moved for `full-13`, and A1 has the same drop; any change that adds current there needs margin first. | listed |
| DRC coverage | 131 of 651 windows a run (compact 98 of 486) | The deck samples windows; the other windows were not run. | listed |
| Mutants | A0: 4 survivors of 50 | 30, 95, 106 and 107, the four of `runs/mutants-1.rst` (there 30, 95, 105 and 106: the mended RTL moves the draw's numbers), each with its reason there; the bars pass. | listed |
| Setup and hold through the macros | estimates | The macros' view is TT only, with a 10% derate at every corner; the kit's cells are 1.35 to 1.49 times slower at SS and 0.70 to 0.78 times as slow at FF (table means), and the macros' setup and hold requirements stay at TT (`doc/spec.rst`, Clocks and resets). | listed |
| Hold margin at the next level | A0 +11.5 ps, A1 +11.5 ps, fast +10.0 ps, b0 +9.6 ps, compact +9.2 ps at FF | Flat timing of the block inside the SoC can read hold a few ps worse than the block alone (`doc/integration.rst`). | listed |
| CLIP read during quiesce | waits up to 235,009 `clk_core` cycles at 600 ns and 2 bursts | The read waits while the master fetches the lines of the vectors ahead (`runs/quiesce-clip-1.rst`). The harness runs the RTL only, not a netlist, and no reset during a waiting read. | listed |
| Case `tallest` (16x4088) | runs in `make tall-cases` only | The bench allows twelve runs and 40 s together; `tall` (16x2072) runs in the sign-off's bench of every part. | listed |
| A1 proof 1 | no counterexample seen | On two bad inputs the first proof of the A1 chain ran out of time rather than giving NOT EQUIVALENT; the rule still fails on them (`runs/a1-proof-chain.rst`). | listed |
| fast: VSS drop margin | 2.37% against 2.5% (16.6 mV) | The worst VSS point is `clkbuf_leaf_10_clk_core` at (252.828, 198.18) um, a clock buffer in the north edge's top row, as A0's. No current was moved for `fast-2`. | listed |
| fast: reads in flight | 216 beats, 36 bursts at 400 ns (est.) | The locked bench prints no reads in flight; the figures follow by Little's law from its totals and the 30.2 beats a block of a 3840-pixel picture (`doc/integration.rst`, `runs/fast-bench-1.rst`). | listed |
| b0 and compact: mutants | 2 survivors of 50 each | 16 (the compensator's unit gate enable stuck at 1: the gate stays open and no output changes; the command's proof left it undecided) and 95 (A0's 95) (`signoff-b0-4`, `signoff-compact-3`). Mutant 16 fails the unit gate check of `make b0-unit-gate-cases` (`runs/b0-unit-gate-check-1.rst`, there numbered 17); the command's design check refuses that check in the sign-off's bench (it reaches inside the design), and its mutants run a flat netlist, so the command still counts it as a survivor. | listed |
| compact: the luma row | north face 1.092 um below the core's north edge | Four rows above the row hold the luma macros' clock drivers and gates at their pins (review C-3; the plan had the row flush with the edge); the macro origin snaps to the 0.048 um grid. | listed |
| compact: west and east pins | on M6, across the chroma columns | The columns cover the west and east edges but for 5.34 um; the abstract compare lists the layer change against A0's M4 (`runs/compact-checks-1.rst`). | listed |
| compact: chroma arrangement | columns | Corners, with their pockets planned, had fewer edges in the reserve (360 against 432) but 97.8 ps less setup on the global routes (est., `runs/compact-fp-1.rst`). | listed |
| compact: west strip congestion | 300 edges in the reserve at the strip's mouth on `compact-6`, none over the full capacity | The west luma pairs' capture registers crowd the strip at density 0.80; density 0.72 cleared most of it but cost 45.5 ps of setup on the global routes (est., `runs/compact-fp-1.rst`). Not measured again on `compact-7`, whose detailed routing leaves 0 markers. | listed |
| compact: band advance | 41.3 ps at SS (37.7 to 43.7), asked 50 ps | The tree builds the advance as skew within its 40 ps limit (`runs/compact-1-first-layout.rst`; figure from `compact-7`'s clock report). | listed |
| b0: the macro models' share | 48.2 mW of 69.2 mW saved (`b0-2`) | The kit's macro models charge every clock edge; compiled memories gate their own clock, so the macro gates save less in silicon than the models show. | listed |
| b0: hold buffers | 7,614 in the final netlist (A0 5,869) | Hold paths whose clock branches part above a unit gate of the RTL, most of them scan links (`runs/hold-1-cause.rst`, on `b0-2`); compact keeps each clock gate's flops together in its chains and has 2,559. | listed for b0 |
| b0 and compact: RTL comparison | b0: 1,014 of 50,200, compact: 1,025 of 50,180 compare points on random cycles | The command's register-by-register comparison proves the rest; eqcheck proves the netlists equivalent. | listed |

What closed in this round (records in `runs/`):

- Pictures taller than 2064 lines: the band fill's room is one bit wider
  than the line numbers (commit 58c9f4b). Case `tall` (16x2072) runs in
  every part's bench list; `make tall-cases` runs `tall` and `tallest`
  (16x4088) on every part's RTL, and both fail on each with the fetch file
  of before the mend (`runs/tall-1.rst`, with an audit of the RTL's other
  differences).
- A READ of CLIP during quiesce: while it waits, the fabric side fetches as
  with quiesce at 0, and `axi_idle` reads 1 only after the wait
  (`doc/interface.rst`). `make quiesce-clip-cases` hangs 5 of 60 CLIP reads
  on every part before the mend and none after (`runs/quiesce-clip-1.rst`);
  `make test` runs the harness on A0's and b0's RTL.
- Every part laid out again from its RTL, A1 again from the new A0, and each
  signed off with `--record` (`runs/mend-1.rst`). A0 keeps the pins of its
  released layout (`flow/frc/a0_pins.def`), so fast and b0 stay drop-ins;
  the parts' LEF comparison asks A0's make for a current abstract.
- The setup and hold figures of paths through the macros are marked as
  estimates on the macros' typical-only view, here, in the release notes,
  the specification and the integration notes.
- Nine statements of the interface, specification and integration notes
  made exact against the RTL: replies waiting inside the block, the pixel
  load of compact, the CLIP hold, a STATUS read after a quiesce write,
  reset edges, the span over which a frame's planes are read, clock
  ratios, the throughput's latency, and the AXI master's outstanding
  bursts.

Revision A0's RTL is `rtl/` at commit 58c9f4b with every switch of
`rtl/frc_pkg.sv` at its default: the function of commit ae71c4e with the
two mends above. Since the RTL freeze proposed at 997480b, review findings
changed it (`doc/design_review.rst`, R-1 and R-2): the tie rule's carry-in
from a kept tie cell, and the band's place, replay and pair registers.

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
| `make test` | lint, the unit benches, the model's self-test, the quiesce harness on A0's and b0's RTL and the top-level bench with the crossing checks (CI's test command) |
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
| `make tall-cases` (`TALL_FETCH=FILE` for another `frc_fetch.sv`, and then every run must fail) | cases `tall` (16x2072) and `tallest` (16x4088) on the RTL of every part (`runs/tall-1.rst`) |
| `make quiesce-clip`, `make quiesce-clip-cases`, `make quiesce-clip-sweep` | a CLIP read among the register words of a quiesce, on one part's RTL (`QCLIP_PART`, `QCLIP_CFG=old`, `QCLIP_MEMORY`), on every part before and after the mend, and at every k from 50 to 180 (`runs/quiesce-clip-1.rst`) |
| `make signoff` | every stage of both revisions, of fast, b0 and compact, the project's own checks, then the sign-off command on each in turn: A0, A1, fast, b0, compact (`SIGNOFF_FLAGS=--record` renews the record; `SIGNOFF_FAST_FLAGS`, `SIGNOFF_B0_FLAGS` and `SIGNOFF_COMPACT_FLAGS` set one part's flags alone) |

Each stage saves its database under `build/frc/STAGE/` (A1 under
`build/a1/`, fast under `build/frc-fast/`, b0 under `build/frc-b0/`, compact under `build/frc-compact/`) and runs again only when the content of its inputs changes.
Views are built, not committed. The flow needs the machine's tools:
synthesis, place and route, simulation, equivalence and the `signoff`
command. `tools/README.rst` lists them, their versions and the step each one
runs. CI (`.ci/run`) runs the tests (with the quiesce harness on A0's and
b0's RTL), the sign-off's lock, design, bench, coverage and mutants checks,
the flow through placement, the equivalence proof of the placed netlist,
the early sign-off, the layout checks and their cases, the four-state check
and its case, the crossing cases, the bench at A1, the sign-off's design
and bench checks of fast, b0 and compact, the unit gate check's cases and
the tall picture cases. It runs no second flow. CI on commit 5dec424
passed in 997 s (16.6 minutes); the quiesce harness (about 2.2 minutes in
`make test`) and `make tall-cases` are new since.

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
