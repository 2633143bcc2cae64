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
with 200 ns read latency. The limit is 80. At 3840x2160 and 120 Hz output,
the block must average 95 cycles a block over the whole frame, stripe prefill
included; the reference model reports that figure from the measured steady
state.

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

The two clocks are asynchronous. Signals cross only at these places:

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
