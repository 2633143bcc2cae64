Whole sign-off of A1: signoff-a1-1
==================================

``signoff-a1-1`` is the sign-off command's whole run on revision A1 of run
``a1-2`` (both changes on the routed A0 of ``full-9``, commit 797a230),
configured by ``signoff/frc-a1.toml`` with the frozen A0 as its start::

  signoff run signoff/frc-a1.toml -j 12

It took 68 minutes, beside other runs. It was made without ``--record``.

::

  SIGNOFF FAIL frc-a1 (not signed off): 27 passed; failed: rtl, record; open: drc;
  not applicable: antenna, rebuilt, levels, faults

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        9 of 9 items passed
  OPEN  drc          3 of 4 items passed
  FAIL  rtl          7 of 8 items passed
        fail pending/*: nothing fails under the pending row frc-a1:rtl:*: remove the row
        note: not a full proof: 2806 of 46885 compare points rest on 20000 random cycles
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for frc-a1: run once with --record, and commit it

The register comparison of the A1 netlist with its patched RTL passes all
its own items: the row in ``signoff/pending`` that listed it as open was
written from A0's result, matched nothing, and failed as stale. It has been
removed. The same check fails on A0 of the same layout (``signoff-3``),
which supports the ``tool:`` reading of A0's rows. The goals of the
configuration hold: no cell moved or resized, one tie-high gaining a
connection and nine tie-low cells losing theirs.

The figures the run printed equal A0's where the layout is shared: setup
+17.0 ps, hold +11.6 ps, 173.1 mW, die 60,361 um2. The equivalence prover
proves the tie change and ran out of time on the clip change
(``runs/a1-trial.rst``).
