Whole sign-off of revision B0: signoff-b0-1
===========================================

``make signoff-b0 SIGNOFF_B0_FLAGS="--record -j 12" PNR_THREADS=8`` ran in
the project tree at commit 53c0cab on layout ``b0-2``: b0-1's synthesis and
placement with the tree settings of ``flow/frc/b0/cts.tcl`` (40 ps skew,
80 ps sink slew, LVT buffers; ``runs/b0-1-first-layout.rst``). make found
the layout up to date, ran ``b0-checks``, then ``signoff run
signoff/frc-b0.toml --record -j 12``. The command took 23 minutes and
wrote the ``frc-b0`` rows of ``runs/signoff.csv`` (15 figures).

Layout ``b0-2`` is the trial ``b0-loose`` made again at ``PNR_THREADS=8``:
its final DEF and netlist have the trial's SHA-256 (``f477b85e...`` and
``886c23a3...``).

1. Project's own checks (``make VARIANT=b0 b0-checks``)
-------------------------------------------------------

All pass::

  PASS utilization: start 51.3% (11971 um2 of cells and 17907 um2 of macros in 58213 um2 of core), now 54.2%, reported in the outline of build/frc/final/frc.def, not held to 52%
  PASS keep-out: 35 x 35 um at 132.944 165.610, 0 cells or pins and 0 wires inside
  PASS pin-sides: 424 pins, 0 off their side
  PASS scan-chains: 15982 of 15982 flops in 18 chains, clk_core 939 to 940, clk_fab 472 to 472
  PASS spare-coverage: 33 clusters, worst row point 36.6 um from a cluster (at 2.2 2.2), limit 40 um
  PASS spare-share: 102.0 um2 of spares, 0.75% of 13658.9 um2 of cells, limit 3%
  PASS slvt: 5188 of 86361 cells, 6.0%, limit 32%
  scan: PASS
  xcheck: PASS                                (workload at 0.84175 ns, both A1 switches)
  lef: 424 of 424 signal pins match; VDD 112 and VSS 114 M9 shapes the same in both
  Verdict: EQUIVALENT (exit 0)                (placed netlist against b0's RTL copy)
  Verdict: EQUIVALENT (exit 0)                (final netlist against b0's RTL copy)

SLVT share of the final netlist (``make VARIANT=b0 slvt-final``): 5,449 of
95,679 cells, 5.7%.

Path classes of b0-2 (``make VARIANT=b0 path-classes CLASS_STAGE=cts`` and
``=final``, 200 worst setup paths): no class negative. After the tree the
worst are ``loop_cost`` +14.8 ps, ``interpolator`` +26.6 ps and
``sad_lanes`` +27.5 ps; on the final layout ``interpolator`` +13.4 ps,
``loop_cost`` +15.6 ps and ``other:u_fetch`` +20.6 ps. The macro gate
enables (``macro_gate_enable``, 22 paths) have +131.8 ps after the tree and
+171.5 ps on the final layout. Hold buffers after the tree: 3,588, one of
them at a band macro input; in the final netlist 7,117, one at a band
macro input (``scripts/hold_count.py``; A0's release layout: 4,742, 50).

2. Verdict and checks, as printed
---------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    6 of 6 items passed
  PASS  macros       15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  design       14 of 14 items passed
  PASS  frozen       3 of 3 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_cycles_per_block=74 synth_cells=79388 die_area_um2=60361 core_area_um2=58213 cell_area_um2=14761 wire_length_um=7.2864e+05 power_mw=105.47 period_ns=0.84175 setup_slack_ns=0.022397 hold_slack_ns=0.009233 timed_endpoints=68538 ...
  SIGNOFF PASS frc-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3. Items
--------

From ``build/signoff/frc-b0/report.json`` (coverage paths shortened)::

  frozen | outline | 0 changes
  frozen | pins | 0 changes
  frozen | pin_order | 0 changes
  goals | bench_cycles_per_block | 74 (at most 80)
  goals | die_width_um/min | 300.89 (at least 300.85)
  goals | die_width_um/max | 300.89 (at most 300.93)
  goals | die_height_um/min | 200.61 (at least 200.57)
  goals | die_height_um/max | 200.61 (at most 200.65)
  goals | power_mw | 105.47 (at most 130)
  goals | cell_power_mw | 25.509 (at most 38)
  sdc | target/clk_core | 0.84175 ns (at most 0.84175), the shortest period of any mode, against the design's target_ns
  slack | setup/func/SS | 0.022397 ns (at least 0), u_rep.cur$_DFFE_PP_/QN to u_rep.pick_d1[15]$_DFF_P_/D
  slack | hold/func/FF | 0.009233 ns (at least 0), u_axi.m_axi_araddr[31]$_DFFE_PP_/QN to u_axi.m_axi_araddr[12]$_DFFE_PP_/SI
  slack | hold/shift/FF | 0.009233 ns (at least 0), u_axi.m_axi_araddr[31]$_DFFE_PP_/QN to u_axi.m_axi_araddr[12]$_DFFE_PP_/SI
  clocks | port_skew/func/SS/clk_core | 0.0020282 ns (at most 0.042087), u_pix.pix_data[24]$_DFFE_PP_/CLK at 0.3724, mean 0.3744; 0 of 132 port registers over
  ir | drop/VDD | 1.153 % (at most 2.5), 8.07 mV at clkbuf_4_0__f_clk_core (43.308, 174.15)
  ir | drop/VSS | 1.5843 % (at most 2.5), 11.1 mV at u_band.u_band_l6.g_clock_gate.u_clock_gate.u_cell (252.504, 198.18)
  coverage | pragmas | 0 places switch coverage off, where [[coverage.exclude]] would give the reason
  mutants | all | 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/frc-b0/mutants/mutants.csv
  mutants | control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent); see build/signoff/frc-b0/mutants/mutants.csv
  power | annotated | 100 % (at least 95), of 381209 pins
  power | total | 105.5 mW on the run test=workload,tie_keep_last=1,clip_flag=1, mode func, corner TT
  power | period/clk_core | the workload test=workload,tie_keep_last=1,clip_flag=1 runs clk_core at 0.842 ns, and the mode func signs it off at 0.84175 ns
  power | period/clk_fab | the workload test=workload,tie_keep_last=1,clip_flag=1 runs clk_fab at 1 ns, and the mode func signs it off at 1 ns
  coverage | lines | 98.711 % (at least 90), 2451 of 2483 covered
  coverage | branches | 97.959 % (at least 90), 1056 of 1078 covered

Figures of the power check (``runs/power/b0-signoff-b0-1.txt``): 105.47 mW
on the workload at TT, of which the specification's macro power 56.50 mW,
the macro models 23.46 mW, tree buffers 7.80 mW, clock gates 0.85 mW,
registers 9.25 mW and logic 7.62 mW; ``cell_power_mw`` 25.51 mW. The
command's groups: clock 8.65 mW, sequential 9.25 mW, combinational 7.62 mW,
macro 79.96 mW, leakage 2.55 mW.

4. Mutant survivors
-------------------

Three survive; the bars pass (29 of 30 and 18 of 20; 2 more proved
equivalent by the command):

- 17 (``frc.sv`` line 339): the compensator's unit gate enable stuck at 1.
  The gate then stays open, and the registers behind it see every edge, as
  in A0; no output changes. It is the kind of mutant that the plan leaves to
  the command's proof; the proof did not decide it, so it is listed.
- 95 (``frc_rep.sv``, reset of ``beat_valid``): as A0's survivor 95
  (``runs/mutants-1.rst``): a lost reset on a stage whose input is itself
  reset.
- 109 (``frc_rep.sv``, the hold on ``pick_index == CAND_L``): A0's survivor
  105, in b0's RTL copy: it changes only the read schedule.

5. Against A0
-------------

=====================================  ===================  ==========================
Figure                                 A0, ``signoff-4``    b0, ``signoff-b0-1``
=====================================  ===================  ==========================
Setup, worst (SS)                      +23.0 ps             +22.4 ps
Hold, worst (FF)                       +8.9 ps (shift)      +9.2 ps (func and shift)
Power on the workload, TT              174.6 mW             105.5 mW
``cell_power_mw``                      46.5 mW              25.5 mW
Static drop, VDD and VSS               2.12%, 2.39%         1.15%, 1.58%
Synthesized cells                      81,424               79,388
Cell area                              15,715 um2           14,761 um2
Wire length                            745,749 um           728,641 um
Coverage, lines and branches           98.7%, 97.9%         98.7%, 98.0%
Gate-level simulation                  24 of 24             24 of 24
=====================================  ===================  ==========================
