Whole sign-off of the speed grade fast: signoff-fast-1
======================================================

``signoff run signoff/frc-fast.toml --record -j 8`` ran in the project tree
at commit 661e31d on layout ``fast-1`` (``runs/fast-1-first-layout.rst``),
after ``make VARIANT=fast final clocks fast-checks`` had passed on the same
build. It took 36 minutes and renewed the ``frc-fast`` rows of
``runs/signoff.csv`` (14 figures).

1. Project's own checks (``make VARIANT=fast fast-checks``)
-----------------------------------------------------------

All pass::

  PASS utilization: start 52.2% (12490 um2 of cells and 17907 um2 of macros in 58213 um2 of core), now 55.2%, reported in the outline of build/frc/final/frc.def, not held to 52%
  PASS keep-out: 35 x 35 um at 132.944 165.610, 0 cells or pins and 0 wires inside
  PASS pin-sides: 424 pins, 0 off their side
  PASS scan-chains: 15982 of 15982 flops in 18 chains, clk_core 939 to 940, clk_fab 472 to 472
  PASS spare-coverage: 33 clusters, worst row point 35.8 um from a cluster (at 2.2 2.2), limit 40 um
  PASS spare-share: 102.0 um2 of spares, 0.72% of 14206.2 um2 of cells, limit 3%
  PASS slvt: 5462 of 90356 cells, 6.0%, limit 32%
  scan: PASS                                  (18 of 18 chains; the broken copy: 17 passed, 1 failed)
  xcheck: PASS                                (workload at 0.765 ns, both switches)
  lef: PASS, fast matches A0 in outline and signal pins, 0 supply pins differ
  Verdict: EQUIVALENT (exit 0)                (placed netlist against fast's RTL)
  Verdict: EQUIVALENT (exit 0)                (final netlist against fast's RTL)

The final netlist holds 10.1% SLVT cells (``make VARIANT=fast slvt-final``,
99,082 cells).

2. Verdict and checks, as printed
---------------------------------

::

  PASS  lock         3 of 3 items passed
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  crossings    6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       3 of 3 items passed
  PASS  macros       15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_block=74 synth_cells=83146 die_area_um2=60361 core_area_um2=58213 cell_area_um2=16085 wire_length_um=7.4724e+05 power_mw=189.52 period_ns=0.765 setup_slack_ns=0.030636 hold_slack_ns=0.008146 timed_endpoints=71514 exceptions=32 excepted_endpoints=416 max_delays_ns=11.765
  SIGNOFF PASS frc-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Items
--------

From ``build/signoff/frc-fast/report.json``::

  frozen | outline | 0 changes
  frozen | pins | 0 changes
  frozen | pin_order | 0 changes
  goals | bench_cycles_per_block | 74 (at most 80)
  goals | die_width_um | 300.89 (at least 300.85, at most 300.93)
  goals | die_height_um | 200.61 (at least 200.57, at most 200.65)
  sdc | target/clk_core | 0.765 ns (at most 0.765)
  slack | setup/func/SS | 0.030636 ns, u_mc.g_lane[6].u_interp1.fraction_y_q[2]$_DFF_P_/QN to u_mc.g_lane[6].u_interp1.upper_q[15]$_DFFE_PP_/D
  slack | hold/func/FF | 0.009681 ns, m_axi_rdata[8] to u_axi.beat_data[8]$_DFF_P_/D
  slack | hold/shift/FF | 0.008146 ns, scan_in[16] to u_axi.beat_data[25]$_DFF_P_/SI
  clocks | port_skew/func/SS/clk_core | 0.0046385 ns (at most 0.03825)
  ir | drop/VDD | 2.3087 % (at most 2.5), 16.2 mV at u_rep.u_vrow1.u_macro (191.185, 50.112)
  ir | drop/VSS | 2.4664 % (at most 2.5), 17.3 mV at clkbuf_7_141__f_clk_core (252.693, 198.18)
  coverage | lines | 98.708 % (at least 90), 2444 of 2476 covered
  coverage | branches | 97.932 % (at least 90), 1042 of 1064 covered
  mutants | all | 96.667 % (at least 85), 29 of 30 caught
  mutants | control | 85 % (at least 70), 17 of 20 caught

Power on the workload at TT: 189.5 mW, of which macros 134.2 mW and the
clock tree 32.9 mW.

The mutant survivors are those of A0 (30, 95, 105 and 106), in fast's RTL
copy; ``runs/mutants-1.rst`` gives the reason for each.

4. Against A0
-------------

=====================================  ===================  ==========================
Figure                                 A0, ``signoff-4``    fast, ``signoff-fast-1``
=====================================  ===================  ==========================
Core period                            841.75 ps            765 ps
Setup, worst                           +23.0 ps             +30.6 ps
Hold, worst (FF, shift)                +8.9 ps              +8.1 ps
Power on the workload, TT              174.6 mW             189.5 mW
Static drop, VDD and VSS               2.12%, 2.39%         2.31%, 2.47%
Synthesized cells                      81,424               83,146
Cell area                              15,715 um2           16,085 um2
Wire length                            745,749 um           747,241 um
=====================================  ===================  ==========================
