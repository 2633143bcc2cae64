Macro clock gates of B0 in the bench: b0-macro-gates-1
======================================================

The macro clock gates (``MACRO_CLOCK_GATE``, ``doc/b0_macro_gates.rst``)
were run in the locked bench with the switch on and off, with a bound check
that each gate's enable covers its port enable. The RTL is that of commit
68807de. Every run below used that RTL, in copies under ``build/``.

1. A0 unchanged
---------------

::

  make synth SYNTH_THREADS=3
  Note: [FLOW-040] 81443 cells, 15915 of them registers, area 29894.4; the clock of 842 ps is met with 8 ps to spare
  sha256sum build/frc/synth/frc.v
  066f70f3aeb3e5c3fb70e7288f060c3b76ca88ad76b8a4e911746e5cd8f990a6  build/frc/synth/frc.v

The digest is the released A0 netlist's.

2. Switch on and off in the bench
---------------------------------

::

  sh tools/sim/b0_switch_bench.sh -o build/b0-switch/macro -t tests/macro_gate/frc_macro_gate_check.sv eco/b0_macro_gate.patch

Switch on is the RTL with ``eco/tie_rule.patch``, ``eco/clip_flag.patch`` and
``eco/b0_macro_gate.patch``; switch off the RTL with the first two. Both ran
the 12 runs of ``design-a1.json`` at 841.75 ps in Verilator, with the gate
check bound in. Every run passed on both sides. The bench prints no digest
of its outputs. It checks every pixel word against its expected file and
prints its counts and times. The comparison covers every line of each run's
log but the gate check's own lines and the simulator's wall-clock lines.

===  =====================================================  =====  ================================
Run  Plusargs, each with ``+tie_keep_last=1 +clip_flag=1``  Lines  Result
===  =====================================================  =====  ================================
1    ``+test=workload``                                     11     same, FIGURE cycles_per_block 74
2    ``+test=stress +seed=3``                               11     same, FIGURE cycles_per_block 74
3    ``+test=case +case=phases +seed=4``                    9      same
4    ``+test=case +case=reach,band +seed=5``                14     same
5    ``+test=case +case=regs,clip +seed=6``                 14     same
6    ``+test=case +case=tie,narrow +seed=7``                14     same
7    ``+test=replies +seed=9``                              12     same
8    ``+test=rresp +seed=10``                               10     same
9    ``+test=quiesce +seed=11``                             11     same
10   ``+test=quiesce_reset +seed=12``                       15     same
11   ``+test=reset +case=tie +seed=13``                     24     same
12   ``+test=reset +case=clip +seed=14``                    24     same
===  =====================================================  =====  ================================

The four-state simulator ran the workload on both copies
(``tools/sim/xcheck.sh -f build/b0-switch/macro/{on,off}/bench/rtl.f
+test=workload +tie_keep_last=1 +clip_flag=1``): ``xcheck: PASS`` on both,
and the same log but for the source path in one warning. With unknown
enables before reset the four-state run counts 2 or 3 more gate edges than
Verilator.

3. The gate check on a broken copy
----------------------------------

::

  sh tests/macro_gate/cases.sh
  [877000] %Error: frc_macro_gate_check.sv:30: Assertion failed in frc_tb.dut.u_band.u_band_c0.u_gate_check: ... port enable high at 876.943 ns without the gate's enable
  macro-gate-cases: PASS, each broken copy fails on the gate check

``tests/cases/macro_gate/drop_chroma_second.sed`` drops ``(!rep_issue &&
chroma_second)`` from the chroma gates. In ``+test=case +case=phases`` each
of the four chroma gates' checks fails 14 times, on both the enable and the
macro pin. The pixel check's first error follows at 924.9 ns.

4. Gate shares on the workload
------------------------------

::

  python3 scripts/macro_gate_share.py build/b0-switch/macro/on/bench/verilator/run1.log \
    /var/cache/brackley-frc/release2-build/signoff/frc-a0/activity/activity.tcl

The first file is run 1 above (17,455 ns: 20,731 ``clk_core`` and 17,455
``clk_fab`` edges). The second is the activity of the workload in A0's
release sign-off ``signoff-5``. A0's duties equal the port enables counted
in run 1 to the fourth digit. The saving is (1 - gate share) x 3.20 mW for a
``clk_core`` pin and x 2.69 mW for a ``clk_fab`` pin (1.345 pJ an edge,
both edges).

================================  ========  =========  ====================  ==========
Macro clock pin                   Clock     Gate open  Port enable, A0 duty  Saved (mW)
================================  ========  =========  ====================  ==========
``u_band.u_band_l0``, ``l1``      clk_core  58.48%     57.27%                1.33 each
``u_band.u_band_l2``, ``l3``      clk_core  58.29%     57.27%                1.33 each
``u_band.u_band_l4``, ``l5``      clk_core  58.77%     57.27%                1.32 each
``u_band.u_band_l6``, ``l7``      clk_core  58.50%     57.27%                1.33 each
``u_band.u_band_c0``, ``c1``      clk_core  10.54%     9.11%                 2.86 each
``u_band.u_band_c2``, ``c3``      clk_core  10.83%     9.11%                 2.85 each
``u_cdc.u_fifo_r0``, ``r1`` rclk  clk_core  29.64%     29.64%                2.25 each
``u_cdc.u_fifo_r0``, ``r1`` wclk  clk_fab   35.20%     35.20%                1.74 each
``u_cdc.u_fifo_v`` rclk           clk_core  1.31%      1.31%                 3.15
``u_cdc.u_fifo_v`` wclk           clk_fab   1.56%      1.56%                 2.65
``u_vfe.u_vrow0``                 clk_core  1.33%      1.33%                 3.15
``u_rep.u_vrow1``                 clk_core  3.36%      3.36%                 3.09
``u_mc.u_vrow2``                  clk_core  2.47%      2.47%                 3.12
``u_vfe.u_vrow3``                 clk_core  3.70%      3.55%                 3.08
Total, 22 pins                                                               48.25
================================  ========  =========  ====================  ==========

Every gate opens at least as often as its port is enabled. The luma gates
open 1.0 to 1.5 points more, for queued words that wait for their pair or
for a read, and the chroma gates 1.4 to 1.7 points more. The figure of
48.25 mW is an estimate from the bench's edge counts and the models' energy
an edge. It is not a power run: the command's power check on a B0 layout
gives the figure to judge.

5. Synthesis of the switched copy
---------------------------------

``tools/synth.tcl`` on the copy of section 2, with ``report_checks`` to the
gate enables added, into ``build/b0-synth/``:

====================================  ===================  ===================
Figure                                Switch off (A1 RTL)  Switch on
====================================  ===================  ===================
Cells                                 81,741               81,797
Registers                             15,916               15,916
Estimate of the 842 ps clock          met, 3 ps to spare   met, 0 ps to spare
``ICGx2_ASAP7_75t_R`` cells           0                    22
====================================  ===================  ===================

The worst path of the switched copy runs in ``u_rep`` (``cur`` to
``refine1_p``), away from the gates. Each gate's ``GCLK`` drives one load,
its macro clock pin. The worst estimated enable slack, with ideal clocks, is
210.2 ps at the read gates of ``u_fifo_r0`` and ``u_fifo_r1``. The luma
gates have 337.4 ps and the chroma gates 420.4 ps. An earlier version that
kept the word column in the band gates had 146.6 ps at ``u_band_l0``,
behind ``first.word[0]`` with 115 loads and its inverter with 141; the
column term was then left out, and the gate shares stayed as above.

6. Not run
----------

- Placement, clock tree and the path class of the gate enables: the budget
  in ``doc/b0_macro_gates.rst`` is not yet measured on a layout.
- eqcheck with the gates as enables, and the sign-off's RTL groups on the
  switched copy.
- The bench with the tie rule off on the switched copy.
- Gate-level simulation of a switched netlist.
