Integration notes
=================

Brackley-FRC is delivered as one hard block, ``frc``, with its GDS, LEF,
Liberty views, netlist, SPEF and SDC. This page lists what you must provide
around it when you place it in the SoC.

Clocks and reset
----------------

===========  ===========  ===================================================
Port         Frequency    Notes
===========  ===========  ===================================================
``clk_core`` 1.188 GHz    the 4K120 pixel clock, also used by the pixel stream
``clk_fab``  1.0 GHz      the fabric clock of the AXI port and the vector stream
``rst_n``    async        also the ARESETn of the interconnect port
===========  ===========  ===================================================

The two clocks must be treated as asynchronous. The block synchronizes
``rst_n`` into each domain itself, so drive it from the SoC reset controller
without a synchronizer of your own. Keep both clocks running for at least four
cycles of the slower one while ``rst_n`` is low. The AXI interconnect port of
the block must be reset with the same signal, because beats still in flight at
a reset would otherwise arrive as new data.

In scan shift mode both clock ports carry the 10 ns scan clock, and
``scan_en`` is 1.

Interface timing
----------------

The block's port budgets count from the mean clock arrival at its registers.

================  ============  ============  ===========================
Interface         Clock         Input and     Load the block was
                                output delay  signed off with
================  ============  ============  ===========================
``m_axi_*``       ``clk_fab``   450 ps        10 fF
``vec_*``         ``clk_fab``   500 ps        20 fF
``pix_*``         ``clk_core``  300 ps        5 fF
``scan_*``        scan clock    2 ns          10 fF
================  ============  ============  ===========================

Every input and output is registered inside the block, except that
``m_axi_arready`` reaches the ARVALID register through one gate, as AXI
requires ARVALID to fall at the handshake edge.

AXI port
--------

The master issues INCR bursts of 16-byte beats, never across a 4 KB boundary,
all with one ID and in order. The interface allows 16 beats a burst, and the
fill scheduler uses at most 6. Tie ARID, ARLOCK, ARCACHE, ARPROT and ARQOS to
the values your interconnect expects. The interconnect must accept at least
33 outstanding bursts (194 beats, 400 ns at the fabric's rate) for the block
to hold its throughput at the longest read latency it was specified for.

Frames in memory
----------------

Each frame is a luma plane and an interleaved CbCr plane of 16-bit
containers, with base addresses and one stride for both planes set by
registers (``interface.rst``). Bases and the stride are multiples of 16
bytes. The block reads only inside the pictures.

Software sequence
-----------------

For each output frame, write the per-frame registers (PIC_SIZE, PHASE,
LAMBDA, BLEND, the four plane addresses and STRIDE), then send FRAME_START and
the frame's vectors in processing order. The next frame's registers can be
written while the current frame is in progress.

To stop the block without a reset, write CONTROL.quiesce = 1, then send only
register words and read STATUS until axi_idle reads 1. Clear quiesce before
you send vectors again.

Physical
--------

The block is a 3:2 rectangle. The AXI port, the vector stream, the clocks and
the reset are on the south edge, the pixel stream on the east edge, and the
scan ports on the west edge. The 35 x 35 um area centred on the north edge is
kept free of cells and of M1 to M7 wiring for the SoC's process and thermal
monitor. M8 and M9 straps cross it.

The block uses M1 to M7 for signals and M8 (horizontal) and M9 (vertical) for
its power grid. Feed the grid from the SoC's M9 at a pitch of 50 um or finer,
as the block's static IR drop of at most 2.5% per rail was computed with
16 x 16 um sources on that pitch. The SoC's own drop adds to the block's, so
its budget must leave room for it.
