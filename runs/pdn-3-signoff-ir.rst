Power grid: the sign-off's static IR check
==========================================

The whole sign-off of run ``signoff-1`` failed its ir check on the routed
design of ``build/frc``::

  FAIL  ir           0 of 2 items passed
      error drop/VDD: power.sources: ['M9', 70.916, 125.0] lies on no wire of VDD
      fail drop/VSS: 6.3741 % (at most 2.5), 44.6 mV at u_cdc.u_fifo_r1.u_macro (99.922, 16.08)

Run ``pdn-3`` fixed the power sources, found the cause of the VSS drop and
rebuilt the grid at the FIFOs and vector rows. It took the RTL as of 19:48,
the whole flow through ``make final ir check`` in ``build/pdn2``, and the
sign-off's ``power`` and ``ir`` checks on that routed design.

Sources
-------

The points in ``[power]`` of ``signoff/frc.toml`` had been copied from an
earlier die. ``make ir`` wrote one point for every M9 strap of a net under
a pad, including the straps that the grid builder adds to repair a
channel in the north row. Those straps move with the macros: the 1.08 um
gap between the back-to-back luma pairs moved the VDD ones from x = 70.916
and 228.996 um to 69.636 and 230.276 um, so four points lay on no wire.

``ir.tcl`` now feeds only the full-height M9 straps, which lie on a fixed
2.7 um pitch from the core's edge. Each pad is centred on the full-height
strap of its net nearest to its place on the 50 um pitch, so it covers
five straps of its net wherever the die ends: 24 VDD pads (120 points) and
15 VSS pads (75 points), against 152 and 84 points before. ``make ir`` then
checks every point of ``signoff/frc.toml`` against the placed grid and
stops when one lies on no M9 wire of its net. On the old list it stopped
with::

  flow: sources in signoff/frc.toml on no M9 wire of their net: VDD (70.916, 125.000);
    VDD (70.916, 175.000); VDD (228.996, 125.000); VDD (228.996, 175.000)

and on the new one it prints::

  flow: signoff/frc.toml holds 120 sources of VDD, 0 of them off its wires; 0 of the 120 on this die are not among them
  flow: signoff/frc.toml holds 75 sources of VSS, 0 of them off its wires; 0 of the 75 on this die are not among them

Cause of the VSS drop
---------------------

The flow's estimate had given 11.3 mV at the FIFOs, the sign-off 44.6 mV.
Both run the same solver with the same model of a macro: its current
enters at one node that joins the M4 pin metal under every via stack, so
the current flows only where stacks land. The difference is the macros'
power. The sign-off draws each macro's Liberty power at its workload
(``power/instances.tsv``), not the specification's:

=================  ===============  ===================
Macro              Specification    Sign-off (Liberty)
=================  ===============  ===================
fakeregfile_64x64  1.5 mW           6.04 mW
fakeram7_64x28     1.0 mW           3.32 mW
fakeram_256x128    4.0 mW           3.37 mW
=================  ===============  ===================

The flow's estimate with the Liberty figures on the same placement gave
43.41 mV on VSS at ``u_fifo_r1`` and 44.30 mV on VDD at ``u_fifo_r0``,
against the sign-off's 44.6 mV. ``power.macro_mw`` can only add to the
Liberty power, so the sign-off can't take the specification's 1.5 mW.

The solver was then run as the sign-off runs it (its resistances, 0.7 V,
the point sources and the cells' power of ``signoff-1``) on the placed
design, with one group of resistances set to a thousandth. Worst VSS drop,
in mV:

==========================  ==========  ===============
Scaled to 1/1000            Worst       Where
==========================  ==========  ===============
nothing                     59.4        ``u_fifo_r1``
V5                          52.8        ``u_fifo_r1``
stacks V4 to V7, M5 to M7   49.8        ``u_fifo_r1``
M8 and V8                   43.5        ``u_fifo_r1``
M9                          21.8        ``u_vrow0``
==========================  ==========  ===============

Cells beside the FIFOs stayed under 13 mV, so 30 mV lay between the
macro's pins and the surrounding grid. Each FIFO had an M8 strap over each
M4 stripe, but the core's M8 straps stopped 1 um short of it. Its 8.6 mA
could leave only up the three VSS straps of M9 over the macro, about
30 um to the first core M8 strap and on to the pad row at y = 50 um. Each
stack also had one V5 cut (11.8 ohm), since the kit's M5-M6 via rule
gives one.

Fix
---

- A core M8 strap that overlaps a FIFO or vector-row strap of its own net
  now runs 0.1 um onto its end, so the macro's current spreads into the
  core's M8 on both sides. A join is made only where it keeps 0.04 um from
  the other net's macro straps and leaves no edge under M8's minimum step
  of 0.04 um. 15 of 19 VSS and 13 of 18 VDD stripes of each FIFO are
  joined, and 2 to 3 of 8 of a vector row.
- Every macro stack gets six more V5 cuts beside the one that the builder
  puts in, at the 0.058 um pitch (8,538 cuts in all), so a stack has 7.
- The straps over the vector rows are 0.2 um wide (0.344 um before), so
  that core straps can join them.

Rails of M8 across the FIFOs on the rail grid, as over the band macros,
were tried first: the straps then covered few FIFO stripes whole, the
builder removed the other stacks, and the drop rose to 93.1 mV. The first
version of the joins did not keep to the minimum step and left 94 M8
markers after detailed routing.

Before and after
----------------

The same netlist and floorplan, with the committed grid and with the new
one. "Liberty" is the flow's estimate with the sign-off's macro power,
"sign-off model" the solver run as the sign-off runs it on the placed
design.

=======================================  ==================  ==================
Figure                                   before              after
=======================================  ==================  ==================
VDD, flow's estimate                     11.25 mV, 1.79%     5.59 mV, 0.89%
VSS, flow's estimate                     11.32 mV, 1.80%     8.89 mV, 1.41%
VDD, Liberty, worst                      44.30 mV, 7.03%     17.55 mV, 2.79%
VSS, Liberty, worst                      43.41 mV, 6.89%     24.98 mV, 3.97%
VSS, Liberty, ``u_fifo_r1``              43.41 mV            21.34 mV
VSS, Liberty, ``u_vrow0``                30.97 mV            24.98 mV
VDD, sign-off model, worst               59.3 mV             25.0 mV
VSS, sign-off model, worst               59.4 mV             35.1 mV
VSS, sign-off model, ``u_fifo_r1``       59.4 mV             30.6 mV
Largest V5 segment current, Liberty      0.659 mA            0.362 mA
clk_core worst setup slack, routed       +25.0 ps            +23.0 ps
clk_fab worst setup slack, routed        +257.1 ps           +245.6 ps
Worst hold slack, FF, after the ECO      +10.8 ps            +10.9 ps
Router markers after detailed routing    0                   0
=======================================  ==================  ==================

The "before" timing is run ``full-1``. Total negative slack stayed 0.

Sign-off
--------

``signoff run`` on a private copy of ``signoff/frc.toml`` whose files
name ``build/pdn2``, with ``--only power,ir``, on the routed design of this
run::

  PASS  power        4 of 4 items passed, 858 s
  OPEN  ir           0 of 2 items passed, 1114 s
      fail drop/VDD: 2.5949 % (at most 2.5), 18.2 mV at u_rep.u_vrow1.u_macro (190.645, 13.344)
      fail drop/VSS: 4.1813 % (at most 2.5), 29.3 mV at u_vfe.u_vrow0.u_macro (172.015, 12.96)
      note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 75 points of power.sources
  figures: power_mw=174.74

The check draws 174.7 mW and takes 0.7 V as the supply, so its limit is
17.5 mV. The macros' drops, in mV:

=================  ===========  ===========
Macro              VDD          VSS
=================  ===========  ===========
``u_fifo_r0``      14.8         22.6
``u_fifo_r1``      15.7         24.1 (44.6)
``u_fifo_v``       12.4         23.5
``u_vrow0``        14.3         29.3
``u_vrow1``        18.2         27.7
``u_vrow2``        7.4          26.6
``u_vrow3``        16.7         25.3
=================  ===========  ===========

The figure in brackets is run ``signoff-1``, on the committed grid, which
did not analyse VDD.

Open
----

- The sign-off's figure misses 2.5%: 2.59% on VDD and 4.18% on VSS, at
  the vector rows. It draws their Liberty power, 3.3 times the
  specification's (6.04 mW, 4 times, at the FIFOs). With the
  specification's power the flow's estimate is 0.89% and 1.41%. Most of
  the rest lies on M9: the south-edge macros sit 20 to 48 um from the VSS
  pad row at y = 50 um, and M9 is the only layer that carries current
  north.
- Only 2 or 3 of the 8 stripes of each net of a vector row are joined to
  the core's M8.
- The sign-off's drc and routing checks were not run on this layout. The
  added V5 cuts keep 0.034 um of space, against the 0.033 um of the kit's
  rules.
