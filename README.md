# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

The design is not signed off. This revision holds the specification, the
reference model, the RTL, the testbench and the flow through placement.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at SS with OCV | 841.75 ps | not yet measured | |
| Fabric clock, setup at SS with OCV | 1000 ps | not yet measured | |
| Hold at every corner | 0 ps | not yet measured | |
| Cycles per block, 200 ns read latency | 80 | not yet measured | |
| Cells | 100,000 | not yet measured | |
| SLVT share of cells | 32% | not yet measured | |
| Static IR drop per rail | 2.5% | not yet measured | |
| Spare cells | under 3% of cell area, 40 um | not yet measured | |

## Layout

No layout picture yet.

## Use

| Command | Does |
|---|---|
| `make test` | the test command of CI |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off |

The sign-off is the installed `signoff` command, configured in
`signoff/frc.toml`. Only its SIGNOFF PASS signs the design off. Open items
stand in `signoff/pending` and `tb/pending`.

The tools, their versions and the step each one runs are listed in
`tools/README.rst`.

## Documents

- `doc/spec.rst`: the function, units, memories, budgets, clocks and test
- `doc/interface.rst`: ports, words, registers, ordering and reset
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `runs/`: the table of runs and the record of each run that decided something
