Brackley-FRC scan and spare cells
=================================

Every flip-flop of ``frc`` is a scan flip-flop on one of 18 chains, and spare
gates and flip-flops stand in clusters over the whole standard-cell area for
the metal-only respin. Three layout steps build them, and two scripts of the
project check the result.

Scan insertion
--------------

Synthesis maps every register to a DFFHQN cell of the kit. After the
floorplan, ``flow/frc/scan_swap.tcl`` replaces each one by the SDFH cell of
the same drive and threshold (DFFHQNx1 by SDFHx1, and so on) under the same
instance name. Both cells drive only QN, so the functional path keeps its
polarity. SE goes to ``scan_en``, and SI stays open until the chains are
stitched. The test enable (SE) of every integrated clock gate moves from its
tie cell to ``scan_en``, and tie cells left without a load are removed.
``scan_en`` gets its buffer tree in the repair after placement.

The swap makes new instances, so constraints that name a flip-flop's pins
apply again only when the constraints are read in the next stage.

Chains
------

``flow/frc/scan_stitch.tcl`` stitches the chains after the first global
placement, once the spare clusters stand.

======  ============  ===================  ====================
Chains  Clock         Scan input           Scan output
======  ============  ===================  ====================
0..15   ``clk_core``  ``scan_in[0..15]``   ``scan_out[0..15]``
16, 17  ``clk_fab``   ``scan_in[16, 17]``  ``scan_out[16, 17]``
======  ============  ===================  ====================

A flip-flop belongs to the domain of the clock port that its clock pin traces
back to, through clock gates and buffers. No chain crosses a domain, so no
lock-up latch is needed.

The flip-flops of a domain are sorted by height and cut into one band per
chain with equal counts. Each band is walked east in its lower quarter, west
in the next, east and west again, so a chain starts and ends near the scan
pins on the west edge. The first stage of a synchronizer (``stage1`` of
``frc_sync``) is always followed directly by its second stage, so its output
feeds only that stage and no chain ends on it. The script replaces the tie
cells that the RTL puts on ``scan_out`` by the last flip-flop of each chain.

Each SDFH inverts from SI to QN. A chain of L flip-flops therefore returns
the scan input inverted when L is odd, unless the repair adds inverters.

Measured on run ``place-9`` (80,848 cells and 15,939 registers after
synthesis), with global placement at a density of 0.60 and the 60 spare
flip-flops included:

=============  =======  ===================
Domain         Chains   Flip-flops a chain
=============  =======  ===================
``clk_core``   16       941 to 942
``clk_fab``    2        471
=============  =======  ===================

The 46 synchronizer first stages all stand inside their chains. Shift runs at
10 ns on both clocks, so the longest chain shifts in about 9.4 us. Chain 15
has an even length and does not invert, and the other 17 invert.

The flow runs the three steps in this order: ``scan_swap.tcl`` as the last
step of ``flow/frc/floorplan.tcl``; then, in ``flow/frc/place.tcl``, global
placement, ``spares.tcl``, ``scan_stitch.tcl`` and the repair of drivers,
which gives ``scan_en`` its buffer tree, then the repair of setup and
legalization. Each script is part of its stage's inputs, so a change to it
runs the stage again.

In functional mode ``scan_in`` is held and ``scan_out`` is not sampled. The
functional constraints bound both to one ``clk_core`` period
(``set_max_delay`` with no hold check), so that no endpoint is left
unconstrained. Shift mode times them 2 ns from the scan clock.

Spare cells
-----------

``flow/frc/spares.tcl`` places spare clusters after the first global
placement. Each cluster holds these cells of the RVT library:

=========  ===================  ======
Function   Cell                 Count
=========  ===================  ======
NAND2      NAND2x1              1
NOR2       NOR2x1               1
XOR2       XOR2x1               1
XNOR2      XNOR2x1              1
AOI21      AOI21x1              1
OAI21      OAI21x1              1
MUX2       AO22x1               1
INV        INVx1                2
BUF        BUFx2                2
Flip-flop  SDFHx1               2
Tie        TIELOx1              12
=========  ===================  ======

The kit has no two-input multiplexer, so an AO22 with one of the cluster's
inverters on its select serves as one. Each gate has a tie cell of its own
on all its inputs, and the two flip-flops share one on D, so no tie net has
more than four pins. Gates, tie cells and tie nets are marked dont_touch. The flip-flops are not, because the clock tree builder stops on a
dont_touch sink. They hang on the ungated clock port net before the tree is
built, so the tree builder hangs them on its leaf nets, and they join the scan
chains like any other flip-flop. A trial clock tree on the placement below put
all 60 spare flip-flops on leaf nets. A cluster takes ``clk_fab`` when most flip-flops
within 20 um of it do, else ``clk_core``.

Clusters stand on a grid of equal tiles over the rows, each tile's
half-diagonal at most 36 um, moved to the nearest row. One more cluster
stands at the centre of the compare registers of ``frc_cmp``
(``u_rep.u_cmp.best_*``), and one at the ``clk_fab`` flip-flop nearest the
centre of its domain. Where the macros and the keep-out leave a row point over
36 um from every cluster, a cluster is added there. The margin of 4 um under
the 40 um target covers the moves of legalization.

Measured on run ``place-9``, after legalization:

===============================  ============  ============
Figure                           Measured      Target
===============================  ============  ============
Clusters                         30            none
Clusters on ``clk_fab``          1             at least 1
Spare area                       71.3 um2      none
Share of the cell area           0.51%         under 3%
Worst distance to a cluster      35.8 um       40 um
Compare registers to a cluster   1.3 um        20 um
===============================  ============  ============

Distances are straight lines between a point of a row and the centre of a
cluster's cells.

Layout check
------------

``scripts/check_layout.tcl`` holds a placed or routed DEF to the floorplan,
scan and spare targets. It reads the cell and macro sizes from the kit's LEF
files under ``$PLATFORM_DIR`` and prints one line for each check. It exits
with 1 when a check fails or cannot run, and with 0 otherwise.

::

  make check

runs it on the placed design as
``tclsh scripts/check_layout.tcl -netlist build/frc/synth/frc.v build/frc/place/frc.def``,
followed by the floorplan check (``scripts/check_floorplan.tcl``), which
covers the outline ratio, the keep-out's routing blockages, the luma row's
frame groups and pair orientation, signal pin layers and the supply layers.

==============  ===============================================================
Check           Passes when
==============  ===============================================================
utilization     synthesized cells and macros fill 52% of the core (within 0.5%)
keep-out        no cell, pin or signal wire lies in the 35 x 35 um square
                centred on the north edge
pin-sides       ``m_axi_*``, ``vec_*``, clocks and ``rst_n`` are south,
                ``pix_*`` east, ``scan_*`` west
macros          19 macros, each N or FN and inside the core
layers          no signal or clock wire or via lands above M7
scan-chains     18 chains from ``scan_in[k]`` to ``scan_out[k]``, each in its
                domain, every scan flip-flop in one, lengths within a domain
                differ by 2 at most, none ends on a synchronizer's first stage
spare-coverage  every sampled row point lies within 40 um of a cluster
spare-compare   a cluster lies within 20 um of the compare registers
spare-share     spare cells take under 3% of the cell area
slvt            at most 32% of the cells are SLVT
==============  ===============================================================

Without ``-netlist`` the utilization check cannot run, and so it fails. Rows
are sampled every 2.16 um in height and 2 um along the row.

``tests/cases/layout/run.tcl`` writes a small layout that meets every target
and one copy of it broken for each check, runs the check on each, and
expects exactly the broken check to fail. It also expects a missing file to
fail. It ends with a line of passed and failed cases and exits with 1 on a
wrong verdict.

::

  make layout-cases

It takes about 3 minutes, and passed 15 of 15 cases on run ``place-9``.

Scan flush simulation
---------------------

``tools/sim/scan_flush.sh`` simulates a stitched netlist with the testbench
``tests/scan/scan_flush_tb.sv``. It takes the chains' lengths and inversions
from the layout check's trace of the matching DEF. With ``scan_en`` at 1 and
both clocks at 10 ns, the testbench drives a random bit into every chain each
cycle, 2 ns after the edge, and samples every scan output 2 ns before the
next edge. Each chain passes when every bit comes out exactly its length
later, inverted as expected. A chain that fails is reported with the delay
and inversion that its output shows, if any fits.

::

  make scan-flush

runs both of these on the placed design:

::

  tools/sim/scan_flush.sh build/frc/place/frc.v build/frc/place/frc.def
  tools/sim/scan_flush.sh build/frc/place/frc.v build/frc/place/frc.def --break

The second run ties the first scan input of the netlist low. It must fail,
with 17 chains passing and 1 failing, or the target fails. On run
``place-9`` the first run passed all 18 chains and the second failed
chain 1, in about 1.5 minutes for both.
The cells come from the kit's Verilog models, copied at run time for each
threshold with a 10 ps clock-to-output. Without that delay a flip-flop on a
later clock branch could take its neighbour's new value at the same edge.
