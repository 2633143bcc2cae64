Runs
====

Each row is one run of the flow on the full RTL as it stood then, timed at
the slow corner (SS, 0.63 V, 100 C) with 5% derates (10% on the macros),
the specification's uncertainty and ideal clocks. Hold, routing overflow and
DRC are not reached before the clock tree and routing. Area is the placed
design's cell and macro area from the timer's report.

========  ===========  ==========  ============  ===========  ===========  ====  ========  ====  ===========  ==========================
Run       RTL cells    Stage       clk_core WNS  clk_fab WNS  TNS          Hold  Overflow  DRC   Area (um2)   Record
========  ===========  ==========  ============  ===========  ===========  ====  ========  ====  ===========  ==========================
syn-1     82,573       synthesis   +1 ps est.    met est.     --           --    --        --    --           ``syn-1-cands.rst``
place-1   76,890       placement   +44.1 ps      +318.7 ps    0            --    --        --    --           first layout of the RTL
place-2   85,732       placement   +19.4 ps      +220.4 ps    0            --    --        --    30,029       IR in ``pdn-1-grid.rst``
place-3   82,573       placement   -189.9 ps     +288.2 ps    not kept     --    --        --    31,389       ``place-3-fax1.rst``
place-4   93,789       placement   +35.0 ps      +278.7 ps    0            --    --        --    32,746       ``pdn-1-grid.rst``
place-5   80,444       placement   -6.6 ps       +286.6 ps    -13.2 ps     --    --        --    30,908       two candidates a pass
========  ===========  ==========  ============  ===========  ===========  ====  ========  ====  ===========  ==========================

Runs ``place-1`` to ``place-4`` had three candidates a pass and
``place-5`` two. The worst paths of ``place-5`` end on the luma macros'
address pins (``u_band_l2`` and ``l3``, ``addr_in[7]``, -6.6 ps), within
the -42 ps that placement may leave before the clock tree.

Checks on ``place-5``:

- Floorplan check: PASS (core 295.272 x 197.100 um, ratio 1.498,
  utilization 53.1%, keep-out empty and blocked on M1 to M7, 424 signal pins
  on their edges, macros in N or FN, chroma outboard).
- SLVT share: 6.9% of 80,425 cells after synthesis, 3.6% of 86,774 after
  placement (limit 32%).
- Equivalence of the placed netlist with the RTL: EQUIVALENT, in
  ``eqcheck-1.rst``.
- Early sign-off (``--early`` on the placed DEF): lock, placement (taps),
  constrained, exceptions and sdc pass in both modes, SIGNOFF PARTIAL; the
  first run's shift-mode failures are in ``early-1-shift.rst``.
- Crossings (``--only crossings -D layout=build/frc/place/frc.def``): 9 of 9
  pass. The reset entry of shift mode is taken on its reason alone.
- Static IR estimate: 10.87% on VDD and 10.26% on VSS against 2.5%, in
  ``pdn-1-grid.rst``. Open.
