Brackley-FRC release 1.1
========================

This note describes the release as it was made. Every layout of it has two
faults of the common RTL, mended at commit 58c9f4b: pictures taller than
2064 lines give wrong pixels, and a READ of CLIP during quiesce can hang
the block. From that commit the flow builds the mended layouts
(``runs/mend-1.rst``), and ``make signoff`` no longer rebuilds this
release's digests.

1. Contents
-----------

Release 1.1 adds the speed grade ``fast`` to the two revisions of release
1.0, which stay as released.

- Revisions A0 and A1, as in release 1.0 (``doc/release-1.0.rst``). Their
  RTL, patches and ECO scripts are unchanged. ``make signoff`` still
  rebuilds them to release 1.0's final netlists and layouts (section 3).
- The speed grade ``fast``: level ``frc`` at a core period of 765 ps
  (1.307 GHz), with revision A1's function (both package switches set),
  laid out from RTL on all layers in A0's outline, with A0's pins
  (``doc/spec.rst``, Speed grade fast). It is built by ``make VARIANT=fast
  final`` into ``build/frc-fast/`` and judged by ``signoff/frc-fast.toml``.
- Hand-off views of all three parts, built by ``make handoff``: GDS, LEF
  abstract, Liberty at SS, TT and FF, final netlist, SPEF and the SDC of
  each mode. They are generated, not kept in the repository.
  ``doc/integration.rst`` says what fast's views differ in from A0's.
- The documents in ``doc/`` and the run records in ``runs/``.

2. What changed since release 1.0
---------------------------------

- Constraints: the clock periods are set in one place,
  ``constraints/frc_period.sdc``. Every bound that the core period sets
  follows from it in both modes: the core clock, the gray pointers both
  ways, the request FIFO entries, the single bits and ``rst_n`` into
  ``clk_core``, and the scan ports in functional mode. The release part's
  values are unchanged (841.75 ps); fast's constraints
  (``constraints/frc_fast_func.sdc``, ``frc_fast_shift.sdc``) read the same
  files at 765 ps.
- Flow: ``make VARIANT=fast`` builds fast with the release part's scripts
  and the stage settings of ``flow/frc/fast/``. A stage asks each setting
  with the release part's value as its default, so the release part runs
  exactly its own commands. fast's floorplan takes the signal pins from
  A0's routed DEF.
- Checks: fast's own checks (``make VARIANT=fast fast-checks``), the LEF
  comparison with A0's (``scripts/compare_lef.tcl``, seen failing on a
  moved pin), the benches of fast with the tie rule on and off, and the
  path classes of a saved stage (``make path-classes``).
- ``make signoff`` judges A0, A1 and then fast; ``make handoff`` builds the
  views of all three.
- CI runs the sign-off's design and bench checks of fast.
- No RTL file changed. No path of fast needed an RTL change: every path
  class closed in the layout (``runs/fast-1-first-layout.rst``).

3. Release 1.0 as released
--------------------------

A0 and A1 were rebuilt from synthesis on this machine with the flow and
constraints of release 1.1. Each rebuild gave release 1.0's digests: A0 in
the project tree (``build/frc``) at 62e38de and again at 26272e4, with
uncommitted changes that A0's stages do not read, and A0 and A1 in the
release run's fresh clone at 661e31d (section 4).

==========================  ================================================================
File                        SHA-256
==========================  ================================================================
A0 final netlist            ``8fc7e256fe95490d0001b8c150a8889dafc2b8deee15a8f26f43a1b8101419b1``
A0 final DEF                ``0561b643cc2f6061836efc6e0f39b6c23a3068cf01616a5d987a0539c377f961``
A1 final DEF                ``f764b9b4e9c030ef0002d43affe2b101046532c68c9147dece18b8bd23c3615b``
==========================  ================================================================

4. Release run
--------------

The release run (``runs/signoff-5.rst``) is ``make signoff`` with the
release bars, in a fresh clone of commit 661e31d with an empty ``build/``
and the specification's lock folder beside it:

- In the clone, make first built the prerequisites of ``make signoff``:
  A0 from synthesis to GDS with its own checks, A1 on it with its proofs,
  spare report, timing and XOR, and fast from its RTL to GDS with its own
  checks.
- The clone was then brought to 9af34dc, which adds only fast's rows of
  ``runs/signoff.csv`` (from ``signoff-fast-1``) and documents, and ran::

    make signoff SIGNOFF_FLAGS="--release -j 12" PNR_THREADS=8

  Make rebuilt no stage. It ran each part's own checks again and the
  command on A0, A1 and fast in turn, each with ``--release``, and ended
  with exit 0.

==========  =====================  ===========================================
Part        Run                    Verdict
==========  =====================  ===========================================
A0          ``signoff-5``          SIGNOFF PASS: 29 passed, lock and record
                                   (17 of 17) among them; not applicable:
                                   frozen, antenna, rebuilt, levels, faults
A1          ``signoff-a1-3``       SIGNOFF PASS: 30 passed, lock, frozen and
                                   record (17 of 17) among them; not
                                   applicable: antenna, rebuilt, levels,
                                   faults
fast        ``signoff-fast-2``     SIGNOFF PASS: 30 passed, lock, frozen and
                                   record (16 of 16) among them; not
                                   applicable: antenna, rebuilt, levels,
                                   faults
==========  =====================  ===========================================

A0's and A1's figures equal release 1.0's (setup +23.0 ps and hold +8.9 ps,
est., TT-only macro view; 174.6 mW). fast's equal ``signoff-fast-1``'s,
which recorded them at 661e31d in the project tree on a layout with the
same final netlist and DEF (SHA-256 ``e1d13aa7...`` and ``dea43950...``,
``runs/signoff-5.rst``).

``signoff-fast-1`` is the whole sign-off of layout ``fast-1`` with
``--record`` (``runs/signoff-fast-1.rst``): SIGNOFF PASS, 29 passed; not
applicable: antenna, rebuilt, levels, faults, record. It wrote fast's
figures into ``runs/signoff.csv``.

After the release run, ``make handoff VIEWS_THREADS=4`` in the same clone
(at 04699f2, which changes only documents and a comment of
``tools/views.mk``) built the views of A0, A1 and fast. The three LEF
abstracts have the same SHA-256 (``75b248e9...``). fast's views equal those
written in the project tree from layout ``fast-1``, file for file, but for
the GDS, which differs in 1,244 bytes, the first at byte 20 (the library's
date record); the rest of that difference was not analysed.

5. The speed grade's figures
----------------------------

- Core period 765 ps; setup +30.6 ps at SS; hold +8.1 ps at FF in shift
  mode, +9.7 ps in functional mode (setup and hold est., TT-only macro
  view).
- 74 cycles a block at 200 ns and at 400 ns read latency (73.26 in the
  stress run), with the tie rule on and off.
- 189.5 mW on the workload at TT; static drop 2.31% on ``VDD`` and 2.47% on
  ``VSS``.
- 83,146 synthesized cells; SLVT 6.0% of the placed cells, 10.1% of the
  final ones.
- Die, core, keep-out, signal pins and pin order as A0's; its LEF abstract
  equals A0's.
- Reads in flight at 400 ns: 216 beats in 36 bursts of 6 for a 3840-pixel
  picture at 74 cycles a block (est., ``doc/integration.rst``).

6. Open items and limits of what was checked
--------------------------------------------

No sign-off check is open on any part: ``signoff/pending`` is empty.
What the runs did not cover, or covered in part:

- fast's ``VSS`` drop is 2.47% against 2.5%: 0.24 mV to spare. No current
  was moved for it (``runs/fast-1-first-layout.rst``, SG-1 of
  ``doc/design_review.rst``).
- Reads in flight: the locked bench prints none at 400 ns. The figures
  follow by Little's law from its totals, and for a 3840-pixel picture from
  the estimate of 30.2 beats a block (``runs/fast-bench-1.rst``).
- DRC: the deck samples 131 of the die's 651 windows in a run, for each
  part.
- RTL comparison of fast: 1,159 of 50,170 compare points rest on 20,000
  random cycles, not on a proof; the equivalence prover proves fast's
  placed and final netlists equal to its RTL.
- Mutants: survivors 30, 95, 105 and 106 remain in each part, with their
  reasons in ``runs/mutants-1.rst``; both bars pass.
- Hold: +8.1 ps at FF for fast and +8.9 ps for A0 and A1 (est., TT-only
  macro view). Flat timing at the next level can read hold a few ps worse
  than the block alone.
- The macros' timing views are typical only (TT, 0.7 V, 25 C), read at
  every corner with a 10% derate, so paths through them are estimates at SS
  and FF (a note of the slack check; ``doc/spec.rst``, Clocks and resets).
  Each setup and hold figure of this note is marked "est., TT-only macro
  view".
- The items of release 1.0's note (``doc/release-1.0.rst``, section 4)
  stand for A0 and A1.
