# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

**The design is not signed off.** Revision A0 has been taken from RTL to GDS
and through one whole run of the sign-off command (`signoff-1`), which
failed on static IR drop, DRC in the power grid's via arrays, the
register-by-register RTL comparison and the missing record. Those items
stand in `signoff/pending` and below. Revision A1, the metal-only respin, is
not started.

![Routed layout of frc](doc/layout.png)

Routed layout of run `full-1` (commit 997480b), drawn by `make picture`: the
luma band macros in two frame groups along the north edge around the
keep-out, chroma macros outboard, FIFO and vector-row macros south.

## Targets and results

Figures come from run `full-1`, the whole flow at commit 997480b, and from
the sign-off run `signoff-1` on its layout (`runs/signoff-1.rst`), unless
the row names another source.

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
| Power on the workload | | 174.1 mW (macros 128.1 mW) | `signoff-1` power |
| Static IR drop per rail | 2.5% | **6.37% VSS (open)**; flow's estimate 1.80% | `signoff-1` ir, `runs/pdn-2-grid.rst` |
| DRC | no marker | **75,769 markers (open)**, all but 6 in grid vias | `signoff-1` drc |
| LVS | clean | clean | `signoff-1` lvs |
| Spare cells | 40 um, under 3% of cell area | 35.3 um, 0.51% | `full-1` place stage |
| Scan | full scan, 100 MHz shift | 18 chains, 15,999 flops, flush passes | `make scan-flush` |
| Coverage, mutants | 90%, bars | 98.7% lines, 97.9% branches; mutants 96.7% and 85% in control (bars 85% and 70%) | `signoff-1`, `runs/mutants-1.rst` |

## Open items

| Item | Figure | Cause | State |
|---|---|---|---|
| Static IR drop | 6.37% on VSS at `u_cdc.u_fifo_r1` | FIFO macros' via stacks carry one V5 cut; the check also adds the macros' Liberty power to the specification's figures; one VDD source lay off its strap | being reworked |
| DRC V6.S.1-2-3 | 75,763 markers | cut pitch of the grid's via arrays too tight | fix known, not rerun |
| DRC V1.S.3 | 6 markers | signal routing, not diagnosed | open |
| RTL comparison | 805 band registers | synthesis joins equal band registers; listed as retimed, not rerun | open |
| Record | no row | `runs/signoff.csv` is written by the first passing whole run | open |
| Respin A1 | | ECO scripts, A1 sign-off configuration and the GDS XOR are not written | not started |

The RTL of commit 997480b is proposed as the RTL freeze of revision A0.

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
