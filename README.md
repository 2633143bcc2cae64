# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

**The design is not signed off.** Revision A0 has been taken from RTL to GDS
and through one whole run of the sign-off command (`signoff-1`), then a run
of the checks that the grid's fixes could move (`so_2`). Open are static IR
drop, which the command judges at the macros' Liberty power rather than the
specification's (see below), 12 DRC markers, the register-by-register RTL
comparison, not yet rerun, and the missing record. They stand in
`signoff/pending` and below. Revision A1, the metal-only respin, is not
started.

![Routed layout of frc](doc/layout.png)

Routed layout of run `full-1` (commit 997480b), drawn by `make picture`: the
luma band macros in two frame groups along the north edge around the
keep-out, chroma macros outboard, FIFO and vector-row macros south.

## Targets and results

Figures come from the sign-off run `signoff-1` on the layout of run `full-1`
(commit 997480b, `runs/signoff-1.rst`), unless the row names the later run
`so_2` on the layout of `full-3` (commit 3ebe672, `runs/signoff-2-drc.rst`),
which changed only the power grid.

| Target | Limit | Result | Source |
|---|---|---|---|
| Cycles per block, 200 ns read latency | 80 | 74 | sign-off bench, workload run |
| Cycles per block, 400 ns with R gaps | 80 | 74 | bench stress run |
| Cycles per block over a 3840x2160 frame | 95 | 74.2 | `model/throughput.py 74 1700` |
| Block-to-block loop | 10 cycles | 10 | assertion in every bench run |
| Setup, `clk_core` 841.75 ps, SS with OCV, both modes | 0 ps | +37.2 ps | `signoff-1` slack |
| Setup, `clk_fab` 1000 ps | 0 ps | met | `signoff-1` slack |
| Hold, every corner and mode | 0 ps | +11.1 ps (FF) | `signoff-1` slack |
| Clock skew, `clk_core` at SS | | 30.8 ps, latency 419 ps | `signoff-1` clocks |
| Cells, synthesis | 150,000 (1.5 x 100,000) | 80,829 | `signoff-1` size |
| Cells, placed and routed | | 94,520 | `signoff-1` placement |
| SLVT share of cells | 32% | 12.2% | `scripts/slvt_share.tcl`, final netlist |
| Outline | 3:2, 52% starting utilization | 295.6 x 197.1 um core, 52.0% | `make check` |
| Keep-out 35 x 35 um, mid-north | no cell, no M1 to M7 wire | empty | `make check` |
| Signal layers | M1 to M7 | M2 to M7 used | `signoff-1` routing |
| Power on the workload | | 173.6 mW (macros 128 mW) | `so_2` power |
| Static IR drop per rail, specification's macro power | 2.5% | 0.89% VDD, 1.41% VSS (estimate) | `make ir`, run `full-3` |
| Static IR drop per rail, sign-off command | 2.5% | **2.60% VDD, 4.18% VSS (open)** | `so_2` ir |
| DRC | no marker | **12 markers (open)**: 9 V1.S.3, 3 M8.S.5 | `so_2` drc |
| LVS | clean | clean | `signoff-1` lvs |
| Spare cells | 40 um, under 3% of cell area | 35.3 um, 0.51% | `full-1` place stage |
| Scan | full scan, 100 MHz shift | 18 chains, 15,999 flops, flush passes | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control (bars 85% and 70%) | `signoff-1`, `runs/mutants-1.rst` |

## Open items

| Item | Figure | Cause | State |
|---|---|---|---|
| Static IR drop, sign-off | 2.60% VDD at `u_rep.u_vrow1`, 4.18% VSS at `u_vfe.u_vrow0` | The command adds the specification's macro power to each macro's Liberty power (6.04 mW a FIFO and 3.32 mW a vector row, against 1.5 and 1 mW), so it cannot judge the grid at the specification's figures. The pending row starts with `tool:`, and the project's own estimate at the specification's power (`make ir`: 0.89% and 1.41%) stands in. | open; the grid still has to improve at the south-edge macros to pass the command too |
| DRC V1.S.3 | 9 markers | signal routing, not diagnosed | open |
| DRC M8.S.5 | 3 markers | core M8 straps joining the south-edge macros' straps | open |
| RTL comparison | 805 band registers in `signoff-1` | synthesis joins equal band registers; listed as retimed, and the final netlist is proved equal to the RTL by `make equivalence EQ_STAGE=final`; the check is not rerun | open |
| Record | no row | `runs/signoff.csv` is written by the first passing whole run | open |
| Respin A1 | | ECO scripts, the A1 sign-off configuration and the GDS XOR are not written | not started |

The RTL of commit 997480b is proposed as the RTL freeze of revision A0. No
RTL file has changed since.

## Sign-off

The sign-off is the installed `signoff` command, configured in
`signoff/frc.toml`, which includes the specification's locked limits in
`signoff/frc.limits.toml`. Only its SIGNOFF PASS signs the design off.
Excerpts of its reports are kept in `runs/`.

## Use

| Command | Does |
|---|---|
| `make test` | lint, the unit benches, the model's self-test and the top-level bench (CI's test command) |
| `make place` | synthesis, floorplan, power grid and placement into `build/frc/` |
| `make final` | the clock tree, routing, ECO and the GDS |
| `make check` | the layout check against the floorplan and scan targets |
| `make signoff` | every stage to GDS, the project's own checks, then the sign-off command |

Each stage saves its database under `build/frc/STAGE/` and runs again only
when the content of its inputs changes. The flow needs the machine's tools:
synthesis, place and route, simulation, equivalence and the `signoff`
command. `tools/README.rst` lists them, their versions and the step each one
runs. CI (`.ci/run`) runs the tests, the sign-off's lock, design, bench,
coverage and mutants checks, the flow through placement, the equivalence
proof of the placed netlist, the early sign-off and the layout checks.

## Documents

- `doc/spec.rst`: the function, units, memories, budgets, clocks and test
- `doc/interface.rst`: ports, words, registers, ordering and reset
- `doc/floorplan.rst` and `doc/clocking.rst`: the floorplan, power grid and clock trees
- `doc/test.rst`: scan, spare cells and the layout checks
- `doc/integration.rst`: what the SoC must provide around the block
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/runs.rst`: the table of runs, and a record of each run that decided something
