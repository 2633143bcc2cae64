Brackley-FRC clock trees
========================

The block has two clock trees, one for ``clk_core`` and one for ``clk_fab``.
Both are built from the clock ports on the south edge, after placement, by
``flow/frc/cts.tcl``. The twelve band macros are clocked early against the
registers of ``clk_core``, so that their inputs need fewer hold buffers and
their read paths gain time. This page describes the trees as built and gives
the measured skew and insertion delay. The figures come from run
``route-4`` (``runs/route-4-scan.rst``), the first with scan flip-flops and
spare cells.

Structure
---------

Each tree is built from low-threshold (LVT) buffers, BUFx4 to BUFx16f, with
a BUFx16f at the root. The tree builder is asked for at most 25 ps of skew
and a slew of 60 ps at the register clock pins. A macro clock pin loads
25 fF, four times a register's, so each macro clock pin whose estimated slew
exceeds 45 ps after the tree gets a BUFx24 as its driver. The clock nets are
routed on M4 to M7. The netlist holds 1,872 clock gates.

==========================  ============  ===========  ============
Figure                      ``clk_core``  ``clk_fab``  Source
==========================  ============  ===========  ============
Registers                   15,057        942          clock report
Macro clock pins            19            3            netlist
Tree buffers                2,087         96           tree builder
Buffer levels to a leaf     8 to 12       5 to 6       tree builder
Tree wire                   39,424 um     1,760 um     tree builder
==========================  ============  ===========  ============

The two-clock FIFO macros have a write clock pin on ``clk_fab`` and a read
clock pin on ``clk_core``, so ``clk_core`` reaches 19 macro clock pins and
``clk_fab`` reaches 3.

Clock gates are the kit's ICG cells. Their test enable is ``scan_en``, so a
gated branch runs in scan shift. The tree builder balances the gated branches
against the free ones. It reaches the earliest clock gate of ``clk_core``
104 ps before the last register, because a gate's own delay and the branch
behind it come after its clock pin.

Early clock of the band macros
------------------------------

A band macro (fakeram_256x128) has a hold time of 50 ps on its 138 inputs
and gives its read data 218 ps after the clock, 10% more with the macro
derate. Its clock is therefore taken early against the mean register
arrival. ``cts.tcl`` sets a latency of -40 ps on the twelve band macro clock
pins, and the tree builder builds that latency as skew and then removes it
from the constraints. The other seven macro clock pins (vector rows and
FIFO read sides) are balanced with the registers.

The amount was set by measurement on the first trees
(``runs/route-2-skew.rst``). The table compares two trees on the same
placement, one with no advance and one with 40 ps asked, on the placement's
wire estimate. The advance is measured right after the tree, the buffer
counts and slack after setup and hold repair at both corners.

=========================================  ==========  ===========
Figure                                     No advance  40 ps asked
=========================================  ==========  ===========
Band macros before the register mean (SS)  -6.2 ps     32.1 ps
Hold buffers, whole design                 1,880       1,764
Hold buffers that drive band macro inputs  191         73
Worst setup slack, ``clk_core``            +7.6 ps     +5.8 ps
=========================================  ==========  ===========

The setup slack row is an estimate that rests on the macros' typical-only
view (TT, 0.7 V, 25 C) with a 10% derate (``spec.rst``, Clocks and resets).

After routing, the band macros are clocked 40.5 ps before the register mean
at the slow corner, 27.8 ps at the typical corner and 20.9 ps at the fast
corner. The spread over the twelve macros is 29.1 to 47.5 ps at the slow
corner. Note that the advance shrinks with the tree's delay, so the fast
corner, where hold is hardest, gets about half of it.

Measured skew and insertion delay
---------------------------------

``scripts/clock_report.tcl`` measures a saved stage at one corner, from
extracted wires where the stage is routed. It takes each register's arrival
midway between the early and the late one, with the derates of the
constraints, and reports the mean (insertion delay), the spread (skew), the
band macros against the mean, the registers on port paths against the mean,
and the worst clock-pin slew. Run it through make::

  make build/frc/final/clock.rpt

===========  ======  ==========  =======  ==============  ==========
Clock        Corner  Insertion   Skew     Port registers  Worst pin
                                          from the mean   slew
===========  ======  ==========  =======  ==============  ==========
clk_core     SS      335.8 ps    20.3 ps  2.7 ps          55.4 ps
clk_core     TT      249.8 ps    13.9 ps  1.7 ps          51.6 ps
clk_core     FF      202.0 ps    12.4 ps  2.2 ps          49.6 ps
clk_fab      SS      156.0 ps    6.8 ps   3.3 ps          23.0 ps
clk_fab      TT      115.3 ps    5.3 ps   2.8 ps          15.6 ps
clk_fab      FF      93.3 ps     5.2 ps   2.4 ps          11.8 ps
===========  ======  ==========  =======  ==============  ==========

The limits are 30 ps between a port register and the mean arrival, and a
clock-pin slew of 60 ps at the typical corner. The worst clock-pin slew is at
the clock pin of ``u_band_l2``. That pin faces a channel whose rows are
0.9 um wide, too narrow for a clock buffer, so its driver stands about 60 um
away at the corner of the keep-out. The
placement estimate gave that pin 106 ps; the routed wire gives 51.6 ps at
the typical corner.

Port budgets after the tree
---------------------------

The port delays count from the mean clock arrival. Before the tree the
constraints time the ports against an ideal clock. After the tree each
stage sets ``::clock_tree_built`` and reads both modes' constraints again,
which then give each port delay a reference pin at the mean arrival, so the
repairs and reports that follow see the budgets as sign-off does.

Scan enable
-----------

``scan_en`` drives the test enable of every clock gate, and of every scan
flip-flop once scan is inserted. It is held at a constant in functional mode,
which keeps it out of the normal repair of drivers, so ``cts.tcl`` repairs
drivers with the ports under case analysis included, which keeps a buffer
tree on ``scan_en``. In run ``route-4`` it drives the test enables of 15,999
scan flip-flops and 1,872 clock gates through a port buffer and the tree
that placement built, with no slew or capacitance violation.

Speed grade fast
----------------

The speed grade ``fast`` runs ``clk_core`` at 765 ps in mode ``func``
(``spec.rst``, Speed grade fast). Its trees are built by the same
``flow/frc/cts.tcl``, with the same skew and slew targets and the same
40 ps advance of the band macros. The advance stays unless a timing report
shows slack on both sides of the macros, because a larger advance is taken
from the address-to-macro step of the block-to-block loop. The figures above
are the release part's. ``make fast`` writes those of fast to
``build/frc-fast/final/clock.rpt``.

The crossings between the two trees keep their rules at 765 ps. Every bound
that the core period sets follows from ``core_period`` in
``constraints/frc_period.sdc``, so in fast the gray pointers both ways and
the request FIFO entries are bounded to 765 ps in both modes, and the single
bits and ``rst_n`` into ``clk_core`` and the scan ports to 765 ps in mode
``func``. The single bits and ``rst_n`` into ``clk_fab`` keep 1000 ps in
mode ``func``, and every bound of one scan-clock period in mode ``shift``
keeps 10 ns, as in the release part. ``spec.rst`` lists every bound of both parts under
Crossing bounds.

Revision B0
-----------

Revision ``b0`` runs the release clocks (``spec.rst``, Revision B0). Its
trees are built by the same ``flow/frc/cts.tcl``, with the settings of
``flow/frc/b0/cts.tcl`` and more clock gates:

- 27 gates of the RTL (``frc_clock_gate``): one on each of the 22 macro
  clock pins, and one near the root of each SAD lane, the compensator, its
  lanes and the band's fill packer.
- 354 gates of synthesis, each for up to 64 registers
  (``flow/frc/b0/synth.tcl``), against A0's 1,869 for at most 6. The tree
  builder builds a tree behind each gate and balances the gated branches
  against the rest.
- Tree limits: 40 ps of skew and 80 ps of sink slew, LVT buffers. On b0-1's
  placement, A0's limits (25 ps, 60 ps) gave 3,885 buffers on ``clk_core``
  and 15.28 mW of clock power; 40 ps and 80 ps gave 1,882 buffers, 8.65 mW,
  a register skew of 23.0 ps at SS and 3,579 fewer hold buffers. RVT
  buffers lengthened the insertion from 342 to 550 ps and were not taken
  (``runs/b0-1-first-layout.rst``).
- Macro clock drivers: the step that drives a slow macro clock pin from a
  BUFx24 follows the pin's driver back through its gate. Each gate drives
  its pin through a BUFx24 that stands where A0's driver of that pin
  stands, with the gate beside it.
- The band macros keep the 40 ps advance, set on their clock pins and built
  as skew through the gates: 40.7 ps (34.3 to 47.8) before the register
  mean at SS on b0-2's final layout (A0: 38.6 ps, 26.5 to 55.1).

Figures of ``b0-2`` at SS from its final clock report
(``build/frc-b0/final/clock.rpt``): ``clk_core`` 15,057 sinks, 8 to 13
levels, insertion 370.1 ps (356.2 to 379.2), register skew 23.0 ps, port
registers within 2.4 ps of the mean, worst clock-pin slew 61.7 ps at a band
macro; ``clk_fab`` as in A0.

Derivative compact
------------------

The derivative ``compact`` runs the release clocks with b0's function and
clock gates, in a die of its own (``spec.rst``, Derivative compact). Its
trees are built by the same ``flow/frc/cts.tcl``, with the settings of
``flow/frc/compact/cts.tcl``, which reads b0's and changes three things: the
place of the macro clock drivers, the moment the macro clock gates are
placed, and the band advance asked. The scan chains of
``flow/frc/compact/place.tcl`` change the count of hold buffers. The layouts
``compact-1`` to ``compact-6`` are recorded in
``runs/compact-1-first-layout.rst``. The figures below are those of
``compact-6`` (commit 56ec0a1) unless a row names another layout.

b0's tree settings
~~~~~~~~~~~~~~~~~~

Compact keeps b0's tree: 40 ps of skew and 80 ps of sink slew asked, LVT
buffers BUFx4 to BUFx16f with a BUFx16f at the root, no extra options. The
hold study of b0 (``runs/hold-1-cause.rst``) tried the tree builder's gate
copies, A0's 25 ps skew and copies of the unit gates on b0's placement.
None removed the cause of b0's hold buffers (Hold buffers, below). The best
trial, gate copies at 25 ps (``clone25``), cut 596 of 7,117 hold buffers for
about 6.6 mW of clock power (est.), and the equivalence check gave its
netlist no verdict in 1,800 s, so it was not taken.

Macro clock drivers
~~~~~~~~~~~~~~~~~~~

Compact reads no driver place from A0's layout (review C-3). b0 puts each
macro gate's BUFx24 where A0's driver stands, read from A0's routed DEF
(``macro_driver_def``). In compact every band macro stands elsewhere, and
A0's c2 and c3 clock pins lie beyond compact's east edge.
``flow/frc/compact/cts.tcl`` removes that setting, so ``flow/frc/cts.tcl``
puts each BUFx24 at its own macro's clock pin, with the gate beside it.

Before the tree, ``hook_before_tree`` removes the blockages over the luma
driver rows (``floorplan.rst``, Derivative compact, Luma row) and moves each
macro clock gate to its macro's clock pin. The tree builder then reaches the
gate where it stands and builds the macros' early clock to it. A gate moved
after the tree lengthens the tree's wire to it. In ``compact-2``, whose
gates and drivers were moved to the luma pins after the tree, the band
macros' advance fell from 40.6 ps (``compact-1``) to 26.5 ps (7.0 to
33.0 ps). With the gates moved before the tree, ``compact-3`` had 36.0 ps
(28.0 to 40.3 ps).

Every macro clock pin of ``compact-6`` (the tree stage's log):

==================================  ======  ====================  ====================
Clock pin                           BUFx24  BUFx24 from the pin   Gate from the BUFx24
==================================  ======  ====================  ====================
``u_band.u_band_c0.u_macro/clk``    sized   2.2 um                2.9 um
``u_band.u_band_c1.u_macro/clk``    sized   2.2 um                0.3 um
``u_band.u_band_c2.u_macro/clk``    sized   3.4 um                3.4 um
``u_band.u_band_c3.u_macro/clk``    sized   3.8 um                0.7 um
``u_band.u_band_l0`` to ``l5``      sized   1.0 um each           1.0 um each
``u_band.u_band_l6.u_macro/clk``    sized   1.2 um                1.0 um
``u_band.u_band_l7.u_macro/clk``    sized   1.0 um                1.0 um
``u_cdc.u_fifo_r0`` rclk, wclk      sized   3.8, 3.8 um           1.2, 0.8 um
``u_cdc.u_fifo_r1`` rclk, wclk      sized   4.7, 4.5 um           2.8, 2.3 um
``u_cdc.u_fifo_v`` rclk, wclk       sized   3.8, 3.8 um           0.7, 0.5 um
``u_mc.u_vrow2.u_macro/clk``        sized   2.4 um                1.0 um
``u_rep.u_vrow1.u_macro/clk``       sized   2.4 um                1.2 um
``u_vfe.u_vrow0.u_macro/clk``       sized   2.4 um                4.2 um
``u_vfe.u_vrow3.u_macro/clk``       sized   2.4 um                1.0 um
==================================  ======  ====================  ====================

The luma drivers stood 18.9 to 41.5 um from their pins in ``compact-1``,
whose luma row was flush with the core's north edge, and 1.0 to 1.5 um from
``compact-3`` on. b0's drivers stand 0.0 to 1.1 um from A0's driver places.

Band advance
~~~~~~~~~~~~

The tree builds the advance asked on the band macros' clock pins as skew
within its 40 ps limit. With the gates at the pins, 40 ps asked gave 36.0,
35.0 and 27.9 ps on ``compact-3`` to ``compact-5`` (final layouts, SS), under
b0's 40.7 ps. Compact therefore asks for 50 ps (``band_advance_ps`` in
``flow/frc/compact/cts.tcl``; the release part keeps 40 ps).

====================================  ======================  ======================
Band macros before the register mean  ``compact-6``           b0-2
====================================  ======================  ======================
SS, final layout                      43.6 ps (36.4 to 47.4)  40.7 ps (34.3 to 47.8)
TT, final layout                      32.0 ps (27.3 to 36.2)
FF, final layout                      25.9 ps (20.4 to 30.3)
====================================  ======================  ======================

After ``compact-6``'s tree, on the placement's wires at SS, each band macro
keeps its advance, chroma included: c0 43.1, c1 39.4, c2 43.7, c3 43.1, l0
42.6, l1 43.3, l2 40.9, l3 38.8, l4 43.5, l5 43.8, l6 40.9 and l7 40.8 ps.
The final figures come from ``build/frc-compact/final/clock.rpt`` of
``compact-6`` (extracted wires), b0's from ``b0-2``.

Figures of ``compact-6`` at SS from the same report: ``clk_core`` 15,047
sinks, 8 to 11 levels, 1,298 tree buffers, 375 clock gates, insertion
331.0 ps (317.9 to 347.3), register skew 29.4 ps, port registers within
10.4 ps of the mean, the seven other macro clock pins 2.4 to 10.0 ps from
the mean, worst clock-pin slew 40.0 ps; ``clk_fab`` 945 sinks, 4 levels,
insertion 137.5 ps, skew 3.8 ps.

Hold buffers
~~~~~~~~~~~~

b0's final netlist has 7,117 hold buffers, A0's 4,742. The hold study
(``runs/hold-1-cause.rst``) followed each hold buffer to the endpoint it
holds and walked both clock branches of that endpoint's worst path:

- 2,116 of b0's 2,375 extra buffers hold endpoints whose launch and capture
  branches differ by a unit gate of the RTL; 1,648 of them are at scan
  inputs.
- A scan link joins two neighbouring flops with no logic between them. The
  chains are stitched by place, so they run through every unit. A link from
  a flop behind a unit gate to one outside it has 138.5 ps of launch branch
  below the point where the branches part, at the fast corner, against
  64.3 ps behind different gates of synthesis and 48.0 ps in A0. The 5%
  derates act on that part, and the reconvergence credit covers only the
  shared part.
- The unit gates stand near the root (the compensator's behind the tree's
  third buffer), each with a subtree of 4 to 10 levels over its unit.

Compact answers the cause in its scan chains, not in the tree. The chains
keep the flops behind every clock gate together (``scan_gate_groups`` in
``flow/frc/compact/place.tcl``, read by ``flow/frc/scan_stitch.tcl``; none
for the release part). The flops behind one gate, the innermost on their
clock path, form one stretch of the chains, and the stretches follow one
another by their mean place, south to north. A scan link then rarely joins
two flops whose branches part above a gate. ``compact-6``'s placement keeps
352 gates' flops together on ``clk_core`` (1,699 flops behind none) and 3
on ``clk_fab`` (727 behind none).

====================================  =========  =========  =========  =========
Figure                                compact-3  compact-4  compact-5  compact-6
====================================  =========  =========  =========  =========
Flops kept together in the chains     none       behind     behind     behind
                                                 each unit  every      every
                                                 gate       gate       gate
Band advance asked                    40 ps      40 ps      40 ps      50 ps
Hold buffers after the tree           3,435      2,726      1,193      1,102
Hold buffers in the final netlist     7,052      5,026      2,782      2,196
Setup on the extracted route (flow)   +24.7 ps   +30.1 ps   +5.8 ps    +14.0 ps
Hold at FF on the route (flow)        +7.8 ps    +8.4 ps    +6.9 ps    +6.4 ps
====================================  =========  =========  =========  =========

- The setup and hold rows are estimates that rest on the macros'
  typical-only view (TT, 0.7 V, 25 C) with a 10% derate (``spec.rst``,
  Clocks and resets).
- The counts are ``scripts/hold_count.py`` on each final netlist. A0 has
  4,742 and b0 7,117. ``compact-6`` has 2,196, under A0's, and 19 of them
  drive a band macro input (A0 50, b0 1).
- On ``compact-4``, ``make VARIANT=compact hold-paths`` found 416 buffers
  at unit gate crossings, all at data paths and none at a scan link, and
  3,227 at scan links between flops behind different gates of synthesis.
  Keeping every gate's flops together (``compact-5``) cut the final count
  from 5,026 to 2,782.
- The worst setup class of ``compact-5``'s final layout is the loop cost
  (+5.8 ps); on ``compact-6``'s it is the interpolator (+14.0 ps, loop cost
  +20.3 ps; ``runs/signoff-compact-1.rst``), and the sign-off reads +20.1 ps
  (every figure est., TT-only macro view).

The chains cost wire at their ends. A chain starts and ends where its first
and last gate's flops stand, not beside the scan pins, so its scan input and
output wires are longer. Repair buffers them at placement: in ``compact-6``'s
placed netlist (``build/frc-compact/place/frc.v``), 6 of the 18 scan inputs
reach their first flop through an inverter pair (``scan_in[8]`` through a
CKINVDCx16 and an INVx3). The layout
check follows a chain through such a pair (``scripts/check_layout.tcl``),
and 18 chains of 15,970 flops pass (``runs/compact-1-first-layout.rst``).
The sign-off's scan and hold figures are in ``runs/signoff-compact-1.rst``.
