Brackley-FRC release 1.2
========================

This note describes the release as it was made. Every layout of it has two
faults of the common RTL, mended at commit 58c9f4b: pictures taller than
2064 lines give wrong pixels, and a READ of CLIP during quiesce can hang
the block. From that commit the flow builds the mended layouts
(``runs/mend-1.rst``), and ``make signoff`` no longer rebuilds this
release's digests.

1. Contents
-----------

Release 1.2 adds revision ``b0`` to the parts of release 1.1, which stay as
released.

- Revisions A0 and A1 (release 1.0) and the speed grade ``fast`` (release
  1.1). Their RTL, patches, constraints and ECO scripts are unchanged, and
  ``make signoff`` rebuilds them to their released final netlists and
  layouts (section 3).
- Revision ``b0``: level ``frc`` at the release clock (841.75 ps), with
  revision A1's function, laid out from RTL on all layers in A0's outline,
  with A0's pins, and a quarter less power on the workload
  (``doc/spec.rst``, Revision B0): clock gates on the 22 macro clock pins
  and near the root of four units, one clock gate for up to 64 registers,
  and a clock tree built to the skew and slew that timing needs. It is
  built by ``make VARIANT=b0 final`` into ``build/frc-b0/`` and judged by
  ``signoff/frc-b0.toml``, which includes the locked
  ``signoff/frc-b0.limits.toml``.
- Hand-off views of all four parts, built by ``make handoff``.
  ``doc/integration.rst`` says what b0's views and power differ in from
  A0's.
- The documents in ``doc/`` and the run records in ``runs/``.

2. What changed since release 1.1
---------------------------------

- RTL: three power switches at the end of ``rtl/frc_pkg.sv``,
  ``MACRO_CLOCK_GATE``, ``UNIT_CLOCK_GATE`` and ``HOLD_IDLE_DATA``, each 0
  at A0, A1 and fast, below the lines that A1's patches change. Their logic
  stands in generate branches whose other branch is the released code, so
  A0's synthesis gives its released netlist. The clock-gate wrapper
  ``rtl/frc_clock_gate.sv`` holds the kit's integrated clock gate.
  ``eco/b0_macro_gate.patch``, ``eco/b0_unit_gate.patch`` and
  ``eco/b0_hold_data.patch`` set the switches in b0's RTL copy.
- Flow: ``make VARIANT=b0`` with the settings of ``flow/frc/b0/``:
  synthesis lets up to 64 registers stand behind one clock gate
  (``SYNTH_SETTINGS``, read by ``tools/synth.tcl``), and the tree is built
  at 40 ps of skew and 80 ps of sink slew. ``flow/frc/cts.tcl`` follows a
  macro clock pin's driver back through its gate and puts a BUFx24 where
  A0's driver stood; on A0, A1 and fast it finds no gate and runs the
  released commands.
- Checks: the power breakdown of a sign-off run
  (``scripts/power_breakdown.py``, ``make power-breakdown``); the benches
  of b0 with each switch on and off, with the tie rule off, with broken
  gate enables, and the gates' open shares (``tools/b0_bench.mk``); eqcheck
  with the RTL's clock gates as enables (``make gate-equivalence``,
  ``make gate-cases``); b0's own checks (``make VARIANT=b0 b0-checks``);
  the path class of the macro gate enables; the hold-buffer count of a
  final netlist (``scripts/hold_count.py``); the GDS record compare and the
  exact XOR (``scripts/gds_records.py``, ``scripts/gds_xor.py --exact``).
- ``make signoff`` judges A0, A1, fast and then b0; ``make handoff`` builds
  the views of all four. CI runs the sign-off's design and bench checks of
  b0.

3. Releases 1.0 and 1.1 as released
-----------------------------------

A0, A1 and fast were rebuilt with the flow of release 1.2. Each rebuild gave
its released digests: A0 and fast in the project tree (``build/frc``,
``build/frc-fast``) with the changed clock-tree and synthesis scripts, and
A0, A1, fast and b0 in the release run's fresh clone (section 4).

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

4. Release run
--------------

The release run (``runs/signoff-6.rst``) is ``make signoff`` with the
release bars, in a fresh clone with an empty ``build/`` and the
specification's lock folder beside it::

  make signoff SIGNOFF_FLAGS="--release -j 12" PNR_THREADS=8

- A first run at 430fe22 built every part from synthesis and gave SIGNOFF
  PASS for A0 (29 passed, record 17 of 17), A1 (30 passed, frozen and
  record 17 of 17) and fast (30 passed, frozen and record 16 of 16). Its
  make failed in fast's own checks: the LEF comparison builds A0's views,
  and at 430fe22 the views' manifest rule of ``tools/views.mk`` broke the
  shell for every part (a comma inside make's ``$(if)``). The run was
  stopped in b0's sign-off.
- The clone was brought to 290714c, which mends that rule and the unit
  bench of ``frc_mc`` and adds documents; no stage's inputs change. The
  release run proper then ran in the same clone:

  ==========  =====================  ==========================================
  Part        Run                    Verdict
  ==========  =====================  ==========================================
  A0          ``signoff-6``          SIGNOFF PASS: 29 passed, lock, record
                                     17 of 17
  A1          ``signoff-a1-4``       SIGNOFF PASS: 30 passed, lock, frozen,
                                     record 17 of 17
  fast        ``signoff-fast-3``     SIGNOFF PASS: 30 passed, lock, frozen,
                                     record 16 of 16
  b0          ``signoff-b0-2``       SIGNOFF PASS: 30 passed, lock, frozen,
                                     goals 7 of 7, record 17 of 17
  ==========  =====================  ==========================================

  Make rebuilt no layout stage and ended with exit 0 (97.6 minutes). A0,
  A1 and fast rebuilt there to their released digests, and b0 to those of
  layout ``b0-2``. b0's record comes from ``signoff-b0-1`` (whole run of
  layout ``b0-2``, ``--record``, SIGNOFF PASS, 29 passed; not applicable:
  antenna, rebuilt, levels, faults, record) in the project tree at 53c0cab,
  on a layout with the same final netlist and DEF. It wrote b0's figures
  into ``runs/signoff.csv``.

After the release run, ``make handoff VIEWS_THREADS=4`` in the same clone
built the views of A0, A1, fast and b0 (exit 0, 101 s). The four LEF
abstracts have the same SHA-256 (``75b248e9...``). b0's LEF, netlist,
SPEF, SDC and Liberty views equal those written in the project tree from
layout ``b0-2``, file for file; its GDS view was not compared.

5. Revision B0's figures
------------------------

- Core period 841.75 ps; setup +22.4 ps at SS; hold +9.2 ps at FF in both
  modes (setup and hold est., TT-only macro view).
- 105.5 mW on the workload at TT against the goal of 130 mW (A0
  174.6 mW), of which the specification's macro power 56.5 mW, the kit's
  macro models 23.5 mW and the cells 25.5 mW against the goal of 38 mW (A0
  46.5 mW): clock tree 8.7 mW, registers 9.2 mW, logic 7.6 mW.
- Static drop 1.15% on ``VDD`` and 1.58% on ``VSS``.
- 79,388 synthesized cells; SLVT 6.0% of the placed cells, 5.7% of the
  final ones.
- 74 cycles a block at 200 ns, 73.26 at 400 ns read latency, with the tie
  rule on and off; the loop at 10 cycles.
- Die, core, keep-out, signal pins and pin order as A0's; its LEF abstract
  equals A0's.

6. The GDS of release 1.1
-------------------------

Release 1.1's note said that fast's GDS view from the release clone
differed from the project tree's in 1,244 bytes, the rest not analysed
(``runs/gds-compare-fast.rst``):

- ``scripts/gds_records.py`` walks both streams record by record. The two
  files differ only in their date records: the minute and second of the
  modification and access dates of the library and of each of its 310
  structures, 4 bytes each, 1,244 bytes in all. With those dates set equal
  the two files are byte-equal.
- ``scripts/gds_xor.py --exact`` finds no changed shape on any of the 43
  layers and equal cell counts.
- A0's and A1's GDS from the release clone differ from the project tree's
  in the same way (1,280 bytes each) and in nothing else.
- Both scripts were seen failing on copies with a moved shape, a changed
  property byte and a cut-off file.

7. Open items and limits of what was checked
--------------------------------------------

No sign-off check is open on any part: ``signoff/pending`` is empty.
What the runs did not cover, or covered in part:

- The kit's macro models charge every clock edge, so 48.2 mW of b0's
  saving is the models'. Compiled memories gate their own clock on the
  enable; in silicon the macro gates save less. The cells' 21.0 mW does not
  rest on the models.
- b0's mutants: survivors 17 (the compensator's unit gate enable stuck at
  1, which only keeps the gate open), 95 and 109 (A0's 95 and 105 in b0's
  RTL copy); both bars pass (``runs/signoff-b0-1.rst``).
- b0's final netlist holds 7,117 hold buffers (A0 4,742): the gated tree's
  branches share less of their path.
- RTL comparison of b0: 1,028 of 50,197 compare points rest on random
  cycles; eqcheck proves b0's synthesized, placed and final netlists
  equivalent to its RTL with clock gates as enables.
- DRC: the deck samples 131 of the die's 651 windows in a run, for each
  part.
- Hold: +9.2 ps for b0, +8.1 ps for fast, +8.9 ps for A0 and A1 at FF
  (est., TT-only macro view). Flat timing at the next level can read hold a
  few ps worse.
- The macros' timing views are typical only (TT, 0.7 V, 25 C), read at
  every corner with a 10% derate, so paths through them are estimates at SS
  and FF (``doc/spec.rst``, Clocks and resets). Each setup and hold figure
  of this note is marked "est., TT-only macro view".
- The items of release 1.1's note (``doc/release-1.1.rst``, section 6)
  stand for A0, A1 and fast.
