Sign-off: the grid's via spacing
================================

Run ``full-3`` rebuilt the layout at commit 3ebe672 (``make final``), after
the grid of ``pdn-3-signoff-ir.rst`` and the new cut pitches. Run ``so_2``
is the sign-off command on it, limited to the checks that the change could
move::

  signoff run signoff/frc.toml --only drc,routing,power,ir --out build/lead/so_2 -j 12

Cause
-----

``signoff-1`` failed the deck's V6 rule 75,763 times::

  fail rule/V6.S.1-2-3: 75763 of 'Min. spacing between V6 : 45nm'

The grid builder's via arrays put V6 and V7 cuts 34 nm apart, under the
deck's 45 nm. The router's own checker does not hold vias to that rule, so
the flow's stages showed no marker.

Fix
---

The first try split the V6 cuts into single vias at a 0.078 um pitch. Each
single cut then took its own M6 and M7 pads, which broke the end-of-line
rules 816,720 times in the router's checker (run ``full-2``). The second
gives each stack a cut pitch: 0.1 um for the M1 to M9 stacks of the core,
so that V8 keeps 60 nm against the deck's 57 nm, and 0.078 um for the M4
to M8 stacks of the macros.

==========================  =============  ==========
Figure                      ``signoff-1``  ``so_2``
==========================  =============  ==========
V6.S.1-2-3 markers          75,763         0
V1.S.3 markers              6              9
M8.S.5 markers              0              3
Router markers (flow)       0              0
clk_core setup (flow, SS)   +25.0 ps       +35.8 ps
Hold (flow, FF)             +10.8 ps       +10.7 ps
IR, sign-off, VDD           not analysed   2.60%
IR, sign-off, VSS           6.37%          4.18%
IR, estimate, VDD / VSS     1.80 / 1.79%   0.89 / 1.41%
Power on the workload       174.1 mW       173.6 mW
==========================  =============  ==========

Open
----

- The three M8.S.5 markers stand at x = 42.89 um, where core M8 straps run
  onto the straps of the south-edge macros (the joins of ``pdn-3``).
- The V1.S.3 markers lie in signal routing and are not yet diagnosed.
- IR: the sign-off check draws each macro's Liberty power and adds the
  specification's figure to it (``pdn-3-signoff-ir.rst``), so it judges the
  grid at three to four times the specification's macro power. It is listed
  as a fault of the command, and the flow's estimate with the
  specification's power stands in.
- The rtl, record and the other checks were not rerun on this layout.
