Own checks of the speed grade fast
==================================

Run ``fast-checks-1`` is the first run of the project's own checks on the
speed grade ``fast``: the layout and floorplan check, scan flush, four-state
run, SLVT share, equivalence of the placed and the final netlists with
fast's RTL copy, and the comparison of fast's LEF abstract with A0's. They
stand in ``tools/fast_checks.mk`` as the target ``fast-checks``, which
``make signoff-fast`` calls after fast's final stage.

The checks ran on copies of fast's synthesized, placed and final stages
(``build/frc-fast``, made by ``make VARIANT=fast final clocks``), in the
folder ``build/fast-checks/run``. Each make took the copies as they stood::

  make VARIANT=fast BUILD=build/fast-checks/run -o <each copied netlist, DEF and database> TARGETS

1. What the checks do for fast
------------------------------

- Outline. ``make VARIANT=fast`` sets ``CHECK_OUTLINE_DEF`` to A0's routed
  DEF. The layout check then reports the starting utilization in A0's core
  and passes only where the die and the core are A0's. It does not hold
  fast to 52%. The floorplan check compares fast's die and rows with those
  of the same DEF. Without the variable both scripts run exactly as for A0.
- Four-state run. ``fast-xcheck`` runs the four-state bench on fast's RTL
  copy (``build/frc-fast/src/rtl``, the release RTL with both package
  switches set) with ``+tie_keep_last=1 +clip_flag=1`` at the core period
  of ``constraints/frc_period.sdc``, 0.765 ns. The copy holds the design
  files alone, so its source list takes the memory models from
  ``rtl/models``.
- Equivalence. ``make VARIANT=fast equivalence`` builds its reference from
  ``$(RTL)``, which for fast is the patched copy. ``make -n`` lists 35
  files of ``build/fast-checks/run/src/rtl`` for the reference and none of
  ``rtl/``. That copy is the same as ``build/frc-fast/src/rtl``
  (``diff -r``). The copy is now a prerequisite of the proof.
- SLVT share. ``slvt`` counts the synthesized and the placed netlists, as
  for A0. ``slvt-final`` also counts the final netlist, which holds the
  cells that repair adds after placement.
- LEF comparison. ``scripts/compare_lef.tcl`` reads both abstracts. It
  fails unless the macro, its size and origin, and every signal pin's name,
  direction, use, layer and shapes are the same. A pin is a supply pin
  where either file gives it ``USE POWER`` or ``USE GROUND``. A supply pin
  must be in both files with the same direction and use. A change in its
  shapes is printed as a LEF difference and does not fail, because the
  plan states a supply-pin change as a LEF difference. The obstructions are
  reported and not compared further.
- Views. ``make VARIANT=fast views`` writes each mode's constraints from
  fast's own files and a timing-model file that is fast's functional file
  with the release file read into it, without ``set_driving_cell``. The
  model therefore times at 765 ps. ``make handoff`` also builds fast's
  views.

2. Results
----------

A0's figures are from ``make check slvt`` on ``build/frc``, fast's from
``fast-checks-1``.

==================================  ==============================  ==============================
Check                               A0 (``build/frc``)              fast (``fast-checks-1``)
==================================  ==============================  ==============================
Utilization, start                  52.1%, target 52%, pass         52.2%, reported, pass
Cells at synthesis                  12,394 um2                      12,490 um2
Utilization after placement         55.0%                           55.2%
Die and core                        300.888 x 200.610 um,           the same as A0's routed DEF
                                    core 296.568 x 196.290 um
Keep-out                            empty                           empty
Pins on their sides                 424 of 424                      424 of 424
Macros in N or FN                   19 of 19                        19 of 19
Scan chains                         15,981 flops in 18 chains       15,982 flops in 18 chains
Chain lengths                       939 to 940 core, 472 fabric     939 to 940 core, 472 fabric
Spare clusters                      33, worst point 35.8 um         33, worst point 35.8 um
Spares near the compare stage       1.1 um                          1.0 um
Spare share of cell area            0.72%                           0.72%
SLVT, synthesized netlist           9.6% of 81,424 cells            12.4% of 83,146 cells
SLVT, placed netlist                4.7% of 88,478 cells            6.0% of 90,356 cells
SLVT, final netlist                 not run                         10.1% of 99,082 cells
Floorplan check                     PASS                            PASS
Scan flush, placed netlist          not run here                    18 of 18 chains pass
Scan flush, first scan input low    not run here                    chain 2 fails, 17 pass
Four-state run                      not run here                    BENCH PASS at 0.765 ns
Equivalence, placed netlist         not run here                    EQUIVALENT
Equivalence, final netlist          not run here                    EQUIVALENT
LEF against A0's                    --                              PASS, 0 supply pin differences
==================================  ==============================  ==============================

The four-state run printed::

  bench: test workload, case workload, tie_keep_last 1, clip_flag 1, core period 0.76500 ns
  bench: cycles_per_block 73.26 over blocks 64 to 255
  FIGURE cycles_per_block 74
  BENCH PASS

Both proofs ran with 2 threads, the placed netlist's in 78 s and the final
netlist's in 72 s::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
  boxes, compared at their pins alone: 19; instances dropped: 0 in the golden, 9100 in the candidate

The 9,100 instances left out of the placed netlist are its tap cells. The
133,085 left out of the final netlist are its tap, filler and decap cells.

The LEF comparison on fast's views (``make VARIANT=fast views``)::

  lef: outline 300.888 x 200.61 um, origin 0 0, the same in both
  lef: 424 of 424 signal pins match in direction, use, layer and shapes
  lef: supply pin VDD (POWER): 112 on M9 in A0, 112 on M9 in fast
  lef: supply pin VSS (GROUND): 114 on M9 in A0, 114 on M9 in fast
  lef: PASS, fast matches A0 in outline and signal pins, 0 supply pins differ

Fast's abstract is byte for byte A0's (SHA-256 75b248e9... in both
manifests). The power grid of this layout moved no supply pin. Fast's views
time at 765 ps (``create_clock -name clk_core -period 765.0000`` in its
``frc_func.sdc``).

======================================  ============  ============
View timing, worst slack                A0            fast
======================================  ============  ============
Setup, ``clk_core``, SS, func           +18.0 ps      +26.0 ps
Hold, ``clk_core``, FF, timing model    +11.3 ps      +11.6 ps
Hold, ``clk_fab``, FF, timing model     +5.2 ps       +7.0 ps
======================================  ============  ============

These are the view sessions' own figures, not the sign-off's.

3. Checks seen failing
----------------------

- ``make lef-cases`` copies A0's abstract and edits it with
  ``tests/cases/lef/moved_pin.sed``, which moves ``pix_data[5]`` 0.672 um
  north along the east edge onto a free M4 track. The comparison fails::

    lef: FAIL signal pin pix_data[5] moved: M4 (300.804 30.336 300.888 30.36) in A0, M4 (300.804 31.008 300.888 31.032) in moved_pin
    lef: 423 of 424 signal pins match in direction, use, layer and shapes

  ``tests/cases/lef/moved_supply.sed`` moves one M9 strap of VDD 1 um
  east. The comparison passes and lists it::

    lef: LEF difference, supply pin VDD: 1 of 112 shapes of A0 not in moved_supply (M9 (69.776 112.01 69.976 198.49)), ...

- On hand-edited copies of A0's abstract the comparison also failed on a
  size of 300.888 by 200.7 um, on ``clk_core`` as an output, on
  ``pix_data[5]`` on M6, on VSS as a signal pin and on a missing ``rst_n``.
  These copies are not kept as cases.
- The outline checks, given a copy of A0's DEF head with the die 0.216 um
  wider, both fail::

    FAIL utilization: ... against the released die 0.000 0.000 301.104 200.610 and core 2.160 2.160 298.728 198.450 um
    check: FAIL die 0.000 0.000 300.888 200.610 and core ... um are not those of .../wide_die.def, die 0.000 0.000 301.104 200.610 ...

- Scan flush with the first scan input tied low fails on chain 2
  (``34 of 64 bits differ``) and passes the other 17.

4. A0 unchanged
---------------

- ``make check slvt`` on ``build/frc`` prints the same lines, byte for
  byte, as the layout and floorplan scripts of the last commit.
- A0's views were written before the change to ``tools/views.mk`` into
  ``build/frc/views`` and after it into ``build/fast-checks/a0-views-after``.
  The two manifests differ in the commit line alone, so each of the nine
  views has the same SHA-256. The timing-model constraints of A0 are the
  same file before and after.

5. Not run, and open
--------------------

- ``make VARIANT=fast fast-checks`` itself was not run on
  ``build/frc-fast``. Each of its parts was run on the copies.
- ``build/frc`` was built from a commit whose stage inputs did not include
  ``constraints/frc_period.sdc``, so its stage stamps differ from those of
  the present tree. A plain ``make check`` or ``make views`` there would
  run A0 again from synthesis. Every make on ``build/frc`` in this run held
  its stages with ``-o``.
- A0's figures and A0's abstract are those of that build, the layout of
  commit 62e38de, from which fast's floorplan took its pins. A rebuild of
  ``build/frc`` in the present tree started after these runs. Its views
  and checks are not in this record.
- ``make VARIANT=fast xcheck`` still runs the release RTL, since the
  ``xcheck`` target names no sources. ``fast-checks`` runs ``fast-xcheck``
  in its place.
- The four-state run was not seen failing on fast's source list. On A0's
  RTL ``make xcheck-case`` covers the same script.
- A0's scan flush, four-state run and equivalence were not run again.
- The sign-off command was not run on fast.
