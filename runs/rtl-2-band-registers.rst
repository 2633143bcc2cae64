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
