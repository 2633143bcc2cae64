# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

**Neither revision is signed off.** Revision A0 has been taken from RTL to
GDS and through a whole run of the sign-off command, `signoff-3`, which
passes 26 checks and fails two: DRC, with 20 V1.S.3 markers in the deck's
sample, and the register-by-register RTL comparison, which leaves band
registers unpaired that both sides name alike while the final netlist is
proved equal to the RTL (`tool:` rows, see below). Revision A1, the
metal-only respin, is built from spare cells on that routed A0 and passes
its spare-cell report and the GDS XOR; its tie change is proved equal to
its patched RTL, and the sign-off's register comparison passes on both
changes, but the equivalence prover ran out of time on the clip change. Its
whole run, `signoff-a1-1`, passes 27 checks, frozen among them, and shares
A0's open DRC. Release 1.0 is not declared.

![Routed layout of frc](doc/layout.png)

Routed layout of run `full-9` (commit c10589b), drawn by `make picture`: the
luma band macros in two frame groups along the north edge around the
keep-out, chroma macros outboard, and the FIFO and vector-row macros in the
south on the lowest VSS feed row.

## Targets and results

A0 figures come from the whole sign-off run `signoff-3` on the layout of
run `full-9` (commit c10589b, recorded in `runs/signoff.csv`), unless the
row names another run. A1 figures come from the A1 build on that layout
(`make a1`, commit 797a230) and its whole sign-off run `signoff-a1-1`
(`runs/signoff-a1-1.rst`).

| Target | Limit | A0 result | A1 result | Source |
|---|---|---|---|---|
| Cycles per block, 200 ns read latency | 80 | 74 | 74 | sign-off bench (A0), `design-a1.json` bench (A1) |
| Cycles per block over a 3840x2160 frame | 95 | 74.2 | | `model/throughput.py 74 1700` |
| Block-to-block loop | 10 cycles | 10 | 10 | assertion in every bench run |
| Setup, `clk_core` 841.75 ps, SS with OCV, both modes | 0 ps | +17.0 ps | +17.0 ps | `signoff-3` and `signoff-a1-1` slack |
| Setup, compare stage of `frc_cmp` | 100 ps at A0 | +113.2 ps (flow) | +89.2 ps (flow) | `make a1-timing` |
| Hold, every corner and mode | 0 ps | +11.6 ps (FF) | +11.6 ps (FF) | `signoff-3` and `signoff-a1-1` slack |
| Port skew, `clk_core` at SS | 42 ps | 2.7 ps | | `signoff-3` clocks |
| Cells | 150,000 (1.5 x 100,000) | 83,316 | same cells | `signoff-3` size |
| SLVT share of cells | 32% | 4.6% | same cells | `scripts/slvt_share.tcl`, placed netlist |
| Die | 3:2, 59,800 to 60,500 um2 | 300.888 x 200.610 um, 1.4999:1, 60,361 um2 | frozen | `signoff-3` goals |
| Core, starting utilization | 52% | 296.568 x 196.290 um, 52.2% | frozen | `make check`, run `full-9` |
| Keep-out 35 x 35 um, mid-north | no cell, no M1 to M7 wire | empty | frozen | `make check` |
| Signal layers | M1 to M7 | M2 to M7 used | | `signoff-3` routing |
| Power on the workload, TT | | 173.1 mW | | `signoff-3` power |
| Static IR drop per rail | 2.5% | 2.11% VDD, 2.42% VSS | passes | `signoff-3` and `signoff-a1-1` ir |
| DRC | no marker | **20 V1.S.3 (open)** | | `signoff-3` drc |
| LVS | clean | clean | clean | `signoff-3` and `signoff-a1-1` lvs |
| RTL comparison | every register | **805 band registers (open, tool:)** | | `signoff-3` rtl; `make equivalence EQ_STAGE=final`: EQUIVALENT |
| Equivalence with the RTL | proved | EQUIVALENT | tie EQUIVALENT; clip and both **inconclusive** at 3,600 s (the sign-off's rtl check passes them) | `make equivalence`, `make a1-equivalence`, `signoff-a1-1` rtl |
| Spare cells | 40 um, under 3% of cell area | 35.9 um, 0.72%, 33 clusters | 10 spares used, 0 cells added or moved | `make check`; `make a1-spares` |
| GDS XOR A0 against A1 | no device-layer difference | | none; 656 metal and via shapes changed | `make a1-xor` |
| Scan | full scan, 100 MHz shift | 18 chains, 15,981 flops, flush passes | | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control | | `signoff-3` |
| Gate-level simulation | every run | 24 of 24 | 24 of 24 | `signoff-3` and `signoff-a1-1` gatesim |

## Open items

| Item | Figure | Cause | State |
|---|---|---|---|
| DRC V1.S.3 | 20 markers in 131 of 651 windows | Pin-access cuts of cells in neighbouring rows stand 27 to 30 nm apart and 1 nm off line, where the deck asks 30 nm corner to corner. The router's technology LEF has no such rule. | open, not yet mended (`runs/ir-4-south-macros.rst`) |
| RTL comparison | 805 band registers, 2 macro address inputs | The check leaves place registers unpaired that both sides name alike, and which ones moved from run to run as the RTL's naming changed (`runs/rtl-2-band-registers.rst`). Two fixes were committed: equal address bits kept once, and the replay select packed. A third, the place registers packed too (run `so_7`, on a scratch copy, not committed), paired every register and still left 804 different, which points at the word order of packed arrays of structs; two registers with names of their own in place of the replay array is the next step. The final netlist is proved equal to the RTL by `make equivalence EQ_STAGE=final` and by the sign-off's equiv check. | open, `tool:` rows in `signoff/pending` |
| A1 clip proof | inconclusive at 3,600 s | The prover's guide fits the patched RTL only in the last stages of synthesis, and the proof of the clip change ran out of time (`runs/a1-trial.rst`). The sign-off's register comparison of the A1 netlist with its patched RTL passes. | open |
| A1 sign-off | run `signoff-a1-1` | Frozen placement, base layers, clock tree, pins and outline pass, as do slack, IR, LVS, equiv, gatesim and mutants. DRC is open on the same V1.S.3 cause as A0. The register-by-register comparison of the A1 netlist with its patched RTL passes all seven of its items, 2,806 of 46,885 points resting on random cycles; it failed only on its own pending row, written before the run, which matched nothing. The whole run was made without `--record`, so the record has no A1 row. | open |
| Release 1.0 | | The release run (`make signoff` from a clean checkout) has not been made. | not declared |

The RTL of commit c10589b is revision A0's. Since the RTL freeze proposed at
997480b, two review findings changed it (`doc/design_review.rst`, R-1 and
R-2): the tie rule's carry-in from a kept tie cell, and the band's place and
replay registers.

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
| `make views`, `make views-a1` | the hand-off views of A0 and A1: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode |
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
