First layout of the speed grade fast at 765 ps (fast-1)
=======================================================

Layout ``fast-1`` is the first run of the speed grade ``fast`` from its
RTL: the release RTL with both package switches set (``TIE_KEEP_LAST``,
``CLIP_FLAG``), synthesized and laid out at a core period of 765 ps, with
scan, clock gates, OCV (5% on cells and wires, 10% on the macros) and the
specification's uncertainty (25 ps setup, 8 ps hold on ``clk_core``).
It ran at commit ``26272e4`` with
``make VARIANT=fast ... PNR_THREADS=8`` into ``build/frc-fast``.

1. Set-up
---------

- Constraints: ``constraints/frc_fast_func.sdc`` and
  ``frc_fast_shift.sdc`` set ``frc_grade`` to ``fast`` and read the
  release files, whose bounds follow from ``core_period`` in
  ``constraints/frc_period.sdc`` (765 ps).
- Floorplan: the release floorplan script, with the settings of
  ``flow/frc/fast/floorplan.tcl``. Die 300.888 x 200.610 um, core
  296.568 x 196.290 um, keep-out 132.948 165.610 167.948 200.610 um and the
  19 macro places are computed from the same numbers as A0's. The 424
  signal pins are copied from A0's routed DEF (``pins_from_def``); the two
  supply pins are the grid's.
- Respin settings: ``fast`` has no metal-only step. The compare stage keeps
  no extra margin (``compare_margin_ps`` 0) and no respin net is kept
  (``respin_nets`` 0). Spares follow A0's rules unchanged.
- Macro clock advance: 40 ps, as A0's (``flow/frc/cts.tcl``).

2. Synthesis and placement
--------------------------

=====================================  ==============  ==============
Figure                                 A0 (release)    ``fast-1``
=====================================  ==============  ==============
Synthesis target                       841.75 ps       765 ps
Synthesized cells                      81,443          83,165
Synthesis estimate (FLOW-040)          +8 ps           +1 ps
SLVT share, synthesized netlist        9.6%            12.4%
SLVT share, placed netlist             --              6.0% of 90,356
Starting utilization of the core       52.0%           52.2%
Spare clusters, worst distance         33, 34.8 um     33, 34.8 um
Spare area                             0.72%           0.72%
=====================================  ==============  ==============

The A0 column comes from A0 rebuilt on this machine: ``build/frc`` (from
synthesis at ``62e38de``) and ``build/frc-check`` (from synthesis at
``26272e4``, with the constraints that read ``frc_period.sdc``). The final
netlist and DEF of both have release 1.0's digests. SLVT shares are
``scripts/slvt_share.tcl``'s.

3. Path classes
---------------

``make VARIANT=fast path-classes CLASS_STAGE=...``
(``flow/frc/path_classes.tcl``) puts each of the worst 200 setup paths into
``clk_core`` (functional mode, SS) into the first class whose rule it
meets: macro read, macro address, ``free_ready``, located band request,
cost and candidate loop (``u_rep`` outside the lanes), SAD lanes,
interpolator, other by unit.

===============  ======================  ======================  ======================
Class            Placed (estimated)      Clock tree (estimated)  Final (extracted)
===============  ======================  ======================  ======================
interpolator     103, worst +13.7 ps     68, worst +22.9 ps      84, worst +26.0 ps
sad_lanes        80, worst +15.4 ps      81, worst +24.0 ps      75, worst +26.2 ps
loop_cost        11, worst +22.9 ps      32, worst +24.5 ps      27, worst +26.5 ps
free_ready       1, +17.1 ps             1, +32.9 ps             1, +32.7 ps
loop_request     1, +26.3 ps             12, worst +34.6 ps      7, worst +39.7 ps
macro_address    2, worst +23.7 ps       --                      --
other            2, worst +23.0 ps       6, worst +30.7 ps       6, worst +30.2 ps
===============  ======================  ======================  ======================

Each cell gives the paths of the class among the worst 200 and the worst
slack. The worst 200 span +13.7 to +26.3 ps after placement, since the
placement stage repairs setup to a margin of 0.

On the final layout, the worst 3,000 paths (``PATH_COUNT=3000``) hold the
macro address pins at +61.2 ps (43 paths); no macro read path is among
them, so every read path has more than +121.9 ps.

Decision for each class: no class has a negative path at placement, after
the tree or on the extracted wires, so none takes a fix of its own in this
run. The synthesis at 765 ps maps the SAD lanes, the cost add and the
interpolator for the shorter period (83,165 cells, 2.1% more than A0's), and
the repairs hold the rest with SLVT cells at 6.0% of the placed cells,
under the 32% limit. The luma address pins, estimated at -16 ps with A0's
netlist at 765 ps, read +61.2 ps. The macro clock advance stays at 40 ps:
both sides of the macros show slack, but no path needs the time.

4. Static IR estimate at the first placement
--------------------------------------------

``make VARIANT=fast ir`` (``flow/frc/ir.tcl``, the specification's macro
power, 0.1 activity on the cells, the feed points of the sign-off
configuration), against A0 on ``build/frc-check`` with the same script:

==========================  ============  ============
Figure                      A0            ``fast-1``
==========================  ============  ============
Power, flow estimate        103 mW        112 mW
VDD worst drop              1.43%         1.43%
VSS worst drop              2.06%         2.06%
VSS worst cell              6.55 mV       6.56 mV
==========================  ============  ============

The worst points of both rails are band macros (``u_band_c0`` on VDD,
``u_band_c3`` on VSS), whose power the specification fixes. The flow's
estimate puts the cells' rise (+9%) into points under 1.1% of VDD. The
sign-off's ir check, which adds the macros' Liberty power and the
workload's activity, is the figure that binds; it is judged on the routed
layout (section 6).

5. Clock tree, routing and ECO
------------------------------

======================================  ====================  ==============
Figure (flow, SS setup, FF hold)        A0 (``build/frc``)    ``fast-1``
======================================  ====================  ==============
Setup after the tree                    +24.9 ps              +22.9 ps
Hold buffers of the tree stage          2,190                 2,724
Setup at global route                   +16.5 ps              +18.8 ps
Setup, routed, extracted                +18.1 ps              +26.2 ps
Setup after the ECO stage               +18.1 ps              +26.1 ps
Hold after the ECO stage (FF)           +11.3 ps              +11.6 ps
Router markers after routing            0                     0
Utilization after the ECO stage         58.4%                 59.0%
======================================  ====================  ==============

Global routing left 13 gcell edges over the adjusted capacity, each with
free tracks, and detailed routing ended with 0 markers. Clock report
(``build/frc-fast/final/clock.rpt``): ``clk_core`` insertion 317.8 ps at SS,
skew 20.3 ps, band macros 38.8 ps before the register mean.

The whole flow, synthesis to GDS, took under 25 minutes at 8 threads.

6. Sign-off checks on fast-1 (so_fast_t1)
-----------------------------------------

``signoff run signoff/frc-fast.toml --only timing,power,ir,frozen,goals
--out build/fast-so/t1 -j 6`` on the final layout, as printed::

  PASS  frozen       3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  ERROR goals        0 of 3 items passed
  figures: power_mw=189.52 period_ns=0.765 setup_slack_ns=0.030636 hold_slack_ns=0.008146 ...

``goals`` had no figure to judge, since ``--only`` left out the checks
that measure them (bench, placement); the whole run judges it.

================================  ==================  ==================
Figure (sign-off)                 A0, ``signoff-4``   ``so_fast_t1``
================================  ==================  ==================
Setup, SS, func                   +23.0 ps            +30.6 ps
Hold, FF, func                    --                  +9.7 ps
Hold, worst (FF, shift)           +8.9 ps             +8.1 ps
Power on the workload, TT         174.6 mW            189.5 mW
Clock tree power                  --                  32.9 mW
Static drop, VDD                  2.12%               2.31%
Static drop, VSS                  2.39%               2.47% (17.27 mV)
================================  ==================  ==================

SG-1: the drop on VSS rose 0.08 points with 8.5% more power, and stays
under the 2.5% limit by 0.24 mV. Its worst point is the clock buffer
``clkbuf_7_141__f_clk_core`` in the top row at 252.7 198.2 um, between the
luma row and the east chroma pair on the north edge, 48 um above the last
VSS feed row (y = 150 um), as A0's worst VSS point was a clock buffer. The
worst VDD point is the vector-row macro ``u_rep.u_vrow1`` (191.2 50.1 um).
No current was moved for this run: the margin is listed, not widened. The
plan's next source, if a change needs the margin, is that buffer and its
neighbours on the north edge (clock buffers away from the points farthest
from the feeds).

7. Open after this run
----------------------

- The whole sign-off of ``fast`` (``signoff-fast-1``).
- The VSS margin of 0.24 mV (0.03 points) leaves no room for a change
  that adds current near the north edge.
