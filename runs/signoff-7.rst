Release run of release 1.3: signoff-7
=====================================

A fresh clone of the project, with an empty ``build/`` under ``/var/cache``
and the specification's lock folder beside it, built every part and judged
each with the release bars.

1. Commands
-----------

In the clone at commit c61b117 (05:09 to 07:51 UTC, 161.6 minutes)::

  make signoff SIGNOFF_FLAGS="--release -j 12" PNR_THREADS=8

make built A0 from synthesis to GDS with its own checks, A1 on it with its
proofs, and fast, b0 and compact from their RTL, each with its own checks,
then the command on each part in turn with ``--release``. It ended with
exit 0.

==========  =======================  ===========================================
Part        Run                      Verdict
==========  =======================  ===========================================
A0          ``signoff-7``            SIGNOFF PASS: 29 passed
A1          ``signoff-a1-5``         SIGNOFF PASS: 30 passed
fast        ``signoff-fast-4``       SIGNOFF PASS: 30 passed
b0          ``signoff-b0-3``         SIGNOFF PASS: 30 passed
compact     ``signoff-compact-2``    SIGNOFF PASS: 30 passed
==========  =======================  ===========================================

The record check compares each part with ``runs/signoff.csv``: A0 and A1
with release 1.0's rows, fast with ``signoff-fast-1``'s, b0 with
``signoff-b0-1``'s, compact with ``signoff-compact-1``'s.

2. Digests of the layouts (clone)
---------------------------------

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
See ``doc/release-1.3.rst``, section 3 (each equal to its recorded layout).
==============================  ================================================================

A0's, A1's, fast's and b0's equal their releases' (``doc/release-1.2.rst``).
compact's equal those of layout ``compact-6`` in the project tree, which
``signoff-compact-1`` recorded.

3. Figures
----------

The figures of each part equal its recorded row of ``runs/signoff.csv`` (record check).
