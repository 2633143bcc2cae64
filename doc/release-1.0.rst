Brackley-FRC release 1.0
========================

This note describes the release as it was made. Every layout of it has two
faults of the common RTL, mended at commit 58c9f4b: pictures taller than
2064 lines give wrong pixels, and a READ of CLIP during quiesce can hang
the block. From that commit the flow builds the mended layouts
(``runs/mend-1.rst``), and ``make signoff`` no longer rebuilds this
release's digests.

1. Contents
-----------

Release 1.0 hands two revisions of the block ``frc`` to chip integration.

- Revision A0: the RTL (``rtl/``), the constraints of both modes
  (``constraints/``) and the flow that builds its layout from them (``make
  final``, ``flow/``, ``tools/``).
- Revision A1: the metal-only respin of the routed A0. Two RTL patches
  (``eco/tie_rule.patch``, ``eco/clip_flag.patch``) and the ECO scripts that
  make each change from spare cells (``flow/frc/eco_tie.tcl``,
  ``eco_clip.tcl``), built by ``make a1``.
- Hand-off views of both revisions, built by ``make views`` and ``make
  views-a1``: GDS, LEF abstract, Liberty at SS, TT and FF, final netlist,
  SPEF and the SDC of each mode. They are generated, not kept in the
  repository. ``doc/integration.rst`` describes them.
- The documents in ``doc/`` and the run records in ``runs/``.

2. Commit and release run
-------------------------

The release run is ``make signoff`` in a fresh clone with an empty
``build/``, recorded with ``--record`` (``runs/signoff-4.rst``). It ran in
two parts in that clone:

- A0 at commit 30e26fc: synthesis to GDS (layout ``full-12``), the
  project's own checks and the sign-off ``signoff-4``.
- A1 at commit 87d51ac, which changes only A1's proof rule: ``make
  signoff-a1``, which rebuilt nothing of A0 or of A1's layout, ran A1's own
  checks and the sign-off ``signoff-a1-2``.

An earlier A1 part at 30e26fc was stopped in its proofs, since that
commit's single proof of the clip change had ended INCONCLUSIVE before.
Between 87d51ac and the commit that declares 1.0, only documents, run
records, ``runs/signoff.csv``, the removal of the unused
``tools/a1_hints.py`` and the ``handoff`` target of ``tools/views.mk``
changed; none of them is read by ``make signoff``. A single clean-checkout run of ``make
signoff`` at one commit, both parts together, was not made.

3. Sign-off verdicts
--------------------

==========  ================  ===========================================
Revision    Run               Verdict
==========  ================  ===========================================
A0          ``signoff-4``     SIGNOFF PASS: 27 passed; not applicable:
                              lock (in the clone), frozen, antenna,
                              rebuilt, levels, faults, record
A1          ``signoff-a1-2``  SIGNOFF PASS: 28 passed; not applicable:
                              lock (in the clone), antenna, rebuilt,
                              levels, faults, record
==========  ================  ===========================================

Both runs ran with ``--record``, which wrote their figures into
``runs/signoff.csv``; the figures of the README come from them. A1's
passed checks include ``frozen``.

``lock`` has nothing to judge in a clone that stands away from the
specification's lock folder. In the project tree, ``signoff run
signoff/frc.toml --only lock`` passes (2 of 2 items), and A1's (1 of 1).

The project's own checks in the same run:

- A0: layout and floorplan check, scan flush (18 of 18 chains), four-state
  run, SLVT share (4.7%), equivalence of the placed and final netlists:
  all pass.
- A1: the chain of proofs of each variant against its patched RTL (tie,
  clip, both): EQUIVALENT. Spare report: 10 spares used; no cell placed,
  moved or resized (the sign-off counts 1 cell added and 9 removed by
  their connections, ``signoff/frc-a1.toml``). GDS XOR: no device-layer difference, 709
  metal and via shapes changed. Timing: setup +18.0 ps, compare stage
  +164.9 ps (flow, extracted; both est., TT-only macro view).

4. Open items and limits of what was checked
--------------------------------------------

No sign-off check is open on either revision: ``signoff/pending`` is empty.
What the runs did not cover, or covered in part:

- DRC: the deck samples 131 of the die's 651 windows in a run. Two draws
  on ``full-10`` and one on each revision of ``full-12`` pass; the other
  windows were not run.
- RTL comparison: 1,161 of 50,169 compare points of A0 (1,154 of 50,284
  of A1) rest on 20,000 random cycles, not on a proof. The equivalence
  prover proves the final netlists of A0 and of each A1 variant equal to
  their RTL.
- Mutants: survivors 30, 95, 105 and 106 remain, each with its reason in
  ``runs/mutants-1.rst``; both bars pass.
- The first proof of the A1 chain gave no counterexample on the bad inputs
  tried; it failed them by running out of time (``runs/a1-proof-chain.rst``).
- Hold: +8.9 ps at FF in shift mode, +10.3 ps in functional mode (est.,
  TT-only macro view). Flat timing at the next level can read hold a few ps
  worse than the block alone (``doc/integration.rst``).
- The macros' timing views are typical only (TT, 0.7 V, 25 C), read at
  every corner with a 10% derate, so paths through them are estimates at SS
  and FF (a note of the slack check; ``doc/spec.rst``, Clocks and resets).
  Each setup and hold figure of this note is marked "est., TT-only macro
  view".
- ``signoff run --release`` (the release bars) ran after the release run,
  in the project tree on copies of its build: A0 gives SIGNOFF PASS (29
  passed) and A1 SIGNOFF PASS (30 passed), lock and record among them.
