Unit gate check of revision B0: b0-unit-gate-check-1
====================================================

Revision B0 has five unit clock gates: one for each of the two SAD lanes,
one for the compensator, one for the compensator's lanes and one for the
fill packer. The specification gives each gate's terms (``doc/spec.rst``,
Revision B0, Unit clock gates and held data). A gate is open on a cycle
where one of its terms holds, or the unit's reset is asserted, and shut on
any other cycle. The sign-off's mutants check of ``signoff-b0-1`` left
mutant 17 alive: the compensator's gate enable stuck at 1
(``frc.sv`` line 339, ``'!rst_core_n || rep_valid || mc_rd_data_valid'``
stuck at 1 in ``g_mc_gate.u_gate.en``). A gate stuck open changes no
output, so the locked bench cannot see it.

The sign-off runs below were made at commit 014945a, and the make targets
at 47d066d. The check is the same in both (as committed in 1ff1718). b0's
RTL copy ``build/frc-b0/src/rtl`` equals the one of ``signoff-b0-1``.

1. The check
------------

``tests/unit_gate/frc_unit_gate_check.sv`` is bound into ``frc_sad``,
``frc_mc`` and ``frc_band_pack``. Each bound module finds its gate by an
upward name (``g_gate.u_gate``, ``g_mc_gate.u_gate``,
``g_lanes_gate.u_gate``, ``g_pack_gate.u_gate``). Nothing in ``rtl/`` or
``tb/`` changed.

At every rising edge of ``clk_core`` from the first reset on, for each gate:

- The terms are the specification's, one input each. The check does not
  read the RTL's ``busy`` outputs or the gate's enable expression.
- With none of the terms and the unit's reset deasserted, the enable must
  be low, and the gated clock must not rise at that edge.
- With any term, or the reset asserted, the enable must be high, and the
  gated clock must rise at that edge.
- A miss is a ``$error`` whose message starts with ``FAIL``. The sign-off's
  bench and ``tools/sim/bench.sh`` both count ``$error`` as a failed run.
- At the end of a run, each gate prints one line: ``gate: NAME edges N
  idle N passed N``. ``tools/sim/b0_switch_bench.sh`` leaves ``gate:``
  lines out of its comparison.

The checks sit under ``if (frc_pkg::UNIT_CLOCK_GATE)``. With the switch at
0 they elaborate to nothing (``make b0-switch-bench``, section 4).

2. Terms against the specification
----------------------------------

=================  ============================================  ==================================================
Gate               Term in the specification                     Signal in the bind
=================  ============================================  ==================================================
SAD lane, each     the lane's control valid                      ``ctl_valid``
                   the valid of any of its 7 stages              ``in_valid``, ``s1_valid`` to ``s5_valid``,
                                                                 ``out_valid``
Compensator        its input block valid                         ``in_valid``
                   the band's response valid                     ``rd_data_valid``
                   a setup state                                 ``setup_state != SETUP_IDLE``
                   a request issued or reserved                  ``issue_busy``; ``reserved != 0``
                   a full head or tail entry                     ``head_full``; ``tail_full``
                   a stage valid                                 any bit of ``stage_valid[3:1]``
                   a queued or reserved output word              ``queue_count != 0``; ``word_reserved != 0``
                   block done                                    ``blk_done``
Compensator lanes  a full head entry                             ``head_full``
                   stage 1 or stage 2 valid                      ``stage_valid[1]``, ``stage_valid[2]``
Fill packer        a segment valid                               ``seg_valid``
                   a fill beat valid                             ``fill_valid``
                   a queued segment                              ``queue_count != 0``
                   a segment in progress                         ``state != PACK_IDLE``
Every gate         the unit's synchronous reset asserted         ``rst_n`` low
=================  ============================================  ==================================================

3. Pass and fail cases (``make b0-unit-gate-cases``)
----------------------------------------------------

``tests/unit_gate/cases.sh`` runs the locked bench (``design-a1.json``'s 12
runs at 841.75 ps) on a copy of the RTL with A1's two patches and b0's
three switch patches, with the check bound in. It took 2 min 27 s and ended
with exit 0.

The pass case runs all 12 runs on b0's RTL. 12 of 12 pass, 74 cycles a
block in the workload. In every run all 5 gates print a line with idle
edges above 0. The workload run:

==========================  ==========  ==========  ==========
Gate                        Edges       Idle        Passed
==========================  ==========  ==========  ==========
SAD lane 0                  20,731      10,462      10,269
SAD lane 1                  20,731      8,972       11,759
Compensator                 20,731      2,138       18,593
Compensator lanes           20,731      13,014      7,717
Fill packer                 20,731      5,513       15,218
==========================  ==========  ==========  ==========

The passed shares (compensator 89.7%, its lanes 37.2%) are those of
``runs/b0-bench-1.rst``.

Each fail case runs the workload run. The script passes only when the
bench fails and its first error line is the check's own FAIL line for that
gate.

- Mutant 17, the compensator's gate enable stuck at 1
  (``tests/cases/gates/mc_gate_stuck.patch``). First error::

    %Error: frc_unit_gate_check.sv:50: ... frc_tb.dut.u_mc.u_unit_gate_check.g_check.u_unit:
      FAIL, unit gate open at 16.419 ns with none of its terms

- Every SAD lane gate enable forced to 1
  (``tests/cases/gates/sad_gate_open.patch``). First error::

    %Error: frc_unit_gate_check.sv:50: ... frc_tb.dut.u_rep.g_lane[0].u_sad.u_unit_gate_check.g_check.u_side:
      FAIL, unit gate open at 16.419 ns with none of its terms

- A copy of the check without the packer's segment in progress, on b0's
  RTL (``tests/cases/unit_gate/drop_pack_running.sed``). First error::

    %Error: frc_unit_gate_check.sv:50: ... frc_tb.dut.u_band.u_pack.u_unit_gate_check.g_check.u_side:
      FAIL, unit gate open at 73.675 ns with none of its terms

Both broken gates fail on the first core edge after the reset is released,
where no unit holds work.

4. The project's b0 benches with the check
------------------------------------------

``make b0-switch-bench b0-bench-tie-off`` with the check bound in where the
unit gate switch is on took 6 min 30 s and ended with exit 0:

- Macro gate switch on and off: 12 of 12 runs, the same lines.
- Unit gate switch on and off, with the check: 12 of 12 runs, the same
  lines. The switched-off copy prints no unit gate line.
- Held data switch on and off: 12 of 12 runs, the same lines.
- All three on and off, with both gate checks: 12 of 12 runs, the same
  lines.
- Tie rule off, all three switches, both gate checks: 12 of 12 runs pass.

5. The sign-off's bench of b0 with the check
--------------------------------------------

With ``tests/unit_gate/frc_unit_gate_check.sv`` added to the end of
``design-b0.json``'s bench files:

``signoff run signoff/frc-b0.toml --only lock,design,bench,record -j 3
--out build/so-b0-bench -v`` (29.6 s)::

  N/A   lock         (no lock folder beside the project tree, so nothing was compared)
  FAIL  design       13 of 14 items passed, 5 s
          fail bench/inside: 3 places where the bench reaches inside the design:
            tests/unit_gate/frc_unit_gate_check.sv:105 bind frc_sad,
            tests/unit_gate/frc_unit_gate_check.sv:156 bind frc_mc,
            tests/unit_gate/frc_unit_gate_check.sv:195 bind frc_band_pack
  PASS  bench        16 of 16 items passed, 28 s
  PASS  record       2 of 2 items passed, 0 s
          pass bench_cycles_per_block: 74, recorded as 74 (within 1.48)
  SIGNOFF FAIL frc-b0 (not signed off): 2 passed; failed: design; ...

- The design check refuses the check in the design file's bench.
  ``signoff help function`` states the rule: the bench does not reach
  inside the design. A bind counts as reaching inside. The crossing check
  ``tb/frc_tb_cdc_check.sv`` stays off the list for the same reason.
- The bench check built and ran the check: the workload run printed the
  5 gate lines of section 3, with the same counts.
- The record check passes. It compared one figure,
  ``bench_cycles_per_block``, which stays 74 as ``runs/signoff.csv``
  records it.
- The lock check found no lock folder beside this project tree. The
  check adds no locked file. The locked ``tb/`` files and limits files
  equal the project's copies, compared by ``cmp``.
- The same command on the unchanged ``design-b0.json`` (``--out
  build/so-b0-base``, 26.5 s): lock N/A, design 14 of 14, bench 16 of 16,
  record 2 of 2.

``design-b0.json`` therefore stays as it is. The check runs in the
project's b0 benches of ``tools/b0_bench.mk`` (section 4).

6. The sign-off's mutants with the check in the bench list
----------------------------------------------------------

``signoff run signoff/frc-b0.toml --only mutants -j 3 --out
build/so-b0-mut -v``, with the check in ``design-b0.json``'s bench files
(8 min 57 s)::

  PASS  mutants      2 of 2 items passed, 535 s
          pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
          pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
          note: survivor 17 (all): frc.sv:339: '!rst_core_n || rep_valid || mc_rd_data_valid'
            stuck at 1, in the logic of g_mc_gate.u_gate.en
          note: survivor 95 (control): frc_rep.sv:1079: u_rst_core.u_sync.stage2 stuck at 1 as
            the condition of 'beat_valid <= '0;', in the logic of u_rep.beat_valid
          note: survivor 109 (control): frc_rep.sv:1046: 'pick_index == 4'(CAND_L)' inverted,
            in the logic of u_rep.hold

The bars pass with the same counts and the same three survivors as
``signoff-b0-1``. ``mutants.csv``: 46 caught, 1 hung, 2 equivalent, 3
survived.

Mutant 17 is not caught. The cause:

- The mutants check simulates one flattened netlist of the whole design
  (``mutants/mutated.v``, module ``frc``, every mutant behind a select).
  Its internal nets carry generated names. The RTL modules are compiled
  beside it, but no instance of ``frc_sad``, ``frc_mc`` or
  ``frc_band_pack`` stands under ``dut``.
- The bench build compiled the check (``bench0/build.log.cmd`` names it),
  but the binds found no instance: no run of ``bench0`` printed a ``gate:``
  line.
- The run of mutant 17 (``runs/17.log``, ``test=replies``) ends in
  ``BENCH PASS``. Its proof (``proofs/proof17.log``) is empty: the proof
  runs under a CPU limit of 20 s (``proof17.log.cmd``) and gave no verdict.
- A mutant that only keeps a gate open changes no output. Only a check
  inside the design sees it, and the sign-off's bench may hold none
  (section 5).

Mutant 17 therefore stays a survivor of the sign-off, with the reason above.
``make b0-unit-gate-cases`` is its test in the project: the same change
fails there on the check's FAIL line.

7. Bench of derivative compact
------------------------------

Derivative compact has b0's RTL, so ``design-compact.json`` takes b0's
bench unchanged, without the unit gate check:

.. code-block:: json

   "bench": {
     "top": "frc_tb",
     "files": [
       "tb/frc_tb_pkg.sv",
       "tb/frc_tb_axi_mem.sv",
       "tb/frc_tb_vec_source.sv",
       "tb/frc_tb_pix_check.sv",
       "tb/frc_tb.sv"
     ],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 10,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +tie_keep_last=1 +clip_flag=1",
       "+test=stress +seed=3 +tie_keep_last=1 +clip_flag=1",
       "+test=case +case=phases +seed=4 +tie_keep_last=1 +clip_flag=1",
       "+test=case +case=reach,band +seed=5 +tie_keep_last=1 +clip_flag=1",
       "+test=case +case=regs,clip +seed=6 +tie_keep_last=1 +clip_flag=1",
       "+test=case +case=tie,narrow +seed=7 +tie_keep_last=1 +clip_flag=1",
       "+test=replies +seed=9 +tie_keep_last=1 +clip_flag=1",
       "+test=rresp +seed=10 +tie_keep_last=1 +clip_flag=1",
       "+test=quiesce +seed=11 +tie_keep_last=1 +clip_flag=1",
       "+test=quiesce_reset +seed=12 +tie_keep_last=1 +clip_flag=1",
       "+test=reset +case=tie +seed=13 +tie_keep_last=1 +clip_flag=1",
       "+test=reset +case=clip +seed=14 +tie_keep_last=1 +clip_flag=1"
     ]
   }

The first clock stays ``clk_core`` at 0.84175 ns, because the command applies
``+period_ns`` from it. ``make b0-unit-gate-cases`` covers compact's RTL as
long as compact's RTL copy takes b0's patches.

8. Not run
----------

- The lock check did not compare anything, because this project tree has
  no lock folder beside it.
- The check was not run on a netlist. b0's synthesized and final netlists
  are flat (one module, ``frc``), so the binds would find no instance.
- No whole sign-off of b0 was run. The coverage, gatesim and record
  figures other than ``bench_cycles_per_block`` were not renewed.
