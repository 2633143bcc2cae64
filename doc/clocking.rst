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
