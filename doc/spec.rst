Brackley-FRC specification
==========================

Brackley-FRC is the motion-compensated frame interpolator of a 4K TV SoC. It
builds a frame at any phase between two decoded 10-bit 4:2:0 frames, one 8x8
block at a time, in stripes 256 pixels wide. It runs at 1.188 GHz in ASAP7 as
one flat level, ``frc``, with about 50,000 cells and 19 SRAM macros.

The ports, words and registers are given in ``interface.rst``. This document
defines the function exactly, so that the reference model in ``model/`` and
the RTL agree bit for bit, and then describes the units, memories, clocks,
budgets and floorplan.

Notation
--------

- W and H are the luma width and height of the frame's PIC_SIZE. The picture
  has ``NBX = W/8`` block columns and ``NBY = H/8`` block rows.
- t is PHASE (0 to 255), the output position in 1/256 of the interval from the
  earlier frame P0 to the later frame P1.
- ``>>>`` is an arithmetic shift right (rounding toward minus infinity), and
  ``&`` a bitwise AND on the two's-complement value.
- ``clamp(a, lo, hi)`` is ``min(max(a, lo), hi)``. ``median3`` is the middle
  of three values, taken separately for x and for y.
- Vectors and displacements are in quarter luma pels. A vector v is the motion
  from P0 to P1.

Processing order
----------------

Stripe s holds block columns 32s to ``min(32s + 32, NBX) - 1``. Blocks are
processed stripe by stripe from the left, each stripe row by row from the top,
and each row from its first column to its last. Vectors arrive in this order
and blocks leave in this order.

In a stripe, a block is *first in row* at the stripe's first column and *last
in row* at its last column. Neighbours across a stripe edge are never read:
the rules below replace them.

Vector front end
----------------

For each VECTOR word, the front end forms the block's vector v.

1. Scale by the reference distance. With ``r = refdist`` (0 taken as 1) and
   ``recip(r) = floor((65536 + floor(r/2)) / r)``, each component is
   ``s = (mv x recip(r) + 32768) >>> 16``.

   ====  =====  ====  =====  ====  =====
   r     recip  r     recip  r     recip
   ====  =====  ====  =====  ====  =====
   1     65536  6     10923  11    5958
   2     32768  7     9362   12    5461
   3     21845  8     8192   13    5041
   4     16384  9     7282   14    4681
   5     13107  10    6554   15    4369
   ====  =====  ====  =====  ====  =====

2. Clamp to the frame's limits, so that both displacements stay within the
   reach of 32 pels and 12 lines:
   ``m = max(t, 256 - t)``, ``LX = floor(32768 / m)``, ``LY = floor(12288 / m)``,
   ``v = (clamp(s.x, -LX, LX), clamp(s.y, -LY, LY))``.
   The vector is *clipped* when v differs from s.
3. An intra block ignores its motion fields and takes
   ``v = median3(A, B, C)`` of the front end's own vectors of its left (A),
   upper (B) and upper-right (C) neighbours. A neighbour that lies outside the
   stripe or above the picture is replaced by (0, 0). An intra block is never
   clipped.

Clamping v, and not each displacement, keeps the two displacements on one
straight motion path through the output pixel.

Displacements
-------------

A vector v gives the displacement d0 into P0 and d1 into P1, each component
alike:

``p = t x v``, ``d0 = -((p + 128) >>> 8)``, ``d1 = v + d0``

For any v within LX and LY, d0 and d1 lie within 128 quarter pels across and
48 down. They are the only products on a candidate's path. A refinement of
v by one quarter pel changes p by t, so it needs an addition only.

Sampling
--------

Luma sample ``F(x, y)`` of a frame reads the plane at
``(clamp(x, 0, W-1), clamp(y, 0, H-1))``. The interpolated luma value at
output position (X, Y) with displacement d is

::

  ix = X + (d.x >>> 2)   fx = d.x & 3
  iy = Y + (d.y >>> 2)   fy = d.y & 3
  L(d) = ((4-fx)(4-fy) F(ix, iy) + fx(4-fy) F(ix+1, iy)
          + (4-fx) fy F(ix, iy+1) + fx fy F(ix+1, iy+1) + 8) >> 4

Chroma uses the same displacement in eighth chroma pels, on each of Cb and Cr,
with chroma samples clamped to ``(W/2 - 1, H/2 - 1)``:

::

  ix = Xc + (d.x >>> 3)   fx = d.x & 7
  iy = Yc + (d.y >>> 3)   fy = d.y & 7
  C(d) = ((8-fx)(8-fy) G(ix, iy) + fx(8-fy) G(ix+1, iy)
          + (8-fx) fy G(ix, iy+1) + fx fy G(ix+1, iy+1) + 32) >> 6

Samples outside the picture repeat the border sample, as in "SDRAM interface
design in an MPEG-4 SP decoder", section on padding: the fetch address is
clamped inside the picture and the read-out replays the border samples by
the distance the window left it. Nothing outside the picture is fetched or
stored.

Repair engine
-------------

The repair engine scores nine candidates for each block and keeps the best as
the block's *repaired* vector.

Candidates, in scoring order:

==  =====  =============================================================
#   Name   Vector
==  =====  =============================================================
1   D      the block's own front-end vector
2   U      the repaired vector of the block above
3   UR     the repaired vector of the block above and to the right
4   L      the repaired vector of the block to the left
5   B      the front-end vector of the block below
6   Z      (0, 0)
7   R1     ``(b.x - 1, b.y)``
8   R2     ``(b.x + 1, b.y)``
9   R3     ``(b.x, b.y + 1)`` when ``bx + by`` is even, else ``(b.x, b.y - 1)``
==  =====  =============================================================

A neighbour that does not exist is replaced by D. U and UR do not exist in a
picture's first block row, UR not for the last in row, L not for the first in
row, and B not in the last block row. Neighbours across stripes are replaced
in the same way.

b is the best of candidates 1 to 6, and (bx, by) is the block's position in
blocks. R1 to R3 are clamped to ``(-LX, LX)`` and ``(-LY, LY)`` before they are
scored, so no candidate leaves the reach.

The predictor is ``p = median3(L, U, UR)`` after replacement. The cost of a
candidate c is

``cost(c) = SAD(c) + LAMBDA x (|c.x - p.x| + |c.y - p.y|)``

where the bilateral SAD over the block's 64 luma pixels at (X, Y) is
``SAD(c) = sum |L0(d0) - L1(d1)|``, with L0 sampling P0 and L1 sampling P1 at
the candidate's displacements.

The best candidate is the one of lowest cost. Among equal costs, stepping A0
keeps the first scored and stepping A1 the last scored (package switch
``TIE_KEEP_LAST``). The same rule picks b among candidates 1 to 6.

The compare takes the rule as a carry-in. A later cost beats an earlier one
when the carry out of ``earlier + ~later + keep_last`` (19 bits) is set,
which is ``later < earlier`` with ``keep_last`` at 0 and ``later <= earlier``
with it at 1. ``keep_last`` comes from a tie cell behind the wrapper
``frc_tie``, which synthesis keeps, so the A0 netlist computes both rules and
the respin switches between them by moving the tie net's loads onto a spare
tie-high cell.

The candidate list and its order do not depend on ``CANDS_PER_PASS``, which
sets how many candidates the engine scores side by side.

Compensator
-----------

The compensator builds the output block from the repaired vector v, its
displacements d0 and d1, and its SAD (not the cost).

1. Divergence: ``div = |v - L|1 + |v - U|1`` of the repaired left and upper
   vectors, where ``|a|1 = |a.x| + |a.y|``. A neighbour that the repair engine
   replaces (L at a stripe's first column, U in the picture's first block
   row) counts as v.
2. Mismatch level: ``lvl = min(8, (SAD >> sad_shift) + (div >> div_shift))``.
3. The nearer frame is ``near = 0`` (P0) when t < 128, else ``near = 256`` (P1).
4. Weight of P1: ``w = near`` when ``lvl >= occ_level`` (the block is
   occluded and takes one frame), else ``w = t + (((near - t) x lvl) >>> 3)``.
5. Every luma sample is ``((256 - w) x L0(d0) + w x L1(d1) + 128) >> 8``, and
   every Cb and Cr sample ``((256 - w) x C0(d0) + w x C1(d1) + 128) >> 8``.

The output block's luma is at X = 8bx + j, Y = 8by + i for i, j in 0 to 7, and
its chroma at Xc = 4bx + j, Yc = 4by + i for i, j in 0 to 3.

Frame settings and the frame token
----------------------------------

FRAME_START copies the shadow registers into one of two frame slots, together
with the limits LX and LY that the decoder derives from the phase, and every
block carries its slot number. Each unit takes the frame's settings from the
slot as the first block of the frame reaches it, so two frames can be in the
pipeline at once with different settings. A FRAME_START waits at the decoder
while both slots are in use. A slot is freed when its frame end word leaves
the pixel stream.

Throughput
----------

The figure ``cycles_per_block`` is the mean number of ``clk_core`` cycles
between the last words of consecutive blocks on the pixel stream, with
``pix_ready`` held at 1, from the first block of block row 2 to the last block
of the frame. The bench prints it from its workload run of a 256x64 picture
with 200 ns from each address handshake to its burst's first beat, beats back
to back, and the vector stream never empty. The limit is 80. At 3840x2160
and 120 Hz output, the block must average 95 cycles a block over the whole
frame, stripe prefill included; the reference model reports that figure from
the measured steady state.

Units
-----

===============  ============  ================================================
Unit             Clock         Function
===============  ============  ================================================
``frc_vin``      ``clk_fab``   vector stream port, writes the vector FIFO
``frc_axi``      ``clk_fab``   AXI4 read master, bursts of up to 16 beats
``frc_cdc``      both          the three macro FIFOs, the request FIFO, status
                               crossings
``frc_cfg``      ``clk_core``  decodes words, registers, frame slots, replies
``frc_vfe``      ``clk_core``  vector front end, one block row ahead
``frc_fetch``    ``clk_core``  band fill scheduler
``frc_band``     ``clk_core``  band macros, repacking, clamped window reads
``frc_rep``      ``clk_core``  repair engine with ``frc_sad`` lanes and ``frc_cmp``
``frc_mc``       ``clk_core``  compensator and blend
``frc_pix``      ``clk_core``  pixel stream port, places replies between blocks
===============  ============  ================================================

Memories
--------

============================  =====================  =====================================
Instances                     Macro                  Role
============================  =====================  =====================================
``u_band_l0`` to ``l3``       fakeram_256x128        luma band, P0
``u_band_l4`` to ``l7``       fakeram_256x128        luma band, P1
``u_band_c0``, ``c1``         fakeram_256x128        chroma band, P0
``u_band_c2``, ``c3``         fakeram_256x128        chroma band, P1
``u_vrow0``                   fakeram7_64x28         front end: upper row vectors
``u_vrow1``                   fakeram7_64x28         repair engine: upper row repaired vectors
``u_vrow2``                   fakeram7_64x28         compensator: upper row repaired vectors
``u_vrow3``                   fakeram7_64x28         front end: one-row lookahead
``u_fifo_r0``, ``u_fifo_r1``  fakeregfile_64x64      AXI read data, low and high halves
``u_fifo_v``                  fakeregfile_64x64      vector stream
============================  =====================  =====================================

Each macro stands behind a wrapper, and each has a behavioural model of the
project's own in ``rtl/models/``, because the kit ships a stub or a model
whose ports differ from the LEF for two of the three.

Band layout
-----------

A band holds the lines of one stripe that the current block row can reach:
33 luma lines of 321 samples (256 + 2 x 32 + 1) for each frame, and 17 chroma
lines of 161 CbCr pairs. In 16-bit containers a luma line is 41 words and 33
lines need 1,353 words, which does not fit four macros of 256 words. The band
therefore packs 12 samples of 10 bits into a word: 27 words a line, 891 words
for 33 lines.

Band columns start 32 luma samples (16 chroma pairs) left of the stripe, and a
line takes 28 words. Word w of band line y goes to luma macro
``2 x (y mod 2) + (w mod 2)`` of its frame, in line slot ``(y >> 1) mod 17``,
so rows y and y + 1 of a window read in one cycle, and a 10-sample span at
any offset lies in two adjacent words. Chroma line y goes to macro
``w mod 2`` in slot ``y mod 17``. Slot 16 uses the spare words 14 and 15 of
slots 0 to 6.

Lines that leave the top of the band are refilled from the left as the block
row advances. The fill goes in chunks of 4 words (6 beats), and chunk k of
block row r waits until the compensator has passed block column
``min(6k + 5, last)`` of the row above. A block is announced to the repair
engine once its whole reach is resident, and at most 8 blocks are live at
once. The first block of a stripe waits until the compensator has finished
the previous stripe, since a window read carries no stripe or frame.

Cycle budget
------------

A block's nine candidates are scored in three passes. Pass 1 (D, U, UR) does
not depend on the left block, so it is scored while the left block finishes,
and its lambda terms are added once the predictor is known. Passes 2 and 3
lie on the chain from one block to the next.

The block-to-block loop runs from the last SAD row of a block through the
cost compare, the next block's predictor and L, the clamped window address
and the band read to registered window data. It must take at most 10 cycles:

===========================  ======
Step                         Cycles
===========================  ======
SAD final sum                1
Cost add                     1
Compare                      1
Predictor and L select       1
Clamp and address            2
Located request register     1
Address register to macro    1
Macro read                   1
Capture register             1
Total                        10
===========================  ======

The located request register was added after placement: the band's window
locator and port multiplexer took over 700 ps from the repair engine's
request register to the macro address pins. The loop now stands exactly at
its limit.

An assertion in the repair engine measures the loop in every simulation.

Each of the first six candidates reads 9 rows of its two windows, two rows a
cycle, in 5 band cycles. R1 to R3 lie one quarter pel from b, so their whole
pel windows differ by at most one sample and one row, and they share one
read of 10 rows and 10 samples. The repair engine takes 35 band cycles a
block (40 with two candidates a pass), and the compensator takes 8 (5 luma,
3 chroma). The fill writes about 21 band words a block on average,
packed two or more a cycle. The target is 76 cycles a block in steady state,
5% under the limit of 80.

Clocks and resets
-----------------

==========  ==========  =========  ==============================================
Clock       Period      Shift      Domain
==========  ==========  =========  ==============================================
clk_core    841.75 ps   10 ns      every unit but the two below, the FIFO read sides
clk_fab     1000 ps     10 ns      ``frc_vin``, ``frc_axi``, the FIFO write sides
==========  ==========  =========  ==============================================

The two clocks are asynchronous. The function holds at any ratio of the two
clocks. The throughput figures need the rated frequencies. Signals cross only
at these places:

- the vector FIFO and the read data FIFO, on the two-clock macros, with Gray
  pointers through two-flop synchronizers
- the line request FIFO from core to fabric, in flip-flops, with Gray pointers
- the quiesce request and its acknowledgement, the RRESP error request and
  its acknowledgement, and a reset handshake each way (each domain's ready
  flag and the other domain's view of it), each through a two-flop
  synchronizer
- ``rst_n`` into each domain's reset synchronizer

Every crossing is bounded in the constraints by a maximum delay, and its hold
check is removed. Speed grade fast lists the bounds of both parts.

Setup is signed off at SS (0.63 V, 100 C) with 5% on-chip variation on cells
and nets and 10% on the macros, whose views are typical only. Hold is signed
off at every corner. The uncertainty is 25 ps for setup on ``clk_core``,
30 ps on ``clk_fab`` and 8 ps for hold.

The three macros (fakeram_256x128, fakeram7_64x28 and fakeregfile_64x64)
have a Liberty view at TT (0.7 V, 25 C) only, which every corner reads with
the 10% derate above. A delay derate leaves the macros' setup and hold
requirements at their TT values at every corner. The kit's own cells move
further between corners. In the ``cell_rise`` and ``cell_fall`` tables of
DFFHQNx1_ASAP7_75t_R, BUFx4_ASAP7_75t_R and BUFx4_ASAP7_75t_L, an entry at
SS is 1.22 to 1.59 times its TT value, and 1.35 to 1.49 times on a table's
mean. An entry at FF is 0.67 to 0.83 times its TT value, and 0.70 to 0.78
times on a table's mean. Scaled by those means, the band macro's
clock-to-output of 218 ps would be 295 to 325 ps at SS, against 240 ps as
timed for setup, and 153 to 169 ps at FF, against 196 ps as timed for hold.
Its setup requirement of 50 ps would be 68 to 75 ps at SS. The setup and
hold slack of every path through a macro is therefore an estimate. The
documents mark each setup or hold slack of a part "est., TT-only macro
view".

Test
----

Every flip-flop is a scan flip-flop. Scan flip-flops are swapped in after the
floorplan and stitched by placement into 16 chains on ``clk_core`` and 2 on
``clk_fab``, so no chain crosses a clock domain and no lock-up latch is needed.
No chain ends on the first stage of a synchronizer. Clock gates are the kit's
integrated clock gate cells, with their test enable on ``scan_en``.

Spare cells stand in clusters of gates and scan flip-flops on existing
``clk_core`` leaf nets, and on ``clk_fab`` in the fabric region, with their
inputs tied. Each cluster holds a NAND2, NOR2, NAND3, NOR3, AND2, OR2, XOR2,
XNOR2, AOI21, OAI21 and AO22, two inverters, two buffers, a tie-high cell and
two scan flip-flops. Every point of the standard-cell area lies within 40 um
of a cluster, and the spares take under 3% of the cell area. The compare stage
of ``frc_cmp`` keeps a cluster within 20 um for the tie rule. Three clusters on
``clk_core`` stand between the clip event of the front end and the register
read data, for the sticky clip flag. The nets that the respin joins are kept
by synthesis and layout: ``u_vfe.clip``, ``u_vfe.start_take`` (the frame start
that clears the flag), ``u_cfg.read_data[0]`` and the tie rule's net. The CLIP
read hold already exists at stepping A0.

Speed grade fast
----------------

The speed grade ``fast`` is the level ``frc`` with ``clk_core`` at 765 ps
(1.307 GHz) in mode ``func``, 10% faster than the release part, so that it
can take the release part's place in the SoC. It is signed off as
``frc-fast`` by ``signoff/frc-fast.toml``, which includes the limits in
``signoff/frc-fast.limits.toml``. ``make VARIANT=fast`` builds it in
``build/frc-fast/``.

Clocks
~~~~~~

============  ============  ==========  =========
Clock         Release part  fast        Shift
============  ============  ==========  =========
``clk_core``  841.75 ps     765 ps      10 ns
``clk_fab``   1000 ps       1000 ps     10 ns
============  ============  ==========  =========

Both parts take their periods from ``constraints/frc_period.sdc``, the one
place where they are set. The uncertainty, the on-chip variation and the
corners of fast are those of the release part (Clocks and resets).

Function
~~~~~~~~

fast has the function of stepping A1. Both package switches,
``TIE_KEEP_LAST`` and ``CLIP_FLAG``, are set: equal costs keep the last
scored candidate, and the CLIP register records clipped vectors. The RTL of
fast is a copy of the release RTL with ``eco/tie_rule.patch`` and
``eco/clip_flag.patch`` applied. It is laid out from that RTL on all layers,
and no metal-only step follows.

The tie rule awaits the customer's approval of picture quality, so it stays
a package switch. fast must also pass the bench with ``TIE_KEEP_LAST`` off
and ``CLIP_FLAG`` on (``make fast-bench-tie-off``).

What stays the same
~~~~~~~~~~~~~~~~~~~

- The level, ``frc``, flat, with the top module ``frc``.
- The die, 300.888 x 200.610 um, and the core, 296.568 x 196.290 um.
- The keep-out, 35 x 35 um centred on the north edge.
- The layer, position and order of every signal pin. The floorplan takes
  them from the routed DEF of A0 (``build/frc/final/frc.def``), and the
  sign-off holds the outline, the pins and the pin order to it.
- The ports and everything seen at them (``interface.rst``).
- The memories, the 19 macros of Memories.
- The modes, ``func`` and ``shift``.
- The port budgets, the drivers and the loads.
- Every limit other than the core period.

The outline is A0's, so the starting utilization of fast is reported and
not held to 52%.

What differs
~~~~~~~~~~~~

- Timing. ``clk_core`` has a period of 765 ps in mode ``func``, and every
  crossing bound that the core period sets takes 765 ps (Crossing bounds
  below).
- Power. It rises with the clock. It is measured on the workload by the
  sign-off run of fast, and ``integration.rst`` gives the figure.
- Reads in flight. A block needs 30.2 AXI beats. At 765 ps and 80 cycles a
  block (61.2 ns), that is 0.49 beats/ns, so a read latency of 400 ns needs
  about 200 beats in flight (197.4), against 194 at 841.75 ps. These
  figures are estimates from this arithmetic. The bench's stress run
  at 400 ns measures the block at 765 ps, and ``integration.rst`` gives
  its figure.
- The layout. Every cell, wire and clock buffer comes from the new layout.
  No metal-only respin follows, so the layout keeps no setup margin at the
  compare stage of ``frc_cmp`` and no net for a respin.

Note that 194 beats is the release part's figure at 74 cycles a block
(0.485 beats/ns). At 74 cycles a block, fast draws 0.53 beats/ns, which is
about 213 beats over 400 ns.

Crossing bounds
~~~~~~~~~~~~~~~

Each bound is a ``set_max_delay -ignore_clock_latency`` with no hold check.
A crossing ends at the first stage of its synchronizer, and the request FIFO
entries end at the ``clk_fab`` registers that read them. The bounds in ps,
as the mode constraints set them:

.. list-table::
   :header-rows: 1
   :widths: 28 30 10 10 10 10

   * - Crossing
     - Rule
     - ``func``, release
     - ``func``, fast
     - ``shift``, release
     - ``shift``, fast
   * - Gray pointers, ``clk_core`` to ``clk_fab``
     - one core period, in both modes
     - 841.75
     - 765
     - 841.75
     - 765
   * - Gray pointers, ``clk_fab`` to ``clk_core``
     - the shorter of the two functional periods, in both modes
     - 841.75
     - 765
     - 841.75
     - 765
   * - Request FIFO entries, to ``clk_fab``
     - one core period, the bound of the pointer that announces them, in
       both modes
     - 841.75
     - 765
     - 841.75
     - 765
   * - Single bits into ``clk_core``
     - one core period, and one scan-clock period in ``shift``
     - 841.75
     - 765
     - 10,000
     - 10,000
   * - Single bits into ``clk_fab``
     - one fabric period, and one scan-clock period in ``shift``
     - 1000
     - 1000
     - 10,000
     - 10,000
   * - ``rst_n`` into ``u_rst_core``
     - one core period, and one scan-clock period in ``shift``
     - 841.75
     - 765
     - 10,000
     - 10,000
   * - ``rst_n`` into ``u_rst_fab``
     - one fabric period, and one scan-clock period in ``shift``
     - 1000
     - 1000
     - 10,000
     - 10,000
   * - ``scan_in`` and ``scan_out`` in mode ``func``
     - one core period
     - 841.75
     - 765
     - port delay 2,000
     - port delay 2,000

In mode ``shift`` the scan ports are not crossings. They are timed 2 ns from
the scan clock, like the other port budgets.

Every bound in the table that a functional period sets follows from
``core_period`` and ``fab_period`` in ``constraints/frc_period.sdc``, and the
scan-clock bounds follow from the 10 ns shift period of
``constraints/frc_shift.sdc``. ``constraints/frc_fast_func.sdc`` and ``frc_fast_shift.sdc`` set
the grade to fast and then read the release part's files, so that both parts
have one set of constraints. A core gray pointer can step at each edge of
``clk_core``, so each of its bits must reach the synchronizer within one
core period. A bound left at 841.75 ps would pass a pointer bit routed in
800 ps. At 765 ps the pointer steps again before that bit lands, so a
fabric sample can see a code that is none of the pointer's values, and the
request FIFO then repeats or drops a line request.

Revision B0
-----------

Revision ``b0`` is the level ``frc`` for the volume part of the SoC: the
release clock, revision A1's function, A0's outline and pins, and a quarter
less power on the workload. It is a full-layer revision, laid out from RTL.
It is signed off as ``frc-b0`` by ``signoff/frc-b0.toml``, which includes the
limits in ``signoff/frc-b0.limits.toml``. ``make VARIANT=b0`` builds it in
``build/frc-b0/``. A0, A1 and ``fast`` stay as released.

Limits
~~~~~~

===========================================  ====================  ==========
Figure                                       b0                    A0
===========================================  ====================  ==========
``clk_core`` in ``func``                     841.75 ps             841.75 ps
``power_mw`` on the workload at TT           at most 130 mW        174.6 mW
``cell_power_mw`` (``power_mw`` less         at most 38 mW         46.5 mW
``macro_power_mw``)
Cycles a block                               at most 80            74
Block-to-block loop                          at most 10            10
Die                                          300.888 x 200.610 um  same
===========================================  ====================  ==========

The A0 figures are those of the sign-off run ``signoff-4`` (release 1.0).
``power_mw`` is the command's figure: the final netlist's power by the kit's
models, with parasitics, on the workload, plus the specification's macro
power, 56.5 mW in all (4 mW a 256x128 macro, 1 mW a 64x28 macro, 1.5 mW a
FIFO). ``macro_power_mw`` holds the specification's macro power and the
macro models' power. ``cell_power_mw`` is therefore the clock tree, the
registers and the logic, which no macro model enters.

Clocks, modes, uncertainty, on-chip variation, corners, port budgets,
drivers, loads, crossings, the SLVT share, the static IR limit and the macro
power for it, layers, keep-out, scan and spares are those of A0.
The aims, not limits: ``power_mw`` about 120 mW, clock tree at most 22 mW
(A0 25.9 mW), registers at most 11 mW (A0 12.3 mW).

Function
~~~~~~~~

b0 has the function of stepping A1: both package switches,
``TIE_KEEP_LAST`` and ``CLIP_FLAG``, are set. The tie rule awaits the
customer's approval of picture quality, so it stays a switch, and b0 also
passes the bench with ``TIE_KEEP_LAST`` off.

Each power change is a package switch of ``rtl/frc_pkg.sv`` or a b0 stage
setting of the flow (``flow/frc/b0/``). The switches stand below the lines
that A1's patches change, and each is 0 at A0, A1 and ``fast``:

========================  ==========================================================
Switch                    Change
========================  ==========================================================
``MACRO_CLOCK_GATE``      a clock gate on each of the 22 macro clock pins
``UNIT_CLOCK_GATE``       a clock gate near the root of a unit's tree
``HOLD_IDLE_DATA``        load enables on holding registers; datapath inputs held still
========================  ==========================================================

A switch at 0 elaborates none of its logic, so A0, A1 and ``fast`` rebuild
to their released netlists. The RTL of b0 is a copy of the release RTL with
``eco/tie_rule.patch``, ``eco/clip_flag.patch``,
``eco/b0_macro_gate.patch``, ``eco/b0_unit_gate.patch`` and
``eco/b0_hold_data.patch`` applied. Every change keeps every output and
every cycle count: the locked bench gives the same outputs and FIGURE lines
with each switch on and off.

Every gate that the RTL places is the kit's integrated clock gate behind
the wrapper ``frc_clock_gate``. Its test enable is tied low in the RTL, and
the scan step moves it to ``scan_en``, as for the gates that synthesis puts
in, so every clock behind a gate runs in mode ``shift``.

What stays the same
~~~~~~~~~~~~~~~~~~~

- The level, ``frc``, flat, with the top module ``frc``.
- The die, 300.888 x 200.610 um, and the core, 296.568 x 196.290 um.
- The keep-out, 35 x 35 um centred on the north edge.
- The layer, position and order of every signal pin, taken from the routed
  DEF of A0 (``build/frc/final/frc.def``); the sign-off holds the outline,
  the pins and the pin order to it.
- The ports and everything seen at them (``interface.rst``).
- The memories, the 19 macros of Memories, and their ports' enables.
- The modes, ``func`` and ``shift``, and every timing limit.

The outline is A0's, so the starting utilization of b0 is reported and not
held to 52%.

Where A0's power goes
~~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` reads a sign-off run's power instances, the
workload's activity of each pin and the final netlist, and splits the power
by part, by unit, by clock-tree level and by gated or free register. On the
release run of A0 (``signoff-5``, the final netlist and DEF of
``signoff-4``; ``runs/power/a0-signoff-5.txt``), on a workload of
17,455 ns:

=====================================  ========  ========
Part                                   mW        Cells
=====================================  ========  ========
Specification's macro power            56.50
Macro models                           71.63     19
Clock tree buffers                     20.68     1,433
Clock gates                            5.26      1,869
Registers                              12.27     15,981
Logic                                  8.29      75,639
Total                                  174.64
Of it leakage                          2.67
=====================================  ========  ========

- Leakage is 2.67 mW, 2.45 mW of it in the 19 macros, so threshold swaps
  take at most 0.22 mW and are not a source.
- The kit's macro models charge 1.345 pJ at each edge of a clock pin,
  enabled or not: 3.20 mW a pin on ``clk_core`` and 2.69 mW on ``clk_fab``,
  68.8 mW on the 22 pins. The port enables are high on a share of the
  workload's edges: luma band macros 57.3%, chroma 9.1%, read-data FIFOs
  29.6% read and 35.2% write, vector FIFO 1.3% read and 1.6% write, vector
  rows 1.3% to 3.6%.
- Compiled memories gate their own clock on the enable. In silicon, a
  macro clock gate saves the gated clock branch and the memory's draw on
  an idle edge, which is less than the kit's models show. The README and
  ``integration.rst`` therefore give the macro models' share apart from the
  cells' share.
- The 22 macro clock drivers (BUFx12f to BUFx24) draw 0.56 mW.
- Every tree buffer and the clock pin of every clock gate toggle at every
  edge. The 1,869 clock gates of synthesis serve 206 enables: a gate drives
  at most 6 registers, so an enable of a wide register has up to 30 gates.
  Their clock pins are 26% of the tree's sinks.
- The registers of the ``u_cfg`` unit sit behind gates that open at 0.2% of
  edges, but their 175 gates and the tree that feeds them draw 1.36 mW.
- By unit, in mW of cells (no macro): ``u_rep`` 18.8, ``u_band`` 13.2,
  ``u_mc`` 7.5, ``u_cdc`` 1.7, ``u_axi`` 1.5, ``u_cfg`` 1.4, the rest 2.4.
- Free registers (no gate) draw 8.1 mW of the 12.3 mW: 2,871 in ``u_rep``
  (4.8 mW), 718 in ``u_mc`` (1.1 mW). The SAD lanes hold 2,760 registers;
  their stage valids are high on 25% to 31% of core edges.

Sources of the saving
~~~~~~~~~~~~~~~~~~~~~

Each source, the rows of A0's breakdown that chose it, its estimate before
layout, and its figure on layout ``b0-2`` (the power check of its final
layout, ``runs/power/b0-loose.txt``; ``runs/b0-1-first-layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 18 22

   * - Source
     - Switch or setting
     - A0's rows
     - Estimate
     - b0-2
   * - Macro clock gates
     - ``MACRO_CLOCK_GATE``
     - macro models 71.63 mW; 22 clock pins at 3.20 mW (``clk_core``) and
       2.69 mW (``clk_fab``); enables high 1.3% to 57.3%
     - 45 to 49 mW (plan); 48.25 mW from the gates' open shares in the
       bench
     - macro models 23.46 mW (48.17 mW less)
   * - One clock gate for up to 64 registers
     - ``flow/frc/b0/synth.tcl``
     - clock gates 5.26 mW on 1,869 gates for 206 enables; their clock
       pins 26% of the tree's sinks
     - not estimated before the first b0 layout
     - 381 gates (354 of synthesis, 27 of the RTL), 0.85 mW
   * - Unit clock gates
     - ``UNIT_CLOCK_GATE``
     - SAD lanes 4.31 and 4.21 mW of tree, gates and registers; the
       compensator 3.98 mW and its lanes 2.57 mW; the fill packer 0.54 mW
       (``runs/b0-unit-gates-1.rst``)
     - 6.15 mW from the gates' open shares: lanes 49.5% and 56.7%,
       compensator 89.7%, its lanes 37.2%, packer 73.4%
     - free registers 2,484 (A0 5,216); ``u_rep``'s registers 3.17 mW
       (A0 5.44), ``u_mc``'s 1.25 mW (A0 1.93)
   * - Held data
     - ``HOLD_IDLE_DATA``
     - ``s1_h`` of the SAD lanes, 768 registers, 1.49 mW, toggling at
       0.210 a ns as the band's read data (0.226); blend inputs 0.27 mW
     - 1.1 to 1.8 mW
     - logic 7.62 mW (A0 8.29)
   * - Tree limits
     - ``flow/frc/b0/cts.tcl``
     - tree buffers 20.68 mW, levels 6 to 12
     - 1 to 2 mW (plan)
     - 40 ps skew and 80 ps sink slew: tree buffers 7.80 mW, against
       14.27 mW with A0's limits on the same placement (b0-1)

The parts of the saving overlap: a unit gate stops the trees behind the
gates of synthesis too. Only the whole is measured on a layout:

====================================  ========  ========
mW on the workload at TT              A0        b0-2
====================================  ========  ========
``power_mw``                          174.64    105.47
Specification's macro power           56.50     56.50
Macro models                          71.63     23.46
Clock tree buffers                    20.68     7.80
Clock gates                           5.26      0.85
Registers                             12.27     9.25
Logic                                 8.29      7.62
``cell_power_mw``                     46.51     25.51
====================================  ========  ========

The sign-off run of b0 gives the figures that the README records.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each of the 22 macro clock pins (12 band macros, 4 vector rows, and the
write and read sides of the 3 register files) has its own gate in the
macro's wrapper. ``b0_macro_gates.rst`` gives each gate's enable terms and
why each covers its port's enable, the enable budget at SS, and why a shut
gate changes no output.

- The port enables ``ce_in``, ``we_in``, ``wen_in`` and ``ren_in`` are
  driven by the same nets and logic as in A0.
- A gate's enable is a superset of its port's enable, built from register
  outputs in at most three levels of AND and OR. It is checked at the
  gate's clock pin, 100 to 240 ps earlier than the port enable at the macro
  pin.
- Each gate drives its macro pin through a BUFx24 that stands where A0's
  driver of that pin stands, with the gate beside it. The tree step that
  sizes macro clock drivers follows a pin's driver back through its gate
  (``flow/frc/cts.tcl``).
- Enable budget at SS for the band macros: 841.75 ps, less the 40 ps clock
  advance, about 80 ps from gate to pin, 71 ps of gate setup and 25 ps of
  uncertainty, with 5% OCV: 598.2 ps. The path class ``macro_gate_enable``
  measures it at each stage.
- The band macros keep their clock advance: 40 ps set on their clock pins
  and built as skew through the gates.

Unit clock gates and held data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit gate stands near the root of a unit's tree. It is open while the
unit holds work, and while the unit's synchronous reset is asserted, so
every register behind it takes its reset:

===================  ============================================================
Gate                 Open while
===================  ============================================================
SAD lane, each       the lane's control valid, or the valid of any of its 7 stages
Compensator          its input block valid, the band's response valid, a setup
                     state, a request issued or reserved, a full head or tail
                     entry, a stage valid, a queued or reserved output word, or
                     block done
Compensator lanes    a full head entry, or stage 1 or stage 2 valid
Fill packer          a segment valid, a fill beat valid, a queued segment, or a
                     segment in progress
===================  ============================================================

The compensator's gate stays open until its output queue is empty, the
packer's while a segment waits or is in progress, and a SAD lane's until its
last stage has passed its result on, so no word is lost or repeated when a
pass ends. The band's fill queue, which holds up to 4 words after a
segment's last beat, is not behind a unit gate.

``HOLD_IDLE_DATA`` loads each SAD lane stage only when the stage before it
holds a valid beat, and each interpolator's sample only on a row it uses, so
the blend lane behind it holds its inputs.

Timing and test
~~~~~~~~~~~~~~~

- The 10-cycle loop: a band read's enable is the issue register's output,
  so the loop stays at 10 cycles; every bench run asserts it.
- Scan shift: every gate takes ``scan_en`` as its test enable, so every
  clock behind a gate runs in shift.
- Equivalence: eqcheck takes each clock gate as the enable of the registers
  behind it (``make VARIANT=b0 gate-equivalence``, and the flow's
  equivalence of the placed and final netlists).
- Mutants of a gate's enable that only keep the gate open change no
  output. The command's proof decides them, and each survivor is listed
  with its reason.
- Unit gate check: ``tests/unit_gate/frc_unit_gate_check.sv`` is bound into
  the SAD lanes, the compensator and the fill packer. At every ``clk_core``
  edge from the first reset on, each unit gate's enable must equal the OR
  of its terms in the table of unit gates, with the unit's reset as one
  more term. The gated clock must rise at that edge exactly when the
  enable is high. The sign-off's bench may not reach inside the design, so
  the check runs in the project's b0 benches (``make b0-switch-bench``,
  ``make b0-bench-tie-off``, ``make b0-unit-gate-cases``).
- IR: ``make VARIANT=b0 ir`` at the first placement, then the command's ir
  check on the routed layout.

Derivative compact
------------------

The derivative ``compact`` is the level ``frc`` for the cost-down part of
the volume SoC: revision B0's function and power in a 3:2 die of at most
80% of A0's area. It is not a drop-in. The SoC places it anew, with the
signal pins on A0's sides in A0's order. It is laid out from RTL on all
layers. It is signed off as ``frc-compact`` by ``signoff/frc-compact.toml``,
which includes the limits in ``signoff/frc-compact.limits.toml``. The
design file of the sign-off is ``design-compact.json``. ``make
VARIANT=compact`` builds it in ``build/frc-compact/``, with its RTL copy in
``build/frc-compact/src/rtl``, as b0's in ``build/frc-b0/src/rtl``. A0, A1,
``fast`` and ``b0`` stay as released.

A0, A1, ``fast`` and ``b0`` keep the outline of the statement of work: a 3:2
die whose core held A0's synthesized cells and the 19 macros at 52%
starting utilization. The outline of compact is the derivative's own
specification, as the clock of ``fast`` is the speed grade's own
(``design_review.rst``, C-2).

Limits
~~~~~~

Every figure of ``signoff/frc-compact.limits.toml``, against those of b0
and A0 (``signoff/frc-b0.limits.toml``, ``signoff/frc.limits.toml``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - compact
     - b0
     - A0
   * - ``clk_core`` in ``func``
     - 841.75 ps
     - 841.75 ps
     - 841.75 ps
   * - ``clk_fab`` in ``func``
     - 1000 ps
     - 1000 ps
     - 1000 ps
   * - Both clocks in ``shift``
     - 10 ns
     - 10 ns
     - 10 ns
   * - Uncertainty, ``clk_core``
     - setup 25 ps, hold 8 ps
     - the same
     - the same
   * - Uncertainty, ``clk_fab``
     - setup 30 ps, hold 8 ps
     - the same
     - the same
   * - Cycles a block (``bench_cycles_per_block``)
     - at most 80
     - at most 80
     - at most 80
   * - Die area (``die_area_um2``)
     - at most 48,289 um2
     - none
     - 59,800 to 60,500 um2
   * - Die width over height (``die_aspect``)
     - 1.495 to 1.505
     - none
     - 1.495 to 1.505
   * - Die width and height
     - none
     - 300.85 to 300.93 um, 200.57 to 200.65 um
     - none
   * - ``power_mw`` on the workload at TT
     - at most 130 mW
     - at most 130 mW
     - none
   * - ``cell_power_mw`` (``power_mw`` less ``macro_power_mw``)
     - at most 38 mW
     - at most 38 mW
     - none
   * - Static IR drop
     - 2.5% a rail
     - 2.5% a rail
     - 2.5% a rail
   * - Signal layers
     - M1 to M7
     - M1 to M7
     - M1 to M7
   * - Supply layers
     - M8 and M9
     - M8 and M9
     - M8 and M9
   * - Cells
     - 100,000
     - 100,000
     - 100,000

The IR check of every part draws the specification's macro power: 4 mW a
fakeram_256x128, 1 mW a fakeram7_64x28 and 1.5 mW a fakeregfile_64x64,
56.5 mW in all. The command allows 1.5 times the cell figure, 150,000
cells. The port budgets count from the mean clock arrival, with minimum
delays of 0. They are the same for all parts:

============  ========================  =====================  ======
Ports         Input and output delay    Driver                 Load
============  ========================  =====================  ======
``m_axi_*``   450 ps in ``func``        BUFx4_ASAP7_75t_R      10 fF
``vec_*``     500 ps in ``func``        BUFx4_ASAP7_75t_R      20 fF
``pix_*``     300 ps in ``func``        BUFx4_ASAP7_75t_R      10 fF
every other   none                      BUFx4_ASAP7_75t_R      10 fF
============  ========================  =====================  ======

The block-to-block loop takes at most 10 cycles, measured by the assertion
in every bench run. Setup at SS with on-chip variation, hold at every corner
and mode, SLVT cells at most 32% of the cells, full scan in 18 chains, and
spare clusters within 40 um of every point in under 3% of the cell area are
A0's (Clocks and resets, Test). The bench of release 1.0 (``tb/``) judges
compact, as it judges the other parts.

The aims, not limits:

- ``power_mw`` and ``cell_power_mw`` within 3% of b0's 105.5 mW and
  25.5 mW (``signoff-b0-1``).
- Final cell area at most b0's 14,761 um2 (``signoff-b0-1``).
- Hold buffers in the final netlist at most A0's 4,742 (b0: 7,117), counted
  by ``scripts/hold_count.py`` (``runs/b0-1-first-layout.rst``,
  ``runs/signoff-b0-1.rst``).

Outline
~~~~~~~

The outline is written as numbers in compact's floorplan settings and does
not follow synthesis. It is sized for b0's content at 65% starting
utilization: b0's synthesized cells as the floorplan of its first layout
reported them, and the 19 macros. The rows and sites are the kit's
(asap7sc7p5t: 0.054 um sites, 0.270 um rows), and the core-to-die margin is
A0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells of b0's synthesized netlist
     - 11,971.0 um2
     - floorplan of run ``b0-1`` (``runs/b0-1-first-layout.rst``, section 2)
   * - Macros (12 x 1,404.48, 4 x 87.78, 3 x 234.08)
     - 17,907.1 um2
     - macro LEFs
   * - Core area for 65% starting utilization
     - (11,971.0 + 17,907.1) / 0.65 = 45,966.3 um2
     -
   * - Core width
     - 4,883 sites x 0.054 um = 263.682 um
     -
   * - Core height
     - 646 rows x 0.270 um = 174.420 um
     -
   * - Core area
     - 263.682 x 174.420 um = 45,991.4 um2
     -
   * - Starting utilization
     - 29,878.1 / 45,991.4 = 64.96%, 65.0%
     -
   * - Core-to-die margin
     - 2.16 um on each side
     - A0's (``floorplan.rst``, Outline)
   * - Die
     - 268.002 x 178.740 um
     -
   * - Die area
     - 47,902.7 um2, 386.3 um2 under the limit of 48,289 um2
     -
   * - Die width over height
     - 268.002 / 178.740 = 1.4994, within 1.495 to 1.505
     -
   * - Share of A0's die (300.888 x 200.610 um, 60,361.1 um2)
     - 79.36%, 20.6% less
     - ``runs/signoff.csv``, ``die_area_um2`` of ``frc-a0``

The project's layout check holds compact's starting utilization to 65.0%
within half a point, as it holds A0's to 52%. In this core that is 64.5% to
65.5%: 11,757 to 12,217 um2 of synthesized cells with the 19 macros.

Keep-out
~~~~~~~~

The keep-out is 35 x 35 um, centred on the north edge of compact's die and
against it: die x = 134.001 um is its centre line, and it spans die y =
143.740 to 178.740 um. No cell and no signal or clock wire on M1 to M7 lies
inside it. M8 and M9 straps may cross it, as in A0.

Pins
~~~~

Every signal pin stays on A0's side, and on each side in A0's order:

====================================  ======  ====
Ports                                 Edge    Pins
====================================  ======  ====
``m_axi_*``                           south   188
``vec_*``                             south   66
``clk_core``, ``clk_fab``, ``rst_n``  south   3
``pix_*``                             east    130
``scan_*``                            west    37
====================================  ======  ====

The counts are those of A0's routed DEF (``build/frc/final/frc.def``, 424
signal pins). The positions are compact's own, spread over the new edges
where the floorplan lets their logic reach them. ``signoff/frc-compact.toml``
holds ``pin_order`` to A0's routed DEF by ``[frozen]``, and the command
compares each pin's edge and order. Nothing else is frozen, since the
outline and the pin positions are compact's own.

What stays as b0
~~~~~~~~~~~~~~~~

- The function: stepping A1's, with ``TIE_KEEP_LAST`` and ``CLIP_FLAG`` set,
  and the three power switches ``MACRO_CLOCK_GATE``, ``UNIT_CLOCK_GATE``
  and ``HOLD_IDLE_DATA`` set (Revision B0, Function).
- The RTL: b0's copy of the release RTL with ``eco/tie_rule.patch``,
  ``eco/clip_flag.patch``, ``eco/b0_macro_gate.patch``,
  ``eco/b0_unit_gate.patch`` and ``eco/b0_hold_data.patch``. No RTL change
  is planned. A change that a report calls for stands behind a package
  parameter whose default builds A0, A1, ``fast`` and ``b0`` unchanged.
- The synthesis settings: b0's, with up to 64 registers behind one clock
  gate.
- The clocks, modes, uncertainty, on-chip variation and corners.
- The budgets: the port budgets, drivers and loads, the crossings and
  their bounds, the block-to-block loop of 10 cycles and the limit of 80
  cycles a block.
- The power goals: 130 mW and 38 mW of cells on the workload at TT.
- The port names and their order, and everything seen at the ports
  (``interface.rst``).
- The memories, the 19 macros of Memories, their clock gates and their
  ports' enables.

What differs
~~~~~~~~~~~~

- The outline: die 268.002 x 178.740 um and core 263.682 x 174.420 um
  (A0: 300.888 x 200.610 um and 296.568 x 196.290 um), held at 65.0%
  starting utilization.
- The keep-out's place: centred on the new north edge.
- The macro places. The luma row stays on the north edge in its two frame
  groups around the keep-out, 198.92 um wide (``floorplan.rst``, Luma
  row). The chroma pairs cannot stand outboard of it, which needs 283.80 um
  of core width against 263.682 um. Their arrangement, and why it was
  taken, stands in ``floorplan.rst``.
- The macro clock drivers. Each macro gate and its BUFx24 stand at their
  own macro's clock pin in compact's floorplan, and no driver place is read
  from A0's layout (``design_review.rst``, C-3). Every band macro keeps its
  clock advance before the register mean, chroma included (b0: 40.7 ps at
  SS, layout ``b0-2``).
- The signal pin positions.
- The supply sources. The pads of 16 x 16 um of M9 at a 50 um pitch are
  laid out again so that their rows and columns cover the new die, the
  north edge's row included. A0's source grid clipped to compact's die
  keeps 15 VDD sources of 24, and none over the north 51.6 um of the luma
  row.
- The abstract. Compact's LEF differs from A0's in the outline, the
  keep-out, the signal pin positions and the M9 supply pins. b0's LEF equals
  A0's.

Arrangement taken
~~~~~~~~~~~~~~~~~

- Chroma in columns: each pair split into a column of two macros against
  the west (P0, ``u_band_c0`` and ``c1``) and east (P1, ``c2`` and ``c3``)
  core edges, pin edges toward the logic. It kept the most setup on the
  global routes and the shortest wire of the three arrangements studied,
  and walls in no row region (``floorplan.rst``, Derivative compact,
  Chroma arrangement).
- The FIFOs and vector rows straddle the lowest ``VSS`` feed row, at die
  y 39.37 um (``floorplan.rst``, Derivative compact).
- Global placement's density: the fill of the rows that can hold cells
  plus 0.20, 0.80 at 60.0% (``floorplan.rst``, Derivative compact, Rows).

What differs from the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The luma row stands four rows (1.08 um) below the core's north edge, not
  against it, with rows of 8 um over each pair's channel for its clock
  drivers. Against the north edge, the luma drivers stood 18.9 to 41.5 um
  from their pins (C-3). The macro's origin on the 0.048 um M4 track grid
  puts its north face 1.092 um below the edge (``floorplan.rst``,
  Derivative compact, Luma row; ``clocking.rst``, Derivative compact).
- The west and east signal pins are on M6, not A0's M4. The chroma columns
  cover those edges, and the macros' obstructions cover M1 to M4, so the
  pins cross the columns (``floorplan.rst``, Derivative compact, Pins;
  ``integration.rst``, Derivative compact).
- The scan chains are ordered by clock gate: the flops behind each clock
  gate form one stretch of the chains. b0's extra hold buffers sat at scan
  links across a unit gate (``runs/hold-1-cause.rst``). Layout ``compact-6``
  has 2,196 hold buffers against b0's 7,117 (``clocking.rst``, Derivative
  compact, Hold buffers).
- The tree is asked for a 50 ps band advance, since with the gates at the
  pins 40 ps asked gave 27.9 to 36.0 ps (``clocking.rst``, Derivative
  compact, Band advance).
