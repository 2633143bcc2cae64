Brackley-FRC release 1.1
========================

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

(written when the release run ends)
