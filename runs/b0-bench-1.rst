Benches of revision B0: b0-bench-1
==================================

The locked bench of release 1.0 (``tb/``, the 12 runs of
``design-a1.json`` at 841.75 ps) on patched copies of the RTL, by the make
targets of ``tools/b0_bench.mk`` (``tools/sim/b0_switch_bench.sh``), in
the project tree at commit 65b4397, whose RTL and patches are those of
b0-2 and ``signoff-b0-1`` (53c0cab). Each copy has A1's two patches unless named otherwise.

1. Each switch on and off (``make b0-switch-bench``)
----------------------------------------------------

Four comparisons, 4 minutes 41 s in all. In each, both copies pass every
run, and every line that the bench prints is the same on both sides (the
bench prints no digest of its outputs; it checks every pixel word against
the expected file and prints its counts of words, bursts, beats, blocks,
frame ends and replies, with their times, and the FIGURE lines).

=====================================================  ==========  ===========  ==========
Switched copy (against A1's patches alone)             Runs        Same lines   FIGURE
=====================================================  ==========  ===========  ==========
``eco/b0_macro_gate.patch``, with the gate check       12 and 12   12 of 12     74, 74
``eco/b0_unit_gate.patch``                             12 and 12   12 of 12     74, 74
``eco/b0_hold_data.patch``                             12 and 12   12 of 12     74, 74
all three, with the gate check                         12 and 12   12 of 12     74, 74
=====================================================  ==========  ===========  ==========

The runs reset mid-pass (``reset`` twice), quiesce and resume
(``quiesce``, ``quiesce_reset``), and stall ``pix_ready`` (the case runs at
75% ready, ``replies`` for 4,000 ns three times, the reset runs until 600
cycles pass with ``pix_valid`` high). The stress run (400 ns of read
latency, R-channel gaps) gives 73.26 cycles a block on both sides.

2. Tie rule off (``make b0-bench-tie-off``)
-------------------------------------------

All three switches with ``eco/clip_flag.patch`` alone (``TIE_KEEP_LAST``
0), the runs' plusargs at ``+tie_keep_last=0``, and the macro gate check
bound in: 12 of 12 runs pass, 74 cycles a block in the workload.

3. Broken gate enables (``make b0-gate-cases``)
-----------------------------------------------

======================================================  ==================================================
Broken copy                                             Result
======================================================  ==================================================
chroma gates without ``chroma_second``                  the gate check fails at 876.943 ns on
(``tests/cases/macro_gate/drop_chroma_second.sed``)     ``u_band_c0``: port enable high without the gate's
SAD lane gate without the lane's output valid           the compare assertion of ``frc_cmp`` fails
(``tests/cases/gates/sad_out_term.patch``)              ("compare input during a merge")
compensator gate without its output queue               ``frc_pix`` fails ("block starts at row 7")
(``tests/cases/gates/mc_queue_term.patch``)
======================================================  ==================================================

The target passes only when each broken copy fails.

4. Open share of each gate (``make b0-gate-share``)
---------------------------------------------------

The workload run with every switch on, with ``tests/power/frc_gate_share.sv``
bound into the gate wrapper (20,731 core edges, 17,455 fabric edges):

======================================  =======  ============================
Gate                                    Open     Edges of its own clock
======================================  =======  ============================
SAD lane 0                              49.5%    20,731
SAD lane 1                              56.7%    20,731
Compensator (unit)                      89.7%    20,731
Compensator lanes                       41.5%    18,593 (behind the unit gate)
Fill packer                             73.4%    20,731
Luma macros l0 to l7                    58.3 to 58.8%
Chroma macros c0 to c3                  10.5 to 10.8%
Read-data FIFOs, read / write           29.64% / 35.20%
Vector FIFO, read / write               1.31% / 1.56%
Vector rows vrow0, vrow1, vrow3         1.33%, 3.36%, 3.70%
Vector row vrow2                        2.75%    18,593 (behind the unit gate)
======================================  =======  ============================

``scripts/macro_gate_share.py`` against A0's activity (``signoff-5``): every
macro gate opens at least as often as its port's enable was high in A0, and
the 22 gates take 48.24 mW from the macro models (1.345 pJ an edge). The
power check of ``signoff-b0-1`` measured 48.17 mW less.
