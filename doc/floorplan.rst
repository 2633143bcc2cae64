Brackley-FRC floorplan
======================

The block is one flat level, ``frc``, in a 3:2 rectangle. Twelve band macros
line the north edge around the monitor keep-out, the vector-row and FIFO
macros stand in the south near the ports they serve, on the lowest VSS
feed row, and the logic fills the rest. This document tells you how each figure is derived,
which script sets it and which run measured it. The scripts are in
``flow/frc/`` and find every macro and port by query, so they follow the
netlist as it changes.

Outline
-------

The die is a 3:2 rectangle, fixed at RTL freeze as numbers in
``flow/frc/floorplan.tcl``: a core of 5,492 sites by 727 rows, and a 2.16 um
margin between core and die so that the pins stay clear of the rows' end
caps. The core holds the synthesized cells and the 19 macros at 52%
starting utilization. The floorplan stage prints the utilization of the
netlist it reads, and the layout check holds it to 52% within half a point.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cell area of the synthesized netlist
     - 12,394 um2
     - ``make check``, run ``full-12``
   * - Macro area (12 x 1,404.48, 4 x 87.78, 3 x 234.08)
     - 17,907.1 um2
     - macro LEFs
   * - Core
     - 296.568 x 196.290 um (58,213 um2)
     - ``flow/frc/floorplan.tcl``
   * - Starting utilization
     - 52.1%
     - ``make check``, run ``full-12``
   * - Die
     - 300.888 x 200.610 um (60,361 um2), 1.4999:1
     - ``flow/frc/floorplan.tcl``
   * - Chroma arrangement
     - outboard (296.568 um against 283.80 um)
     - run ``full-12``

Macros
------

All macros stand in N or FN, so their M4 pins stay horizontal. A
fakeram_256x128 is 16.72 um wide and 84 um tall, with every signal pin on
its west edge in N and on its east edge in FN.

Luma row
   The eight luma macros stand along the north edge in two frame groups:
   ``u_band_l0`` to ``l3`` (frame P0) west of the keep-out and ``u_band_l4``
   to ``l7`` (P1) east of it, each group 4 um from the keep-out. Each group is
   two pairs; in a pair the west macro is FN and the east one N, so both pin
   edges face a 5 um channel. The pairs stand back to back, 1.08 um apart,
   since abutting macros break the M4 spacing between their supply pins. The
   row is 4 x 38.44 + 2 x 1.08 + 35 + 8 = 198.92 um wide.

Chroma pairs
   The floorplan script checks the fit before it places them. Outboard of
   the luma row, at the west (P0, ``u_band_c0`` and ``c1``) and east (P1,
   ``c2`` and ``c3``) core edges, the row needs 198.92 + 2 x (38.44 + 4) =
   283.80 um. Run ``full-12`` printed::

     flow: chroma fit: core 296.568 um wide, outboard row needs 283.800 um, chroma placed outboard

   In a narrower core the pairs go to the south-west and
   south-east corners, and the script stops if they come within 5 um of the
   luma row. The line it prints is kept in the run record.

FIFO and vector-row macros
   The three fakeregfile_64x64 FIFOs stand in the south above the AXI and
   vector pins: ``u_fifo_r0`` and ``u_fifo_r1`` centred over the AXI pins,
   ``u_fifo_v`` over the vector pins, 24 um above the core's edge. The four
   fakeram7_64x28 vector rows form one row from 55% of the core width,
   centred on y = 50 um. Both straddle the lowest VSS feed row (see Power
   grid): on the core's edge they held the worst static drop, since their
   current climbed 35 to 48 um of M9 to that row. The logic and the pins'
   nets fill the rows below them.

The script then checks that every macro lies in the core and overlaps no
other, cuts the rows 0.5 um around each macro, and places taps every 25 um,
so every cell is within the kit's 30 um of a tap.

Keep-out
--------

The SoC's monitor needs 35 x 35 um centred on the die's north edge. The
script cuts the rows there, drops row pieces under 5.4 um beside it (the
blockage leaves them no strap of one supply), and adds a placement blockage
and routing blockages on M1 to M7. M8 and M9 straps cross it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span, share of the core width or height
   * - ``m_axi_*``
     - south
     - 20% to 42%
   * - ``vec_*``
     - south
     - 42% to 50%
   * - ``clk_core``, ``clk_fab``, ``rst_n``
     - south
     - 50% to 54%
   * - ``pix_*``
     - east
     - from 5 um up to 5 um below the luma row
   * - ``scan_*``
     - west
     - from 5 um up to 5 um below the luma row

Pins are on M5 on the south edge and on M4 on the east and west edges.

Power grid
----------

``flow/frc/pdn.tcl`` builds the grid. Supply straps use M1, M8 and M9 only,
and M2 to M7 carry only via stacks. The grid is sized for the way the SoC
feeds the block: each rail enters at 16 x 16 um pads of M9 at a 50 um
pitch, VDD near (25, 25) um and VSS near (50, 50) um. Current must
therefore run up to 17 um sideways from a pad (half of 50 - 16 um) and,
on VSS, 49 um from the top pad row at y = 150 um to the north edge and
48 um from the bottom row at y = 50 um to the south edge. The north row is
the densest load: 48 mW of band macros on 84 um x 295 um (1.9 W/mm2) at
the specification's 4 mW each, against 32 mW of cells on the rest of the
core (about 1 W/mm2, the timer's estimate at an activity of 0.1, run
``pdn-2``). The FIFOs and vector rows are the other dense load, since the
sign-off draws their Liberty power (run ``pdn-3``), so they stand on the
bottom VSS pad row rather than below it.

M8 and M9 have 0.34 and 0.36 ohm per square in the flow (8.4 and 8.9 ohm
per um at their 0.04 um minimum width). A layer that covers a share s of
the area with straps of one net spreads that net's current at that sheet
resistance over s. The grid therefore gives both layers as much metal as
the spacing rules allow: below 0.5 um of width two straps need 0.04 um of
space, from 0.5 um they need 0.5 um.

- M1 rails follow the rows.
- M9 straps run north to south, alternating VDD and VSS, each net at a
  2.7 um pitch, so that both nets cross every row between two macros. The
  grid builder lays them 0.4 um wide with a via stack down to every rail
  of their net they cross. The flow then widens them to 0.8 um, which
  leaves 0.55 um between nets and gives each net 30% of M9. The stacks
  keep their 0.4 um, so the widening costs no routing track. A strap that
  the builder adds to repair a channel stands closer than 1.35 um to
  another, so it and its neighbours keep the width the builder gave them.
- M8 straps of 0.22 um run east to west on every rail, each over a rail of
  its own net, with 0.05 um between nets: 41% of M8 for each net. The M9
  stacks join each strap where they cross it. The straps run across the
  whole core, over the band macros and the keep-out, so that current
  crosses the north row sideways from the pads. The flow lays them after
  the grid builder, which would report the rails under them as
  unconnected channels.
- Over each band macro (fakeram_256x128) the M8 straps follow the same
  rail grid. A via stack joins each M4 supply stripe of the macro that an
  M8 strap of its net covers: 104 of the 220 stripes of a macro. The
  builder leaves out the stripes that a strap covers only in part, and
  reports them (PDN-0110, PDN-0195).
- Over each vector-row and FIFO macro an M8 strap lies on every M4 supply
  stripe, so that every stripe has a stack. A strap is at most as wide as
  leaves 0.3 um to the strap of the other net: 0.468 um over a
  fakeregfile_64x64 and 0.2 um over a fakeram7_64x28.
- A core M8 strap that overlaps such a macro strap of its own net runs
  0.5 um onto its end, so that the macro's current spreads into the core's
  M8. The deck asks 60 to 120 nm of space beside any M8 edge of 60 to
  500 nm, and straps of the two nets stand 50 nm apart. So a join keeps
  0.12 um from every macro strap of the other net, leaves no edge shorter
  than M8's minimum step of 0.04 um, and is not made beside a strap of the
  other net that joins the same macro. The other core straps stop 1 um
  short of the macro. In run ``full-12``, 122 ends of VSS straps and 42 of
  VDD straps are joined.
- The stacks from M4 to M8 are 8 cuts (about 0.5 um) long, at the centre
  of each stripe, so that M5 and M7 stay open for routing over the macros.
  The kit's M5-M6 via rule gives a stack one V5 cut. The flow adds three
  more on each side at the 0.058 um cut pitch (0.034 um of space, against
  the 0.033 um that the kit's rules ask), so every macro stack has 7.
- M9 carries the block's supply pins.

The sign-off's static IR check adds the specification's macro power to
each macro's Liberty power, so it draws about 128 mW of macros where the
specification names 56.5 mW. With the FIFOs and vector rows on the core's
south edge it read 4.18% on VSS (run ``so_2``). Since they straddle the
lowest VSS feed row it reads 2.10% on VDD and 2.23% on VSS (run ``so_6``,
``runs/ir-4-south-macros.rst``). The flow's estimate at the
specification's power reads 1.43% and 2.06%.

Static IR estimate
------------------

``make ir`` estimates the static drop on the placed design before routing.
Macros draw the specification's power: 4 mW for each fakeram_256x128, 1 mW
for each fakeram7_64x28 and 1.5 mW for each fakeregfile_64x64. Cells take the
timer's estimate at an activity of 0.1 and the slow corner. The limit is
2.5% of 0.63 V, 15.75 mV. The figures are estimates, because the macros
have only an abstract view. Their values are in the run records.

Each rail is fed where the SoC's grid would feed it: 16 x 16 um pads of M9
at a 50 um pitch. A VDD pad is centred on the full-height VDD strap of M9
nearest to (25 + 50 i, 25 + 50 j) um, and a VSS pad on the VSS strap
nearest to (50 + 50 i, 50 + 50 j) um. Full-height straps lie on a fixed
2.7 um pitch from the core's edge, so the pads do not move when a macro
does. The straps that the grid builder adds to repair a channel move with
the macros, and no pad feeds them. Each pad covers five straps of its net.

The sign-off's static IR check takes its feed as points (``sources`` of
``[power]`` in ``signoff/frc.toml``): one point on each of the five straps
under a pad, on the pad's centre line. ``make ir`` writes these lists for
the present die into ``place/ir/VDD.sources.toml`` and
``place/ir/VSS.sources.toml`` of the build folder. It then checks each
point in ``signoff/frc.toml`` against the placed grid, and stops with an
error if any point lies on no M9 wire of its net. It also prints how many
points of the present die the file lacks, which must be 0 for the
committed floorplan.

Placement
---------

``flow/frc/place.tcl`` runs timing-driven global placement at a target
density of 0.60, lays the spare clusters and stitches the scan chains on
the placed flip-flops (``doc/test.rst``), repairs drivers (which buffers
``scan_en``) and setup, legalizes and joins the supplies of the cells that
repair added. ``make timing`` times the saved placement in a fresh session
at the slow corner with the functional constraints (5% derates, 10% on the
macros, the specification's uncertainty and ideal clocks), and stops on an
unconstrained endpoint or an illegal placement. The target after placement
is a worst setup slack of at least -42 ps on ``clk_core`` and -50 ps on
``clk_fab``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Worst setup slack, ``clk_core``
     - +24.5 ps
     - run ``place-9``
   * - Worst setup slack, ``clk_fab``
     - +297.7 ps
     - run ``place-9``
   * - Total negative slack
     - 0 ps
     - run ``place-9``
   * - Utilization after placement
     - 54.9%
     - run ``place-9``

Two measures keep the scan flip-flops' larger setup inside the clock.
Synthesis times with a late derate 5% over the layout's, and the band
registers the located repair request before the macros, so that no cycle
runs from the repair engine's request register to a macro address pin. Run
record ``runs/place-9-scan.rst`` gives the paths before and after.

``make picture`` draws the placed design, 1,200 pixels wide, into
``build/frc/place/frc_placed.png``. The supply wires are left out of the
picture, since the M8 and M9 straps would cover every cell.

Checks
------

``make check`` reads the placed DEF twice. The layout check
(``scripts/check_layout.tcl``) holds it to the starting utilization, the
keep-out's contents, the pin sides, macro orientation, routing layers, scan
chains, spare clusters and SLVT share (``doc/test.rst``). The floorplan
check (``scripts/check_floorplan.tcl``) checks the outline ratio, that the
keep-out is blocked on M1 to M7, that the luma row stands in its two frame
groups with each pair facing its channel, that every signal pin is at M7 or
below, and that supply straps lie on M1, M8 and M9 only. ``make slvt``
counts the SLVT share of each netlist against the specification's 32%.

Speed grade fast
----------------

The speed grade ``fast`` (``spec.rst``, Speed grade fast) is laid out by the
same scripts with the settings of ``flow/frc/fast/``, into
``build/frc-fast/``.

- Outline and keep-out: ``flow/frc/floorplan.tcl`` computes them from the
  same numbers as A0's: die 300.888 x 200.610 um, core 296.568 x 196.290 um
  (5,492 sites by 727 rows), keep-out 132.948 165.610 167.948 200.610 um.
  The sign-off holds die and core to A0's routed DEF (``[frozen]`` outline
  of ``signoff/frc-fast.toml``), and so do ``make VARIANT=fast check`` and
  its floorplan check.
- Utilization: the outline is A0's, so the starting utilization is reported,
  not held to 52%. fast's synthesized cells take 12,490.5 um2 against A0's
  12,387 um2, 52.2% of the core with the macros (run ``fast-1``,
  ``runs/fast-1-first-layout.rst``).
- Macros: the 19 macros stand where A0's stand. No path report or IR report
  of fast gave a reason to move one: on the final layout of ``fast-1`` the
  macro address pins have +61.2 ps and no macro read path is among the worst
  3,000, and the static drop is within its limit on both rails.
- Pins: each of the 424 signal pins takes its layer, shape and place from
  A0's routed DEF (``pins_from_def`` in ``flow/lib/common.tcl``). The
  supply pins are the grid's, which is A0's; fast's LEF abstract equals A0's
  (``make VARIANT=fast lef-compare``).
- Power grid, taps, spares and scan: as A0's, with the same scripts and
  settings.

Revision B0
-----------

Revision ``b0`` (``spec.rst``, Revision B0) is laid out by the same scripts
with the settings of ``flow/frc/b0/``, into ``build/frc-b0/``.

- Outline, keep-out, pins, power grid, taps, spares and scan: as for fast,
  A0's, with the signal pins taken from A0's routed DEF. The sign-off holds
  die, core, pins and pin order to it (``[frozen]`` of
  ``signoff/frc-b0.toml``), and b0's LEF abstract equals A0's.
- Utilization: b0's synthesized cells take 11,971 um2, 51.3% of the core
  with the macros (run ``b0-1``).
- Macros: the 19 macros stand where A0's stand. The macro clock gates and
  their BUFx24 drivers stand beside each macro's clock pin.
- Static IR: ``make VARIANT=b0 ir`` at b0-1's placement read 1.96% on
  ``VDD`` and 2.06% on ``VSS``; the sign-off's ir check on b0-2 reads 1.15%
  and 1.58%.
