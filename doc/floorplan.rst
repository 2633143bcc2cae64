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

The three slack rows are estimates that rest on the macros' typical-only
view (TT, 0.7 V, 25 C) with a 10% derate (``spec.rst``, Clocks and resets).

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
  macro address pins have +61.2 ps (est., TT-only macro view) and no macro
  read path is among the worst 3,000, and the static drop is within its
  limit on both rails.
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

Derivative compact
------------------

The derivative ``compact`` (``spec.rst``, Derivative compact) is laid out
by the same scripts with the settings of ``flow/frc/compact/``, into
``build/frc-compact/``. Its die is its own, so its macros, rows, pins and
supply feed are placed anew. The figures below are those of layout
``compact-6`` at commit 56ec0a1 (``runs/compact-1-first-layout.rst``), read
from the flow's logs and its final DEF unless a row names another source.
Its sign-off figures are in ``runs/signoff-compact-1.rst``.

Outline
~~~~~~~

The outline is written as numbers in ``flow/frc/compact/floorplan.tcl``
(``core_sites`` 4,883 and ``core_rows`` 646) and does not follow synthesis.
The margin between core and die is A0's 2.16 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Core
     - 4,883 sites x 0.054 um by 646 rows x 0.270 um: 263.682 x 174.420 um
       (45,991 um2)
     - ``flow/frc/compact/floorplan.tcl``
   * - Die
     - 268.002 x 178.740 um (47,903 um2), 1.4994:1, 79.4% of A0's 60,361 um2
     - ``flow/frc/compact/floorplan.tcl``
   * - Core in die coordinates
     - x 2.160 to 265.842 um, y 2.160 to 176.580 um
     -
   * - Cells of the synthesized netlist
     - 11,971.0 um2 (b0's netlist, the same SHA-256)
     - floorplan log of ``compact-6``
   * - Starting utilization
     - (11,971.0 + 17,907.1) / 45,991 = 65.0%
     - floorplan log of ``compact-6``; ``make VARIANT=compact check``
       (``runs/compact-checks-1.rst``)
   * - Chroma arrangement
     - columns (the floorplan study, below)
     - ``flow/frc/compact/floorplan.tcl``, setting ``chroma``

The layout check holds the starting utilization to 65.0% within half a
point (``CHECK_UTILIZATION=0.65`` in ``tools/compact_checks.mk``), as it
holds A0's to 52%.

Keep-out
~~~~~~~~

The keep-out is 35 x 35 um against the new north edge, at die x 116.478 to
151.478 um and y 143.740 to 178.740 um. Its left edge is snapped to the
0.054 um site, so its centre stands 0.023 um west of the die's centre line
(134.001 um). The script cuts 122 rows there, drops the row pieces under
5.4 um beside it, and adds the placement blockage and the routing
blockages on M1 to M7, as for A0. M8 and M9 straps cross it.

Luma row
~~~~~~~~

The eight luma macros stand in A0's two frame groups, with A0's channel
(5 um), back-to-back gap (1.08 um) and gap to the keep-out (4 um). The row
is 4 x 38.44 + 2 x 1.08 + 35 + 8 = 198.92 um wide:

- die x 34.506 to 233.422 um, ``u_band_l0`` to ``l3`` west of the keep-out
  and ``u_band_l4`` to ``l7`` east of it;
- die y 91.488 to 175.488 um.

The row stands four rows (4 x 0.270 = 1.08 um) below the core's north edge
(``luma_top_rows`` 4). The macro's origin is snapped down to the 0.048 um
grid of the M4 tracks (``put_macro`` in ``flow/lib/common.tcl``), so its
north face is 1.092 um below the core's north edge (die y 176.580 um). The
floorplan check allows the rows kept above the row plus A0's 0.3 um,
1.380 um (``CHECK_LUMA_GAP_UM`` in ``tools/compact_checks.mk``).

The taps' halos leave no row above the macros but the channels' own.
``hook_rows`` lays two rows (148 sites, 7.99 um) over the north end of each
pair's channel, at die y 176.040 to 176.580 um, 0.552 um clear of the macro
tops, with an end cap at each end:

======  ==================  ==================
Pair    Channel, die x      Driver rows, die x
======  ==================  ==================
l0, l1  51.226 to 56.214    49.734 to 57.726
l2, l3  90.754 to 95.742    89.208 to 97.200
l4, l5  172.186 to 177.174  170.694 to 178.686
l6, l7  211.714 to 216.702  210.168 to 218.160
======  ==================  ==================

A placement blockage keeps placement and its repairs out of these rows. The
tree's stage removes the four blockages before it places the pair's two
clock drivers and gates there (``flow/frc/compact/cts.tcl``). The reason is
review C-3. A luma clock pin lies at the north end of its pair's channel,
whose rows are under 1 um wide once the taps' 2 um halos are cut. With the
row flush with the core's north edge, the luma drivers stood 18.9 to
41.5 um from their pins (layout ``compact-1``; A0 and b0 19 to 60 um). With
these rows they stand 1.0 to 1.2 um from their pins (``compact-6``;
``clocking.rst``, Derivative compact).

Chroma arrangement
~~~~~~~~~~~~~~~~~~

The chroma pairs cannot stand outboard of the luma row: that needs 198.92 +
2 x (38.44 + 4) = 283.80 um of core width against 263.682 um, and the
32.36 and 32.40 um left at the row's ends are narrower than a pair
(38.44 um). The floorplan study (``runs/compact-fp-1.rst``) placed and globally routed
three arrangements on compact's outline, on the placement as it stands
(ideal clocks, no repair after placement):

- ``corners``: the pairs in the south corners, with the chroma capture
  registers fenced into the pocket above each pair (and ``u_pix`` into the
  east one), and the pixel and scan pins beside the pockets.
- ``south``: the pairs in the south, 12 um from the core's edges, with the
  FIFOs and vector rows between them.
- ``columns``: each pair split into a column of two against the west and
  east core edges, pin edges toward the logic.

The study ran twice. The first round (code of 009621a) had the luma row
flush with the north edge, and the corners' west pocket was empty, since
the floorplan's scan swap had emptied its group. The second round (commit
4b88a7e) had the luma row four rows down with its driver rows, and the
place stage filled the pockets (240 chroma capture registers in the west
pocket, 240 and the 281 cells of ``u_pix`` in the east one).

===========================================  ==========  ==========  ==========
Figure, first round                          columns     corners     south
===========================================  ==========  ==========  ==========
Edges over the adjusted capacity             264         1,013       2,047
Edges over the full capacity                 0           0           0
Listed edges at the luma channel mouths      14          626         162
Listed edges at the keep-out corners         3           32          5
Setup on the global routes                   +7.0 ps     -38.7 ps    -7.5 ps
Chroma capture paths                         +126.9 ps   +46.2 ps    +10.1 ps
Luma capture paths                           +7.0 ps     -38.7 ps    -7.5 ps
Wire on the global routes, M2 to M7          674,321 um  725,091 um  813,285 um
===========================================  ==========  ==========  ==========

===========================================  ==========  ==========  ==========
Figure, second round                         columns     corners     south
===========================================  ==========  ==========  ==========
Fill of the rows that can hold cells         60.0%       60.9%       62.1%
Global placement density                     0.80        0.81        0.82
Edges over the adjusted capacity             432         360         2,302
Edges over the full capacity                 0           0           0
Listed edges at the luma channel mouths      81          275         143
Listed edges at the keep-out corners         7           0           6
Setup on the global routes                   +30.4 ps    -67.4 ps    -5.5 ps
Chroma capture paths                         +167.5 ps   +68.6 ps    -3.8 ps
Luma capture paths                           +60.3 ps    -67.4 ps    +3.1 ps
Wire on the global routes, M2 to M7          654,823 um  744,050 um  803,499 um
===========================================  ==========  ==========  ==========

The setup rows of both tables (setup on the global routes, chroma capture
paths and luma capture paths) are estimates that rest on the macros'
typical-only view (TT, 0.7 V, 25 C) with a 10% derate (``spec.rst``, Clocks
and resets). An edge over the adjusted capacity uses the quarter of M2 to M7
that the router keeps for detailed routing. A0's global route (``route-3``) had 368
such edges and none over the full capacity. The congestion maps and
placement pictures are ``runs/compact-fp-1-ARR-*.png`` (first round) and
``runs/compact-fp-2-ARR-*.png`` (second round).

Columns is taken, for these reasons:

- It keeps the most setup margin on the global routes: +30.4 ps, against
  -67.4 ps for corners and -5.5 ps for south in the second round (est.,
  TT-only macro view).
- It has the shortest wire: 12.0% less than corners and 18.5% less than
  south in the second round.
- It walls in no row region (Rows, below).
- No edge is over its full capacity.

Corners has fewer edges in the reserve in the second round (360 against
432), but its worst setup, at the luma capture paths, is 97.8 ps below that
of columns (est., TT-only macro view). South has a cluster of 1,107 edges in the west pocket beside the
luma row, where the scan pins and the west pair's pin channel meet.

The columns' edges in the reserve form two clusters, at the south mouths of
the strips between each column and the luma row (300 listed edges west, 52
east, second round). The strips are 15.6 um wide (die x 18.88 to 34.51 um in
the west). Of the 400 nets most often listed at the west cluster, 156 reach
``u_band.luma_capture`` registers and 45 are read data of l0 to l2 (first
round): the placer puts the west luma pairs' capture registers in the strip
and below its mouth. The cause is the placement density:

- At a density of 0.72 (fill + 0.12) the edges in the reserve fell from
  432 to 191 and the west cluster from 300 to 161 listed edges, but setup on
  the global routes fell from +30.4 to -15.1 ps (chroma capture paths; est.,
  TT-only macro view) and the wire grew 11% (654,823 to 728,407 um).
- A partial blockage holding the strips to 50% density was refused by the
  placement check, since the strips' taps stand under it.
- Routability-driven global placement gave the same placement, edges and
  slacks.

The density stays at 0.80. The cluster stays inside the reserve, and the
router's detailed routing clears it: 0 markers on ``compact-1`` to
``compact-6``.

Columns has two costs. The west and east edges face the backs of the
columns, whose obstructions cover M1 to M4, so the pixel and scan pins are
on M6 and cross the columns (Pins, below). The abstract lists the layer
change.

The column macros, 16.72 x 84 um each:

===============  ======  ==========================
Macro            Orient  Die x, y of the lower left
===============  ======  ==========================
``u_band_c0``    FN      2.160, 2.160
``u_band_c1``    FN      2.160, 91.488
``u_band_c2``    N       249.102, 2.160
``u_band_c3``    N       249.102, 91.488
===============  ======  ==========================

The upper macro of each column stands level with the luma row. The west
column is FN and the east one N, so each column's pins face the logic.

Rows
~~~~

A row region that joins the rest only through rows under 10 um tall holds
planned logic or is removed (``min_join_um`` in
``flow/frc/compact/floorplan.tcl``). In columns the script removes the rows
between the two macros of each column, 5.34 um tall (core x 0.00 to 17.22
um and 246.46 to 263.68 um, y 84.00 to 89.34 um, 92.0 um2 each). The
strips between the columns and the luma row stay open to the south. The
driver rows over the luma channels hold the clock drivers and gates, and
are blocked until the tree.

Rows that can hold cells are the core less the macros' 0.5 um halos, the
keep-out, the row pieces beside it and the rows under placement blockages.
``flow/frc/compact/place.tcl`` sets global placement's target density from
them: the fill of those rows plus 0.20, as A0 has (13,819.7 um2 of cells in
34,343.0 um2 of rows, 40.2%, at 0.60).

==================================  =============  =============
Figure                              A0             compact-6
==================================  =============  =============
Rows that can hold cells            34,343.0 um2   22,217.5 um2
Cells at placement (scan, taps)     13,819.7 um2   13,329.0 um2
Fill                                40.2%          60.0%
Global placement density            0.60           0.80
==================================  =============  =============

The compact figures are the place stage's line ``flow: compact rows that
can hold cells``.

FIFO and vector-row macros
~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFOs and vector rows straddle the lowest VSS feed row, at die y
39.37 um, as A0's straddle its row at 50 um (``design_review.rst``, R-3).
The FIFOs keep A0's offset from that row (24 um above the core's edge with
the row at 50 um), so they stand 13.37 um above the core's edge. Their x positions take A0's
fractions of the core width.

========================  ==========================  ==================
Macros                    Die x of the lower left     Die y
========================  ==========================  ==================
``u_fifo_r0``, ``r1``     73.494, 85.860              15.504 to 43.504
``u_fifo_v``              119.232                     15.504 to 43.504
``u_vrow0`` to ``vrow3``  147.150, 165.780, 184.410,  36.336 to 42.336
                          203.040
========================  ==========================  ==================

Pins
~~~~

Every signal pin is on A0's side, and on each side in A0's order
(``hook_pins`` and ``pins_in_order`` in ``flow/frc/compact/floorplan.tcl``,
which read A0's routed DEF). Each group spreads evenly over its span, each
pin at the centre of its share on the layer's nearest track. The south spans
take A0's fractions of the core width (20%, 42%, 50% and 54%). In die
coordinates, from compact-6's final DEF:

====================================  =====  =====  ====  ====================  ===========================
Ports, in A0's order                  Edge   Layer  Pins  Span, um              Pin centres, um
====================================  =====  =====  ====  ====================  ===========================
``m_axi_*``                           south  M5     188   x 54.896 to 112.906   x 55.068 to 112.764
``vec_*``                             south  M5     66    x 112.906 to 134.001  x 113.052 to 133.836
``clk_fab``, ``clk_core``, ``rst_n``  south  M5     3     x 134.001 to 144.548  x 135.756, 139.260, 142.812
``pix_*``                             east   M6     130   y 10.000 to 168.000   y 10.576 to 167.376
``scan_*``                            west   M6     37    y 20.000 to 158.000   y 21.840 to 156.112
====================================  =====  =====  ====  ====================  ===========================

A pin on M5 is 0.024 um wide and 0.084 um deep, one on M6 0.032 um wide and
0.084 um deep. A0 has the same sides and order, with its east and west pins
on M4. The flow stops if a group does not fit its span at two tracks a pin,
if two pins share a track, or if a side leaves A0's order.

Power grid
~~~~~~~~~~

``flow/frc/pdn.tcl`` builds A0's grid on the new die: M1 rails, M9 straps at
A0's pitch and width, M8 straps over every rail, and the stacks and macro
joins of Power grid above. The M9 straps carry 98 ``VDD`` and 101 ``VSS``
supply pin shapes (A0: 112 and 114).

The pads of 16 x 16 um of M9 at a 50 um pitch are laid out again so that
their rows and columns cover the die symmetrically, the north edge's row
included:

- ``VDD`` pads near (9 + 50 i, 14.37 + 50 j) um, i = 0 to 5, j = 0 to 3:
  24 pads. The nominal points stand 9 um from the west and east edges and
  14.37 um from the south and north edges.
- ``VSS`` pads near (34 + 50 i, 39.37 + 50 j) um, i = 0 to 4, j = 0 to 2:
  15 pads. The nominal points stand 34 um from the west and east edges and
  39.37 um from the south and north edges.

Each pad is centred on the full-height M9 strap of its net nearest to that
point (``pad_start_VDD`` and ``pad_start_VSS`` in
``flow/frc/compact/ir.tcl``). ``integration.rst`` lists each pad centre.
The sign-off takes each pad as five points on the straps under it
(``[power]`` of ``signoff/frc-compact.toml``, 120 ``VDD`` and 75 ``VSS``
points).

A0's grid clipped to compact's die would keep 15 ``VDD`` pads of 24 (x 25
to 225 um, y 25 to 125 um) and all 15 ``VSS`` pads (x 50 to 250 um, y 50 to
150 um). Its top ``VDD`` row would stand at y 125 um, 50.5 um below the
luma row's north face (``spec.rst`` gives 51.6 um, to the core's north
edge). Compact's top ``VDD`` row, at y 164.37 um, lies over the luma row.

``make VARIANT=compact ir`` on the placement of compact-2's floorplan, with
the same grid and pads, reads 1.73% (10.90 mV) on ``VDD`` and 1.68%
(10.57 mV) on ``VSS`` against 2.5% (``runs/compact-1-first-layout.rst``,
section 5). The run's log names the compensator lanes' unit gate as the
worst cell on both rails, finds every point of ``signoff/frc-compact.toml``
on a wire of its net, and finds none of the die's points missing from the
file. The sign-off's ir check of the routed layout
is in ``runs/signoff-compact-1.rst``.

Spares and scan
~~~~~~~~~~~~~~~

The place stage lays the spare clusters on a 5 x 4 grid of 45.8 x 43.6 um
tiles over compact's rows (place stage log of ``compact-6``):

- 27 clusters, 26 on ``clk_core`` and 1 on ``clk_fab`` (A0: 33).
- Worst distance from a row point to a cluster: 35.2 um (limit 40 um).
- 83.5 um2, 0.61% of 13,592.7 um2 of cells (limit 3%).
- One cluster at the centre of the 22 compare-stage registers.

The scan chains are stitched on the placed flops, 18 chains of 15,970
flops, with the flops behind each clock gate kept together
(``clocking.rst``, Derivative compact).
