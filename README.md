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

![Routed layout of frc](doc/layout.png)

Routed layout of run `full-11` (commit 105aa05), whose final netlist the
release run's `full-12` repeats byte for byte; drawn by `make picture`: the
luma band macros in two frame groups along the north edge around the
keep-out, chroma macros outboard, and the FIFO and vector-row macros in the
south on the lowest VSS feed row.

## Targets and results

The release run (`runs/signoff-4.rst`) is `make signoff` from a fresh
clone with an empty `build/`, in two parts in that clone: A0 at commit
30e26fc (layout `full-12`, sign-off `signoff-4`), then A1 at commit
87d51ac, which changes only A1's proof rules (`make signoff-a1`, sign-off
`signoff-a1-2`). Both sign-offs ran with `--record`. A figure comes from
those runs unless its row names another.

| Target | Limit | A0 result | A1 result | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff-4`, `signoff-a1-2` |
| Cycles per block, 200 ns read latency | 80 | 74 | 74 | sign-off bench (A0), `design-a1.json` bench (A1) |
| Cycles per block over a 3840x2160 frame | 95 | 74.2 | | `model/throughput.py 74 1700` |
| Block-to-block loop | 10 cycles | 10 | 10 | assertion in every bench run |
| Setup, `clk_core` 841.75 ps, SS with OCV, both modes | 0 ps | +23.0 ps | +23.0 ps | slack |
| Setup, compare stage of `frc_cmp` | 100 ps at A0 | +191.6 ps (flow) | +164.9 ps (flow) | `make a1-timing` |
| Hold, every corner and mode | 0 ps | +8.9 ps (FF, shift) | +8.9 ps (FF, shift) | slack |
| Port skew, `clk_core` at SS | 42 ps | 5.4 ps | | clocks |
| Cells | 150,000 (1.5 x 100,000) | 81,239 | A0's placed cells | size |
| SLVT share of cells | 32% | 4.7% | A0's placed cells | `scripts/slvt_share.tcl`, placed netlist |
| Die | 3:2, 59,800 to 60,500 um2 | 300.888 x 200.610 um, 1.4999:1, 60,361 um2 | frozen | goals |
| Core, starting utilization | 52% | 296.568 x 196.290 um, 52.1% | frozen | `make check` |
| Keep-out 35 x 35 um, mid-north | no cell, no M1 to M7 wire | empty | frozen | `make check` |
| Signal layers | M1 to M7 | M2 to M7 used | | routing |
| Power on the workload, TT | | 174.6 mW | | power |
| Static IR drop per rail | 2.5% | 2.12% VDD, 2.39% VSS | 2.12% VDD, 2.39% VSS | ir |
| DRC | no marker | 0 (131 of 651 windows) | 0 (131 of 651 windows) | drc; a second draw of windows passes too (`runs/v1-grid-cuts.rst`) |
| LVS | clean | clean | clean | lvs |
| RTL comparison | every register | 7 of 7 items | 7 of 7 items, against the patched RTL | rtl |
| Equivalence with the RTL | proved | EQUIVALENT | tie, clip and both EQUIVALENT | `make equivalence EQ_STAGE=final`, `make a1-equivalence` (`runs/a1-proof-chain.rst`) |
| Spare cells | 40 um, under 3% of cell area | 35.8 um, 0.72%, 33 clusters | 10 spares used, 1.1 to 25.3 um from the logic they join; no cell placed, moved or resized | `make check`; `make a1-spares` (`runs/a1-spares.rpt`); frozen and goals |
| GDS XOR A0 against A1 | no device-layer difference | | none; 709 metal and via shapes changed | `make a1-xor` |
| Scan | full scan, 100 MHz shift | 18 chains, 15,981 flops, flush passes | | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | | coverage, mutants |
| Gate-level simulation | every run | 24 of 24 | 24 of 24, with both A1 switches | gatesim |

## Open items and limits of what was checked

| Item | Figure | Cause | State |
|---|---|---|---|
| Sign-off bars of a release (`signoff run --release`) | A0: SIGNOFF PASS, 29 passed; A1: SIGNOFF PASS, 30 passed | The release run renewed the record without `--release`. The bars ran after it in the project tree, on copies of the release run's build (`runs/signoff-4.rst`). | both pass |
| DRC coverage | 131 of 651 windows a run | The deck samples windows. Two draws on `full-10` (seeds 1 and 2) and the release run's draw on each revision pass; the other windows were not run. | listed |
| Mutants | 4 survivors of 50 | Survivors 30, 95, 105 and 106 stay, each with its reason in `runs/mutants-1.rst`; the bars pass. | listed |
| Hold margin at the next level | +8.9 ps at FF | Flat timing of the block inside the SoC can read hold a few ps worse than the block alone (`doc/integration.rst`). | listed |
| A1 proof 1 | no counterexample seen | On two bad inputs the first proof of the A1 chain ran out of time rather than giving NOT EQUIVALENT; the rule still fails on them (`runs/a1-proof-chain.rst`). | listed |

What closed in this round (records in `runs/`):

- DRC V1.S.3: the router's V1 cuts stood 27 nm from the power grid's V1
  cuts, where the deck asks 30 nm. V1 blockages beside the grid's cuts,
  held only while the router runs, took the router's cuts within 30 nm of
  a grid cut from 1,345 to 0 (`runs/v1-grid-cuts.rst`).
- RTL comparison: `logic capture_pair [2][2]` had its inner dimension
  packed in opposite orders by the RTL reader and by synthesis, so the two
  sides paired each frame's window rows crosswise. It is one packed word a
  frame now, as are the place registers; no logic changed
  (`runs/rtl-2-band-registers.rst`). The two `tool:` rows were wrong and
  are gone.
- The plan's 100 ps at the compare stage: setup repair now aims at it
  (`runs/full-11-compare-margin.rst`).
- A1's clip proofs: a chain of four proofs decides all three variants
  (`runs/a1-proof-chain.rst`).

The RTL of commit ae71c4e is revision A0's. Since the RTL freeze proposed at
997480b, review findings changed it (`doc/design_review.rst`, R-1 and
R-2): the tie rule's carry-in from a kept tie cell, and the band's place,
replay and pair registers.

## Sign-off

The sign-off is the installed `signoff` command, configured in
`signoff/frc.toml`, which includes the specification's locked limits in
`signoff/frc.limits.toml`. Revision A1 is judged by `signoff/frc-a1.toml`,
with the same limits, its own goals (no cell moved or resized) and a
`[frozen]` table that starts from the routed A0. Only SIGNOFF PASS signs a
revision off. What is open stands in `signoff/pending`.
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
| `make handoff` (`views`, `views-a1` for one revision) | the hand-off views of A0 and A1: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
| `make signoff` | every stage of both revisions, the project's own checks, then the sign-off command on each (`SIGNOFF_FLAGS=--record` renews the record) |

Each stage saves its database under `build/frc/STAGE/` (A1 under
`build/a1/`) and runs again only when the content of its inputs changes.
Views are built, not committed. The flow needs the machine's tools:
synthesis, place and route, simulation, equivalence and the `signoff`
command. `tools/README.rst` lists them, their versions and the step each one
runs. CI (`.ci/run`) runs the tests, the sign-off's lock, design, bench,
coverage and mutants checks, the flow through placement, the equivalence
proof of the placed netlist, the early sign-off, the layout checks and
their cases, the four-state check, the crossing cases and the bench at A1.

## Documents

- `doc/spec.rst`: the function, units, memories, budgets, clocks and test
- `doc/interface.rst`: ports, words, registers, ordering and reset
- `doc/floorplan.rst` and `doc/clocking.rst`: the floorplan, power grid and clock trees
- `doc/test.rst`: scan, spare cells and the layout checks
- `doc/integration.rst`: what the SoC must provide around the block, and the hand-off views
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/runs.rst`: the table of runs, and a record of each run that decided something
