Release run of release 1.2: signoff-6, signoff-a1-4, signoff-fast-3 and signoff-b0-2
===================================================================================

A fresh clone of the project, with an empty ``build/`` under ``/var/cache``
and the specification's lock folder beside it, built every part and judged
all four with the release bars. No other checkout's build was used.

1. Commands
-----------

First run, in the clone at commit 430fe22 (21:11 to 22:45 UTC)::

  make signoff SIGNOFF_FLAGS="--release -j 12" PNR_THREADS=8

make built A0 from synthesis to GDS, its own checks, A1 on it with its
proofs, fast and b0 from their RTL. The command gave SIGNOFF PASS for A0
(29 passed, lock and record 17 of 17 among them), A1 (30 passed, frozen and
record 17 of 17) and fast (30 passed, frozen and record 16 of 16). make
itself failed in fast's own checks: the LEF comparison builds A0's views
first, and at 430fe22 the manifest rule of ``tools/views.mk`` passed the
shell an unterminated quote for every part (a comma inside make's
``$(if)``, in the line added for b0). The run was stopped in b0's
sign-off.

The clone was then brought to 290714c, which mends that rule (035a12c), the
unit bench of ``frc_mc`` (c8bd95e, not read by any stage) and documents.
The release run proper, in the same clone (22:46 to 00:23 UTC, 97.6
minutes)::

  make signoff SIGNOFF_FLAGS="--release -j 12" PNR_THREADS=8

make rebuilt no layout stage: every stage's inputs were unchanged. It ran
each part's own checks again (all pass, the LEF comparisons of fast and b0
with A0's abstract among them), then the command on each part in turn with
``--release``, and ended with exit 0.

==========  =====================  ===========================================
Part        Run                    Verdict
==========  =====================  ===========================================
A0          ``signoff-6``          SIGNOFF PASS: 29 passed, lock and record
                                   (17 of 17) among them; not applicable:
                                   frozen, antenna, rebuilt, levels, faults
A1          ``signoff-a1-4``       SIGNOFF PASS: 30 passed, lock, frozen and
                                   record (17 of 17) among them; not
                                   applicable: antenna, rebuilt, levels,
                                   faults
fast        ``signoff-fast-3``     SIGNOFF PASS: 30 passed, lock, frozen and
                                   record (16 of 16) among them; not
                                   applicable: antenna, rebuilt, levels,
                                   faults
b0          ``signoff-b0-2``       SIGNOFF PASS: 30 passed, lock, frozen,
                                   goals (7 of 7) and record (17 of 17) among
                                   them; not applicable: antenna, rebuilt,
                                   levels, faults
==========  =====================  ===========================================

The record check compares each part with ``runs/signoff.csv``: A0 and A1
with release 1.0's rows, fast with ``signoff-fast-1``'s, b0 with
``signoff-b0-1``'s.

2. Digests of the layouts (clone)
---------------------------------

==========================  ================================================================
File                        SHA-256
==========================  ================================================================
A0 final netlist            ``8fc7e256fe95490d0001b8c150a8889dafc2b8deee15a8f26f43a1b8101419b1``
A0 final DEF                ``0561b643cc2f6061836efc6e0f39b6c23a3068cf01616a5d987a0539c377f961``
A1 final DEF                ``f764b9b4e9c030ef0002d43affe2b101046532c68c9147dece18b8bd23c3615b``
fast final netlist          ``e1d13aa78f565d18f816288d017776016ee6ad63352dd2b82d2caff6a7150c80``
fast final DEF              ``dea43950cd0700890430810f6f1a5d8b9856c4df5b9ac76448d9ec10261c817d``
b0 synthesized netlist      ``b7ecb34b3fb2e952126665a1dc680ac6ffd339dd2f3db335fc2646071f6182f8``
b0 final netlist            ``886c23a37c4c06d1866b0fb7d9d03722e07629eb0e7168354f71fe13969f4779``
b0 final DEF                ``f477b85e1dd0b63960d8db315e764cd5fe18c53eb949f47772c9404a8af23f4e``
==========================  ================================================================

A0's, A1's and fast's equal their releases'. b0's equal those of layout
``b0-2`` in the project tree, which ``signoff-b0-1`` recorded.

3. Figures
----------

==========  ==========  ===========  ===========  ============
Part        Power       Setup (SS)   Hold (FF)    Worst drop
==========  ==========  ===========  ===========  ============
A0          174.64 mW   +23.0 ps     +8.9 ps      2.39% (VSS)
A1          174.65 mW   +23.0 ps     +8.9 ps      2.39% (VSS)
fast        189.52 mW   +30.6 ps     +8.1 ps      2.47% (VSS)
b0          105.47 mW   +22.4 ps     +9.2 ps      1.58% (VSS)
==========  ==========  ===========  ===========  ============

b0's ``cell_power_mw`` is 25.51 mW.

4. Hand-off views
-----------------

``make handoff VIEWS_THREADS=4`` in the same clone after the release run
(exit 0, 101 s) built the views of all four parts. The LEF abstracts of A0,
A1, fast and b0 have the same SHA-256 (``75b248e9...``). b0's LEF, netlist,
SPEF, SDC files and Liberty at SS, TT and FF equal those written in the
project tree from ``b0-2``.
