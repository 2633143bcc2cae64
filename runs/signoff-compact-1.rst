Whole sign-off of derivative compact: signoff-compact-1
=======================================================

``make signoff-compact SIGNOFF_COMPACT_FLAGS="--record -j 12" PNR_THREADS=8``
ran in the project tree at commit 56ec0a1 on layout ``compact-6``
(``runs/compact-1-first-layout.rst``). make found the layout up to date and
ran ``compact-checks``, whose layout check failed on the scan chains (below),
then ``signoff run signoff/frc-compact.toml --record -j 12``, which took
24.5 minutes and wrote the ``frc-compact`` rows of ``runs/signoff.csv``
(16 figures). The make ended in error for the layout check alone.

1. Project's own checks (``make VARIANT=compact compact-checks``)
-----------------------------------------------------------------

- In the sign-off's make the layout check failed: ``FAIL scan-chains: ...
  chain 8 breaks after 0 flops at net scan_in[8]``. Repair had put a pair of
  ``CKINVDCx16`` and ``INVx3`` inverters on ``scan_in[8]``, and the check
  followed only ``BUF``, ``INV`` and ``HB`` cells. The check now follows
  ``CKINV`` cells too, and counts their inversion (commit b4e8ba1); the chain
  itself was whole.
- ``make VARIANT=compact compact-checks PNR_THREADS=8`` then ran on the same
  layout (3 min 45 s) and printed ``compact-checks: PASS``::

    PASS utilization: start 65.0% (11971 um2 of cells and 17907 um2 of macros in 45991 um2 of core), now 68.6%, target 65%
    PASS keep-out: 35 x 35 um at 116.501 143.740, 0 cells or pins and 0 wires inside
    PASS pin-sides: 424 pins, 0 off their side
    PASS scan-chains: 15970 of 15970 flops in 18 chains, clk_core 939 to 940, clk_fab 471 to 471
    PASS spare-coverage: 27 clusters, worst row point 35.3 um from a cluster (at 20.9 95.0), limit 40 um
    PASS spare-share: 83.5 um2 of spares, 0.61% of 13658.8 um2 of cells, limit 3%
    scan: 18 passed, 0 failed; with scan_in[0] tied low: 17 passed, 1 failed
    xcheck: PASS                                (workload at 0.84175 ns, both A1 switches)
    slvt: synthesized 8.8%, placed 5.2%, final 6.3% (limit 32%)
    lef: 424 of 424 signal pins match in name, direction, use and side, each edge in A0's order
    lef: differences: outline, keep-out obstruction, 424 pin positions (167 on M6 against A0's M4), M9 supply pins (VDD 98 against 112, VSS 101 against 114)
    Verdict: EQUIVALENT (exit 0)                (placed netlist against compact's RTL copy)
    Verdict: EQUIVALENT (exit 0)                (final netlist against compact's RTL copy)

- The layout check on the final DEF (same limits): utilization 69.9% of the
  core, 2,107,052 wire pieces, none above M7.
- compact's RTL copy (``build/frc-compact/src/rtl``) equals b0's
  (``diff -r``): the bench runs of b0's RTL copy (``make b0-switch-bench``,
  ``make b0-bench-tie-off``, ``make b0-unit-gate-cases``) cover compact's.

2. Verdict and checks, as printed
---------------------------------

::

  FAIL scan-chains: 15031 of 15970 flops in 18 chains, clk_core 0 to 940, clk_fab 471 to 471 chain 8 breaks after 0 flops at net scan_in[8] (0 scan inputs, 0 scan outputs); 939 flops in no chain; clk_core chains unbalanced
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed
  PASS  grid         7 of 7 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  macros       15 of 15 items passed
  PASS  crossings    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  coverage     3 of 3 items passed
  PASS  frozen       1 of 1 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS frc-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  figures: bench_cycles_per_block=74 synth_cells=79388 die_area_um2=47903 core_area_um2=39982 cell_area_um2=14222
  wire_length_um=7.4823e+05 power_mw=104.54 period_ns=0.84175 setup_slack_ns=0.020111 hold_slack_ns=0.009618
  timed_endpoints=68514 exceptions=32 excepted_endpoints=416 max_delays_ns=11.842 die_aspect=1.4994 cell_power_mw=24.546

3. Excerpts
-----------

::

  slack | setup/func/SS | 0.020111 ns (at least 0), u_mc.phase[1]$_DFFE_PP_/QN to u_mc.pull[11]$_DFFE_PP_/D
  slack | hold/func/FF | 0.009618 ns (at least 0), u_axi.m_axi_araddr[1]$_DFFE_PP_/QN to u_axi.m_axi_araddr[0]$_DFFE_PP_/SI
  slack | hold/shift/FF | 0.009618 ns (at least 0), same path
  slack | setup/shift/SS | 0.5466 ns (at least 0)
  ir | drop/VDD | 1.1131 % (at most 2.5), 7.79 mV at u_cdc.u_fifo_r1.u_macro (90.04, 29.424)
  ir | drop/VSS | 1.2623 % (at most 2.5), 8.84 mV at clkbuf_3_2_0_clk_core (236.034, 120.42)
  power | total | 104.5 mW on the run test=workload,tie_keep_last=1,clip_flag=1, mode func, corner TT
  goals | die_area_um2 47903 (at most 48289); die_aspect 1.4994 (1.495 to 1.505); power_mw 104.54 (at most 130);
        | cell_power_mw 24.546 (at most 38); bench_cycles_per_block 74 (at most 80)
  clocks | port_skew/func/SS/clk_core | 0.010096 ns (at most 0.042087); 0 of 132 port registers over
  clocks | slew/func/TT | 28.63 ps (at most 60); 0 of 15970 pins over
  frozen | pin_order | 0 changes
  size | cells | 79140 cells (at most 1.5e+05), buffers and ties aside
  routing | 0 of 91662 signal nets open, 0 shorts, 0 nets above M7
  drc | deck ran 258 rules on 98 of the die's 486 windows: 0 markers judged
  lvs | 0 of 91664 nets open, 0 shorts, 0 of 426 ports lack their label
  rtl | 14919 of 15947 registers' next states proved equal to the RTL; 0 differences in 64 random runs of 20000 cycles
  mutants | all 96.667 % (at least 85), 29 of 30; control 90 % (at least 70), 18 of 20; survivors 17, 95, 109
  coverage | lines 98.711 %, branches 97.959 %

Path classes of ``compact-6`` (``make VARIANT=compact path-classes
CLASS_STAGE=place``, ``=cts`` and ``=final``, 200 worst setup paths, the
flow's timing): no class negative. Worst at placement ``other:u_band``
+30.0 ps, ``free_ready`` +36.8 ps, ``sad_lanes`` +38.5 ps; after the tree
``macro_address`` +22.1 ps, ``interpolator`` +23.9 ps, ``free_ready``
+32.1 ps; on the final layout ``interpolator`` +14.0 ps, ``loop_cost``
+20.3 ps, ``sad_lanes`` +22.0 ps. The macro gate enables (22 paths) keep
+221.5, +132.3 and +171.4 ps. The sign-off's setup on the same final layout
is +20.1 ps (``u_mc.phase[1]`` to ``u_mc.pull[11]``, an interpolator path).

4. Against b0 (``signoff-b0-1``)
--------------------------------

=============================  ==============  ==============
Figure                         b0              compact
=============================  ==============  ==============
Die                            60,361 um2      47,903 um2
Setup, SS                      +22.4 ps        +20.1 ps
Hold, FF                       +9.2 ps         +9.6 ps
``power_mw``                   105.47 mW       104.54 mW
``cell_power_mw``              25.51 mW        24.55 mW
IR, VDD and VSS                1.15%, 1.58%    1.11%, 1.26%
Cell area                      14,761 um2      14,222 um2
Wire length                    728,640 um      748,230 um
Hold buffers (final netlist)   7,117           2,196
=============================  ==============  ==============

- Power by part: ``runs/power/signoff-compact-1.txt`` (tree buffers 6.67 mW,
  clock gates 0.86 mW, registers 9.28 mW, logic 7.74 mW, macro models
  23.49 mW).
- Mutant 17 survives here as in b0: the command's mutants check runs a flat
  netlist, and its design check refuses a bench that reaches inside the
  design; ``make b0-unit-gate-cases`` catches it on compact's RTL copy
  (``runs/b0-unit-gate-check-1.rst``).
- Not run here: the release bars (``--release``); they run in release 1.3's
  release run.
