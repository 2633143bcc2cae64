# Brackley-FRC

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time in stripes 256 pixels wide, and runs at 1.188 GHz in ASAP7 as
one flat level, `frc`, with 19 SRAM macros.

STATUS_PLACEHOLDER

![Routed layout of frc](doc/layout.png)

Routed layout of run `full-9` (commit c10589b), drawn by `make picture`: the
luma band macros in two frame groups along the north edge around the
keep-out, chroma macros outboard, and the FIFO and vector-row macros in the
south on the lowest VSS feed row.

## Targets and results

A0 figures come from the whole sign-off run `signoff-3` on the layout of
run `full-9` (commit c10589b, recorded in `runs/signoff.csv`), unless the
row names another run. A1 figures come from the A1 build on that layout
(`make a1`, commit 00535c1) and its sign-off run `signoff-a1-1`.

TARGETS_PLACEHOLDER

## Open items

OPEN_PLACEHOLDER

The RTL of commit c10589b is revision A0's. Since the RTL freeze proposed at
997480b, two review findings changed it (`doc/design_review.rst`, R-1 and
R-2): the tie rule's carry-in from a kept tie cell, and the band's place and
replay registers.

## Sign-off

The sign-off is the installed `signoff` command, configured in
`signoff/frc.toml`, which includes the specification's locked limits in
`signoff/frc.limits.toml`. Only its SIGNOFF PASS signs the design off.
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
