Brackley-FRC floorplan
======================

The block is one flat level, ``frc``, in a 3:2 rectangle. Twelve band macros
line the north edge around the monitor keep-out, the vector-row and FIFO
macros sit on the south edge near the ports they serve, and the logic fills
the band between them. This document tells you how each figure is derived,
which script sets it and which run measured it. The scripts are in
``flow/frc/`` and find every macro and port by query, so they follow the
netlist as it changes.

Outline
-------

The core is sized from the synthesized netlist at 52% starting utilization:
the cell area plus the 17,907.1 um2 of the 19 macros, over 0.52, in a 3:2
rectangle. ``flow/frc/floorplan.tcl`` computes it, rounds the width to the
0.054 um site and the height to the 0.270 um row, and adds a 2.16 um margin
between core and die so that the pins stay clear of the rows' end caps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cell area of the synthesized netlist
     - 14,111.7 um2
     - run ``place-4``
   * - Macro area (12 x 1,404.5, 4 x 87.8, 3 x 234.1)
     - 17,907.1 um2
     - macro LEFs
   * - Core
     - 303.912 x 202.770 um
     - run ``place-4``
   * - Die
     - 308.232 x 207.090 um
     - run ``place-4``
   * - Chroma arrangement
     - outboard (303.912 um against 281.64 um)
     - run ``place-4``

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
   edges face a 5 um channel. The pairs stand back to back. The row is
   4 x 38.44 + 35 + 8 = 196.8 um wide.

Chroma pairs
   The floorplan script checks the fit before it places them. Outboard of
   the luma row, at the west (P0, ``u_band_c0`` and ``c1``) and east (P1,
   ``c2`` and ``c3``) core edges, the row needs 196.8 + 2 x (38.44 + 4) =
   281.64 um. In a narrower core the pairs go to the south-west and
   south-east corners, and the script stops if they come within 5 um of the
   luma row. The line it prints is kept in the run record.

FIFO and vector-row macros
   The three fakeregfile_64x64 FIFOs sit on the south edge under the AXI
   and vector pins: ``u_fifo_r0`` and ``u_fifo_r1`` centred under the AXI
   pins, ``u_fifo_v`` under the vector pins. The four fakeram7_64x28 vector
   rows form a 2 x 2 block centre-south, at 55% of the core width.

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

``flow/frc/pdn.tcl`` builds the grid. Supply straps use M1, M8 and M9 only;
M2 to M7 carry only via stacks.

- M1 rails follow the rows.
- M9 straps of 0.4 um run north to south at a 2.7 um pitch, alternating VDD
  and VSS, with via stacks down to every rail they cross. The pitch puts
  straps of both nets over every row between two macros.
- Core M8 straps of 0.36 um run east to west along every fourth rail of
  their own net (2.16 um apart per net). A strap is narrower than two rail pitches,
  so it covers only rails of its own net, and the M9 via stacks join it where
  it crosses its net's M9 straps. The flow lays them after the grid builder,
  because the builder reports every rail under an M8 strap of the other net
  as an unconnected channel.
- Over each luma macro, M8 straps of 0.8 um at a 2.7 um pitch join the
  macro's M4 supply pins to M9. Over the other macros the M8 pitch is
  5.4 um.
- M9 carries the block's supply pins.

Static IR estimate
------------------

``make ir`` estimates the static drop on the placed design before routing.
Macros draw the specification's power: 4 mW for each fakeram_256x128, 1 mW
for each fakeram7_64x28 and 1.5 mW for each fakeregfile_64x64. Cells take the
timer's estimate at an activity of 0.1 and the slow corner. Each rail is fed
where the SoC's grid would feed it: 16 x 16 um pads of M9 at a 50 um pitch,
VDD from (25, 25) um and VSS from (50, 50) um. The limit is 2.5% of 0.63 V,
15.75 mV. The figures are estimates, because the macros have only an
abstract view. Their values are in the run records.

Placement
---------

``flow/frc/place.tcl`` runs timing-driven global placement at a target
density of 0.60, repairs drivers and setup, legalizes and joins the supplies
of the cells that repair added. ``make timing`` times the saved placement in
a fresh session at the slow corner with the functional constraints (5%
derates, 10% on the macros, the specification's uncertainty and ideal
clocks), and stops on an unconstrained endpoint or an illegal placement.
The target after placement is a worst setup slack of at least -42 ps on
``clk_core`` and -50 ps on ``clk_fab``.

Checks
------

``make check`` reads the placed DEF and checks the outline ratio, the
utilization, that the keep-out holds no instance and is blocked on M1 to
M7, that every signal pin is on its edge and at M7 or below, that every
macro stands in N or FN with the luma pairs facing their channels, and that
supply straps lie on M1, M8 and M9 only. ``make slvt`` counts the SLVT
share of each netlist against the specification's 32%.
