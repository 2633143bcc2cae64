Sign-off: first whole run of frc-a0
===================================

Run ``signoff-1`` is the first whole run of the sign-off command
(``signoff run signoff/frc.toml -j 12``, 38 minutes 47 seconds) on the
layout of run ``full-1``: the whole flow, synthesis to GDS, at commit
997480b (``make build/frc/final/frc.odb``). Verdict::

  SIGNOFF FAIL frc-a0 (not signed off): 23 passed; failed: rtl, structure,
  crossings, ir, drc, record; not applicable: frozen, antenna, rebuilt,
  levels, faults

Passed: lock, design, bench (74 cycles a block), coverage, mutants, gatesim
(24 of 24 runs on the synthesized and final netlists), size, equiv,
placement, macros, grid, routing, power, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals.

Timing, extracted, per mode and corner
--------------------------------------

======  ======  ==============  ============
Mode    Corner  Worst setup     Worst hold
======  ======  ==============  ============
func    SS      +37.2 ps        +34.8 ps
func    TT      +267.1 ps       +19.9 ps
func    FF      +331.7 ps       +11.1 ps
shift   SS      +7,540 ps       +34.8 ps
shift   TT      +7,679 ps       +19.9 ps
shift   FF      +7,758 ps       +11.1 ps
======  ======  ==============  ============

The worst setup path runs through a SAD lane's interpolation stage
(``u_rep.g_lane[0].u_sad.s1_fy1[2]`` to ``s2_pel[179]``), the worst hold
path between two registers of the read data FIFO's fetch stage. Clock
latency at SS is 419 ps with 30.8 ps of skew, and the port registers lie
within 17.2 ps of the mean. Power on the workload is 174.1 mW, of which
128.1 mW are the macros.

Failures
--------

::

  FAIL  structure  fail constant_output: m_axi_arburst[0], m_axi_arburst[1],
                   m_axi_arsize[0..2]; fail unread_input: m_axi_rlast
  FAIL  crossings  fail other/rst_n: matches no crossing that an earlier
                   entry has not taken
  FAIL  rtl        fail registers: 805 of 15986 registers' next states
                   differ from the RTL: u_band.capture_pair[0][0], ...
                   u_band.mc_data[0] and 800 more
  FAIL  ir         error drop/VDD: power.sources: ['M9', 70.916, 125.0]
                   lies on no wire of VDD
                   fail drop/VSS: 6.3741 % (at most 2.5), 44.6 mV at
                   u_cdc.u_fifo_r1.u_macro (99.922, 16.08)
  FAIL  drc        fail rule/V1.S.3: 6 markers; fail rule/V6.S.1-2-3:
                   75763 markers (in the grid's via arrays)
  ERROR record     runs/signoff.csv has no row for frc-a0

Diagnosis and what followed:

- structure: ARSIZE and ARBURST are fixed by the interface, and the master
  counts beats itself, so RLAST is not read. Both are now listed under
  ``[[allow]]`` with that reason. ``--only structure,crossings`` then
  passed (``so_fix1``).
- crossings: the shift mode's reset entry matched nothing, since the check
  does not search the shift mode, which only shifts chains. The entry was
  removed, and the same run passed.
- rtl: all 805 differing registers are the band's window data
  (``rep_data``, ``mc_data``, ``capture_pair``), behind a replay-select bit
  (``u_band.macro_replay[0][4]``) and a located-request bit that synthesis
  joined with equal registers, so the check could not pair them. The
  equivalence prover shows the final netlist equal to the RTL
  (``make equivalence EQ_STAGE=final``: EQUIVALENT), so ``u_band.*`` is listed
  under ``[[retimed]]``. Not yet rerun.
- ir: the source list was written for the die before the luma pairs got
  their gap, so one VDD point lies off its strap. The VSS drop lies at the
  FIFO macros on the south edge, whose via stacks carry one V5 cut each.
  The sign-off adds the macros' own Liberty power (3.3 mW for each band
  macro) to the specification's figures, which the flow's estimate did not.
  Open.
- drc: the V6 markers lie in the power grid's via arrays, whose cut pitch
  is too tight. The six V1 markers lie in signal routing and are not yet
  diagnosed. Open.
- record: the first whole run that passes will be recorded with
  ``--record``.
