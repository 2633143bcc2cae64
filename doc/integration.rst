Integration notes
=================

Brackley-FRC is delivered as one hard block, ``frc``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC. This page lists what you must provide
around it when you place it in the SoC.

Clocks and reset
----------------

============  ===========  ======================================================
Port          Frequency    Notes
============  ===========  ======================================================
``clk_core``  1.188 GHz    the 4K120 pixel clock, also used by the pixel stream
``clk_fab``   1.0 GHz      the fabric clock of the AXI port and the vector stream
``rst_n``     async        also the ARESETn of the interconnect port
============  ===========  ======================================================

The two clocks must be treated as asynchronous. The block synchronizes
``rst_n`` into each domain itself, so drive it from the SoC reset controller
without a synchronizer of your own. Keep both clocks running for at least four
cycles of the slower one while ``rst_n`` is low. The AXI interconnect port of
the block must be reset with the same signal, because beats still in flight at
a reset would otherwise arrive as new data.

In scan shift mode both clock ports carry the 10 ns scan clock, and
``scan_en`` is 1.

Interface timing
----------------

The block's port budgets count from the mean clock arrival at its registers.

================  ============  ============  ===========================
Interface         Clock         Input and     Load the block was
                                output delay  signed off with
================  ============  ============  ===========================
``m_axi_*``       ``clk_fab``   450 ps        10 fF
``vec_*``         ``clk_fab``   500 ps        20 fF
``pix_*``         ``clk_core``  300 ps        10 fF
``scan_*``        scan clock    2 ns          10 fF
================  ============  ============  ===========================

Every input and output is registered inside the block, except that
``m_axi_arready`` reaches the ARVALID register through one gate, as AXI
requires ARVALID to fall at the handshake edge.

AXI port
--------

The master issues INCR bursts of 16-byte beats, never across a 4 KB boundary,
all with one ID and in order. The interface allows 16 beats a burst, and the
fill scheduler uses at most 6. Tie ARID, ARLOCK, ARCACHE, ARPROT and ARQOS to
the values your interconnect expects. The interconnect must accept at least
33 outstanding bursts (194 beats, 400 ns at the fabric's rate) for the block
to hold its throughput at the longest read latency it was specified for. The
speed grade fast needs 36 (216 beats; Speed grade fast, Reads in flight).
The master does not bound its outstanding bursts and holds RREADY low while
its read buffer is full. An interconnect that must bound them does so with
ARREADY.

Frames in memory
----------------

Each frame is a luma plane and an interleaved CbCr plane of 16-bit
containers, with base addresses and one stride for both planes set by
registers (``interface.rst``). Bases and the stride are multiples of 16
bytes. The block reads only inside the pictures.

Software sequence
-----------------

For each output frame, write the per-frame registers (PIC_SIZE, PHASE,
LAMBDA, BLEND, the four plane addresses and STRIDE), then send FRAME_START and
the frame's vectors in processing order. The next frame's registers can be
written while the current frame is in progress.

To stop the block without a reset, write CONTROL.quiesce = 1, then send only
register words and read STATUS until axi_idle reads 1. Clear quiesce before
you send vectors again.

Physical
--------

The block is a 3:2 rectangle. The AXI port, the vector stream, the clocks and
the reset are on the south edge, the pixel stream on the east edge, and the
scan ports on the west edge. The 35 x 35 um area centred on the north edge is
kept free of cells and of M1 to M7 wiring for the SoC's process and thermal
monitor. M8 and M9 straps cross it.

The block uses M1 to M7 for signals and M8 (horizontal) and M9 (vertical) for
its power grid. Feed the grid from the SoC's M9 at a pitch of 50 um or finer,
as the block's static IR figures assume 16 x 16 um sources on that pitch
(see Power feed below). The SoC's own drop adds to the block's, so
its budget must leave room for it.

Hand-off views
--------------

``make handoff`` builds the views of both revisions. ``make views`` writes the
views of revision A0 from its final database,
``build/frc/final/``, into ``build/frc/views/``. ``make views-a1`` runs the
same rules on the database of the A1 respin, ``build/a1/both/final/``, and
writes into ``build/a1/both/views/``. Each target builds its database first
if it is missing or out of date. The views are built, not kept in the
repository. On the layout of run ``full-3`` the A0 views took about 110 s
with two threads.

The block's worst hold slack is +8.9 ps at FF in shift mode and +10.3 ps
in the functional mode (``signoff-4``; est., TT-only macro view). Flat
timing of the block inside the SoC can read hold a few ps worse than the
block's own views, so the SoC's timing keeps that margin.

=================  ===========================================================
File               Contents
=================  ===========================================================
``frc.gds``        copy of the final layout, in which the SRAM macros are
                   empty cells, since the kit has no layout of them
``frc.lef``        abstract of the block: its pins, and obstructions over the
                   die on M1 to M9 and the implant layers, open at the keep-out
``frc.v``          copy of the final netlist
``frc.spef``       parasitics of every signal net of the routed layout
``frc_func.sdc``   functional constraints as the layout was timed
``frc_shift.sdc``  scan shift constraints as the layout was timed
``frc_SS.lib``     the block as one Liberty cell in functional mode, at SS,
                   and likewise ``frc_TT.lib`` and ``frc_FF.lib``
``manifest.txt``   each file with its size and SHA-256, the database, the
                   commit, the tool versions, the libraries of each corner and
                   the slack that each Liberty session measured
=================  ===========================================================

The router writes the views (``flow/frc/views.tcl`` for the abstract and the
SPEF, ``flow/frc/views_timing.tcl`` for the rest). The routed wires are
extracted once with the kit's rules, and every timing session reads that
SPEF. The kit has one set of extraction rules, so one SPEF serves all
corners.

======  ==============  =======================================================
Corner  Supply, temp.   Libraries
======  ==============  =======================================================
SS      0.63 V, 100 C   the kit's SS cell libraries in RVT, LVT and SLVT
TT      0.70 V, 25 C    the kit's TT cell libraries in RVT, LVT and SLVT
FF      0.77 V, 0 C     the kit's FF cell libraries in RVT, LVT and SLVT
======  ==============  =======================================================

The SRAM macros have a typical view only (TT, 0.7 V, 25 C), which all three
corners read and the constraints derate by 10% either way. The setup and hold
slack of paths through them is therefore an estimate at every corner
(``spec.rst``, Clocks and resets), and this page marks each setup and hold
slack "est., TT-only macro view".

Timing views
~~~~~~~~~~~~

The two SDC files are the mode constraints of ``constraints/``, read after
the clock tree with propagated clocks in a session at SS, and written back as
the timer holds them. Each port delay therefore names its reference pin, the
register clock pin nearest the mean clock arrival at SS, and its value is the
budget of the table under Interface timing. ``frc_shift.sdc`` keeps the
functional ports' budgets against the scan clock. The SDC files name the
block's own pins, so use them to time the block from ``frc.v`` and
``frc.spef``.

Each Liberty view is written in a session that loads only its own corner,
because a session with several corners can give the fast view the slow
corner's clock-to-output. The session reads the functional constraints
without their ``set_driving_cell`` line, which make removes at build time.
Otherwise the model writer would count the clock port's driver into every
arc, and the block's hold would look better at your level than it is.

The model writer leaves out exceptions that name their end points, so two
kinds of arc in the Liberty views stand for no requirement of the block:

- ``rst_n`` has setup and hold arcs against both clocks. The pin is
  asynchronous, and the block bounds it to its synchronizers itself, so
  exempt it from these arcs in your constraints.
- ``scan_in`` has setup arcs and ``scan_out`` clock-to-output arcs. In
  functional mode the scan inputs are held and the outputs are not sampled.
  Time the scan ports in shift mode with ``frc_shift.sdc``.

Layout views
~~~~~~~~~~~~

The abstract's outline is the die, 300.888 x 200.610 um. It has 257 signal
pins on the south edge (M5), 130 on the east edge and 37 on the west edge
(M4). The keep-out for the SoC's monitor spans 132.948 to 167.948 um in x and
165.610 to 200.610 um in y. It is open on M1 to M7 and the implant layers, so
that you can place and wire the monitor there, and blocked on M8 and M9,
whose straps cross it. The LEF states the keep-out in a comment above the
macro.

``make views`` compares the abstract with the final DEF
(``scripts/check_lef_pins.tcl``) and stops on any difference: every pin must
have the same direction, use and shapes in both, every signal pin must touch
its own edge (``scan_*`` west, ``m_axi_*``, ``vec_*``, the clocks and
``rst_n`` south, ``pix_*`` east), the supply pins must lie on M9, and the
keep-out must be open on every layer that the layout blocks there.

Power feed
~~~~~~~~~~

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south. The static IR figures assume that each rail is fed through
16 x 16 um pads of M9 at a 50 um pitch. A ``VDD`` pad is centred on the
``VDD`` strap nearest to (25 + 50 i, 25 + 50 j) um and a ``VSS`` pad on the
``VSS`` strap nearest to (50 + 50 i, 50 + 50 j) um, in die coordinates. The
sign-off takes each pad as five points, one on each strap under it
(``[power]`` in ``signoff/frc.toml``).

====================================================  =======  =======  ==============
Static drop                                           ``VDD``  ``VSS``  Run
====================================================  =======  =======  ==============
At the specification's macro power (estimate)         0.89%    1.41%    ``full-3``
By the sign-off command                               2.12%    2.39%    ``signoff-4``
====================================================  =======  =======  ==============

The sign-off command adds the specification's macro power to the macros'
Liberty power (128.1 mW of macros in ``signoff-4``), and its figure is
under the 2.5% limit on both rails. The SoC's own drop comes on top.

Scan
~~~~

Every flip-flop is on one of 18 chains. Each chain stays within one clock
domain, so no chain needs a lock-up latch.

======  ============  ===================  ====================
Chains  Clock         Scan input           Scan output
======  ============  ===================  ====================
0..15   ``clk_core``  ``scan_in[0..15]``   ``scan_out[0..15]``
16, 17  ``clk_fab``   ``scan_in[16, 17]``  ``scan_out[16, 17]``
======  ============  ===================  ====================

``doc/test.rst`` gives each chain's length and whether it inverts.

Spare cells
~~~~~~~~~~~

The A1 respin makes its two changes with spare cells of the A0 layout.
``make a1-spares`` writes ``build/a1/both/spares.rpt``, which lists the spare
cells that A1 left unused, and so what a later metal-only change can take.
In the release run (``runs/signoff-4.rst``), A1 takes 10 of the 594 spare
cells in the 33 clusters, and 584 remain for a later change.

Speed grade fast
----------------

The speed grade ``fast`` takes the place of the release part, with
``clk_core`` at 1.307 GHz (765 ps). It has the function of revision A1,
with both package switches set, and its layout is new from RTL (``spec.rst``,
Speed grade fast). Everything on this page holds for fast, except what this
section lists.

What stays as in A0
~~~~~~~~~~~~~~~~~~~

- The outline of the abstract, 300.888 x 200.610 um, and the keep-out at
  the same place, open on M1 to M7 and the implant layers.
- Every signal pin, with the layer, shape, position and order of A0's
  abstract. The floorplan of fast takes them from A0's routed DEF, and
  ``make VARIANT=fast lef-compare`` fails on any signal pin of fast's
  abstract that differs from A0's.
- The ports, words, registers and reset behaviour of ``interface.rst``. The
  CLIP register records clipped vectors, as at stepping A1.
- The modes, ``func`` and ``shift``, and the 18 scan chains with their
  clocks and ports.
- The 19 SRAM macros.
- ``clk_fab`` at 1.0 GHz, the 10 ns scan clock, and the budgets and loads
  of Interface timing.
- The feed points of Power feed, which the sign-off of fast also takes.

What differs from A0
~~~~~~~~~~~~~~~~~~~~

Timing views
   The SDC files of fast are its mode constraints at 765 ps,
   ``constraints/frc_fast_func.sdc`` and ``frc_fast_shift.sdc``, and its
   Liberty views are timed at that period. ``make VARIANT=fast views``
   writes the views from ``build/frc-fast/final/`` into
   ``build/frc-fast/views/``. Every crossing bound that the core period
   sets is 765 ps (``spec.rst``, Crossing bounds). Flat timing in the SoC
   can read hold a few ps worse than the block's own views, as for A0.

   Worst hold slack at FF (run ``signoff-fast-1``; est., TT-only macro
   view): +9.7 ps in mode ``func``, +8.1 ps in mode ``shift``; A0 has
   +10.3 ps and +8.9 ps. The Liberty view at FF, written without input
   drivers, reads +11.6 ps on ``clk_core`` and +7.0 ps on ``clk_fab`` (A0's:
   +11.3 ps and +5.2 ps; ``build/frc-fast/views/manifest.txt``; est.,
   TT-only macro view). Setup at SS is +30.6 ps (est., TT-only macro view).

Power
   The power rises with the core clock.

   Power on the workload at TT (run ``signoff-fast-1``): 189.5 mW, against
   174.6 mW for A0 (+8.5%). The macros draw 134.2 mW of it and the clock
   tree 32.9 mW.

   Static drop with the feed points of Power feed (run ``signoff-fast-1``):
   2.31% on ``VDD`` and 2.47% on ``VSS`` (17.27 mV), against 2.12% and
   2.39% for A0 and the limit of 2.5%. The worst ``VSS`` point is a clock
   buffer in the top row on the north edge. A grid of the SoC that feeds
   the block's ``VSS`` straps farther apart than the specified 50 um pitch
   leaves fast no margin.

Supply pins
   ``VDD`` and ``VSS`` stay pins on the M9 straps. A change to the power
   grid of fast that moves a strap changes the supply pins of the abstract,
   and ``make VARIANT=fast lef-compare`` lists each such shape as a LEF
   difference.

   fast keeps A0's grid, so no supply pin differs: ``make VARIANT=fast
   lef-compare`` on ``fast-1`` finds the outline, the 424 signal pins, the
   112 M9 shapes of ``VDD`` and the 114 of ``VSS`` equal to A0's, and the
   two abstracts have the same SHA-256.

Reads in flight
   The bench's stress run at 400 ns read latency, with gaps in the read
   data, gives 73.26 cycles a block at 765 ps, as at 841.75 ps (run
   ``fast-bench-1``, ``runs/fast-bench-1.rst``). The band space does not
   limit the reads in flight at 765 ps: the RTL lets up to 720 beats be
   outstanding in a block row after the first.

   The bench's picture needs 24.0 beats a block (6,144 beats in 1,169
   bursts for 256 blocks). At 73.26 cycles and 400 ns, Little's law gives
   171 beats and 32.6 bursts in flight at 765 ps, against 156 and 29.6 at
   841.75 ps.

   A 3840-pixel picture needs 30.2 beats a block (est.). At 73.26 cycles
   (56.0 ns) and 400 ns that is 216 beats in flight, 36 bursts of 6 beats;
   at the limit of 80 cycles (61.2 ns), 197 beats, 33 bursts.

   For fast, the interconnect must accept at least 36 outstanding bursts
   (216 beats) to hold 74 cycles a block at 400 ns, against 33 bursts (194
   beats) for the release part; 33 bursts hold fast at 80 cycles.

Revision B0
-----------

Revision ``b0`` takes the place of the release part at the same clock,
1.188 GHz (841.75 ps), with revision A1's function and less power on the
workload. Its layout is new from RTL (``spec.rst``, Revision B0).
Everything on this page holds for b0, except what this section lists.

What stays as in A0
~~~~~~~~~~~~~~~~~~~

- The outline of the abstract, 300.888 x 200.610 um, and the keep-out at
  the same place.
- Every signal pin, with the layer, shape, position and order of A0's
  abstract. ``make VARIANT=b0 lef-compare`` on layout ``b0-2`` finds the
  outline, the 424 signal pins, the 112 M9 shapes of ``VDD`` and the 114
  of ``VSS`` equal to A0's, and the obstructions the same.
- The ports, words, registers and reset behaviour of ``interface.rst``,
  with A1's function: equal costs keep the last scored candidate, and the
  CLIP register records clipped vectors.
- The modes, the 18 scan chains, the 19 SRAM macros, both clocks, the
  budgets and loads of Interface timing, and the feed points of Power feed.
- Every output and cycle count: the locked bench gives the same printed
  lines with each power switch on and off (``make b0-switch-bench``).

What differs from A0
~~~~~~~~~~~~~~~~~~~~

Power
   Power on the workload at TT (run ``signoff-b0-1``): 105.5 mW, against
   174.6 mW for A0 (-39.6%). By part, in mW
   (``runs/power/b0-signoff-b0-1.txt``, ``runs/power/a0-signoff-5.txt``):

   ===================================  =======  =======
   Part                                 A0       b0
   ===================================  =======  =======
   Specification's macro power          56.50    56.50
   Macro models of the kit              71.63    23.46
   Clock tree buffers                   20.68    7.80
   Clock gates                          5.26     0.85
   Registers                            12.27    9.25
   Logic                                8.29     7.62
   Total                                174.64   105.47
   Cells, no macro (``cell_power_mw``)  46.51    25.51
   ===================================  =======  =======

   48.2 mW of the saving is in the macro models, which charge every clock
   edge. Compiled memories gate their own clock on the enable, so in
   silicon a macro clock gate saves the gated clock branch and the
   memory's draw on an idle edge, less than the models show. The cells'
   share, 21.0 mW less, does not depend on the macro models.

   Static drop with the feed points of Power feed (run ``signoff-b0-1``):
   1.15% on ``VDD`` and 1.58% on ``VSS``, against 2.12% and 2.39% for A0.

Macro clock gates
   Each of the 22 macro clock pins is driven by its own clock gate through
   a BUFx24 (``b0_macro_gates.rst``). The macro's enables are those of A0.
   Between enabled edges a macro sees no clock edge; it holds its read data
   as with an edge and its enable low.

   In mode ``shift`` every gate is open (test enable on ``scan_en``), so
   the macro clocks run as in A0.

Unit clock gates
   The SAD lanes, the compensator, its lanes and the band's fill packer
   each have a clock gate near the root of their tree, open while the unit
   holds work or reset is asserted. The reset must last at least four
   cycles of the slower clock, as for A0.

Timing views
   The SDC files of b0 are the release ones (841.75 ps). ``make VARIANT=b0
   views`` (or ``make views-b0``) writes the views from
   ``build/frc-b0/final/`` into ``build/frc-b0/views/``.

   Worst hold slack at FF (run ``signoff-b0-1``; est., TT-only macro view):
   +9.2 ps in both modes; A0 has +10.3 ps in mode ``func`` and +8.9 ps in
   mode ``shift``. The Liberty view at FF, written without input drivers,
   reads +9.4 ps on ``clk_core`` and +8.9 ps on ``clk_fab`` (A0's: +11.3 ps
   and +5.2 ps; ``build/frc-b0/views/manifest.txt``; est., TT-only macro
   view). Setup at SS is +22.4 ps (est., TT-only macro view). Flat
   timing in the SoC can read hold a few ps worse than the block's own
   views, as for A0.

   The clock tree of b0 has gates near its root and behind them, 8 to 13
   buffer levels on ``clk_core`` (A0: 6 to 12) and a mean insertion of
   370.1 ps at SS (A0: 343.0 ps). The views carry the block's own
   insertion; the SoC's tree balances to it as to A0's.

Derivative compact
------------------

The derivative ``compact`` has revision b0's function and power at the
same clock, 1.188 GHz (841.75 ps), in a 3:2 die of 268.002 x 178.740 um,
20.6% less area than A0's (``spec.rst``, Derivative compact). Compact is not
a drop-in for A0. You place it anew: its outline, keep-out place, signal pin
positions and supply pins are its own. Its signal pins keep A0's sides and,
on each side, A0's order. Clocks and reset, Interface timing, AXI port,
Frames in memory and Software sequence hold for compact as written above.
This section gives the rest. All positions are in compact's die
coordinates, with the origin at the die's lower left corner. They come from
layout ``compact-6`` (commit 56ec0a1) and its final DEF. Its sign-off is
recorded in ``runs/signoff-compact-1.rst``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` builds the views of compact with the other parts'
(``views-compact``, which runs ``make VARIANT=compact views``). It writes
the files of the table under Hand-off views from ``build/frc-compact/final/``
into ``build/frc-compact/views/``, and ``manifest.txt`` names the part. The
SDC files are the release constraints (841.75 ps). ``make views`` compares
the abstract with the final DEF and stops on any difference, as for A0.

On an earlier compact layout (``runs/compact-checks-1.rst``) every view was
written and the pin check read ``pins: LEF matches the DEF``. The views of
``compact-6`` are built by the sign-off's make (``runs/signoff-compact-1.rst``).

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

=======================  ==================================================
Figure                   Value in compact's die coordinates
=======================  ==================================================
Die, abstract's outline  0.000 0.000 268.002 178.740 um (47,903 um2, 1.4994:1)
Core                     2.160 2.160 265.842 176.580 um
Keep-out                 116.478 143.740 151.478 178.740 um, 35 x 35 um
=======================  ==================================================

The keep-out stands against the north edge. Its centre is 0.023 um west of
the die's centre line (134.001 um), since its edge lies on the 0.054 um site
grid. The abstract leaves it open on M1 to M7 and the implant layers, so
that you can place and wire the monitor there, and blocked on M8 and M9,
whose straps cross it, as in A0's abstract.

Signal pins
~~~~~~~~~~~

The 424 signal pins keep A0's names, directions, sides and order along each
side. Along the south edge the order runs from west to east, along the east
and west edges from south to north, as in A0. Each group spreads evenly over
its span:

====================================  ======  =====  ====  ====================  ===========================
Ports, in A0's order                  Edge    Layer  Pins  Span, um              Pin centres, um
====================================  ======  =====  ====  ====================  ===========================
``m_axi_*``                           south   M5     188   x 54.896 to 112.906   x 55.068 to 112.764
``vec_*``                             south   M5     66    x 112.906 to 134.001  x 113.052 to 133.836
``clk_fab``, ``clk_core``, ``rst_n``  south   M5     3     x 134.001 to 144.548  x 135.756, 139.260, 142.812
``pix_*``                             east    M6     130   y 10.000 to 168.000   y 10.576 to 167.376
``scan_*``                            west    M6     37    y 20.000 to 158.000   y 21.840 to 156.112
====================================  ======  =====  ====  ====================  ===========================

- A south pin is 0.024 um wide and 0.084 um deep on M5, an east or west pin
  0.032 um wide and 0.084 um deep on M6.
- The east and west pins are on M6, not A0's M4, because the chroma macros
  stand in columns against those edges and their obstructions cover M1 to M4
  (``floorplan.rst``, Derivative compact). Reach them on M6 or above.
- ``build/frc-compact/lef_compare.log`` of ``make VARIANT=compact
  lef-compare`` lists each pin's position and layer in A0 and in compact.

Supply feed
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south: 98 shapes of ``VDD`` and 101 of ``VSS`` (A0: 112 and 114). The static
IR sign-off of compact assumes that each rail is fed through 16 x 16 um pads
of M9 at a 50 um pitch, laid out for compact's die so that their rows and
columns cover it. The pads are not A0's. Each pad is centred on the
full-height strap of its net nearest to (9 + 50 i, 14.37 + 50 j) um for
``VDD`` and (34 + 50 i, 39.37 + 50 j) um for ``VSS``. The pad centres:

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Net
     - Pad row, y
     - Pad centres, x
   * - ``VDD``
     - 14.370 um
     - 9.585, 58.185, 109.485, 158.085, 209.385, 257.985 um
   * - ``VDD``
     - 64.370 um
     - 9.585, 58.185, 109.485, 158.085, 209.385, 257.985 um
   * - ``VDD``
     - 114.370 um
     - 9.585, 58.185, 109.485, 158.085, 209.385, 257.985 um
   * - ``VDD``
     - 164.370 um
     - 9.585, 58.185, 109.485, 158.085, 209.385, 257.985 um
   * - ``VSS``
     - 39.370 um
     - 35.235, 83.835, 135.135, 183.735, 235.035 um
   * - ``VSS``
     - 89.370 um
     - 35.235, 83.835, 135.135, 183.735, 235.035 um
   * - ``VSS``
     - 139.370 um
     - 35.235, 83.835, 135.135, 183.735, 235.035 um

That is 24 ``VDD`` pads and 15 ``VSS`` pads. The sign-off takes each pad as
five points on the pad's centre line, one on each strap of its net under
it, 2.7 um apart (``[power]`` in ``signoff/frc-compact.toml``: 120 ``VDD``
and 75 ``VSS`` points). A ``VDD`` pad at (9.585, 14.370) um is thus fed at
x 4.185, 6.885, 9.585, 12.285 and 14.985 um. Feed compact from the SoC's M9
at these points or closer. A0's feed points clipped to compact's die keep
only 15 ``VDD`` pads, none over the north part of the luma row.

``make VARIANT=compact ir`` at a placement with this grid reads 1.73% on
``VDD`` and 1.68% on ``VSS`` (est., at the specification's macro power;
``runs/compact-1-first-layout.rst``). The sign-off's figures are in
``runs/signoff-compact-1.rst``. The SoC's own drop adds to the block's.

What stays as b0
~~~~~~~~~~~~~~~~

- The function: revision A1's, with both package switches set (equal costs
  keep the last scored candidate, and the CLIP register records clipped
  vectors), and b0's three power switches (macro clock gates, unit clock
  gates, held data). The ports, words, registers and reset behaviour of
  ``interface.rst``. Compact is built from b0's RTL copy with b0's
  synthesis settings, and its synthesized netlist equals b0's.
- The power goals on the workload at TT: ``power_mw`` at most 130 mW and
  ``cell_power_mw`` at most 38 mW (b0: 105.5 mW and 25.5 mW). The macro
  models' share is given apart, as for b0, since the models charge every
  clock edge.
- The timing budgets: both clocks and the 10 ns scan clock, the port
  budgets and loads of Interface timing, the crossing bounds, the 10-cycle
  block-to-block loop and 80 cycles a block. The SDC files are the release
  ones.
- The port names and their order: the 424 signal ports with A0's names and
  directions, and on each edge A0's order. The sign-off holds the order to
  A0's routed DEF (``[frozen]`` ``pin_order`` of
  ``signoff/frc-compact.toml``).
- The modes, ``func`` and ``shift``, the 18 scan chains with the clocks and
  ports of Scan, the 19 SRAM macros and their clock gates, and the reads in
  flight of AXI port.
- The unit clock gates: the reset must last at least four cycles of the
  slower clock, as for A0.

What differs from A0 and b0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline, the keep-out's place, the signal pin positions and the east
  and west pin layer, the supply pins and the feed points (above).
- The scan chains' contents. Each chain keeps the flops behind each clock
  gate together (``clocking.rst``, Derivative compact): 15,970 flops,
  939 to 940 a chain on ``clk_core`` and 471 on ``clk_fab``
  (``compact-6``'s placement).
- The clock tree's insertion: 331.0 ps at SS on ``clk_core`` (317.9 to
  347.3 ps), against A0's 343.0 ps and b0's 370.1 ps; ``clk_fab`` 137.5 ps
  (``build/frc-compact/final/clock.rpt`` of ``compact-6``). The views carry
  the block's own insertion.
- The timing, power and IR figures of the layout, which are in
  ``runs/signoff-compact-1.rst``.

Abstract compare against A0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make VARIANT=compact lef-compare`` runs ``scripts/compare_lef.tcl -sides``
on A0's abstract and compact's. It fails on any signal pin whose name,
direction, use or side differs, on a side whose pins leave A0's order, and
on a keep-out of another size or place. It lists the rest as LEF
differences. On the layout of ``runs/compact-checks-1.rst`` it passed, with
424 of 424 signal pins matching (south 257, east 130, west 37, each side in
A0's order), and listed 5 items that differ:

==================  ======================================  ======================================
Item                A0                                      compact
==================  ======================================  ======================================
Outline             300.888 x 200.610 um, 60,361.1 um2      268.002 x 178.740 um, 47,902.7 um2
Keep-out opening    132.948 165.610 167.948 200.610 um      116.478 143.740 151.478 178.740 um
Signal pins         south on M5, east and west on M4        424 of 424 at other positions; east
                                                            and west on M6, south on M5
``VDD`` pin         112 M9 straps                           98 M9 straps, none the same
``VSS`` pin         114 M9 straps                           101 M9 straps, none the same
==================  ======================================  ======================================

Both are open on M1 to M7 and the implant layers at the keep-out. That
layout's final stage had the luma row flush with the north edge.
``compact-6``'s final DEF has the same pin sides, order and layers and the
same counts of M9 supply shapes (98 and 101). ``make signoff-compact``
runs the compare again on ``compact-6`` (``runs/signoff-compact-1.rst``). Two failing cases were run on
copies of compact's abstract: two south pins exchanged fail on the edge's
order, and a pixel and a scan pin exchanged fail on their edges (``make
VARIANT=compact lef-side-cases``).
