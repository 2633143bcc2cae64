Unit clock gates and held data of revision B0: b0-unit-gates-1
==============================================================

Note: ``tools/sim/b0_bench.sh``, which made these runs, was later folded into
``tools/sim/b0_switch_bench.sh`` (``-s`` for one copy, ``-t`` for a bench-side
file such as ``tests/power/frc_gate_share.sv``); ``make b0-gate-cases`` and
``make b0-gate-share`` now run the same cases with it.


Revision B0 gates the clock of a unit near the root of its tree while the
unit holds no work (``UNIT_CLOCK_GATE``), and loads wide data registers only
when their stage is valid (``HOLD_IDLE_DATA``). Both switches are 0 in
``rtl/frc_pkg.sv``; ``eco/b0_unit_gate.patch`` and ``eco/b0_hold_data.patch``
set them. Every gate is the project's wrapper ``rtl/frc_clock_gate.sv``.
This record gives the A0 figures that chose each change, the bench runs with
each switch on and off, the gates' open share on the workload, and the
estimate of each saving. No layout and no sign-off group was run.

1. Where A0's cell power sits
-----------------------------

Figures from the sign-off run ``signoff-5`` of A0 (power instances and
workload activity of its run folder), shared out by sub-unit: a tree cell's
power is split over the sub-units of the sinks below it.

=================================  ======  =====  ===========  ======  =====  =====
Sub-unit                           Tree    Gates  Free regs    Free    Gated  Sum
                                   mW      mW     (count)      mW      mW     mW
=================================  ======  =====  ===========  ======  =====  =====
``u_rep.g_lane[0].u_sad``          1.969   0.253  1007         1.799   0.286  4.306
``u_rep.g_lane[1].u_sad``          1.963   0.233  1007         1.775   0.235  4.206
``u_mc`` less its lanes            2.182   1.004  52           0.081   0.714  3.981
``u_mc`` lanes (24 modules)        1.306   0.140  656          1.020   0.104  2.568
``u_band.u_pack``                  0.366   0.108  11           0.015   0.050  0.539
=================================  ======  =====  ===========  ======  =====  =====

The compensator's lanes are its 16 interpolators and 8 blend lanes.

The SAD lanes' logic takes 1.912 and 1.693 mW more. The register rows that
chose ``HOLD_IDLE_DATA`` (activity of ``signoff-5``, both lanes):

==========================================  =====  ======  ============  ========
Registers                                   Count  mW      Q toggles/ns  Clock/ns
==========================================  =====  ======  ============  ========
``u_rep.g_lane[].u_sad.s1_h``               768    1.494   0.210         2.375
``u_rep.g_lane[].u_sad.s2_pel``             640    1.089   0.184         2.375
``u_rep.g_lane[].u_sad.s3_diff``            320    0.523   0.104         2.375
``u_rep.g_lane[].u_sad.s4_part``            96     0.163   0.129         2.375
``u_band.rep_data`` (lane input)            400    0.507   0.226         1.173
``u_mc.g_lane[].u_interp0.sample``          80     0.127   0.100         2.375
``u_mc.g_lane[].u_blend.base_q``            80     0.124   0.100         2.375
``u_mc.g_lane[].u_blend.difference_q``      88     0.147   0.122         2.375
==========================================  =====  ======  ============  ========

Each lane's first stage toggles as often as the band's read data (0.210
against 0.226 toggles a ns), though a read beat feeds one lane unless it
belongs to a refinement group. A block's eight reads give 40 beats; lane 0
uses 25 of them and lane 1 uses 20, so 37.5% and 50% of the lanes' stage
loads carry data that no SAD uses.

2. What was built
-----------------

=======================  ==========================================================  =====================
Gate                     Enable (register outputs, or reset asserted)                 Place
=======================  ==========================================================  =====================
SAD lane, one a lane     control valid, the valid of each of the 7 stages             ``frc_rep.sv`` ``g_lane``
Compensator              input block valid, band response valid, a setup state,      ``frc.sv``
                         a request issued or reserved, a full entry, a stage valid,
                         a queued or reserved output word, block done
Compensator lanes        a full head entry, stage 1 or stage 2 valid                  ``frc_mc.sv``
Fill packer              segment valid, fill beat valid, a queued segment, a          ``frc_band.sv``
                         segment in progress
=======================  ==========================================================  =====================

``HOLD_IDLE_DATA`` loads each SAD lane stage only when the stage before it is
valid, and each interpolator's sample only on a row of stage 1, so the blend
lane behind it holds its inputs.

Each module whose state enables a gate reports it on a ``busy`` output,
driven in the ``UNIT_CLOCK_GATE`` branch (constant 0 otherwise). With both
switches 0 the clock alias, the unused ``busy`` nets and the A0 branches of
the generate blocks leave A0's synthesis as released::

  make synth SYNTH_THREADS=3
  sha256sum build/frc/synth/frc.v
  066f70f3aeb3e5c3fb70e7288f060c3b76ca88ad76b8a4e911746e5cd8f990a6  build/frc/synth/frc.v

A scratch synthesis with A1's patches and both switches set (the RTL copy
of section 3 with ``rtl/frc_clock_gate.sv``) gave 83,880 cells, 5 ``ICGx2``
unit gates and 2,231 ``ICGx1`` gates against A0's 1,869. It is not a flow
stage. Its timing was not read.

3. Bench with each switch on and off
------------------------------------

``tools/sim/b0_bench.sh NAME PATCH ...`` copies the files of
``design.json`` and ``rtl/frc_clock_gate.sv`` to ``build/b0-bench/NAME/src``,
applies ``eco/tie_rule.patch``, ``eco/clip_flag.patch`` and the named
patches, writes a design file with ``design-a1.json``'s twelve runs at
841.75 ps, and runs the locked bench on it.

=========  =====================================  ============  ==================
Copy       Power patches                          Runs passed   ``cycles_per_block``
=========  =====================================  ============  ==================
none       none                                   12 of 12      74, 74
unit       ``b0_unit_gate``                       12 of 12      74, 74
hold       ``b0_hold_data``                       12 of 12      74, 74
both       ``b0_unit_gate``, ``b0_hold_data``     12 of 12      74, 74
=========  =====================================  ============  ==================

Every run's log of unit, hold and both equals that of none, line for line,
less the simulator's own closing report (run time and speed).

The runs reset mid-pass and quiesce and resume: quiesce, quiesce_reset and
the two reset runs. The pixel stream is stalled by the case runs (ready 75%
of cycles), the replies run (stalled 4,000 ns three times, then ready 30% or
100%) and the reset runs (stalled until 600 cycles pass with
``pix_valid`` high, then reset). The stress run does not stall
``pix_ready``; it adds 400 ns of read latency and R-channel gaps.

A broken enable must fail the bench. Two patches in ``tests/cases/gates/``
each drop one term::

  sh tools/sim/b0_bench.sh mut-sad eco/b0_unit_gate.patch tests/cases/gates/sad_out_term.patch
  sh tools/sim/b0_bench.sh mut-mc eco/b0_unit_gate.patch tests/cases/gates/mc_queue_term.patch

=====================  ================================  ===========  ============================================================
Patch                  Term dropped                      Runs failed  First failure
=====================  ================================  ===========  ============================================================
``sad_out_term``       the lane's output valid           12 of 12     ``frc_cmp``: compare input during a merge; wrong pixel words
``mc_queue_term``      the output queue (queued and      12 of 12     ``frc_pix``: block starts at row 7; wrong pixel words
                       reserved words)
=====================  ================================  ===========  ============================================================

The queue term is two counters. Reserved words include queued ones, so
dropping the queued count alone keeps the gate open and changes nothing.

Not covered by this bench: the simulator starts every register at 0, so a
gate shut at power-up would still show valid bits at 0. The four-state run
(``make xcheck``) was not run on the B0 copy.

4. Open share on the workload
-----------------------------

``B0_GATE_SHARE=1`` binds ``tests/power/frc_gate_share.sv`` into the clock-gate
wrapper; it counts the edges that each gate passes::

  B0_GATE_SHARE=1 sh tools/sim/b0_bench.sh share eco/b0_unit_gate.patch eco/b0_hold_data.patch -- workload

The workload gives 20,731 core edges. The estimate is the A0 power of
section 1 times the share of edges that the gate stops. It counts the tree,
gates and registers behind each gate, and no logic.

===================  ===============  ===========  ===========  ============
Gate                 Open edges       Share of     A0 behind    Saving, est.
                                      core edges   the gate mW  mW
===================  ===============  ===========  ===========  ============
SAD lane 0           10,268           49.5%        4.306        2.17
SAD lane 1           11,758           56.7%        4.206        1.82
Compensator          18,592           89.7%        3.981        0.41
Compensator lanes    7,716 of 18,593  37.2%        2.568        1.61
Fill packer          15,217           73.4%        0.539        0.14
Total                                                           6.15
===================  ===============  ===========  ===========  ============

The compensator holds a block for 89.7% of the workload, mostly waiting for
band port cycles between repair reads, so its lanes take their own gate.

``HOLD_IDLE_DATA``, est. 1.0 to 1.5 mW: in each lane about 1,000 stage
registers clock at the stage valid share (25% to 31% of core cycles) instead
of the lane gate's (49.5% and 56.7%), less the clock pins of about 170
synthesized gates a lane; the lane logic behind the first stage (about 60%
of the lanes' 3.6 mW) loses the 37.5% and 50% of its toggles that carry
unused data. The interpolator hold, est. 0.1 to 0.3 mW.

Not built, with their A0 figures: ``u_cfg`` (1.44 mW of tree, gates and
registers; its settings registers change only on a register write or a
frame start, so a gate on a register access in flight would stop about 1.3
mW), the rest of ``u_rep`` (6.07 mW; it holds a block context in nearly
every cycle), the band's read path (9.0 mW; the luma macros are enabled 57.3%
of cycles and its bound registers load from the frame settings every cycle),
``u_vfe`` (0.75 mW), ``u_fetch`` (0.67 mW) and ``u_pix`` (0.47 mW).
