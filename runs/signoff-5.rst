Release run of release 1.1: signoff-5, signoff-a1-3 and signoff-fast-2
======================================================================

A fresh clone of commit 661e31d, with an empty ``build/`` under
``/var/cache`` and the specification's lock folder beside it, built every
part and judged all three with the release bars. No other checkout's build
was used.

1. Commands
-----------

In the clone, first the prerequisites of ``make signoff`` (13:34 to 13:58
UTC)::

  make final clocks check scan-flush slvt xcheck equivalence PNR_THREADS=8
  make equivalence EQ_STAGE=final
  make a1 A1_THREADS=4
  make -k -j 4 a1-equivalence a1-spares a1-timing a1-xor
  make VARIANT=fast final clocks fast-checks PNR_THREADS=8

then, after ``git pull`` to 9af34dc (which adds only the ``frc-fast`` rows
of ``runs/signoff.csv`` and documents, read by no stage), the release run
itself (14:14 to 15:59 UTC)::

  make signoff SIGNOFF_FLAGS="--release -j 12" PNR_THREADS=8

Make rebuilt no stage in the second command: every stage's inputs were
unchanged. It ran the own checks of each part again, then the command on
A0 (``signoff-5``, 31 minutes), A1 (``signoff-a1-3``, 34 minutes) and fast
(``signoff-fast-2``, 35 minutes), each with ``--release``, and ended with
exit 0. The record check compares each part with ``runs/signoff.csv``: A0
and A1 with release 1.0's rows, fast with the rows of ``signoff-fast-1``.

2. Digests of the layouts
-------------------------

==========================  ================================================================
File (clone)                SHA-256
==========================  ================================================================
A0 final netlist            ``8fc7e256fe95490d0001b8c150a8889dafc2b8deee15a8f26f43a1b8101419b1``
A0 final DEF                ``0561b643cc2f6061836efc6e0f39b6c23a3068cf01616a5d987a0539c377f961``
A1 final DEF                ``f764b9b4e9c030ef0002d43affe2b101046532c68c9147dece18b8bd23c3615b``
fast final netlist          ``e1d13aa78f565d18f816288d017776016ee6ad63352dd2b82d2caff6a7150c80``
fast final DEF              ``dea43950cd0700890430810f6f1a5d8b9856c4df5b9ac76448d9ec10261c817d``
==========================  ================================================================

A0's and A1's are release 1.0's. fast's equal those of layout ``fast-1`` in
the project tree, which ``signoff-fast-1`` judged.

3. Own checks
-------------

A0 and A1: as in release 1.0 (``runs/signoff-4.rst``): layout and
floorplan check PASS (start 52.1%, SLVT 4.7%), scan flush 18 of 18 and the
broken copy 17 of 18, four-state run PASS, equivalence of the placed and
final netlists EQUIVALENT; A1's three proof chains EQUIVALENT, 10 spares
used and 584 free, GDS XOR PASS with 709 metal and via shapes changed,
compare stage +191.6 ps at A0.

fast (``make VARIANT=fast fast-checks``)::

  PASS utilization: start 52.2% (12490 um2 of cells and 17907 um2 of macros in 58213 um2 of core), now 55.2%, reported in the outline of build/frc/final/frc.def, not held to 52%
  PASS scan-chains: 15982 of 15982 flops in 18 chains, clk_core 939 to 940, clk_fab 472 to 472
  PASS spare-coverage: 33 clusters, worst row point 35.8 um from a cluster (at 2.2 2.2), limit 40 um
  PASS spare-share: 102.0 um2 of spares, 0.72% of 14206.2 um2 of cells, limit 3%
  PASS slvt: 5462 of 90356 cells, 6.0%, limit 32%
  scan: PASS                               (the broken copy: 17 passed, 1 failed)
  xcheck: PASS
  slvt: build/frc-fast/final/frc.v: 99082 cells, RVT 64853, LVT 24225, SLVT 10004 (10.1%, limit 32%)
  lef-cases: PASS, the moved pin fails and the moved supply strap is listed
  lef: PASS, fast matches A0 in outline and signal pins, 0 supply pins differ
  Verdict: EQUIVALENT (exit 0)             (placed and final netlists against fast's RTL)

4. signoff-5 (A0), as printed
-----------------------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed
  SIGNOFF PASS frc-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. signoff-a1-3 (A1), as printed
--------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  frozen       6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed
  SIGNOFF PASS frc-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

6. signoff-fast-2 (fast), as printed
------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       3 of 3 items passed
  PASS  corners      11 of 11 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed
  figures: bench_cycles_per_block=74 synth_cells=83146 die_area_um2=60361 core_area_um2=58213 cell_area_um2=16085 wire_length_um=7.4724e+05 power_mw=189.52 period_ns=0.765 setup_slack_ns=0.030636 hold_slack_ns=0.008146 timed_endpoints=71514 exceptions=32 excepted_endpoints=416 max_delays_ns=11.765
  SIGNOFF PASS frc-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

7. Figures
----------

==============================  ==================  ==================  ====================
Figure                          ``signoff-5``       ``signoff-a1-3``    ``signoff-fast-2``
==============================  ==================  ==================  ====================
Core period                     841.75 ps           841.75 ps           765 ps
Setup, worst (SS)               +23.0 ps            +23.0 ps            +30.6 ps
Hold, worst (FF, shift)         +8.9 ps             +8.9 ps             +8.1 ps
Power on the workload, TT       174.6 mW            174.6 mW            189.5 mW
Cycles a block                  74                  74                  74
Synthesized cells               81,424              81,722              83,146
Record check                    17 of 17            17 of 17            16 of 16
==============================  ==================  ==================  ====================

Every figure equals the run it is compared with: ``signoff-4`` and
``signoff-a1-2`` of release 1.0, and ``signoff-fast-1``.
