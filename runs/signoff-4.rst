Release run of both revisions: signoff-4 and signoff-a1-2
=========================================================

A fresh clone of commit 30e26fc, with an empty ``build/`` under
``/var/cache``, ran the whole ``make signoff`` with the record renewed::

  make signoff SIGNOFF_FLAGS="--record -j 12" PNR_THREADS=8

From the clone, make rebuilt A0 (synthesis to GDS, layout ``full-12``),
ran the project's own checks, the sign-off command on A0 (``signoff-4``),
then built A1 on that A0, ran A1's own checks and the command on A1
(``signoff-a1-2``). ``full-12``'s final netlist is byte for byte that of
``full-11`` (same SHA-256), laid out from the same commit's flow.

1. Project's own checks on A0
-----------------------------

All pass::

  check: pass die 300.888 x 200.610 um, ratio 1.4999, core 296.568 x 196.290 um
  PASS utilization: start 52.1% (12394 um2 of cells and 17907 um2 of macros in 58213 um2 of core), now 55.0%, target 52%
  PASS spare-coverage: 33 clusters, worst row point 35.8 um from a cluster (at 2.2 2.2), limit 40 um
  PASS spare-share: 102.0 um2 of spares, 0.72% of 14097.4 um2 of cells, limit 3%
  PASS slvt: 4128 of 88478 cells, 4.7%, limit 32%
  scan: PASS                                  (18 of 18 chains; the broken copy: 17 passed, 1 failed)
  xcheck: PASS
  Verdict: EQUIVALENT (exit 0)                (make equivalence, placed netlist)
  Verdict: EQUIVALENT (exit 0)                (make equivalence EQ_STAGE=final)

2. signoff-4 (A0)
-----------------

It took 56 minutes. Verdict and checks, as printed::

  N/A   lock         there is no [lock folder], so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 95 s
  PASS  design       14 of 14 items passed, 95 s
  PASS  grid         7 of 7 items passed, 133 s
  PASS  structure    7 of 7 items passed, 137 s
  PASS  bench        16 of 16 items passed, 144 s
  PASS  placement    4 of 4 items passed, 155 s
  PASS  coverage     3 of 3 items passed, 194 s
  PASS  macros       15 of 15 items passed, 347 s
  PASS  crossings    6 of 6 items passed, 459 s
  PASS  equiv        6 of 6 items passed, 606 s
  PASS  electrical   13 of 13 items passed, 882 s
  PASS  parasitics   3 of 3 items passed, 891 s
  PASS  slack        36 of 36 items passed, 925 s
  PASS  corners      11 of 11 items passed, 943 s
  PASS  lvs          7 of 7 items passed, 1165 s
  PASS  gatesim      24 of 24 items passed, 2040 s
  PASS  power        4 of 4 items passed, 2050 s
  PASS  ir           2 of 2 items passed, 2313 s
  PASS  routing      6 of 6 items passed, 2533 s
  PASS  mutants      2 of 2 items passed, 2587 s
  PASS  drc          3 of 3 items passed, 2658 s
  PASS  clocks       16 of 16 items passed, 2680 s
  PASS  exceptions   3 of 3 items passed, 2680 s
  PASS  constrained  19 of 19 items passed, 2681 s
  PASS  sdc          21 of 21 items passed, 2681 s
  PASS  rtl          7 of 7 items passed, 3336 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frc-a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A in the clone, which has no lock folder beside it (its
path is shortened to ``[lock folder]`` in the excerpts here). In the
project tree, ``signoff run signoff/frc.toml --only lock`` passes (2 of 2
items), and so does the A1 configuration's (1 of 1).

Figures of ``signoff-4`` (``report.json``):

==========================================  ========================================
Figure                                      Value
==========================================  ========================================
Setup, worst, SS, functional mode           +23.0 ps (``u_rep.g_lane[1].u_sad``)
Hold, worst, every corner and mode          +8.9 ps (FF, shift, ``scan_in[16]``)
Hold, worst, functional mode                +10.3 ps (FF, ``m_axi_rdata[45]``)
Port skew, ``clk_core``, SS                 5.4 ps (limit 42.1 ps)
Clock slew, TT                              29.8 ps (limit 60 ps)
Cells (buffers and ties aside)              81,239 (limit 150,000)
Cell area                                   15,715 um2
Die                                         300.888 x 200.610 um, 60,361 um2, 1.4999:1
Static IR drop                              2.12% VDD, 2.39% VSS (limit 2.5%)
Power on the workload, TT                   174.6 mW (128.1 mW of macros)
DRC                                         0 markers in 258 rules, 131 of 651 windows
Gate-level simulation                       24 of 24 runs
Coverage                                    98.7% lines, 97.9% branches
Mutants                                     96.7% (29 of 30), control 85% (17 of 20)
RTL comparison                              7 of 7 items; 1,161 of 50,169 points on random cycles
Cycles per block (bench)                    74 (limit 80)
==========================================  ========================================

The four mutants left are those of ``runs/mutants-1.rst`` (30, 95, 105
and 106), each with its reason there.

3. The A1 part
--------------

A first attempt at the A1 part, at 30e26fc, was stopped during A1's own
proofs: that commit still proved the clip change in one guided proof, which
had ended INCONCLUSIVE at 3,600 s before (``runs/a1-trial.rst``). The clone
was brought to commit 87d51ac, which changes only ``tools/a1.mk``'s proof
rule and adds its scripts (``runs/a1-proof-chain.rst``), and ran::

  make signoff-a1 SIGNOFF_FLAGS="--record -j 12" PNR_THREADS=8

Make redid nothing of A0 and nothing of A1's layout: their inputs had not
changed. It synthesized the three patched RTL copies for the proofs.

A1's own checks::

  a1_equivalence: tie EQUIVALENT to its patched RTL     (3 proofs)
  a1_equivalence: clip EQUIVALENT to its patched RTL    (4 proofs)
  a1_equivalence: both EQUIVALENT to its patched RTL    (4 proofs)
  spares: 33 clusters, 10 spares used, 584 free
  changed shapes on metal and via layers: 709
  XOR PASS                                              (no device-layer difference)
  timing: slow setup design                  +18.0 ps   (flow, extracted)
  timing: slow setup repair loop to u_cmp   +164.9 ps   (A0: +191.6 ps)
  timing: slow setup read data bit 0         +31.4 ps   (A0: +215.0 ps)
  timing: slow setup clip event             +216.8 ps

``signoff-a1-2`` took 57 minutes. Verdict and checks, as printed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no [lock folder], so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed, 133 s
  PASS  size         2 of 2 items passed, 140 s
  PASS  placement    4 of 4 items passed, 155 s
  PASS  structure    7 of 7 items passed, 180 s
  PASS  design       14 of 14 items passed, 190 s
  PASS  bench        16 of 16 items passed, 211 s
  PASS  macros       15 of 15 items passed, 327 s
  PASS  coverage     3 of 3 items passed, 365 s
  PASS  crossings    6 of 6 items passed, 458 s
  PASS  equiv        6 of 6 items passed, 696 s
  PASS  parasitics   3 of 3 items passed, 710 s
  PASS  electrical   13 of 13 items passed, 712 s
  PASS  slack        36 of 36 items passed, 736 s
  PASS  corners      11 of 11 items passed, 765 s
  PASS  mutants      2 of 2 items passed, 805 s
  PASS  frozen       6 of 6 items passed, 983 s
  PASS  lvs          7 of 7 items passed, 1192 s
  PASS  gatesim      24 of 24 items passed, 1811 s
  PASS  power        4 of 4 items passed, 1962 s
  PASS  routing      6 of 6 items passed, 2002 s
  PASS  exceptions   3 of 3 items passed, 2131 s
  PASS  constrained  19 of 19 items passed, 2132 s
  PASS  clocks       16 of 16 items passed, 2132 s
  PASS  sdc          21 of 21 items passed, 2133 s
  PASS  ir           2 of 2 items passed, 2247 s
  PASS  drc          3 of 3 items passed, 2351 s
  PASS  rtl          7 of 7 items passed, 3144 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frc-a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures of ``signoff-a1-2`` that differ from A0's: the ``frozen`` check
finds no change of placement, base layers, clock tree, pins, pin order or
outline; the goals count 0 cells moved or resized, 1 added and 9 removed by
their connections (the spare tie-high joined, nine ties left without a
load: ``signoff/frc-a1.toml``); the rtl check proves 14,891 of 16,045
registers' next states and finds no difference in 64 random runs of 20,000
cycles, with 1,154 of 50,284 points resting on those runs; gate-level
simulation passes 24 of 24 runs with both A1 switches set. Setup (+23.0
ps), hold (+8.9 ps), IR drop (2.12% and 2.39%), DRC (0) and LVS are A0's.

The record (``runs/signoff.csv``) gained 15 figures for each revision.

4. Release bars
---------------

After the release run, its build (``full-12`` and A1 on it) was copied into
the project tree's ``build/``, and the release bars ran there, one whole
run at a time, without renewing the record::

  signoff run signoff/frc.toml --release -j 12
  signoff run signoff/frc-a1.toml --release -j 12

A0 (45 minutes)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 89 s
  PASS  placement    4 of 4 items passed, 108 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  structure    7 of 7 items passed, 118 s
  PASS  design       14 of 14 items passed, 118 s
  PASS  bench        16 of 16 items passed, 144 s
  PASS  coverage     3 of 3 items passed, 183 s
  PASS  macros       15 of 15 items passed, 335 s
  PASS  crossings    6 of 6 items passed, 364 s
  PASS  equiv        6 of 6 items passed, 463 s
  PASS  electrical   13 of 13 items passed, 657 s
  PASS  parasitics   3 of 3 items passed, 665 s
  PASS  slack        36 of 36 items passed, 678 s
  PASS  corners      11 of 11 items passed, 689 s
  PASS  lvs          7 of 7 items passed, 784 s
  PASS  power        4 of 4 items passed, 1499 s
  PASS  gatesim      24 of 24 items passed, 1698 s
  PASS  ir           2 of 2 items passed, 1852 s
  PASS  routing      6 of 6 items passed, 2023 s
  PASS  drc          3 of 3 items passed, 2089 s
  PASS  clocks       16 of 16 items passed, 2125 s
  PASS  constrained  19 of 19 items passed, 2125 s
  PASS  exceptions   3 of 3 items passed, 2125 s
  PASS  sdc          21 of 21 items passed, 2126 s
  PASS  mutants      2 of 2 items passed, 2157 s
  PASS  rtl          7 of 7 items passed, 2693 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS frc-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A1 (46 minutes)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed, 131 s
  PASS  size         2 of 2 items passed, 142 s
  PASS  placement    4 of 4 items passed, 148 s
  PASS  structure    7 of 7 items passed, 170 s
  PASS  design       14 of 14 items passed, 183 s
  PASS  bench        16 of 16 items passed, 198 s
  PASS  macros       15 of 15 items passed, 382 s
  PASS  coverage     3 of 3 items passed, 387 s
  PASS  crossings    6 of 6 items passed, 398 s
  PASS  equiv        6 of 6 items passed, 644 s
  PASS  parasitics   3 of 3 items passed, 694 s
  PASS  electrical   13 of 13 items passed, 695 s
  PASS  slack        36 of 36 items passed, 729 s
  PASS  corners      11 of 11 items passed, 746 s
  PASS  frozen       6 of 6 items passed, 932 s
  PASS  mutants      2 of 2 items passed, 1077 s
  PASS  lvs          7 of 7 items passed, 1184 s
  PASS  gatesim      24 of 24 items passed, 1610 s
  PASS  power        4 of 4 items passed, 1897 s
  PASS  clocks       16 of 16 items passed, 2097 s
  PASS  constrained  19 of 19 items passed, 2097 s
  PASS  exceptions   3 of 3 items passed, 2097 s
  PASS  sdc          21 of 21 items passed, 2098 s
  PASS  routing      6 of 6 items passed, 2102 s
  PASS  ir           2 of 2 items passed, 2209 s
  PASS  drc          3 of 3 items passed, 2252 s
  PASS  rtl          7 of 7 items passed, 2754 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS frc-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the project tree ``lock`` compares with the specification's lock and
passes, and ``record`` compares the run's figures with the rows of
``runs/signoff.csv`` that the release run wrote: 17 of 17 items pass, on
each revision.
