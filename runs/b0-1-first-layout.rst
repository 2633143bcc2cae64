First layouts of revision B0 (b0-1, and the tree trials b0-loose and b0-rvt)
===========================================================================

Layout ``b0-1`` is the first run of revision b0 from its RTL: the release
RTL with A1's two package switches and the three power switches set
(``eco/b0_macro_gate.patch``, ``eco/b0_unit_gate.patch``,
``eco/b0_hold_data.patch``), synthesized with the b0 synthesis settings
(``flow/frc/b0/synth.tcl``: up to 64 registers behind a clock gate) and laid
out at 841.75 ps in A0's outline and pins. It ran at commit ``40afcb6``
with ``make VARIANT=b0 final clocks PNR_THREADS=8 SYNTH_THREADS=8`` into
``build/frc-b0``, with A0's tree limits (25 ps skew, 60 ps sink slew, LVT
buffers).

The trials ``b0-loose`` and ``b0-rvt`` restarted from b0-1's synthesis and
placement, each with one change to the tree settings, in
``build/frc-b0-loose`` and ``build/frc-b0-rvt`` at ``PNR_THREADS=6``
(scratch settings folders, not committed):

- ``b0-loose``: 40 ps skew, 80 ps sink slew, LVT buffers;
- ``b0-rvt``: A0's limits, RVT buffers (``BUFx4`` to ``BUFx16f``, ``_R``).

1. Synthesis
------------

=========================================  ==============  ==============
Figure                                     A0 (release)    b0-1
=========================================  ==============  ==============
Synthesized cells                          81,443          79,407
Registers                                  15,915          15,916
Clock gates of synthesis                   1,869           354 (12,945 bits)
Clock gates of the RTL (``frc_clock_gate``) 0              27
Synthesis estimate (FLOW-040)              +8 ps           -30 ps
=========================================  ==============  ==============

- The 27 gates of the RTL are the 22 macro clock gates, the two SAD lane
  gates, the compensator's gate, its lanes' gate and the fill packer's gate.
- eqcheck with clock gates taken as enables: ``make VARIANT=b0
  gate-equivalence GATE_THREADS=2`` on ``build/frc-b0/synth/frc.v`` against
  ``build/frc-b0/src/rtl``: EQUIVALENT in 73 s, 27 RTL gates kept as
  library cells.
- The command's RTL comparison: ``signoff run signoff/frc-b0.toml --only
  rtl -D layout=build/frc-b0/place/frc.def --out build/so-b0-rtl1``: PASS,
  7 of 7 items, 914 s; 1,049 of 50,197 compare points rest on 20,000
  random cycles (``u_band.mc_data[*]`` and others), as the command notes.

2. Placement
------------

- Floorplan: die 300.888 x 200.610 um, core 296.568 x 196.290 um, cells
  11,971.0 um2, macros 17,907.1 um2, starting utilization 51.3%. The 424
  signal pins come from A0's routed DEF.
- ``make VARIANT=b0 ir`` at the placement: 1.96% on ``VDD`` (12.36 mV) and
  2.06% on ``VSS`` (13.00 mV), limit 2.5%. A0's estimate at its placement:
  1.43% and 2.06%.
- ``make VARIANT=b0 path-classes``: no class is negative at placement, after
  the tree or on the final layout. The macro gate enables (class
  ``macro_gate_enable``, 22 paths, every gate) have +177.1 ps at placement,
  +97.4 ps after the tree and +152.8 ps on the final layout; the worst is
  ``u_band.queue_count[0]`` into the gates of ``u_band_c2`` and ``u_band_c3``.

=====================  ==========  ==========  ==========
Worst class, ps        placement   tree        final
=====================  ==========  ==========  ==========
loop_cost              +46.8       +23.5       +19.7
interpolator           +44.5       +24.5       +21.3
sad_lanes              +45.4       +25.7       +30.6
macro_address          --          +28.6       +39.8
loop_request           +44.0       +34.1       +44.8
macro_gate_enable      +177.1      +97.4       +152.8
=====================  ==========  ==========  ==========

3. Clock tree
-------------

- Macro clock drivers (``flow/frc/cts.tcl``): each of the 22 macro clock
  pins is driven by a BUFx24 behind its gate, 0.0 to 1.1 um from where A0's
  driver of that pin stands, with the gate 0.3 to 3.9 um beside it.
- Band macros before the register mean at SS: 28.4 to 35.1 ps after the
  tree (A0's release tree: 23.8 to 33.7 ps), 41.4 ps (36.9 to 47.3) on the
  final layout (A0's: 38.6 ps, 26.5 to 55.1). The 40 ps advance is kept.
- Hold buffers after the tree: 5,670, none driving a band macro input
  (A0's release tree: 2,190, 49 of them at band macro inputs).
  ``scripts/hold_count.py`` on the final netlists: A0's release layout
  4,742 hold buffers, 50 at band macro inputs; b0-1 10,696, none.

================================  ===========  ===========  ===========  ===========
Tree (final clock report, SS)     A0 release   b0-1         b0-loose     b0-rvt
================================  ===========  ===========  ===========  ===========
Skew and slew limits              25, 60 ps    25, 60 ps    40, 80 ps    25, 60 ps
Buffers                           LVT          LVT          LVT          RVT
``clk_core`` tree buffers         1,358 (cts)  3,885        1,882        3,388
``clk_core`` levels               6 to 12      9 to 14      8 to 13      13 to 17
Insertion, mean                   343.0 ps     341.8 ps     370.1 ps     550.0 ps
Register skew                     30.6 ps      21.9 ps      23.0 ps      32.1 ps
Band macros before the mean       38.6 ps      41.4 ps      40.7 ps      38.9 ps
Hold buffers, final netlist       4,742        10,696       7,117        12,971
Setup after the eco stage (flow)  --           +19.9 ps     +13.6 ps     +25.6 ps
================================  ===========  ===========  ===========  ===========

4. Power on the workload (the command's power check)
----------------------------------------------------

``signoff run signoff/frc-b0.toml --only power`` on each final layout
(``build/so-b0-power1``, ``so-b0-power-loose``, ``so-b0-power-rvt``), split
by ``scripts/power_breakdown.py`` (``runs/power/b0-1.txt``,
``b0-loose.txt``, ``b0-rvt.txt``; A0: ``runs/power/a0-signoff-5.txt``):

==============================  ==========  ==========  ==========  ==========
mW                              A0          b0-1        b0-loose    b0-rvt
==============================  ==========  ==========  ==========  ==========
``power_mw``                    174.64      112.18      105.47      111.01
Specification's macro power     56.50       56.50       56.50       56.50
Macro models                    71.63       23.46       23.46       23.47
Tree buffers                    20.68       14.27       7.80        12.89
Clock gates                     5.26        1.02        0.85        1.07
Registers                       12.27       9.31        9.25        9.30
Logic                           8.29        7.62        7.62        7.78
``cell_power_mw``               46.51       32.22       25.51       31.04
The command's clock group       25.94       15.28       8.65        13.96
==============================  ==========  ==========  ==========  ==========

- Both locked goals (130 mW and 38 mW) are met by all three layouts.
- Macro models: 48.17 mW less, against 48.25 mW estimated from the gates'
  open shares in the bench (``runs/b0-macro-gates-1.rst``).
- Clock gates of synthesis: 5.26 mW on 1,869 gates at A0; 1.02 mW on 381
  gates (354 of synthesis and 27 of the RTL) at b0-1.
- Free registers: ``u_rep`` 860 (A0 2,871), ``u_mc`` 5 (A0 718), behind the
  unit gates; ``u_rep``'s registers draw 3.20 mW (A0 5.44), ``u_mc``'s
  1.25 mW (A0 1.93).
- The loose tree halves the tree buffers' power (14.27 to 7.80 mW) and
  needs 3,579 fewer hold buffers, for 6.3 ps less setup in the flow.
- RVT buffers take 1.3 mW from the clock group of b0-1 but lengthen the
  insertion by 208 ps and add 2,275 hold buffers.

5. Decision
-----------

- The b0 tree settings take 40 ps of skew and 80 ps of sink slew, with LVT
  buffers (``flow/frc/b0/cts.tcl``). Rows: tree buffers 7.80 against
  14.27 mW, hold buffers 7,117 against 10,696, register skew 23.0 ps at SS,
  port registers within 2.9 ps of the mean (limit 30 ps), setup +13.6 ps.
- RVT tree buffers are not taken: the tree's timing does not allow them
  (insertion 550 ps, 17 levels, 12,971 hold buffers).
- The next layout, ``b0-2``, rebuilds the tree with these settings at
  ``PNR_THREADS=8`` from b0-1's placement.
