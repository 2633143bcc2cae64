Every part laid out again on the mended RTL: mend-1
===================================================

Two faults lay in the RTL that A0, A1, fast, b0 and compact share.
Commit 58c9f4b mends both. Every part was then laid out again from its
RTL in the project tree, A1 again from the new A0, and each part was
signed off with ``--record``. This record gives the causes, the tests,
the layouts and the sign-offs.

1. Faults and mends (commit 58c9f4b)
------------------------------------

- Pictures taller than 2064 lines gave wrong pixels. In
  ``rtl/frc_fetch.sv``, FILL_ROW, ``luma_room`` (12 bits) and
  ``chroma_room`` (11 bits) were as wide as the line numbers, and a row's
  line counts were set to 0 when the top bit was set. From 2048 luma lines
  (1024 chroma lines) of room up, the top bit was set for a positive room,
  so block rows were filled with no line. Both differences are now one bit
  wider (13 and 12 bits), and bits 12 and 11 are the signs.
- A READ of CLIP during quiesce could hang the block until reset.
  ``rtl/frc_cfg.sv`` holds a CLIP read until the front end has taken
  every vector ahead; the front end waits on band lines, and
  ``rtl/frc_axi.sv`` refuses every line request while quiesce is 1. While
  a CLIP read now waits, the quiesce level sent to the fabric side is 0, so
  the master fetches those lines; each start and end of the wait pulses
  ``quiesce_wr``, so ``axi_idle`` reads 1 only after the last level change
  has been acknowledged and the master has drained again. CONTROL reads
  back the written bit.
- Audit of the RTL for other differences whose top bit is read as a sign
  beyond their range: none found (``runs/tall-1.rst``, section 6). Other
  words whose decode waits on a unit that quiesce can stop: VECTOR and
  FRAME_START words wait on the front end, but the interface bars them
  between the quiesce write and the write that clears it; WRITE words never
  wait; other READs wait only for room in the reply queue, which the pixel
  port drains without a fetch.

2. Tests
--------

- Cases ``tall`` (16x2072) and ``tallest`` (16x4088), ``make
  tall-cases``: before the mend (5dec424's ``frc_fetch.sv`` with
  ``TALL_FETCH``) 10 of 10 runs fail on the RTL of every part, the first
  error at block row 1; after it every run passes.
- A CLIP read during quiesce, ``make quiesce-clip-cases``: before the mend
  (5dec424's ``frc_cfg.sv``) 5 of 60 CLIP reads hang on every part at
  600 ns and 2 bursts, and 22 of 131 k in the sweep on A0 and b0; after it
  0 of 76 attempts hang, and every CLIP value and frame is the model's, on
  every part.

Records: ``runs/tall-1.rst`` and ``runs/quiesce-clip-1.rst``. Case
``tall`` runs in the bench list of every design file, as a second case of
an existing run (the design check allows twelve runs); ``make test`` runs
the quiesce harness on A0's and b0's RTL.

3. A0's pins
------------

``place_pins`` places A0's pins from the netlist. The first layout of the
mended RTL moved them within their regions (``pix_data[5]`` from y
30.348 um to 21.516 um), and b0's LEF case found no pin where it looks.
A0's floorplan now takes its pins from ``flow/frc/a0_pins.def``
(commit d19310c), written by ``scripts/pins_def.py`` from A0's routed
DEF rebuilt at commit 5dec424 (``make PNR_THREADS=8 final``, 11 minutes),
whose SHA-256 ``0561b643...`` equals release 1.3's recorded A0 final DEF.
So A0 keeps release 1.0's abstract, and fast and b0 stay drop-ins. The
first layouts were discarded.

The parts' LEF comparison read A0's abstract from a rule with no
prerequisite, so it compared b0 and compact with the abstract of A0's
discarded layout (366 faults listed). The rule now asks A0's make for the
abstract each time (commit 7fb159f).

4. Layouts
----------

All with ``PNR_THREADS=8`` in the project tree, from an empty build
folder. Figures are the flow's, after the eco stage, on extracted wires
(setup at SS, hold at FF).

===========  ==========================  ==============  ==========  ================
Part         Layout (make)               clk_core setup  Hold        Final DEF SHA-256
===========  ==========================  ==============  ==========  ================
A0           ``full-13`` (``make``)      +7.3 ps         +11.1 ps    ``1df781d0...``
A1           on ``full-13``              +7.2 ps         +11.1 ps    ``228a4983...``
             (``make a1``)
fast         ``fast-2``                  +21.9 ps        +10.9 ps    ``f3eed245...``
b0           ``b0-3``                    +32.6 ps        +9.8 ps     ``328d8af6...``
compact      ``compact-7``               +18.1 ps        +10.0 ps    ``345272ca...``
===========  ==========================  ==============  ==========  ================

A1 (``make a1``, ``make -k -j 4 a1-equivalence a1-spares a1-timing
a1-xor``): 10 spares used, 1.1 to 16.6 um from the logic they join, no cell
added, removed, resized or moved (``build/a1/both/spares.rpt``); GDS XOR
PASS, 561 metal and via shapes changed; the proof chain of tie, clip and
both EQUIVALENT; compare stage of ``frc_cmp`` +231.7 ps at A0, +208.7 ps
at A1 (``make a1-timing``).

Own checks: ``make check scan-flush slvt xcheck equivalence`` and ``make
equivalence EQ_STAGE=final`` (A0), ``make VARIANT=fast fast-checks``,
``make VARIANT=b0 b0-checks``, ``make VARIANT=compact compact-checks``:
each ends in PASS.

5. Sign-offs
------------

Each a whole run of ``signoff run signoff/frc-PART.toml --record`` in the
project tree, after the part's own checks, on the layout of section 4. A0's
and b0's ran one at a time (``-j 10`` and ``-j 12``). To land within the
session, A1's and compact's then ran side by side (``-j 6`` each), and
fast's (``-j 4``) started beside them 54 minutes later, against the
project's practice of one whole sign-off at a time. The runs write
separate folders (``build/signoff/frc-PART``), and each reads only its own
part's files and A0's routed DEF; the minutes below are longer for it.

=======  ===============================  =======  =========  ==========  =========  ==========  ===============  =======
Part     Run (commit at start)            Verdict  Checks     Setup (SS)  Hold (FF)  Power (TT)  IR VDD / VSS     Minutes
=======  ===============================  =======  =========  ==========  =========  ==========  ===============  =======
A0       ``signoff-8`` (bb206ae)          PASS     28 passed  +5.8 ps     +11.5 ps   172.48 mW   2.11% / 2.4999%  60.1
b0       ``signoff-b0-4`` (7a46fee)       PASS     29 passed  +39.5 ps    +9.6 ps    106.69 mW   1.23% / 1.59%    44.7
A1       ``signoff-a1-6`` (13eb294)       PASS     29 passed  +5.8 ps     +11.5 ps   172.49 mW   2.11% / 2.4999%  94.3
compact  ``signoff-compact-3`` (13eb294)  PASS     29 passed  +24.7 ps    +9.2 ps    106.10 mW   1.28% / 1.14%    71.2
fast     ``signoff-fast-5`` (fca7dea)     PASS     29 passed  +26.0 ps    +10.0 ps   184.59 mW   2.27% / 2.37%    99.3
=======  ===============================  =======  =========  ==========  =========  ==========  ===============  =======

Setup and hold of paths through the macros are estimates on the macros'
typical-only view (``doc/spec.rst``, Clocks and resets).

A0 (``signoff-8``):

- Worst setup: ``u_band.u_pack.queue_read[1]`` to ``u_band.queue[0][22]``,
  +5.8 ps (func, SS); worst hold: a scan link from ``spare_1_2_flop1`` into
  ``u_band.u_pack.held[2][6]``, +11.5 ps (FF, both modes).
- IR: VDD 2.1056% at ``u_rep.u_vrow1.u_macro``; VSS 2.4999% (17.499 mV of
  17.5 mV) at ``clkbuf_7_38__f_clk_core`` (252.261, 198.18) um, a clock
  buffer in the north edge's top row, as fast's worst VSS point of release
  1.1.
- DRC 0 in 131 of 651 windows; LVS clean; gatesim 24 of 24 with case
  ``tall`` in run ``narrow,tall``; coverage 98.87% lines and 98.12%
  branches; mutants 29 of 30 and 17 of 20, survivors 30, 95, 106 and 107
  (``runs/mutants-1.rst``'s 30, 95, 105 and 106, renumbered by the mended
  RTL); rtl 7 of 7 items, 1,155 of 50,164 compare points on 20,000 random
  cycles, the rtl check alone 3,604 s.
- Power breakdown ``runs/power/a0-signoff-8.txt``: 172.48 mW, of which
  128.10 mW in the macros, 23.73 mW in the tree and gates.

b0 (``signoff-b0-4``):

- Worst setup: ``u_mc.g_lane[3].u_blend.weight_q[3]`` to
  ``u_mc.queue[1][39]``, +39.5 ps; worst hold: a scan link in ``u_pix``,
  +9.6 ps (FF, both modes); frozen 3 of 3 against A0's routed DEF.
- Power 106.69 mW (goal 130), cell power 26.78 mW (goal 38)
  (``runs/power/b0-signoff-b0-4.txt``: tree buffers 8.93 mW from 2,438
  buffers, against 7.80 mW from 1,965 on ``b0-2``).
- Mutants 29 of 30 and 19 of 20, survivors 16 (the compensator's unit gate
  enable stuck at 1, numbered 17 before) and 95; rtl 7 of 7 items, 1,014
  of 50,200 compare points on random cycles.

A1 (``signoff-a1-6``):

- Frozen 6 of 6 against ``full-13``: placement, base layers, clock tree,
  pins, pin order and outline kept. Timing, IR and power within 0.01 of
  A0's: setup +5.8 ps, hold +11.5 ps, VSS 2.4999% at the same buffer.
- rtl 7 of 7 items against the RTL with both A1 patches; 2,795 of 46,878
  compare points rest on random cycles, most of them at the band macros'
  pins. Mutants as A0's: survivors 30, 95, 106 and 107.

compact (``signoff-compact-3``):

- Worst setup: ``u_fetch.chunk_column[2]`` to ``u_fetch.burst_addr[35]``,
  +24.7 ps; worst hold: a scan link in ``u_axi``, +9.2 ps (FF, both modes);
  frozen ``pin_order`` against A0's routed DEF; goals 6 of 6 (die
  47,903 um2, 1.4994:1).
- Power 106.10 mW, cell power 26.10 mW (``runs/power/signoff-compact-3.txt``:
  2,052 tree buffers, against b0's 2,438); IR 1.28% VDD, 1.14% VSS; DRC 0
  in 98 of 486 windows.
- Mutants 29 of 30 and 19 of 20, survivors 16 and 95, as b0's; rtl 7 of 7
  items, 1,025 of 50,180 compare points on random cycles.
- Hold buffers 2,559 in the final netlist (b0 7,614, A0 5,869, fast 6,131;
  ``scripts/hold_count.py``); band macros 41.3 ps before the register mean
  at SS (37.7 to 43.7 ps; clock report of ``compact-7``).

fast (``signoff-fast-5``, ``-j 4``):

- Worst setup +26.0 ps (func, SS); worst hold +10.0 ps (FF, shift) and
  +10.7 ps (FF, func); frozen 3 of 3 against A0's routed DEF; port skew
  6.2 ps against 38.25 ps.
- Power 184.59 mW; IR 2.27% VDD, 2.37% VSS at ``clkbuf_leaf_10_clk_core``
  in the north edge's top row; DRC 0 in 131 of 651 windows; gatesim 24 of
  24 at 765 ps; mutants as A0's; rtl 7 of 7 items, 1,162 of 50,168 compare
  points on random cycles.

6. Not run, and listed
----------------------

- No release run of these layouts (``make signoff`` with ``--release`` in
  a fresh clone) and no ``make handoff``. The digests of section 4 are of
  the project tree's build.
- ``.ci/run`` was not run on a fresh clone in this round. Its changed steps
  ran in the project tree: ``make test`` (12 passed, 0 failed, at fca7dea),
  ``make tall-cases``, ``make xcheck-case``, ``make layout-cases`` (24
  passed), ``make cdc-cases`` and ``make b0-unit-gate-cases``, each as
  expected.
- RTL benches of the parts on the mended RTL: ``make fast-bench`` and
  ``make fast-bench-tie-off``, ``make b0-switch-bench`` and ``make
  b0-bench-tie-off``: every run passes, 74 cycles a block.
- A0's and A1's VSS drop, 2.4999% against 2.5%, has 0.001 mV to spare.
  Its worst point is a clock buffer in the north edge's top row; no
  current was moved.
- Mutant 107 of A0 and A1 (the lost reset of ``s3_valid``) is
  ``runs/mutants-1.rst``'s 106; the reasons given there stand, and no new
  test was written.
