DRC: signal V1 cuts beside the grid's V1 cuts (V1.S.3)
=====================================================

The whole run ``signoff-3`` (layout ``full-9``) left one open DRC rule::

  OPEN  drc          3 of 4 items passed
        fail rule/V1.S.3: 20 of 'Min. corner-to-corner spacing between two V1 instances ...: 30nm'

The deck ran on 131 of the die's 651 windows, so 20 is a sample.

1. Failing lines
----------------

Every one of the 20 markers of ``signoff-3`` (``drc/violations.txt``) joins
two V1 cuts:

- one cut of the power grid's via stacks from the M1 rails to M9
  (``via1_2_400_18_1_4`` in 6 markers, ``via1_2_200_18_1_2`` in 14);
- one V1 of the router (``VIA12``) on the first M2 track beside that rail.

The two cuts lie 27 nm apart vertically and 1 nm (14 markers, one column
at x = 110.015 um) or 5 nm (6 markers) apart horizontally, so their
corners lie 27.0 to 27.5 nm apart. The deck's rule for cuts whose M2 does
not run 5 nm past them is 30 nm corner to corner.

2. Diagnosis
------------

- The router's technology LEF gives V1 one rule, ``SPACING 0.018``. The
  router kept 18 nm, and nothing told it of the 30 nm.
- The grid's cuts sit on every M1 rail under every M9 strap of its net:
  194,278 cuts in 48,810 arrays. The M2 track next to a rail lies 45 nm
  from the rail's centre, so any V1 of the router on that track stands
  27 nm from the rail's cuts.
- ``scripts/grid_cut_pairs.py`` counts, over the whole die, the V1 cuts
  under 30 nm from a grid cut and offset from it in x. On ``full-9``'s
  GDS: 1,345 drawn by the router (48 at 1 nm, 618 at 5 nm, 606 at 13 nm,
  73 at other offsets) and 1,041 inside cells (``SDFHx*`` and ``ICG*``
  layouts, at offsets of 2, 4, 6, 7, 10 and 12 nm). The script is a
  count, not a rule check; the deck alone judges the rule.
- The cells' own cuts were present in ``signoff-3`` too, in the same
  windows, and none of the 20 markers involves one.

3. Fix
------

``add_grid_cut_keepouts`` (``flow/lib/common.tcl``) puts a V1 blockage
12 nm tall above and below each of the grid's V1 arrays, running 12 nm past
its ends. The router's 18 nm to a blockage is then 30 nm or more to the
grid's cuts, aligned or at a corner. The route stage adds them before
``detailed_route`` and ``remove_grid_cut_keepouts`` takes them out after
it, so neither the database nor the GDS keeps them. The ECO stage and the
A1 ECO stages do the same around their routing.

No setting or limit changed. Placement and the clock tree are untouched:
the fix acts only in detailed routing.

4. Figures
----------

Run ``v1`` took ``full-9``'s stages up to the clock tree and ran the route,
ECO and final stages again with the keep-outs (``make BUILD=build/v1
final``, with the earlier stages held by ``-o``), in 3 minutes 34 seconds
at 8 threads.

======================================  ============  ============
Figure                                  ``full-9``    ``v1``
======================================  ============  ============
Router markers after detailed routing   0             0
Router V1 under 30 nm, offset in x      1,345         0
Cells' V1 under 30 nm, offset in x      1,041         1,041
Setup, worst, SS (flow, eco stage)      +13.6 ps      +14.0 ps
Hold, worst, FF (flow, eco stage)       +12.2 ps      +12.0 ps
Sign-off drc, V1.S.3 (131 windows)      20            0
======================================  ============  ============

The sign-off's drc check on ``v1``'s GDS::

  signoff run <copy of signoff/frc.toml naming build/v1> --only drc --out build/lead/so_drc_v1 -j 4

  PASS  drc          3 of 3 items passed, 2244 s
        note: the deck ran on 131 of the die's 651 windows; --seed draws others
        note: 227733 markers lie in 18 rules that stock blocks break too, and are not judged

The next layout, ``full-10``, carries this fix from the start, and its
whole sign-off run gives the figure that counts.

A second sample, on layout ``full-10`` (which routes with the keep-outs
from the start) and with other windows drawn::

  signoff run signoff/frc.toml --only drc --seed 2 --out build/lead/so_drc10s2 -j 4

  PASS  drc          3 of 3 items passed, 2353 s
        note: the deck ran on 131 of the die's 651 windows; --seed draws others

``scripts/grid_cut_pairs.py`` on ``full-10``'s GDS: 0 router V1 cuts and
1,071 cells' cuts under 30 nm from a grid cut, offset in x.
