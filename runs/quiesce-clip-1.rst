Quiesce with a CLIP read waiting: quiesce-clip-1
================================================

From a quiesce write until the write that clears it, the vector stream
carries register words only. A READ of CLIP is such a word, and it is held
until every vector ahead of it has passed the front end's clamp. The front
end takes a vector only as the repair engine makes room, which needs band
lines. With ``rtl/frc_cfg.sv`` of commit 5dec424 the AXI master refused
every line request while quiesce was 1, so the held read could wait for
ever, and the decoder behind it stopped. Since 58c9f4b the level sent to
the fabric side is 0 while a CLIP read waits.

This run checks that sequence on the RTL of every part, with
``rtl/frc_cfg.sv`` as it is (new) and with the file of 5dec424 in its
place (old, ``tests/cases/quiesce_clip/cfg_before_mend.patch`` on a copy).
``rtl/`` and ``tb/`` are unchanged. The runs were made on the tree of
commit aac1b52 (``make quiesce-clip-cases``) and da46a51 (sweep, memory
variants, ``make test``), both on the RTL of 58c9f4b, with Verilator 5.046
and four simulations side by side.

1. The bench
------------

``tests/quiesce_clip/qclip_tb.sv`` is a bench top of its own around
``frc``. It takes the locked bench's vector source
(``frc_tb_vec_source``), pixel checker (``frc_tb_pix_check``) and file
reader (``frc_tb_pkg``), and a memory of its own
(``tests/quiesce_clip/qclip_mem.sv``).

- ``clk_core`` has the period of the part's design file: 841.75 ps, and
  765 ps for ``fast``. ``clk_fab`` has 1.0 ns, 0.137 ns after it.
- The memory offers a burst's first beat from the first ``clk_fab`` edge
  at or after its address handshake plus N ns, and its beats back to back.
  ARREADY is low while M bursts are accepted and not fully answered, and
  on P% of the other cycles at random. ``-m N/M/P`` sets them (600/2/0 by
  default).
- ``tests/quiesce_clip/gen.py`` writes the cases: per seed, one frame of
  128 x 96 (16 x 12 = 192 blocks, stride 288 bytes) from the scenes of
  ``model/gen_cases.py``, with background and object motion, reference
  distances 1 to 3, 8% outliers and 5% intra blocks. In 12 of 16 seeds one
  vector between numbers 50 and 180 and two after it are beyond the limits.
  ``model/frc_model.py`` gives the block and frame end words at A0 and with
  both respin switches, and the clip flag after each number of vectors.
- The RTL copy holds the files of the part's design file from ``rtl/``,
  then the part's patches as its make include lists them
  (``A1_PATCHES_both``, ``FAST_PATCHES``, ``B0_PATCHES``), then the old
  ``frc_cfg.sv`` where asked. A0 is ``rtl/`` itself. Copies with the same
  content share one build, so fast runs A1's build and compact runs b0's.

One attempt:

1. Reset. Send the settings, FRAME_START and the first k vectors. Wait
   until the port has taken them.
2. Send WRITE CONTROL = 1, READ CLIP (or READ ID) and READ STATUS. Send
   READ STATUS again after each reply with axi_idle 0.
3. After the first reply with axi_idle 1, hold quiesce for 2,000
   ``clk_core`` cycles, then read STATUS and CONTROL.
4. Send WRITE CONTROL = 0. Once the port has taken it, send the rest of the
   frame's vectors and wait for every word of the frame.

Attempt lists:

=============  ========  ================================================================  ========
List           Seeds     Attempts a seed                                                   Attempts
=============  ========  ================================================================  ========
16 seeds       1 to 16   CLIP at 2 random k from 50 to 180; CLIP at k = the number of the  76
                         first clipped vector (12 seeds); CLIP after all 192 vectors; ID
                         at a random k
sweep          1         CLIP and ID at every k from 50 to 180; CLIP after all 192         263
make test      1 to 4    CLIP right after the first clipped vector; CLIP after all 192     12
                         vectors; ID at a random k
=============  ========  ================================================================  ========

In the list of 16 seeds, 34 CLIP reads expect the flag 1 and 26 expect 0
where ``CLIP_FLAG`` is 1. Six of the 16 frames differ between A0's words
and those of both switches (8 to 16 words each).

2. Checks
---------

===========================  ==================================================================  ==================================================
Check                        Rule                                                                Message of a miss
===========================  ==================================================================  ==================================================
No hang                      while a READ waits, some port transfers (vector word, read          ``hang: READ CLIP without a reply, no transfer on
                             address, read beat, pixel word) at least once in every 40,000       any port for 40000 cycles``; the attempt is HANG
                             ``clk_core`` cycles
Reply limit                  the reply comes within 1,000,000 cycles of the quiesce write        ``READ CLIP without a reply 1000000 cycles after
                                                                                                 the quiesce write``
CLIP value                   the model's flag after k vectors where ``CLIP_FLAG`` is 1 (A1,      ``READ CLIP after 145 vectors replied 00000000,
                             fast, b0, compact), 0 at A0; ID reads 0x46524301                    expected 00000001``
axi_idle                     reads 1 within 40,000 cycles of that reply; STATUS bits 1 and 2     ``axi_idle 1 with 1 bursts outstanding, ARVALID 0``
                             read 0; at the reply that reads 1, no burst is outstanding and      and ``ARVALID at ... while STATUS.axi_idle reads 1``
                             ARVALID is low; from then until WRITE CONTROL = 0 is taken,
                             ARVALID stays low; STATUS and CONTROL read 1 after the hold
Frame                        every block word and the frame end word equal the model's, 192      ``frame not finished: ...``, or the pixel
                             blocks and one frame end, with the same bound and limit             checker's ``word N ... is X, expected Y``
Ports                        ARSIZE 4, INCR, 16-byte aligned, the address held until ARREADY,    ``ERROR: mem ...`` and the pixel checker's
                             reads inside the image; the pixel checker's hold and tag checks     messages
===========================  ==================================================================  ==================================================

STATUS is sampled at its decode, some cycles before its reply leaves. The
check at the reply still sees a burst issued after that decode, since each
burst stays outstanding for 300 ns or more. The RTL's own assertions run
(``--assert``), and any ``%Error`` fails the run.

After a hang the bench writes CONTROL = 0, counts the transfers of the
next 40,000 cycles, and resets for the next attempt. A reply that comes
only after the limit is a FAIL, not a HANG.

At 600 ns and 2 bursts a frame ends up to 463,383 ``clk_core`` cycles
after the quiesce write (section 4). The master reads every byte of both
pictures once, 4,608 beats, in 1,161 bursts (3.97 beats a burst; seed 1
at k = 132 on A0, in a run with ``+trace=20000``). A CLIP read that
waits is answered up to 235,009 cycles after the quiesce write.
A bound of 40,000 cycles on the reply itself would fail the RTL on a slow
memory. The bound is therefore on cycles without any transfer.

3. Commands
-----------

::

  make quiesce-clip-cases
  make quiesce-clip-sweep
  make quiesce-clip QCLIP_PART=A0 QCLIP_CFG=old QCLIP_MEMORY=300/4   # and new, b0, 600/8, 600/64/90
  make test

``make quiesce-clip-cases`` runs the list of 16 seeds at 600 ns and 2
bursts on each part, old (it must hang on some CLIP read and on nothing
else) and new (every attempt must pass), then the broken copies of
section 7. ``make quiesce-clip-sweep`` runs the sweep on A0 and b0, old
and new. Each run is ``sh tests/quiesce_clip/run.sh``, whose options
``-p``, ``-c``, ``-m``, ``-s``, ``-k``, ``-i``, ``-w`` and ``-x`` give the
part, the ``frc_cfg.sv``, the memory, the list and a broken copy.

4. Before and after, 600 ns and 2 bursts
----------------------------------------

``make quiesce-clip-cases``: exit 0 in 2,082 s (34.7 min).

========  =========  ========================  =============  ====================  ======
Part      frc_cfg    CLIP reads hung           ID reads hung  Attempts passed       Wall
========  =========  ========================  =============  ====================  ======
A0        old        5 of 60                   0 of 16        71 of 76              260 s
A0        new        0 of 60                   0 of 16        76 of 76              231 s
A1        old        5 of 60                   0 of 16        71 of 76              210 s
A1        new        0 of 60                   0 of 16        76 of 76              213 s
fast      old        5 of 60                   0 of 16        71 of 76              193 s
fast      new        0 of 60                   0 of 16        76 of 76              174 s
b0        old        5 of 60                   0 of 16        71 of 76              188 s
b0        new        0 of 60                   0 of 16        76 of 76              162 s
compact   old        5 of 60                   0 of 16        71 of 76              131 s
compact   new        0 of 60                   0 of 16        76 of 76              155 s
========  =========  ========================  =============  ====================  ======

The wall times include each build, where the run made one (31 to 50 s,
none for fast and compact), and in A0 old's run the cases.

On every part the same five reads hang: seed 1 at k = 132, seed 2 at 68,
seed 5 at 157, seed 8 at 151 and seed 10 at 157, all from the reads at a
random k (5 of 32). No read right after the first clipped vector and no
read after all 192 vectors hangs. A0's lines::

  attempt 0: seed1 k 132 READ CLIP: HANG, READ CLIP without a reply, no transfer on any port for 40000 cycles
    (237770 cycles after the quiesce write; since it 3 vector words, 549 addresses, 2178 beats, 512 pixel words);
    in 40000 cycles after WRITE CONTROL = 0, 1 vector words, 0 addresses, 0 beats, 0 pixel words
  attempt 6: seed2 k 68 READ CLIP: HANG, READ CLIP without a reply, no transfer on any port for 40000 cycles
    (42830 cycles after the quiesce write; since it 3 vector words, 5 addresses, 14 beats, 0 pixel words);
    in 40000 cycles after WRITE CONTROL = 0, 1 vector words, 0 addresses, 0 beats, 0 pixel words

The quiesce write takes effect at its decode, after every vector ahead of
it has been decoded, so the master fetches until then (549 addresses for
k = 132). From the last transfer no port moves. After WRITE CONTROL = 0 the
port takes that one word and nothing follows: no read address, no beat, no
pixel word. The decoder holds the CLIP read, so the write behind it is
never decoded. Only a reset recovers. The attempt that follows a hang in
the same simulation starts with one, and in this list each of those five
passes.

After the mend (new), the longest figures of the passing CLIP reads:

==============  ==================  ===============================  =============================
Part            Longest reply       axi_idle 1 after that reply      Frame end after quiesce write
==============  ==================  ===============================  =============================
A0, A1, b0,     213,692 cycles      1,433 cycles                     421,910 cycles
compact
fast            235,009 cycles      1,578 cycles                     463,383 cycles
==============  ==================  ===============================  =============================

fast counts more ``clk_core`` cycles (765 ps) for the same memory time.

5. Every k from 50 to 180 (``make quiesce-clip-sweep``)
-------------------------------------------------------

Seed 1 (first clipped vector 145): exit 0 in 2,011 s (33.5 min).

========  =========  ==================  ==============  =============  ======
Part      frc_cfg    CLIP at k 50..180   CLIP after 192  ID at 50..180  Wall
========  =========  ==================  ==============  =============  ======
A0        old        22 of 131 hang      passes          131 pass       453 s
A0        new        131 pass            passes          131 pass       496 s
b0        old        22 of 131 hang      passes          131 pass       527 s
b0        new        131 pass            passes          131 pass       534 s
========  =========  ==================  ==============  =============  ======

The reads that hang are the same on both parts: k = 68, 71, 77, 84, 87,
93, 100, 103, 109, 116, 119, 125, 132, 135, 141, 148, 151, 157, 164, 167,
173 and 180. That is every k of 4, 7 or 13 past a multiple of 16 from 68
to 180, and none below 68. The longest ID reply took 222,297 cycles, since
an ID read also waits for the vectors ahead to be decoded.

6. Other memories
-----------------

``make quiesce-clip`` with the list of 16 seeds:

==============================  =========  ============  ============  =========================  ============
Memory (N ns / M bursts / P%)   frc_cfg    A0 CLIP hung  b0 CLIP hung  Passed, A0 and b0 each     Wall, A0, b0
==============================  =========  ============  ============  =========================  ============
300 / 4                         old        5 of 60       5 of 60       71 of 76                   78 s, 40 s
300 / 4                         new        0 of 60       0 of 60       76 of 76                   50 s, 40 s
600 / 8                         old        5 of 60       5 of 60       71 of 76                   32 s, 43 s
600 / 8                         new        0 of 60       0 of 60       76 of 76                   37 s, 35 s
600 / 64, ARREADY low 90%       old        1 of 60       1 of 60       75 of 76                   13 s, 15 s
600 / 64, ARREADY low 90%       new        0 of 60       0 of 60       76 of 76                   16 s, 13 s
==============================  =========  ============  ============  =========================  ============

No ID read hangs, and on the old copy every CLIP read that does not hang
passes. A0's run at 300/4 old made the cases again (27 s).

At 300/4 and 600/8 the same five reads hang as at 600/2. With 64 bursts
and a slow ARREADY only seed 1 at k = 132 hangs. After the mend the longest
CLIP reply is 53,192 cycles (300/4), 52,785 (600/8) and 11,063 (600/64/90).

7. Broken copies
----------------

Each must fail on its own check (``make quiesce-clip-cases``, list of 4
seeds, 20 attempts):

==========================  ======  ======================================================================
Broken copy                 Part    Change, and result
==========================  ======  ======================================================================
``clip_no_wait.sed``        A1      a CLIP read answered at decode, without the wait. 4 of 20 attempts
                                    fail, each read right after the first clipped vector, such as ``READ
                                    CLIP after 145 vectors replied 00000000, expected 00000001``.
``idle_in_flight.sed``      A0      drained reported with beats in flight. 20 of 20 attempts fail with
                                    ``axi_idle 1 with 1 bursts outstanding, ARVALID 0`` (two with 2).
==========================  ======  ======================================================================

Both scripts are in ``tests/cases/quiesce_clip/``.

In the first copy the random reads and the reads after all 192 vectors
pass: at their decode the flag already equals the model's flag after k
vectors. The reads right after the first clipped vector are the ones that
tell a read that waits from one that does not.

8. make test
------------

``scripts/run_tests.sh`` runs the list of 4 seeds on A0's and b0's RTL
(new). ``make test`` passed 12 of 12 in 527 s. The two runs took 69 s
(A0) and 63 s (b0), builds included, and each passed 12 of 12 attempts.

9. Not run
----------

- The sweep and the other memories on A1, fast and compact. Their old
  and new runs of section 4 hang on the same reads as A0 and b0.
- Any netlist. The runs are two-state RTL simulations.
- A reset during quiesce or during a waiting CLIP read. The locked bench's
  ``quiesce_reset`` run resets under quiesce, without a CLIP read.
- The sign-off command and the layout flow.
