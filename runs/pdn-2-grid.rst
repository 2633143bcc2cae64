Power grid: sideways current in the north row
=============================================

Run ``pdn-2`` rebuilt the power grid and brought the static IR estimate on
the placed design from 9.62% (VDD) and 10.41% (VSS) to 1.80% and 1.79%,
against the specification's 2.5% per rail (15.75 mV). Run ``place-5`` had
read 10.87% and 10.26% on an older netlist. It took the RTL as of
18:24, synthesis, the flow's floorplan, the new ``flow/frc/pdn.tcl``,
placement, ``make timing``, ``make ir`` and ``make check`` in
``build/pdn``. The figures are estimates: the macros have only an abstract
view, and they draw the specification's power (4 mW for each
fakeram_256x128, 1 mW for each fakeram7_64x28 and 1.5 mW for each
fakeregfile_64x64). The cells draw the timer's estimate at an activity of
0.1, 31.6 mW, so 88.1 mW in all.

Cause
-----

The analyzer was run again on the placed design of ``place-5`` with one
group of resistances set to a thousandth of the flow's value. The worst
drop of a macro and of a cell pin, in mV:

=====================  =========  ========  =========  ========
Scaled to 1/1000       VDD macro  VDD cell  VSS macro  VSS cell
=====================  =========  ========  =========  ========
nothing (``place-5``)  68.5       44.4      64.7       24.7
vias V1 to V8          58.4       43.5      57.2       20.8
M1                     64.2       40.0      51.6       21.8
M4 to M7               62.9       44.1      58.9       24.6
M8                     61.1       38.4      49.9       23.7
M9                     40.5       2.1       41.1       7.6
M8 and M9              38.8       1.2       39.5       7.2
=====================  =========  ========  =========  ========

Almost all of the cells' drop lay on M9. The rails, the stacks and M8 cost
a few mV. M9 carried the current because M8 could not: the core's M8
straps stopped 1 um short of every macro, and each macro's own M8 straps
ended inside it, so no M8 strap crossed from one macro of the north row to
the next. The row's 48 mW could reach its macros only down the M9 straps
from the pads above them. ``u_band_l0``, ``l2``, ``l5`` and ``l7`` have no
VDD pad over them and were fed from the south along 84 um of 0.4 um straps.

Trials on the same placement confirmed it. M8 straps of 0.23 um laid
on every VDD rail across the north row took the worst VDD cell from
44.4 mV to 6.3 mV, and across the whole core to 3.0 mV. M9 straps of 0.8 um
alone took it to 24.2 mV.

The macros kept 39 mV even with ideal M8 and M9. Their M4 supply stripes
run parallel to M8, and the old straps (0.8 um at 2.7 um) gave a stack to
31 of the 110 VDD stripes of ``u_band_l2``. The builder removed the stacks
of 12 straps on each luma macro (PDN-0195), and the analyzer took the rest
of the pin metal as joined through the macro (PSM-9101). The builder put
one V5 cut in each stack, since the kit's M5-M6 via rule allows more only
on M5 of exactly 0.024 um. The largest via current of the grid, 1.59 mA,
ran through one of these cuts.

Fix
---

- M8 straps of 0.22 um on every rail, of the rail's net, across the whole
  core, the band macros and the keep-out. They leave 0.05 um between nets
  and give each net 41% of M8. The M9 stacks to the rails join them.
- Over each band macro the M8 straps follow the same rail grid, and a stack
  joins every M4 stripe that a strap of its net covers: 53 VDD and 51 VSS
  stripes of 110 each.
- Over each vector-row and FIFO macro an M8 strap lies on every M4 stripe,
  so every stripe has a stack. The core's straps stop 1 um short of them.
- Stacks from M4 to M8 are 8 cuts long, at the centre of each stripe.
  Stacks along the whole stripe had left 359 global-route edges over the
  kept capacity, against 88 with the short ones, for about 1 mV less drop
  (third and fourth rows below).
- M9 straps are widened from 0.4 um to 0.8 um after the grid builder,
  which leaves 0.55 um between nets (0.5 um needed from 0.5 um of width).
  The stacks under them stay 0.4 um wide. The 6 straps that the builder
  adds to repair channels in the north row, and their 12 neighbours, keep
  the width that the builder gave them.

Steps on the previous synthesis (17:58), with the same pads:

=================================================  ========  ========
Grid                                               VDD       VSS
=================================================  ========  ========
rail-grid M8 over the band macros, cut at macros   51.94 mV  50.47 mV
the same M8 straps across the whole core           17.28 mV  22.14 mV
own M8 on small macros, M9 0.85 um, long stacks    10.26 mV  10.34 mV
the same with stacks 8 cuts long                   11.29 mV  11.37 mV
=================================================  ========  ========

Before and after
----------------

Both on the same netlist and floorplan (synthesis of 18:24), with the
committed grid and with the new one.

===================================  ===========  ===========
Figure                               before       after
===================================  ===========  ===========
VDD worst drop                       60.60 mV     11.35 mV
VDD worst drop, share of 0.63 V      9.62%        1.80%
VDD worst macro                      ``l2``       ``u_fifo_r0``
VDD worst cell pin                   27.79 mV     3.10 mV
VDD cell pins over 15.75 mV          1,890        0
VSS worst drop                       65.61 mV     11.31 mV
VSS worst drop, share of 0.63 V      10.41%       1.79%
VSS worst macro                      ``c0``       ``u_fifo_v``
VSS worst cell pin                   60.18 mV     6.27 mV
VSS cell pins over 15.75 mV          3,232        0
Largest V5 cut current (VDD)         1.587 mA     0.198 mA
Largest M9 segment current (VDD)     1.309 mA     1.135 mA
clk_core worst setup slack, placed   +24.5 ps     +30.2 ps
clk_fab worst setup slack, placed    +297.7 ps    +248.4 ps
Total negative slack                 0            0
Global-route edges over kept cap.    156 (167)    150 (163)
Router checker: M8 VDD-VSS shorts    192          0
===================================  ===========  ===========

The global route kept a quarter of each layer for detailed routing, as
``route.tcl`` does; the figure in brackets is the tracks over. Neither run
went over the full capacity. The router's checker (``drt::check_drc`` on
the placed database) also finds 878 M4 spacing markers in both, all where
``u_band_l1`` and ``l2``, and ``l5`` and ``l6``, stand 0.02 um apart. They
belong to the floorplan. ``make check`` passed on the new placement.
Widening M9 changed nothing in placement, because the stacks, which cost
the tracks, are the same.

The drop maps (``make ir`` writes one for each rail: 2 pixels a micron,
blue at 0, green at half the limit, red at the limit, white above it; a
macro is filled with the drop of its supply pin):

.. image:: pdn-2-vss-before.png

VSS with the committed grid.

.. image:: pdn-2-vss-after.png

VSS with the new grid.

.. image:: pdn-2-vdd-after.png

VDD with the new grid.

Routed
------

The flow's clock tree and routing stages (``cts.tcl``, ``route.tcl``) then
ran on this placement in ``build/pdn``:

=====================================  ===========================
Figure                                 routed on the new grid
=====================================  ===========================
Global-route edges over kept capacity  183, by 198 tracks; 0 over full
Router markers after detailed routing  2
clk_core worst setup slack             +45.4 ps
clk_fab worst setup slack              +256.3 ps
Worst hold slack, FF                   +7.8 ps
IR estimate, VDD                       11.68 mV, 1.85%
IR estimate, VSS                       11.86 mV, 1.88%
=====================================  ===========================

The two markers are the M4 spacing between the abutting luma macros. Run
``route-3`` had 194, of which 192 were VDD-VSS shorts between the old M8
straps on neighbouring rails. The IR estimate on the routed database draws
113 mW, since the clock tree and the hold buffers add to the cells.

Sign-off
--------

``signoff run`` on a private copy of ``signoff/frc.toml``, with ``--only
grid,ir`` on the placed DEF of this run and the power sources that
``make ir`` wrote (now in ``[power]`` of ``signoff/frc.toml``)::

  PASS  grid         7 of 7 items passed, 93 s
  ERROR ir           0 of 1 items passed, 454 s
          error run: extraction found no routed net

The ir check takes its power from the workload on the final netlist with
extracted parasitics, so it cannot run before routing. The sign-off's own
figure is still to be measured on a routed design.

Open
----

- The FIFO macros are now the worst points (11.3 mV). Each of their stacks
  still has one V5 cut.
- 47% of a band macro's M4 stripes have a stack. The analyzer joins the
  rest through the macro (PSM-9101), which the sign-off's own check may not
  do.
- The sign-off's ir check is still to run on a routed design.
