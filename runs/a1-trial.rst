Respin A1: the tie rule and the clip flag from spare cells
==========================================================

Revision A1 makes two metal-only changes on the routed A0, each a script
that reconnects spare cells and routes the touched nets again
(``flow/frc/eco_tie.tcl``, ``flow/frc/eco_clip.tcl``). This record covers
their first runs: a sizing run of the clip change on the A0 layout of
20:58, before A0 had the tie wrapper and the clip clusters, and run
``a1-1``, both changes on an A0 built by ``make final BUILD=build/a1/a0b``
from the RTL and flow of 23:30, which has them::

  make a1-tie a1-clip a1 A0_ROUTED=build/a1/a0b/final/frc.odb A0_DEF=build/a1/a0b/final/frc.def

The proofs and the sign-off check ran on ``build/a1/a0c``, the same A0
built again after a change of the constraints at 23:57. The change scripts
took the same spares there.

Sizing on the earlier A0
------------------------

The earlier A0 had one NAND2, NOR2, AOI21 and OAI21 in each cluster and no
clusters of its own for the clip flag. The clip change then took eleven
gates and a flop from four general clusters (``spare_3_0``, ``spare_4_0``,
``spare_4_1``, ``spare_5_0``), built the decode of ``REG_CLIP`` from
two-input gates, and lay up to 50 um from the logic it joined::

  eco: clear_67       nand2  spare_3_0_nand2            as NAND2x1   48.8 um from the logic it joins
  eco: match_05       nand2  spare_4_1_nand2            as NAND2x1   48.1 um from the logic it joins
  eco: read_join      aoi21  spare_4_1_aoi21            as AOI21x1   50.4 um from the logic it joins

The net ``u_vfe.start_take`` was not kept by synthesis either. So A0 gained
AND2, OR2, NAND3, NOR3 and a tie-high cell in every cluster, three clusters
(``spare_clip0`` to ``spare_clip2``) between ``u_vfe.clip`` and
``u_cfg.read_data[0]``, and a kept ``u_vfe.start_take``. The clip change
now decodes the address with two NAND3, an OR2 and a NOR3.

Spares that run a1-1 takes
--------------------------

Distances are from the spare to the mean place of the other cells on its
nets, as ``scripts/spare_report.tcl`` measures them
(``build/a1/both/spares.rpt``).

======  ==========================  =======  ============================================  ========
Change  Spare cell                  Kind     Function                                      Distance
======  ==========================  =======  ============================================  ========
tie     ``spare_fabric_tiehi``      TIEHIx1  carry-in of the compare                       8.9 um
clip    ``spare_4_0_flop1``         SDFHx1   clip flag (QN), on a ``clk_core`` leaf        4.6 um
clip    ``spare_clip0_nor2``        NOR2x1   keep: not in reset and no frame start         18.2 um
clip    ``spare_clip0_oai21``       OAI21x1  next flag, complemented, into the flop        4.4 um
clip    ``spare_4_0_nand3``         NAND3x1  address bits 4 to 2 not all clear             2.0 um
clip    ``spare_clip1_nand3``       NAND3x1  address bits 7 to 5 not all clear             7.5 um
clip    ``spare_4_0_or2``           OR2x2    address bits 7 to 2 not all clear             2.8 um
clip    ``spare_clip1_nor3``        NOR3x1   decode of ``REG_CLIP``                        3.8 um
clip    ``spare_4_0_aoi21``         AOI21x1  read data bit 0 or decode and flag, inverted  9.5 um
clip    ``spare_5_0_inv0``          INVx1    joined bit into the four reply FIFO words     16.2 um
======  ==========================  =======  ============================================  ========

The tie change drives the four loads of the carry-in net ``_030192_`` from
the spare tie-high in place of ``u_rep.u_cmp.u_keep_last.g_low.u_cell``.
The nearest tie-high in this layout is the fabric cluster's, 8.9 um from
those loads. Each change routed its nets again in a few seconds on four
threads, with no router marker and no antenna violation::

  eco: tie 0 router markers, 0 antenna violations
  eco: tie rerouted 1 nets
  eco: clip 0 router markers, 0 antenna violations
  eco: clip rerouted 22 nets

The A0 final stage, run again on each A1 database
(``flow/frc/eco_final.tcl``), placed no filler, found no marker in its check
of every shape, and wrote the GDS. The spare report compares the components of
the A0 and A1 DEF files::

  Components: 230535 in A0, 230535 in A1
    added    0
    removed  0
    resized  0
    moved    0
  PASS: every cell that A1 takes is a spare, and no cell is added, removed, resized or moved

It failed as it should on a copy of the A1 DEF with one reply FIFO flop
moved by a site (``1 cells moved``), and on the sizing run, where a net had
been renamed by hand (``_107484_ changed its output Y``).

Sign-off of the frozen layout
-----------------------------

``signoff run signoff/frc-a1.toml --only frozen`` on an A1 of the A0
layout of 22:48 (folder ``build/a1/so_1``) kept placement, base layers,
clock tree, pins, pin order and outline with 0 changes. It failed only on
the ``except`` list of the ten spare cells, because none of them changes a
kept item and the sign-off refuses an entry that matches no change. The
configuration now has no ``except``, and the same check passes on run
``a1-1`` (``build/a1/so_2``, ``-D a0=build/a1/a0c/final/frc.def``)::

  PASS  frozen       6 of 6 items passed, 343 s

Its figures are 1 cell added, 9 removed, 0 resized, 0 moved and 31 nets
rerouted, although the instance lists of both layouts are the same. The
counts match the one tie-high that gains a connection and the nine tie-low
cells that lose theirs, so the configuration's goals allow exactly those.
Run with the goals (``--only frozen,goals``, ``build/a1/so_3``), the four
goals of the frozen figures pass. The three goals of the limits had no
figure in a run of these two groups alone.

Proof
-----

``make a1-equivalence`` proves each variant's final netlist against its
patched RTL, with the reset, scan and clock settings of
``make equivalence EQ_STAGE=final``. The prover relies on the stages of
A0's synthesis as a guide: with them the A0 of this run proved equal to its
RTL in 82 s. ``tools/a1_hints.py`` makes the same change in a copy of those
stages, so that the guide fits the patched RTL.

=======  ==================================================  ===================================
Variant  Guide                                               Result
=======  ==================================================  ===================================
tie      tie-high in every stage                             EQUIVALENT (exit 0), 80 s
both     stages of another synthesis of A0 (22:48)           INCONCLUSIVE (exit 2), 1,800 s
both     tie-high in every stage, flag in three (unread)     no verdict, stopped after 540 s
both     tie-high in every stage, flag in three, cut ladder  no verdict at 1,500 s (run stopped)
clip     --                                                  not run
=======  ==================================================  ===================================

The tie change is one cell in every stage, so its guide fits throughout.
The clip change adds a register and logic that only the last three stages
(``cells.v``, ``adders.v``, ``mapped.v``) name clearly enough to be changed
by script, so its guide starts from those three and the other stages are
cut from the ladder. The first attempt with the flag added declared a net
after its first use, and the prover read none of the three stages::

  eqcheck: ladder left out: no stage is read. stage cells: in/stages/cells.v:192467: eco_clip_read_data_0: a name declared twice

The first attempt of all, with the stages of another synthesis, ran out of
its time::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget; no-proof no relation between the registers was found

The flag register of the RTL (``u_vfe.clip_flag``) sits in the spare flop
``spare_4_0_flop1``, which stores its complement because SDFHx1 has QN only.
No key of the prover pairs registers by name while ``golden_x: dont_care``
holds, so the job file states the pair in a comment and leaves the registers
free, as for A0. A small job with the same flop and registers paired showed
the prover pairing them by behaviour (``renamed: [['_13_[0]',
'spare_0_0_flop0']]``).

Timing
------

``scripts/eco_timing.tcl`` times the A0 of run ``a1-1`` and its A1 (both
changes) with extracted wires, in both modes, with setup at the slow corner
and hold at the fast one. Slacks are in ps. The joined paths are the worst
through each net or spare that the changes touch.

========================================  =========  =========
Path                                      A0         A1
========================================  =========  =========
Setup, whole design                       +26.0      +26.0
Setup, repair loop into ``u_rep.u_cmp``   +210.2     +149.8
Setup, repair loop out of it              +59.6      +59.6
Setup, read data bit 0                    +212.5     +75.6
Setup, clip event into the flag           no path    +222.3
Setup, flag to the reply FIFO             --         +494.2
Hold, whole design                        +10.1      +10.1
Hold, repair loop                         +14.3      +14.3
Hold, read data bit 0                     +88.4      +131.6
Hold, clip event into the flag            no path    +71.2
Hold, reset into the flag                 --         +28.4
========================================  =========  =========

The tie change costs the compare 60 ps. The timer propagates the tie cells'
constants, and A0's carry-in of 0 held three gates of the carry logic
(INVx1, AND2x2, INVx1 ahead of the first AO32x1) off every path. At 1 the
worst path runs through them. The compare keeps 149.8 ps, above the 100 ps
that the plan keeps for the A1 tie-break.

The worst read data path now runs from ``u_cfg.held_body[32]`` through the
``REG_CLIP`` decode and the join::

  timing: slow       setup read data bit 0                 75.6 ps from u_cfg.held_body[32]$_DFFE_PP_/QN to u_cfg.reply_mem[1][0]$_DFFE_PP_/D

In shift mode every setup slack of these groups is over 9.2 ns, and hold is
the same as in functional mode. The full paths are in
``build/a1/both/timing/paths.rpt``.

What failed or was not checked
------------------------------

- The clip change, alone and with the tie change, is not proved equal to
  its patched RTL. Its spares, routing, spare report and timing are from
  the layouts above.
- The A1 testbench cases (``design-a1.json``) were not run, on the RTL or on
  the A1 netlist.
- The A1 layouts were built on A0 layouts of this folder (``build/a1/a0b``
  and ``build/a1/a0c``), not on ``build/frc/final``, which changed during
  the work. ``a0c`` is a rebuild of ``a0b`` after a change of the
  constraints, with the same spares taken.
- The sign-off groups other than ``frozen`` and ``goals`` were not run for
  ``frc-a1``. Its ``equiv`` check reads
  the patched RTL synthesized again (``make a1-synth``), whose netlist
  differs from A0's throughout.
- The XOR of the A0 and A1 GDS on the device layers was not run here.

A1 on the A0 of signoff-3
-------------------------

Run ``a1-2`` is ``make a1 a1-tie a1-clip a1-spares a1-timing a1-xor
a1-equivalence`` on the routed A0 of run ``full-9`` (commit c10589b), the
layout of the whole run ``signoff-3``, at commit 797a230. It took 6.8
minutes for the three layouts, the spare report and the timing, and 5.7 for
the XOR.

======  ==========================  =======  ========
Change  Spare cell                  Kind     Distance
======  ==========================  =======  ========
tie     ``spare_compare_tiehi``     TIEHIx1  4.8 um
clip    ``spare_clip1_flop0``       SDFHx1   1.3 um
clip    ``spare_clip0_nor2``        NOR2x1   14.4 um
clip    ``spare_clip0_oai21``       OAI21x1  1.4 um
clip    ``spare_clip2_nand3``       NAND3x1  0.4 um
clip    ``spare_clip1_nand3``       NAND3x1  2.7 um
clip    ``spare_clip2_or2``         OR2x2    1.4 um
clip    ``spare_clip2_nor3``        NOR3x1   1.0 um
clip    ``spare_4_0_aoi21``         AOI21x1  2.1 um
clip    ``spare_5_0_inv0``          INVx1    13.1 um
======  ==========================  =======  ========

Distances are those the change script prints, from the spare to the logic
it joins. The spare report counts 231,959 components in both layouts, none
added, removed, resized or moved, 10 spares used and 584 free in 33
clusters (``build/a1/both/spares.rpt``).

========================================  =========  =========
Path (slack, ps)                          A0         A1
========================================  =========  =========
Setup, whole design                       +13.5      +13.5
Setup, repair loop into ``u_rep.u_cmp``   +113.2     +89.2
Setup, repair loop out of it              +34.0      +25.1
Setup, read data bit 0                    +202.1     +95.9
Setup, clip event into the flag           no path    +94.6
Hold, whole design                        +12.1      +12.1
Hold, repair loop                         +13.4      +13.4
Hold, clip event into the flag            no path    +57.0
========================================  =========  =========

A0 keeps the plan's 100 ps at the compare stage (+113.2 ps), and A1 leaves
it +89.2 ps. The GDS XOR of A0 and A1 shows no difference on any device
layer, and 656 changed shapes on M2 to M7 and V1 to V6::

  changed shapes on metal and via layers: 656
  XOR PASS

Proofs, with a budget of 3,600 s each:

=======  =========================================================
Variant  Result
=======  =========================================================
tie      EQUIVALENT (exit 0)
clip     INCONCLUSIVE (exit 2): budget-exhausted, no relation found
both     INCONCLUSIVE (exit 2): budget-exhausted, no relation found
=======  =========================================================

The A1 bench (``design-a1.json``) passes 12 of 12 runs on the patched RTL,
74 cycles a block.
