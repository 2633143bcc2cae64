Routing: the design with scan and spares
========================================

Run ``route-4`` is the first that runs every stage through make, from
synthesis to the GDS, in its own build folder::

  make BUILD=build/route/full build/route/full/final/frc.odb

Its RTL, synthesis, floorplan, power grid and placement are those of the
flow at 18:30, with 15,999 scan flip-flops in 18 chains and 30 spare
clusters. ``cts.tcl`` now buffers every input port that drives logic, after
the sign-off of run ``route-3`` failed on ``rst_n`` and ``vec_valid``.

Figures by stage
----------------

Setup slack is the worst at the slow corner, hold the worst at the fast
corner over both modes. Overflow counts gcell edges over their full
capacity. Area is the cell area without taps and fillers.

=============  ============  ===========  =====  ========  ========  =======  ======  ===========
Stage          clk_core WNS  clk_fab WNS  TNS    Hold, FF  Overflow  Markers  Cells   Area (um2)
=============  ============  ===========  =====  ========  ========  =======  ======  ===========
Placement      --            --           --     --        --        --       87,582  14,075.1
Tree           +4.9 ps       +253.0 ps    0      +10.0 ps  --        --       91,928  15,553.4
Global route   +18.7 ps      +259.0 ps    0      --        0         --       91,928  15,553.4
GR repaired    +31.4 ps      +253.5 ps    0      --        0         --       93,903  15,813.6
Detailed       +45.4 ps      +256.3 ps    0      +7.8 ps   --        2        93,903  15,813.6
ECO            +45.4 ps      +256.3 ps    0      +10.5 ps  --        2        94,285  15,843.2
=============  ============  ===========  =====  ========  ========  =======  ======  ===========

The core is 295.650 x 197.100 um, so cells and macros use 57.9% of it. SLVT
cells are 12.8% of the cells after routing. Global routing left 173 gcell
edges over the capacity that it keeps free for detailed routing, and none
over the full capacity. Detailed routing took 25 s on 8 threads.

Hold repair added 2,157 buffers after the tree, 1,975 at global route and
382 in the ECO stage, 4,514 in all (4.8% of the cells). The ECO stage raised
the worst hold slack at the fast corner from 7.8 ps to 10.5 ps and changed
no setup path. Eight of the hold buffers after the tree drive band macro
inputs.

Router markers
--------------

Detailed routing left 2 markers, none on a signal net, where ``u_band_l1``
abuts ``u_band_l2`` and ``u_band_l5`` abuts ``u_band_l6``::

  violation type: Metal Spacing
    srcs: inst:u_band.u_band_l1.u_macro inst:u_band.u_band_l2.u_macro
    bbox = (89.9980, 115.2480) - (90.0180, 199.2480) on Layer M4

The final check of the filled layout, which checks every shape as sign-off
does, lists 878 Metal Spacing markers on M4, all between the supply pins of
``u_band_l1`` and ``u_band_l5`` and the macro that abuts each of them. The
back-to-back luma macros need a gap. That belongs to the floorplan. An
earlier power grid of the same afternoon also left 12 markers between M9
straps over the luma row; the grid of this run has none.

Clocks
------

``make BUILD=build/route/full build/route/full/final/clock.rpt``::

  clock: full-final SS clk_core registers 15057, insertion 335.8 ps (326.7 to 347.0), skew 20.3 ps
  clock: full-final SS clk_core port registers 132, farthest 2.7 ps from the mean (limit 30 ps)
  clock: full-final SS clk_core band macros 12, 40.5 ps before the register mean (29.1 to 47.5)
  clock: full-final TT clk_core worst clock-pin slew 51.6 ps at u_band.u_band_l2.u_macro/clk

The rest is in ``doc/clocking.rst``. The routed layout's picture is
``build/route/full/final/frc_routed.png``.

Sign-off
--------

``signoff run build/route/frc_full.toml --only slack,electrical,clocks``, on
a copy of ``signoff/frc.toml`` with ``[files]`` on this run::

  PASS  electrical   13 of 13 items passed, 634 s
  PASS  slack        36 of 36 items passed, 636 s
  PASS  clocks       16 of 16 items passed, 1891 s
  figures: period_ns=0.84175 setup_slack_ns=0.055226 hold_slack_ns=0.009796

The port buffers that ``route-3`` lacked are in place. The worst setup
slack in sign-off's reports is +55.2 ps on ``clk_core`` at SS in mode func,
9.8 ps above the flow's own figure after the ECO stage; the worst hold slack
is +9.8 ps at FF in both modes, 0.7 ps under the flow's figure.

Not run here: DRC and LVS on the GDS, and the flow's own layout checks. The
keep-out was checked by a scan of the final DEF for M1 to M7 wires (none).
