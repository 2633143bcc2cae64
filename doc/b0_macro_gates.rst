Macro clock gates of revision B0
================================

With ``MACRO_CLOCK_GATE`` set in ``frc_pkg`` (``eco/b0_macro_gate.patch``),
each of the 22 macro clock pins is driven by its own clock gate. The kit's
macro models charge 1.345 pJ on every edge of a clock pin, enabled or not,
so a gate that is shut on an idle edge removes that charge. The macros
themselves are unchanged. With the switch 0 the design elaborates exactly as
revision A0 and synthesizes to A0's netlist.

1. Gates
--------

1.1 Each macro wrapper holds the gate of its macro (``frc_ram_256x128``,
``frc_ram_64x28``) or the two gates of its register file (``frc_rf_64x64``).

1.2 A gate is the project's clock-gate wrapper ``frc_clock_gate`` around the
kit's ``ICGx2_ASAP7_75t_R``. Its ``GCLK`` drives the macro clock pin and
nothing else. You find the gate by tracing back from the pin:

===========================================  ==========================================================
Macro clock pin                              Gate cell
===========================================  ==========================================================
``u_band.u_band_l0.u_macro/clk`` (l0 to l7)  ``u_band.u_band_l0.g_clock_gate.u_clock_gate.u_cell``
``u_band.u_band_c0.u_macro/clk`` (c0 to c3)  ``u_band.u_band_c0.g_clock_gate.u_clock_gate.u_cell``
``u_vfe.u_vrow0.u_macro/clk``                ``u_vfe.u_vrow0.g_clock_gate.u_clock_gate.u_cell``
``u_vfe.u_vrow3.u_macro/clk``                ``u_vfe.u_vrow3.g_clock_gate.u_clock_gate.u_cell``
``u_rep.u_vrow1.u_macro/clk``                ``u_rep.u_vrow1.g_clock_gate.u_clock_gate.u_cell``
``u_mc.u_vrow2.u_macro/clk``                 ``u_mc.u_vrow2.g_clock_gate.u_clock_gate.u_cell``
``u_cdc.u_fifo_v.u_macro/wclk`` (clk_fab)    ``u_cdc.u_fifo_v.g_clock_gate.u_write_gate.u_cell``
``u_cdc.u_fifo_v.u_macro/rclk`` (clk_core)   ``u_cdc.u_fifo_v.g_clock_gate.u_read_gate.u_cell``
``u_cdc.u_fifo_r0``, ``u_fifo_r1``           as ``u_fifo_v``
===========================================  ==========================================================

1.3 The write-side gate of a register file is clocked by ``clk_fab``. Every
other gate is clocked by ``clk_core``.

1.4 The macro's ``ce_in``, ``we_in``, ``wen_in`` and ``ren_in`` are driven
by the same nets and logic as in A0.

1.5 The gate's test enable is tied low in the wrapper. The scan step moves it
to ``scan_en``, as for every other clock gate, so the macro clocks run in
scan shift.

1.6 A gate is shut while reset is asserted, as its port enable is. Nothing
behind it has a reset: the macros hold no reset state.

1.7 The enable of each gate is a superset of its port enable: at every edge
where the port enable is high, the gate passes the edge. The enable is
built from register outputs in at most three levels of AND and OR, because
it is checked at the gate's clock pin, earlier than the port enable is
checked at the macro pin (section 3).

2. Enables
----------

2.1 The terms below are the RTL's names. ``first`` is the oldest word of the
band's fill queue (``queue[0]``).

2.2 Luma macro ``u_band_l{m}``, m = 4f + 2p + q, of frame f, line parity p
and word column q:

- Port: ``ce = luma_read || (write_luma && first.frame == f && first.odd == p
  && (q ? odd_enable : even_enable))``.
- Gate: ``rep_issue || (mc_held && !chroma_second && !mc_held_chroma) ||
  (queue_count != 0 && !first.marker && !first.chroma && first.frame == f &&
  first.odd == p)``.
- Why it covers the port: ``luma_read = rep_issue || (mc_held && !rep_issue
  && !chroma_second && !mc_held_chroma)``, which equals the first two gate
  terms. ``write_luma`` is ``queue_count != 0 && !first.marker &&
  !first.chroma`` and two more conditions, ``!luma_busy`` and
  ``!wait_pair``, that the gate leaves out. The gate also leaves out the
  column term.
- Levels: OR of ``queue_count``, AND, OR.
- Left out: ``wait_pair`` passes the pair compare of the queue's two oldest
  words, and ``first.word[0]`` drives the 120 write-data selects. With it in
  the gate's enable, synthesis put the enable 595 ps after the clock at the
  slow corner, behind two nets of 115 and 141 loads.

2.3 Chroma macro ``u_band_c{m}``, m = 2f + q:

- Port: ``ce = chroma_busy || (write_chroma && first.frame == f &&
  (q ? odd_enable : even_enable))``.
- Gate: ``(!rep_issue && mc_held && mc_held_chroma) || (!rep_issue &&
  chroma_second) || (queue_count != 0 && !first.marker && first.chroma &&
  first.frame == f)``.
- Why it covers the port: ``chroma_busy = (mc_held && !rep_issue &&
  !chroma_second && mc_held_chroma) || (chroma_second && !rep_issue)``, which
  equals the first two gate terms. ``write_chroma`` is ``queue_count != 0 &&
  !first.marker && first.chroma`` and ``!chroma_busy && !wait_pair``.
- Levels: as for luma.

2.4 Upper row of the front end, ``u_vfe.u_vrow0``:

- Port: ``upper_ce = (prod_state == P_UPPER && step == 0) || (prod_state ==
  P_UPPER && step == 1) || prod_state == P_STORE``.
- Gate: ``(prod_state == P_UPPER && !step[1]) || prod_state == P_STORE``.
- Why it covers the port: step 0 and step 1 both have ``step[1] = 0``.
- Levels: AND, OR.

2.5 Lookahead of the front end, ``u_vfe.u_vrow3``:

- Port: ``look_ce = emit_state == E_OWN || (emit_state == E_LOWER &&
  !emit_row_last) || push_done``, with ``push_done = (prod_state == P_STORE
  || prod_state == P_PUSH) && !emit_reading && occupancy != 64``.
- Gate: ``emit_state == E_OWN || emit_state == E_LOWER || ((prod_state ==
  P_STORE || prod_state == P_PUSH) && !occupancy[6])``.
- Why it covers the port: the gate drops ``!emit_row_last`` and
  ``!emit_reading``. The occupancy counts from 0 and rises only on
  ``push_done``, which needs ``occupancy != 64``, so it never exceeds 64, and
  below 64 bit 6 is 0.
- Levels: AND, OR. ``E_OWN`` and ``E_LOWER`` are states 2 and 3, ``P_STORE``
  and ``P_PUSH`` states 6 and 7, so each pair is one AND of state bits.

2.6 Upper row of the repair engine, ``u_rep.u_vrow1``:

- Port: ``ce = finish || upper_go``, with ``finish = fin_ready &&
  !out_valid``, ``upper_go = (upper_want[cur] || upper_want[nxt]) &&
  !finish`` and ``upper_want[e] = ctx_valid[e] && upper_sent[e] != 2'b11 &&
  (!upper_dep[e] || e == cur)``.
- Gate: ``(fin_ready && !out_valid) || (ctx_valid[0] && !upper_sent[0][0])
  || (ctx_valid[0] && !upper_sent[0][1]) || (ctx_valid[1] &&
  !upper_sent[1][0]) || (ctx_valid[1] && !upper_sent[1][1])``.
- Why it covers the port: the first term is ``finish``. ``cur`` and ``nxt``
  each name one of the two contexts, and ``upper_sent[e] != 2'b11`` is
  ``!upper_sent[e][0] || !upper_sent[e][1]``. The gate drops ``!finish`` and
  the wait on the previous block (``upper_dep``).
- Levels: AND, OR.

2.7 Upper row of the compensator, ``u_mc.u_vrow2``:

- Port and gate: ``setup_state == SETUP_READ || setup_state ==
  SETUP_CAPTURE``. The gate's enable equals the port enable.
- Levels: AND, OR.

2.8 Register files ``u_cdc.u_fifo_v``, ``u_fifo_r0`` and ``u_fifo_r1``:

- Write side, port and gate: ``wen = vf_push = vf_wr_valid && run_fab &&
  !vf_full`` (``rf_push`` for the read-data FIFO). The gate's enable is the
  same net.
- Read side, port and gate: ``ren = vf_re = run_core && !empty && held !=
  3`` (``rf_re``). The gate's enable is the same net.
- Levels, write side: ``vf_wr_valid`` is the OR of the port FIFO's level
  bits (``frc_vin``, ``frc_axi``), ``run_fab`` the AND of four register
  outputs (``frc_up_link``), ``vf_full`` the equality of two 7-bit register
  words (XOR, then OR). The AND of the three is the third level.
- Levels, read side: ``empty`` is the same equality, ``held != 3`` the NAND of
  three valid bits, and ``run_core`` the AND of four register outputs. The
  AND of the three is the third level.

2.9 In a synthesis of the RTL copy with the switch set (section 5.6), the
mapped enables are 3 to 5 cells deep, inverters included: 5 gates at 3, 14
at 4 and 3 at 5.

3. Enable budget at SS
----------------------

3.1 The figures are for the slow corner (SS, 0.63 V, 100 C), 5% OCV on cells
and nets, the register mean clock arrival of A0's tree (335.8 ps at SS,
run ``route-4``) and the kit's Liberty.

3.2 The gate sits beside the BUFx24 that drives the macro pin, so its clock
pin arrives about 80 ps (est.) before the macro pin. An ICGx1 driving the 25 fF pin
itself would take over 200 ps, with 329 ps of slew.

3.3 The setup of ``ICGx2_ASAP7_75t_R`` (RVT) at SS is 58 to 71 ps for a
rising enable and 43 to 58 ps for a falling one, at enable and clock slews
of 5 to 40 ps.

3.4 Band macros (clocked 40 ps before the register mean):

=====================================================  ===========
Term                                                   ps
=====================================================  ===========
Core period                                            841.75
Band macro clock advance                               -40
Gate to macro pin (ICGx2 and BUFx24, est.)             -80
Gate setup, worst                                      -71
Setup uncertainty                                      -25
Left for clock-to-output, logic and wire               625.75
OCV: launch clock late, 5% of 335.8 ps                 -16.8
OCV: gate clock early, 5% of 215.8 ps                  -10.8
Left, with the data path derated late by 5%            598.2
Same, in nominal data delay (598.2 / 1.05)             569.7
=====================================================  ===========

3.5 Vector rows and register-file read sides (balanced with the
registers): 841.75 - 80 - 71 - 25 = 665.75 ps. OCV takes 16.8 ps and
12.8 ps (5% of 255.8 ps), which leaves 636.2 ps, or 605.9 ps of nominal
data delay.

3.6 Register-file write sides (``clk_fab``, 1000 ps, 30 ps uncertainty,
156.0 ps mean arrival at SS): 1000 - 80 - 71 - 30 = 819 ps. OCV takes 7.8 ps
and 3.8 ps, which leaves 807.4 ps, or 769.0 ps of nominal data delay.

3.7 Synthesis estimates of the enable paths (section 5.6; ideal clocks, SS,
its own 10% late derate, estimated wires, high fan-outs not yet buffered):

============================  ==============  ==================  ===============
Enable                        Arrival         Allowed (derated)   Estimated margin
============================  ==============  ==================  ===============
Luma (``u_band_l0``)          415.0 ps        598.2 ps            183 ps
Chroma (``u_band_c0``)        338.2 ps        598.2 ps            260 ps
FIFO read (``u_fifo_r0``)     514.1 ps        636.2 ps            122 ps
FIFO write (``u_fifo_r0``)    639.6 ps        807.4 ps            168 ps
============================  ==============  ==================  ===============

3.8 The FIFO read enable starts at the core reset synchronizer, through
``run_core``, as ``ren_in`` does in A0. It is the closest of the 22 in this
estimate. The figures are estimates: the path class of the macro gate
enables at B0's placement and clock tree measures them.

3.9 Hold at a gate's enable has the gate's clock about 120 ps (band) or 80 ps
(others) ahead of the launching register's clock, and the ICGx2 hold is
negative (-12 to -40 ps at SS for slews of 5 to 40 ps), so the gates need no
hold repair.

4. Data held on a shut gate
---------------------------

4.1 Each macro model in ``rtl/models`` changes state only inside its enable:
``fakeram_256x128`` and ``fakeram7_64x28`` under ``if (ce_in)`` (read, and
write when ``we_in``), ``fakeregfile_64x64`` under ``if (wen_in)`` on
``wclk`` and ``if (ren_in)`` on ``rclk``. An edge with the enable low changes
neither the array nor ``rd_out``/``rdata_out``.

4.2 A gate removes only edges on which its port enable is low (section 1.7).
The gated model therefore passes through the same states as the free one,
and a read's data stays on the output until the next enabled edge, gated or
not.

4.3 Readers of macro data:

=====================  ===============================================================  ======================
Macro                  Reader                                                           Cycles after the read
=====================  ===============================================================  ======================
Band, luma and chroma  ``luma_capture``, ``chroma_capture`` on ``macro_read``           1
``u_vrow0``            ``upper`` (step 1), ``upper_right`` (step 2)                     1
``u_vrow3``            ``own`` (``E_LOWER``), ``lower`` (``E_CAPTURE``)                 1
``u_vrow1``            ``upper_cap_data``, loaded every cycle, used on ``upper_cap``    1
``u_vrow2``            ``upper_q`` (``SETUP_CAPTURE``)                                  1
Register files         ``frc_fifo_fetch``: the macro output is a holding place          1 or more
=====================  ===============================================================  ======================

4.4 The register files' read side keeps a word on the macro output while
``macro_valid`` holds and no read is issued. ``frc_fifo_fetch`` asserts
that no read is issued over a word that has not been taken, and the model
holds its output until that next read.

4.5 The kit's real memories gate their own clock on the enable. In silicon
these gates save the gated clock branch and the memory's draw on an idle
edge, less than the models show.

5. Checks
---------

5.1 A0 unchanged: ``make synth SYNTH_THREADS=3`` gives ``build/frc/synth/frc.v``
with SHA-256 ``066f70f3aeb3e5c3fb70e7288f060c3b76ca88ad76b8a4e911746e5cd8f990a6``.

5.2 Gate coverage in the bench: ``tests/macro_gate/frc_macro_gate_check.sv``
is bound into the three wrappers. At each free clock edge with the port
enable high it fails unless the gate's enable is high and the macro clock
pin rose at that edge. It prints, for each gate, the free edges, the edges
passed and the edges with the port enable high.

5.3 The check seen failing: ``sh tests/macro_gate/cases.sh`` removes the
second chroma row from the chroma gates (``tests/cases/macro_gate/
drop_chroma_second.sed``) and runs ``+test=case +case=phases``. The check
fails at 876.943 ns on all four chroma gates, 14 times on each, before the
pixel check's first error (924.9 ns). The script passes only on that
message.

5.4 Switch on and off: ``sh tools/sim/b0_switch_bench.sh -t
tests/macro_gate/frc_macro_gate_check.sv eco/b0_macro_gate.patch`` runs
``design-a1.json``'s 12 runs at 841.75 ps on the RTL with A1's two patches
and ``eco/b0_macro_gate.patch``, then with A1's patches alone, and compares
every line that the bench printed. The bench prints no digest of its
outputs. It checks every pixel word against the expected file and prints
its counts of words, bursts, beats, blocks, frame ends and replies, with
their times.

5.5 The gate shares: ``python3 scripts/macro_gate_share.py LOG ACTIVITY``
reads the check's lines of a workload run and the port enables' duty in a
sign-off activity file.

5.6 Synthesis of the RTL copy with the switch set, by ``tools/synth.tcl``
with its enable paths reported: 22 cells ``ICGx2_ASAP7_75t_R``, each
``GCLK`` net with one load, the macro clock pin.

5.7 Results are in ``runs/b0-macro-gates-1.rst``.
