Routing: first routed design
============================

Run ``route-3`` took the design through every layout stage: synthesis as of
17:41, the floorplan with the macro fix of ``route-1-access.rst``, the power
grid and placement of the flow, then ``cts.tcl``, ``route.tcl``, ``eco.tcl``
and ``final.tcl``. Its placed design has no scan flip-flops and no spare
cells yet. Each stage was repaired and timed in both modes, at the slow and
the fast corner, with the specification's derates and uncertainty.

Figures by stage
----------------

Setup and hold slack are the worst over the four scenes (SS and FF, modes
func and shift); the shift mode is timed with ``scan_en`` free so that its
hold repair sees the scan paths. Wires are the placement's estimate up to
the tree, the global routes at global route, and extracted after detailed
routing.

=============  ============  ===========  =====  ========  =========  =======  ===========
Stage          clk_core WNS  clk_fab WNS  TNS    Hold, FF  Overflow   Markers  Cells
=============  ============  ===========  =====  ========  =========  =======  ===========
Tree           +5.8 ps       +231.7 ps    0      +10.1 ps  --         --       90,228
Global route   +10.8 ps      +229.8 ps    0      --        0          --       90,228
GR repaired    +15.1 ps      +229.8 ps    0      --        0          --       91,692
Detailed       +15.2 ps      +232.2 ps    0      +10.4 ps  --         194      91,692
ECO            +15.2 ps      +232.2 ps    0      +10.4 ps  --         194      91,692
=============  ============  ===========  =====  ========  =========  =======  ===========

Global routing left 368 gcell edges over the capacity that it keeps free for
detailed routing (a quarter of each layer), by 407 tracks, and none over the
full capacity. The congestion lies at the south mouths of the luma macros'
pin channels and at the corners of the keep-out. Detailed routing took 49 s
on 8 threads. The ECO stage found nothing to repair.

Cells exclude taps and fillers. The cell area is 14,212.5 um2, and with the
macros' 17,907.1 um2 the core of 58,198 um2 is 55.2% used. Hold repair added
1,764 buffers after the tree and 1,556 at global route, 3,320 in all; the
second batch went to endpoints that the global routes brought under the 8 ps
hold margin. SLVT cells are 7.7% of the cells.

Router markers
--------------

The 194 markers come from the floorplan and the power grid, not from signal
routing::

  192  Short, net:VDD net:VSS, M8, (2.1600, 2.2500) - (82.3220, 2.3400) and others
    2  Metal Spacing, inst:u_band.u_band_l1.u_macro inst:u_band.u_band_l2.u_macro, M4

The M8 straps that the power grid lays along every fourth rail are 0.36 um
wide, and a VDD strap and a VSS strap on neighbouring rails (0.27 um apart)
overlap. The back-to-back luma macros of each frame group abut, and their M4
edges stand 0.02 um apart. Both are open with the power grid and the
floorplan.

Sign-off
--------

``signoff run build/route/frc.toml --only slack,electrical,clocks`` (a copy
of ``signoff/frc.toml`` with ``[files]`` on this run) gave::

  FAIL  electrical   12 of 13 items passed, 654 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_n, vec_valid
  PASS  slack        36 of 36 items passed, 658 s
  PASS  clocks       16 of 16 items passed, 1507 s
  figures: period_ns=0.84175 setup_slack_ns=0.024589 hold_slack_ns=0.010186

Sign-off's setup slack (24.6 ps) lies 9.4 ps above the flow's own figure
after the ECO stage (15.2 ps), and its hold slack (10.2 ps) 0.2 ps under it.

The placed design already drove logic straight from ``rst_n`` and
``vec_valid``. ``cts.tcl`` now gives every input port that drives logic a
buffer of its own and keeps it through the repairs (run ``route-4``).

Clocks
------

The clock report of the final database is in ``doc/clocking.rst``: insertion
306.1 ps and skew 20.3 ps on ``clk_core`` at the slow corner, port registers
within 4.4 ps of the mean, and a worst clock-pin slew of 50.4 ps at the
typical corner.

Not checked in this run: the keep-out was checked for M1 to M7 wires by a
scan of the final DEF (none), not by a project script; DRC and LVS were not
run.
