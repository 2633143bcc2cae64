Register comparison: the band's equal address bits
==================================================

The sign-off's rtl check compares the final netlist with the RTL register
by register. In ``signoff-1`` it failed on 805 band registers, and
``u_band.*`` was then listed under ``[[retimed]]`` on the belief that
synthesis had joined equal registers. Run ``so_4`` reran the check with the
listing removed, on the layout of ``full-5``::

  signoff run signoff/frc.toml --only rtl,equiv --out build/lead/so_4 -j 4

  fail macros: 2 of 2248 macro inputs differ from the RTL: u_band.u_band_l6.u_macro/addr_in[0], u_band.u_band_l4.u_macro/addr_in[0]
  fail registers: 806 of 15982 registers' next states differ from the RTL: u_band.capture_pair[0][0], ...
  note: 6 registers of the RTL have no partner: u_band.rep_issue_place[49], u_band.rep_issue_place[29], u_band.rep_issue_place[13], u_band.rep_issue_place[4], ...
  note: 14 registers of the final netlist have no partner: u_band.rep_issue_place[0][4], u_band.rep_issue_place[1][13], ...

``equiv`` passed (6 of 6 items).

Cause
-----

Synthesis keeps every register by name (``registers.txt``: none joined), so
the netlist was not the cause. A probe in a copy of ``frc_band.sv`` recorded,
over the 12 bench runs, which pairs of the 90 bits of ``rep_issue_place``
never differed. Four pairs in each frame never did, in every run:

- bit 0 of the base and next words of each column (both are bit 0 of the
  half-word, ``macro_addr`` in ``frc_band_locate.sv``),
- bit 7 of the two column words of the base row and of the next row (both
  are bit 3 of the slot, or 0 for slot 16).

Each place register (``rep_issue_place``, ``mc_held_place``,
``chroma_place``) therefore held four pairs of registers that are equal from
reset on, and the check's pairing of the band's registers went wrong around
them. The per-frame bits of the replay offset, which the first diagnosis
named, differ in every run.

Fix
---

Places are read through ``shared()``, which rebuilds each shared bit from
one copy, so the other copy is unread and synthesis removes it (24 bits in
``registers.txt``, fate "unused"). The bench passes 12 of 12 runs at 74
cycles a block (commit 2bab8b4). ``u_band.*`` left ``[[retimed]]``.

Second cause
------------

The whole run ``signoff-2`` (layout ``full-8``, commit ceb338f) still
failed, with no register left unpaired::

  fail registers: 804 of 15943 registers' next states differ from the RTL: u_band.capture_pair[0][0], ...

All 804 (``capture_pair``, ``rep_data``, ``mc_data``) lie downstream of
``macro_replay``, the replay select of the two frames. ``capture_pair``
reads nothing else. The RTL reader took that unpacked array of two 13-bit
words as a memory of one 26-bit word (``reg [25:0] macro_replay [0:0]``),
while synthesis names each word (``macro_replay[1][4]``), so the check
paired the bits of one frame with those of the other. The array is now
packed (``replay_t [1:0]``), and both name its bits ``macro_replay[0]`` to
``[25]`` (commit c10589b). The bench passes 12 of 12 runs.

==========================  =========  ==============  =========
Figure                      ``so_4``   ``signoff-2``   after
==========================  =========  ==============  =========
Registers that differ       806        804             see the whole run
Macro inputs that differ    2          0               see the whole run
Unpaired band registers     8          0               see the whole run
Equal register pairs        24         0               0
==========================  =========  ==============  =========

The whole sign-off run on the layout of the second fix gives the result
after (``runs/runs.rst``).

Third attempt
-------------

Run ``so_7`` tried the third fix on a scratch copy of commit acd151d, not
committed: the three place registers packed as the replay select was
(``place_t [1:0] rep_issue_place``, ``mc_held_place`` and ``chroma_place``,
loaded element by element). The bench passed 12 of 12 runs, and the layout
(``make final``) reached +17.3 ps setup and +10.2 ps hold in the flow. The
check, alone on that layout::

  signoff run signoff/frc.toml --only rtl --out build/so_rtl -j 4

  OPEN  rtl          5 of 6 items passed, 1282 s
        fail registers: 804 of 15944 registers' next states differ from the RTL: u_band.capture_pair[0][0], ...
        note: 2 registers of the RTL have no partner: u_band.chroma_step[4], u_band.chroma_rel_high[8]

Every band register now has its partner and the macro inputs pass, yet
``capture_pair``, ``rep_data`` and ``mc_data`` still differ. ``capture_pair``
reads only ``macro_replay``, whose 26 bits both sides name alike, so the
two sides most likely order the two words of a packed array of structs
differently under the same names. That is not yet shown. Splitting the
replay select into two registers of their own names, with no array, is the
next step; the final netlist stays proved equal to the RTL meanwhile.

==========================  =========  ==============  =============  =========
Figure                      ``so_4``   ``signoff-2``   ``signoff-3``  ``so_7``
==========================  =========  ==============  =============  =========
Registers that differ       806        804             805            804
Macro inputs that differ    2          0               2              0
Unpaired band registers     8          0               4              0
==========================  =========  ==============  =============  =========

Fourth attempt: the cause
-------------------------

Run ``so_rtl8`` repeated the check on ``full-9`` under signoff 1.6d, with
the same result (805 registers, 2 macro inputs, 4 and 12 unpaired). The
points file listed ``capture_pair`` as the first registers to differ, and
every other register that differed (``rep_data``, ``mc_data``) reads it.

The band's RTL was read as the check reads it (read_slang and the same
Yosys passes, on ``frc_band`` alone), and the next state of each
``capture_pair`` register traced to its inputs::

  capture_pair[0][0] <- macro_replay[2] ^ macro_replay[1]    (odd ^ row_select[1])
  capture_pair[0][1] <- macro_replay[2] ^ macro_replay[0]    (odd ^ row_select[0])

``logic capture_pair [2][2]`` is an unpacked array. The RTL reader packs
its inner dimension ``[0:1]`` into one word with element 0 at the top, so
its bit 0 is window row 1, while synthesis names ``capture_pair[f][r]``
after the element. The two sides paired each frame's two bits crosswise:
the 4 registers differ, and so do the 800 data registers that they steer.
The packed replay select (second attempt) was right; the word order of
packed structs, suspected after the third attempt, was not the cause.

Fix (commit after ``so_rtl10``): ``capture_pair`` is ``logic [1:0]
capture_pair [2]``, one packed word a frame indexed by window row, and the
three place registers are packed arrays loaded word by word, as run
``so_7`` tried. No logic changed. ``make test`` passed every bench (10 of
10, among them the top-level bench of 12 runs).

Run ``so_rtl10`` on layout ``full-10`` (commit e019667 with the RTL
change)::

  signoff run signoff/frc.toml --only rtl,equiv --out build/lead/so_rtl10 -j 4

  PASS  equiv        6 of 6 items passed, 115 s
  PASS  rtl          7 of 7 items passed, 1869 s
        note: not a full proof: 1161 of 50169 compare points rest on 20000 random cycles (u_band.mc_data[102], ...)
        note: nothing fails under the pending row frc:rtl:registers in signoff 1.6d: remove the row if its fault is mended
        note: nothing fails under the pending row frc:rtl:macros in signoff 1.6d: remove the row if its fault is mended

The two ``tool:`` rows were wrong: the check was right, and the RTL's
declaration was the cause. Both rows are removed.

==========================  ============  ============
Figure                      ``so_rtl8``   ``so_rtl10``
==========================  ============  ============
Layout                      ``full-9``    ``full-10``
Registers that differ       805           0
Macro inputs that differ    2             0
Unpaired registers (RTL)    4             0
==========================  ============  ============
