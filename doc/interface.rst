Brackley-FRC interface
======================

Brackley-FRC builds one interpolated frame from two decoded frames in memory.
You give it a frame by sending a frame-start word and one vector word per 8x8
block on the vector stream. It fetches the two source frames over its AXI4 read
master and returns the interpolated frame, one block after another, on the
pixel stream. Register reads and writes travel on the same two streams.

This document gives everything that can be seen at the ports: the signals,
the word formats, the registers, the order of results and the behaviour at
reset. The function that turns vectors and frames into pixels is defined in
``spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.188 GHz (841.75 ps), and 1.307 GHz (765 ps) in the
       speed grade ``fast``
   * - ``clk_fab``
     - in
     - 1
     -
     - Fabric clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset, active low, synchronized inside into each clock domain
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - ``clk_fab``
     - AXI4 read address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk_fab``
     - Byte address, always a multiple of 16. At most one address is issued
       every two ``clk_fab`` cycles.
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk_fab``
     - Beats minus one, 0 to 15
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk_fab``
     - Always 4 (16 bytes a beat)
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk_fab``
     - Always 1 (INCR)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - ``clk_fab``
     - AXI4 read data handshake
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk_fab``
     - Read data, little-endian
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk_fab``
     - Read response; anything but OKAY sets ``STATUS.rresp_error``
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk_fab``
     - Not used, since the master counts the beats of each burst
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1, 1
     - ``clk_fab``
     - Vector stream handshake
   * - ``vec_data``
     - in
     - 64
     - ``clk_fab``
     - Vector stream word
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - Pixel stream handshake
   * - ``pix_data``
     - out
     - 128
     - ``clk_core``
     - Pixel stream word
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     -
     - Scan chains 0 to 15 on ``clk_core``, 16 and 17 on ``clk_fab``

A transfer takes place on a rising clock edge at which both valid and ready
are high. Valid never waits for ready. Once valid is high, the word is held
until it is taken. The AXI4 ID, lock, cache, protection and QoS signals are
not ports. The integrator ties ``ARID`` to one value, since the master issues
all reads in one ordered stream.

Vector stream words
-------------------

Bits 63 to 60 of each word give its type.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Type
     - Word
     - Fields
   * - 1
     - VECTOR
     - ``[15:0]`` horizontal motion in quarter pels (``mvx``, signed),
       ``[31:16]`` vertical motion in quarter pels (``mvy``, signed),
       ``[35:32]`` reference distance (``refdist``, 0 is taken as 1),
       ``[36]`` intra flag
   * - 2
     - WRITE
     - ``[39:32]`` register address, ``[31:0]`` data
   * - 3
     - READ
     - ``[39:32]`` register address
   * - 4
     - FRAME_START
     - No fields
   * - other
     - malformed
     - Dropped. Sets ``STATUS.bad_word``.

Bits that the table does not name are ignored.

A frame is one FRAME_START followed by exactly ``(W/8) x (H/8)`` VECTOR words,
where W and H are the picture width and height that were set when the
FRAME_START was decoded. Vectors come in processing order: stripe by stripe
from the left, each stripe row by row from the top, each row from the left.
A stripe is 32 block columns wide, and the last stripe can be narrower.
Register words may stand anywhere between vector words.

The following words are dropped and set ``STATUS.bad_word``:

- a VECTOR word that does not belong to a frame (before the first FRAME_START,
  or after the last vector of the current frame)
- a FRAME_START that arrives before all vectors of the current frame

Every vector word is taken from the stream in order. A word is decoded only
when the unit behind it can take it, so a full pipeline stalls the stream and
``vec_ready`` falls.

Pixel stream words
------------------

Bits 127 to 120 hold the tag. The upper nibble gives the kind of word.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Tag
     - Word
     - Fields
   * - ``0x10`` to ``0x17``
     - block row k
     - ``[79:0]`` luma row k, sample j at ``[10j+9:10j]``;
       ``[119:80]`` chroma: for k = 0 to 3, Cb row k, for k = 4 to 7,
       Cr row k-4, sample j at ``[80+10j+9:80+10j]``
   * - ``0x20``
     - reply
     - ``[39:32]`` register address, ``[31:0]`` data, other bits 0
   * - ``0x30``
     - frame end
     - ``[17:0]`` number of blocks in the frame, other bits 0

A block is eight words in the order k = 0 to 7, with nothing between them.
Blocks come in processing order, the same order as their vectors. A frame end
word follows the last block word of its frame and stands before any block
word of the next frame.

A reply answers one READ word. Replies keep the order of their READ words, and
each stands between two blocks (or before the first, or after the last).
Replies are not ordered against blocks and frame ends: a reply can come out
before blocks whose vectors were sent ahead of its READ word. Up to six
replies can wait inside the block, four in the decoder's queue and two in the
pixel port's output registers when no block word holds them. While the queue
holds four, the decoder stalls on the next READ until one leaves it, so a
stalled pixel stream can stall the vector stream, and every reply comes out
once the pixel stream takes words again.

Registers
---------

Addresses are 8 bits. Reads of an unlisted address return 0, and writes to it
are ignored. Writes to read-only bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 68

   * - Addr
     - Name
     - Access
     - Bits
   * - 0x00
     - ID
     - RO
     - ``0x46524301``
   * - 0x01
     - CONTROL
     - RW
     - ``[0]`` quiesce
   * - 0x02
     - STATUS
     - RO, W1C
     - ``[0]`` axi_idle (RO), ``[1]`` rresp_error (W1C), ``[2]`` bad_word (W1C)
   * - 0x03
     - CLIP
     - RO
     - ``[0]`` clip flag of the current frame; reads 0 at stepping A0
   * - 0x04
     - PIC_SIZE
     - RW, per frame
     - ``[11:0]`` width W, ``[27:16]`` height H, in luma samples; bits 2 to 0 of each are not used
   * - 0x05
     - PHASE
     - RW, per frame
     - ``[7:0]`` output phase t in 1/256 of the frame interval, from the earlier frame
   * - 0x06
     - LAMBDA
     - RW, per frame
     - ``[7:0]`` weight of the predictor distance in the cost
   * - 0x07
     - BLEND
     - RW, per frame
     - ``[3:0]`` sad_shift, ``[7:4]`` div_shift, ``[11:8]`` occ_level
   * - 0x08, 0x09
     - P0_LUMA
     - RW, per frame
     - Byte address of the earlier frame's luma plane: ``[31:4]`` at 0x08, ``[39:32]`` at 0x09 ``[7:0]``
   * - 0x0A, 0x0B
     - P1_LUMA
     - RW, per frame
     - Later frame's luma plane, as P0_LUMA
   * - 0x0C, 0x0D
     - P0_CHROMA
     - RW, per frame
     - Earlier frame's CbCr plane, as P0_LUMA
   * - 0x0E, 0x0F
     - P1_CHROMA
     - RW, per frame
     - Later frame's CbCr plane, as P0_LUMA
   * - 0x10
     - STRIDE
     - RW, per frame
     - ``[15:4]`` bytes from one line to the next, in both planes

Unused bits read as 0. PIC_SIZE bits 2 to 0 and 18 to 16 read back as
written. Base address bits 3 to 0 read 0.

W and H must each lie between 16 and 4088. The results for other
sizes are undefined, but never stall the block.

A per-frame register is a shadow. A FRAME_START copies all shadows into the
frame's own settings, which every unit uses for that frame's blocks, so you can
write the next frame's settings while a frame is still in progress. A read of a
per-frame register returns the shadow.

The frame planes in memory hold one 10-bit sample in the low bits of each
16-bit little-endian container. Bits 15 to 10 of a container are ignored. Luma sample (x, y) lies at
``P_LUMA + y x STRIDE + 2x``. The chroma plane holds Cb and Cr interleaved:
Cb(x, y) at ``P_CHROMA + y x STRIDE + 4x`` and Cr(x, y) two bytes above it,
for x below W/2 and y below H/2. The master reads only bytes inside these
planes' pictures, widened to whole 16-byte beats. A frame's planes must hold
their content from its FRAME_START until its frame end word leaves. No sample
is kept from one frame to the next.

Quiesce and idle
----------------

To stop the master without a reset, write CONTROL.quiesce = 1 and read STATUS
until axi_idle is 1. From the quiesce write until the write that clears it,
the stream must carry register words only: vectors or frame starts in that
time are not allowed, since the block may need new band lines to take them.
CONTROL reads back the bit written.

axi_idle is 1 only when the fabric side has acknowledged the latest CONTROL
write and the latest start or end of a CLIP hold, quiesce is 1, no READ of
CLIP is held, no read address is pending and no read beat is in flight. It
reads 0 from the cycle after a CONTROL write until that acknowledgement
returns, so a STATUS read right behind a quiesce write reads 0, unless it
waits at the decoder for room in the reply queue. Once axi_idle is 1, no new
read address is issued until quiesce is cleared or a READ of CLIP is held.

A READ of CLIP among the register words of a quiesce is answered. While it is
held (The clip flag), the master fetches the lines that the vectors ahead of
it need, so they pass and the reply carries the flag of every vector ahead,
also of one placed after a frame's last vector. axi_idle reads 0 while the
READ is held, and reads 1 again only after the hold has ended and the master
has drained again. The STATUS reads and the write that clears quiesce behind
it are decoded in turn.

The clip flag
-------------

At stepping A1 the CLIP register records whether any vector of the current
frame was clipped to the reach. It is cleared when a FRAME_START passes the
vector front end. A READ of CLIP is held until the front end has taken every
VECTOR and FRAME_START word ahead of it and has clamped every vector among
them, so a read right behind a FRAME_START reads 0, and a read placed after a
frame's last vector reports that frame's flag, whatever follows it. While the
READ is held, the quiesce level sent to the fabric side is 0, so the AXI
master fetches the lines that those vectors need even while CONTROL.quiesce
is 1 (Quiesce and idle). Reads of other registers are answered at decode.
At stepping A0, reads of CLIP take the same path and return 0. The package
switch ``CLIP_FLAG`` selects the A1 behaviour.

Reset
-----

``rst_n`` resets both clock domains. Each domain sees the reset through its
own two-flop synchronizer. Each domain's registers take their reset values at
the third edge of its own clock after ``rst_n`` falls, and run again from the
third edge after it rises. A vector word taken at the third edge after
``rst_n`` falls is discarded with the rest. Hold ``rst_n`` low for at least
four cycles of the slower clock with both clocks running.

A domain whose clock is stopped while ``rst_n`` is low is not reset. If only
one domain sees a reset, that domain returns to its reset state and every
crossing is emptied on both sides: the other domain holds its side of each
FIFO empty until both domains are up again, and beats of bursts issued before
a core-domain reset are discarded. No stale word crosses, but the other
domain's own state is kept, so the block must then be reset again with both
clocks running before it is used.

From the third edge of each port's clock after ``rst_n`` falls until both
domains are out of reset:

- ``vec_ready`` is 0, so no vector word is taken
- ``m_axi_arvalid`` and ``m_axi_rready`` are 0
- ``pix_valid`` is 0

A reset discards every word in the block. All registers return to 0, except
ID. Read beats that were in flight when the reset came are the interconnect's,
since ``rst_n`` is also its ARESETn.

The first word of the vector stream can be taken from the first
``clk_fab`` edge at which ``vec_ready`` is 1 after reset.

Scan
----

With ``scan_en`` at 1, every flip-flop shifts from ``scan_in`` to
``scan_out`` along its chain at up to 100 MHz on both clocks. Chains 0 to 15
hold ``clk_core`` flip-flops and chains 16 and 17 hold ``clk_fab`` flip-flops.
Scan inputs are timed at 2 ns after the clock and outputs must be taken
2 ns before it.
