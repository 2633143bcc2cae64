Compare stage margin at A0 (full-10, full-11)
=============================================

The plan keeps at least 100 ps of setup slack at A0 on the compare stage
of ``frc_cmp``, for the A1 tie rule (plan section 7). ``make a1-timing``
reports it as the worst path into the registers of ``u_rep.u_cmp``, at SS
on the extracted wires (``scripts/eco_timing.tcl``).

1. Failing line
---------------

Layout ``full-10`` (the band's register declarations and the grid cut
keep-outs, ``runs/v1-grid-cuts.rst``) fell under the plan's figure::

  timing: slow       setup repair loop to u_cmp            95.0 ps from u_rep.u_cmp.best_cost[1]$_DFFE_PP_/QN to u_rep.u_cmp.best_index[2]$_DFFE_PP_/D

``full-9`` had +113.2 ps there. Nothing in the flow aimed at the 100 ps:
the stage repairs aimed at the design's worst path (+15.8 ps on
``full-10``), and the compare's paths came out wherever a new synthesis
left them.

2. Fix
------

``compare_margin`` (``flow/lib/common.tcl``) gives the 45 registers of
``u_rep.u_cmp`` a setup uncertainty of 125 ps in the functional mode (the
25 ps of ``clk_core`` in ``constraints/frc_func.sdc``, and the plan's 100)
while ``repair_timing -setup`` runs in the place, clock tree, route and ECO
stages, and takes it off again after each. Stage reports, the views, the
A1 timing and sign-off time those registers with the constraints alone.

3. Figures
----------

``full-11`` is ``full-10``'s synthesis, laid out again from the floorplan
with the margin (``make BUILD=build/f11 final``, 12 minutes 42 seconds at
8 threads).

==========================================  =============  =============
Figure (flow, SS setup, FF hold)            ``full-10``    ``full-11``
==========================================  =============  =============
Setup, worst, whole design                  +15.8 ps       +18.0 ps
Setup into ``u_rep.u_cmp``                  +95.0 ps       +191.6 ps
Setup out of ``u_rep.u_cmp``                +36.2 ps       +52.9 ps
Hold, worst                                 +10.8 ps       +11.3 ps
==========================================  =============  =============

The figures of ``full-10`` come from ``make a1-timing`` on it
(``build/a1/a0_timing``), those of ``full-11`` from the same script on
``build/f11/final/frc.odb``.
