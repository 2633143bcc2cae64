Floorplan study of derivative compact (compact-fp-1)
====================================================

Three arrangements of the four chroma macros in compact's die (review C-1),
each placed and globally routed, then compared by the congestion of the global
routes, the band macros' path slack and the wire length.

1. Runs
-------

- Code: commit ``009621a`` (flow variant, floorplan hooks) with the study
  tools of ``86273a6`` (``make groute``, ``scripts/congestion_classes.py``).
- Netlist: compact's synthesis, equal to b0's (SHA-256 ``b7ecb34b...``).
- Outline of all three: core 4,883 sites by 646 rows (263.682 x 174.420 um),
  die 268.002 x 178.740 um; the luma row flush with the core's north edge
  (x 32.358 to 231.278 um of the core); keep-out 35 x 35 um centred on the
  north edge; FIFOs and vector rows straddling the lowest VSS feed row (die
  y 39.37 um).
- Commands, one build folder each (not kept)::

    make VARIANT=compact BUILD=build/study-ARR COMPACT_CHROMA=ARR place timing PNR_THREADS=3
    make VARIANT=compact BUILD=build/study-ARR COMPACT_CHROMA=ARR groute PNR_THREADS=4   (columns, south; corners at 3)
    python3 scripts/congestion_classes.py build/study-ARR/place/frc.def build/study-ARR/groute/congestion.rpt

- Global route: ``flow/frc/groute.tcl``, the routing stage's adjustment (a
  quarter of M2 to M7 kept for detailed routing), on the placement as it
  stands: ideal clocks, no tree, no repair after placement.
- The arrangements (``flow/frc/compact/floorplan.tcl``, ``hook_macros``):

  - ``corners`` (a): the pairs in the south corners (core x 0 and 225.242 um,
    y 0); the chroma capture registers of c0 and c1 fenced into the west
    pocket above the west pair, those of c2 and c3 and ``u_pix`` into the east
    one (inclusive regions); pixel and scan pins beside the pockets (die y
    88.16 to 172.74 um) on M4. In this first round the west fence held no cell
    and the east one only ``u_pix``'s 281 (section 5).
  - ``south`` (b): the pairs in the south 12 um from the core's edges (core x
    12 and 213.242 um), the FIFOs and vector rows between them; the rows
    between a pair's top and the luma row removed where they lie under the
    row; scan pins on the west edge (die y 5 to 87.58 um), pixel pins above the
    east pair, on M4.
  - ``columns`` (c): each pair split into a column of two against the west
    (MY, pins east) and east (R0, pins west) core edges, the lower macro on the
    core's south edge, the upper one level with the luma row; the 6.42 um rows
    between them removed; pixel and scan pins on M6, crossing the columns
    (die y 10 to 168 um and 20 to 158 um).

2. Results
----------

=======================================  ============  ============  ============
Figure                                   columns (c)   corners (a)   south (b)
=======================================  ============  ============  ============
Rows that can hold cells                 22,395.5 um2  22,121.1 um2  21,694.6 um2
Cells at placement (scan flops, taps)    13,328.0 um2  13,365.3 um2  13,396.2 um2
Fill of those rows                       59.5%         60.4%         61.7%
Global placement density (fill + 0.20)   0.80          0.80          0.82
Setup after placement (placement wires)  +45.0 ps      -47.5 ps      +2.3 ps
Edges over the adjusted capacity (GRT)   264           1,013         2,047
Edges over the full capacity             none          none          none
Setup on the global routes               +7.0 ps       -38.7 ps      -7.5 ps
Chroma read (macro to capture register)  +496.2 ps     +509.3 ps     +484.6 ps
Chroma capture (from capture registers)  +126.9 ps     +46.2 ps      +10.1 ps
Chroma inputs                            +75.5 ps      +115.3 ps     +113.2 ps
Luma capture                             +7.0 ps       -38.7 ps      -7.5 ps
Global route wire length, M2 to M7       674,321 um    725,091 um    813,285 um
=======================================  ============  ============  ============

- "Edges over the adjusted capacity" is the router's GRT-9010 count; each
  line of it ends "all have free tracks", so no edge is over its full
  capacity. A0's ``route-3`` had 368 such edges.
- The congestion report lists fewer edges than GRT-9010 counts (223, 696 and
  1,297); ``congestion_classes.py`` sorts the listed ones:

=====================  =======  =======  =====
Class of listed edges  columns  corners  south
=====================  =======  =======  =====
Luma channel mouths    14       626      162
Keep-out corners       3        32       5
Chroma pin edges       11       0        96
Other                  195      38       1,034
=====================  =======  =======  =====

- Pictures: ``runs/compact-fp-1-ARR-congestion.png`` (macros, and the edges
  over the adjusted capacity, red for the worst) and
  ``runs/compact-fp-1-ARR-placed.png``.

3. Causes
---------

- ``corners``: two clusters of 340 and 273 edges, 10 to 35 um south of the
  outer luma pairs' channel mouths (die x 44.5 to 68.4 and 205.2 to
  221.7 um). The pockets above the corner pairs hold only their fenced
  registers, so the logic of the outer luma pairs and of the chroma pairs
  crowds the rows between the corner pairs and the FIFOs. The luma capture
  paths are 38.7 ps short on the global routes.
- ``south``: a cluster of 937 edges in the west pocket beside the luma row
  (die x 0 to 37.6, y 69.5 to 118 um), where the 37 scan pins and the west
  pair's pin channel meet; edges along the pair's pin channels. The pairs
  cover a luma channel mouth each, and the chroma capture paths keep 10.1 ps.
- ``columns``: one cluster of 204 edges (die x 22.8 to 42.2, y 70.7 to
  116.3 um), at the south mouth of the strip between the west chroma column
  and the luma row's west end. Of the 400 nets most often listed there, 156
  reach ``u_band.luma_capture`` registers and 45 are read data of l0, l1 and
  l2: the placer puts the west luma pairs' capture registers in that strip and
  below it, and their read data and outputs cross the strip's mouth, where
  c1's pin nets leave it too. It stays inside the reserve. A partial
  blockage holding the strips to 50% density was tried and refused by the
  placement check (the strips' taps stand under it, DPL-0033), and is not
  used.

4. The arrangement taken: columns
---------------------------------

- It has the fewest edges in the reserve (264, against 368 on A0), none over
  the full capacity, the best setup on the global routes (+7.0 ps), the
  shortest wire (7% under corners, 17% under south) and the widest chroma
  capture margin.
- It walls in no row region: the strips between the columns and the luma row
  are 15.6 um wide and open to the south; the 6.42 um rows between the two
  macros of a column are removed.
- Its cost: the west and east edges face the columns' backs, so the scan and
  pixel pins are on M6 and cross the columns (M1 to M4 are the macros'
  obstructions). The abstract compare lists the layer change.
- The columns' arrangement is the default of ``flow/frc/compact/floorplan.tcl``
  (setting ``chroma``).

5. Second round, with the present floorplan
-------------------------------------------

The first round's corners run had an empty west fence: the fence patterns
matched no cell, and the floorplan's scan swap, which replaces every flop,
emptied the groups as well. From commit ``4b88a7e`` the place stage fills the
pockets' groups (``flow/frc/compact/place.tcl``: 240 chroma capture registers
of c0 and c1 in the west pocket, 240 of c2 and c3 and the 281 cells of
``u_pix`` in the east one). The luma row then stood four rows below the
core's north edge with the driver rows of section 7. All three arrangements
were placed and routed again at that commit, each at ``PNR_THREADS=4``
(``make VARIANT=compact BUILD=build/study-ARR COMPACT_CHROMA=ARR place timing
groute PNR_THREADS=4``):

=======================================  ============  ============  ============
Figure                                   columns (c)   corners (a)   south (b)
=======================================  ============  ============  ============
Rows that can hold cells                 22,217.5 um2  21,946.4 um2  21,559.0 um2
Fill of those rows, density              60.0%, 0.80   60.9%, 0.81   62.1%, 0.82
Setup after placement (placement wires)  +33.7 ps      -68.3 ps      +16.4 ps
Edges over the adjusted capacity (GRT)   432           360           2,302
Edges over the full capacity             none          none          none
Setup on the global routes               +30.4 ps      -67.4 ps      -5.5 ps
Chroma read                              +493.9 ps     +490.9 ps     +493.9 ps
Chroma capture                           +167.5 ps     +68.6 ps      -3.8 ps
Chroma inputs                            +137.9 ps     +94.5 ps      +95.2 ps
Luma capture                             +60.3 ps      -67.4 ps      +3.1 ps
Global route wire length, M2 to M7       654,823 um    744,050 um    803,499 um
Listed edges: luma mouths                81            275           143
Listed edges: keep-out corners           7             0             6
Listed edges: chroma pin edges           6             2             115
Listed edges: other                      282           10            1,242
=======================================  ============  ============  ============

- Pictures: ``runs/compact-fp-2-ARR-congestion.png`` and
  ``runs/compact-fp-2-ARR-placed.png``.
- ``corners`` with its pockets planned: 360 edges, two clusters south of the
  outer luma mouths (184 and 88 edges), and the luma capture paths 67.4 ps
  short on the global routes, with 13.6% more wire than columns.
- ``south``: a cluster of 1,107 edges in the west pocket beside the luma row,
  and the chroma capture paths 3.8 ps short.
- ``columns``: the cluster at the west strip's mouth (300 edges) and one at the east strip's (52 edges), as in the first round; no
  path class is short on the global routes.
- The choice stands: columns keeps the most setup margin (+30.4 ps against
  -67.4 and -5.5), the shortest wire, and no walled row region; corners has
  fewer edges in the reserve (360 against 432) but its worst setup on the
  global routes is 97.8 ps below columns' (the luma capture paths 127.7 ps
  below), which no repair after placement was asked to make up. Columns has
  12.0% less wire than corners and 18.5% less than south.

The columns' cluster at the west strip's mouth, answered in placement
---------------------------------------------------------------------

- Cause (section 3): the placer puts the west luma pairs' capture registers in
  the strip between the west column and the luma row and below its mouth, at
  the placement density of 0.80 (fill 60.0% + 0.20).
- Trial at the same commit, one change: density 0.72 (fill + 0.12), in a
  scratch copy of the tree (``build/study-A``, 4 threads). The reserve edges
  fell from 432 to 191 and the west cluster from 300 to 161 listed edges, but
  setup on the global routes fell from +30.4 to -15.1 ps (chroma capture
  paths) and the wire grew 11% (654,823 to 728,407 um).
- Taken: density 0.80. The cluster stays inside the reserve (no edge over
  its full capacity), and detailed routing of the full layouts clears it
  (0 markers on ``compact-1`` to ``compact-3``); a lower density costs more
  setup than the repairs after placement made up in any run.
- ``-routability_driven`` on the global placement was also tried (scratch
  copy ``build/study-B``): the placement, its edges and slacks came out the
  same as without it, so the option is not used.

Script check
------------

``scripts/congestion_classes.py`` stops (exit 1) on a report line it cannot
parse: on a report whose one entry has no ``bbox`` it printed
``congestion_classes: entry not parsed`` and exited 1.

7. After the study
------------------

- Clock drivers (review C-3): with the luma row flush with the core's north
  edge, the BUFx24 and gate of each luma clock pin stood 19 to 41 um from the
  pin (first full layout ``compact-1``): the pair's pin channel has rows under
  1 um wide once the taps' 2 um halos are cut. The row now stands four rows
  (1.08 um) below the core's edge, with rows 8 um wide laid over the north end
  of each channel for that pair's drivers (``luma_top_rows``,
  ``driver_piece_um``, ``hook_rows``), and each macro clock gate is moved to
  its pin before the tree. Layout ``compact-3`` and later carry it
  (``runs/compact-1-first-layout.rst``).
- The rows between a column's two macros are then 5.34 um, and removed.
