A1 equivalence in a chain of four proofs
========================================

1. Failing line
---------------

``make a1-equivalence`` proved each A1 netlist against its patched RTL in
one proof, guided by A0's synthesis stages with the change written into
them. On the layout of ``full-9``, the tie change was EQUIVALENT and the
clip change, alone and with the tie change, was not decided::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 3230 s
  diagnosis: 2354 registers have no partner

A0's stages hold no clip flag, so the guide fitted the patched RTL only in
the last three stages of synthesis.

2. The chain
------------

R is the patched RTL, S its own synthesis (``build/a1/VARIANT/synth``), G
A0's synthesized netlist with the same change written in gates, F the final
netlist of the A1 ECO, and F' a copy of F.

=====  ===============  ===========================================================
Proof  Name             Golden against candidate
=====  ===============  ===========================================================
1      ``rtl_synth``    R against S, guided by S's own stages
2      ``synth_a0``     S against G (``tools/a1_netlist.py`` writes G)
3      ``a0_final``     G against F' (``tools/a1_flag.py`` writes F')
4      ``flag``         F' against F, register by register, ``polarity: either``
=====  ===============  ===========================================================

- G holds A0's clock gates and the clip flag as the RTL holds it, under the
  RTL's name.
- F' renames the spare flop that holds the flag to the RTL's name, with an
  inverter before D and one after QN, so that it holds the flag and not its
  complement (SDFHx1 has QN only).
- The tie change has no flag: proof 3 takes F itself and proof 4 is left
  out.
- Proofs 1 to 3 are mode replace: each candidate's runs from the reset are
  runs of its golden with the same outputs. Proof 4 is mode strict, which
  implies that. The relation is transitive, so the chain proves F against R.
- Every proof keeps A0's settings: ``rst_n`` low for 6 cycles, ``scan_en``
  at 0, both clocks, ``scan_out`` taken off both sides, ``control_rule:
  off``, ``clock_gates: as_enables``, and ``golden_x: dont_care`` in proof
  1. Proof 4 alone adds ``polarity: either``.
- G and F' are links of the chain, not trusted inputs: a fault in either
  script can only fail a proof.
- Each proof has ``A1_PROOF_SECONDS`` (3,600 s) and ``A1_THREADS`` (4).
  Only exit 0 with an EQUIVALENT verdict passes.

``tools/a1_equivalence.sh`` runs the chain for one variant; the rule is
``a1_equivalence`` in ``tools/a1.mk``. The single guided proof and its
``a1_hints.py`` are gone.

Tried before the chain, on copies, each INCONCLUSIVE: S against F (about
600 s), with the flag not paired by behaviour since it looks constant from a
reset; S against F' (638 s), over a clock-gate split that differs between
the two syntheses; paired mode between G and F, with 183 ``clk_fab`` clock
gates and ``u_vfe.seq_low`` unpaired.

3. Seen failing
---------------

On copies of the clip variant:

====================================================  ====================================
Bad input                                             Result
====================================================  ====================================
F with the read-data join inverted (INVx1 as BUFx2)   proofs 1 and 2 pass; proof 3
                                                      NOT EQUIVALENT (exit 1) in 61 s at
                                                      ``u_cfg.reply_mem[0..3][0]``; the
                                                      rule exits 1
G with the flag logic broken (OA21 as AO21)           proof 2 NOT EQUIVALENT (exit 1), 84 s
F' with its output inverter as a buffer               proof 4 INCONCLUSIVE (exit 2), 386 s:
                                                      the rule fails
S with the flag logic broken                          proof 1 stopped by hand at 704 s
S with read data bit 0 inverted                       proof 1 INCONCLUSIVE (exit 2) at a
                                                      900 s budget: the rule fails
====================================================  ====================================

Proof 1 has not given NOT EQUIVALENT on a bad input; on the two tried it
failed only by running out of time. A fault that proof 1 alone could catch
therefore shows as a failed rule, not as a counterexample.

4. Figures
----------

On copies of the A1 inputs of the layout ``full-10`` (seconds):

=======  =====  =====  =====  =====  ===================
Variant  1      2      3      4      Total
=======  =====  =====  =====  =====  ===================
tie      123    14     125    --     267, EQUIVALENT
clip     121    164    96     42     433, EQUIVALENT
both     109    146    105    52     421, EQUIVALENT
=======  =====  =====  =====  =====  ===================

In the release run (``runs/signoff-4.rst``, A1 on ``full-12``), the three
chains ran side by side::

  a1_equivalence: tie, proof rtl_synth: EQUIVALENT (exit 0), 78 s
  a1_equivalence: tie, proof synth_a0: EQUIVALENT (exit 0), 9 s
  a1_equivalence: tie, proof a0_final: EQUIVALENT (exit 0), 85 s
  a1_equivalence: clip, proof rtl_synth: EQUIVALENT (exit 0), 77 s
  a1_equivalence: clip, proof synth_a0: EQUIVALENT (exit 0), 9 s
  a1_equivalence: clip, proof a0_final: EQUIVALENT (exit 0), 86 s
  a1_equivalence: clip, proof flag: EQUIVALENT (exit 0), 25 s
  a1_equivalence: both, proof rtl_synth: EQUIVALENT (exit 0), 70 s
  a1_equivalence: both, proof synth_a0: EQUIVALENT (exit 0), 8 s
  a1_equivalence: both, proof a0_final: EQUIVALENT (exit 0), 82 s
  a1_equivalence: both, proof flag: EQUIVALENT (exit 0), 28 s

Proof 3 holds only while the routed A0 was laid out from the present
``build/frc/synth/frc.v``: if A0 is synthesized again after A1's layout,
proof 3 fails; it cannot pass falsely.
