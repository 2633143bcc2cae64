GDS of the release clone against the project tree: gds-compare-fast
===================================================================

Run ``gds-compare-fast`` compares the GDS that release 1.1's release clone
built with the GDS of the project tree, for fast, A0 and A1. Release note
1.1 (section 4) says that fast's GDS view differs in 1,244 bytes, the first
at byte 20, and that the rest of the difference was not analysed. This run
shows all of it: the 1,244 bytes are the date records, and no other byte
differs.

1. Which file
-------------

- The hand-off view ``frc.gds`` is a copy of the final stage's GDS
  (``tools/views.mk``: ``$(VIEWS_OUT)/frc.gds`` is ``cp`` of
  ``$(VIEWS_DB)/frc.gds``, and ``VIEWS_DB`` is ``$(BUILD)/final``).
- In the release clone, each part's ``views/frc.gds`` has the same SHA-256
  as its ``final/frc.gds`` (section 2). In the project tree, fast's does
  too. So the view pair and the final pair of fast are the same two files.
- A0's view in the project tree (``build/frc/views/frc.gds``) was copied
  from an earlier write of A0's final stage, so it is compared apart.
  The project tree holds no view of A1.

2. Inputs
---------

Release clone: ``/var/cache/brackley-frc/release2`` at 04699f2, its build
folder ``/var/cache/brackley-frc/release2-build``. Project tree:
``/var/cache/brackley-frc/build`` (the project's ``build/``).

======  =============  ==============================  ===========  ================================================================
Part    Tree           File                            Bytes        SHA-256
======  =============  ==============================  ===========  ================================================================
fast    release clone  ``frc-fast/final/frc.gds``      164,825,872  ``78892b58f19cbfa8bee9b6103823e8805409e591df1f970f0b60bbd26c90f300``
fast    release clone  ``frc-fast/views/frc.gds``      164,825,872  ``78892b58f19cbfa8bee9b6103823e8805409e591df1f970f0b60bbd26c90f300``
fast    project tree   ``frc-fast/final/frc.gds``      164,825,872  ``1d12995ae2de0f90e5649be1f80f0971bf9224a34e55ec68388a2554c033e1f1``
fast    project tree   ``frc-fast/views/frc.gds``      164,825,872  ``1d12995ae2de0f90e5649be1f80f0971bf9224a34e55ec68388a2554c033e1f1``
A0      release clone  ``frc/final/frc.gds``           163,325,466  ``fbbcda406535db4601eea35701449f0ae2c477ef596e0e9b7cee7c675e1782f7``
A0      release clone  ``frc/views/frc.gds``           163,325,466  ``fbbcda406535db4601eea35701449f0ae2c477ef596e0e9b7cee7c675e1782f7``
A0      project tree   ``frc/final/frc.gds``           163,325,466  ``5e2d50f85f43194203102a64fc47dff1f7bece026e11c185dc9932d213b2eb6d``
A0      project tree   ``frc/views/frc.gds``           163,325,466  ``2b83c6900dfd1b473c45a23db61ca756a1216e12421bf3837f0f2967120c84c3``
A1      release clone  ``a1/both/final/frc.gds``       163,345,164  ``a016588b64cdb019b132098d5771d05ca5c4e6c681398a7e35d240392a9205ab``
A1      release clone  ``a1/both/views/frc.gds``       163,345,164  ``a016588b64cdb019b132098d5771d05ca5c4e6c681398a7e35d240392a9205ab``
A1      project tree   ``a1/both/final/frc.gds``       163,345,164  ``7ad6a45416c65da63c77d52d5f1338cbf350eee5547624308d6f447dc56fbc47``
======  =============  ==============================  ===========  ================================================================

3. Methods
----------

- (a) GDS XOR. ``scripts/gds_xor.py --exact --top frc`` reads both files
  with klayout, XORs every layer of either file under the top cell, in
  tiles of 25 um, and compares the top cell's texts and the cells under the
  top with their instance counts. Under ``--exact`` every changed shape,
  text or cell count fails, on any layer. Without ``--exact`` the script
  runs as before (``make a1-xor``): a metal change is counted and passes.
- (b) Record compare. ``scripts/gds_records.py`` walks both files record by
  record. It fails with exit 2 where a file is not a complete stream (a
  record past the end, a bad length, an unknown record type, no HEADER or
  ENDLIB). It fails with exit 1 where the record lists or the structure
  names differ. It then sets the 24 date bytes of every BGNLIB and BGNSTR
  record of the second file to the first file's, and compares every byte.
  It lists each differing byte with its record type and offset.

4. Commands
-----------

With ``R=/var/cache/brackley-frc/release2-build`` and
``P=/var/cache/brackley-frc/build``, from the project's root, one thread
each::

  $PYTHON_EXE scripts/gds_records.py $R/frc-fast/final/frc.gds $P/frc-fast/final/frc.gds
  $PYTHON_EXE scripts/gds_records.py $R/frc/final/frc.gds $P/frc/final/frc.gds
  $PYTHON_EXE scripts/gds_records.py $R/a1/both/final/frc.gds $P/a1/both/final/frc.gds
  $PYTHON_EXE scripts/gds_records.py $R/frc-fast/views/frc.gds $P/frc-fast/views/frc.gds
  $PYTHON_EXE scripts/gds_records.py $R/frc/views/frc.gds $P/frc/views/frc.gds
  $PYTHON_EXE scripts/gds_xor.py --exact --top frc --threads 1 --name 31/0=PLACEMENT_BLK \
    $R/frc-fast/final/frc.gds $P/frc-fast/final/frc.gds build/gds/xor/fast.rpt
  $PYTHON_EXE scripts/gds_xor.py --exact --top frc --threads 1 --name 31/0=PLACEMENT_BLK \
    $R/frc/final/frc.gds $P/frc/final/frc.gds build/gds/xor/a0.rpt
  $PYTHON_EXE scripts/gds_xor.py --exact --top frc --threads 1 --name 31/0=PLACEMENT_BLK \
    $R/a1/both/final/frc.gds $P/a1/both/final/frc.gds build/gds/xor/a1.rpt

The record compare took 44 s on fast's pair. The XOR took 399 s (fast),
389 s (A0) and 383 s (A1) on one thread, in at most 573 MB.

5. Results
----------

5.1 Record compare
~~~~~~~~~~~~~~~~~~

=================  ===========  =============  ==================  ================  =========================  ======
Pair               Bytes that   Date records   Date bytes that     Bytes that        SHA-256 of the second      Exit
                   differ       that differ    differ              differ, dates     with the first's dates
                                                                   set equal
=================  ===========  =============  ==================  ================  =========================  ======
fast final         1,244        311 of 311     1,244               0                 ``78892b58...``, the       0
                                                                                     first's
fast view          1,244        311 of 311     1,244               0                 ``78892b58...``            0
A0 final           1,280        320 of 320     1,280               0                 ``fbbcda40...``            0
A0 view            1,920        320 of 320     1,920               0                 ``fbbcda40...``            0
A1 final           1,280        320 of 320     1,280               0                 ``a016588b...``            0
=================  ===========  =============  ==================  ================  =========================  ======

Where fast's 1,244 bytes are:

- 311 date records: the BGNLIB record at offset 6 and the BGNSTR record of
  each of the 310 structures, at offsets 62 to 2,546,878 (offsets from 0).
  Each record holds its 12 date fields at its offset + 4 to + 27.
- In each of them 4 bytes differ: the low bytes of the minute and of the
  second of the modification date and of the access date. 311 x 4 = 1,244.
- The first is byte 19 from 0, byte 20 as ``cmp`` counts: the minute of the
  library's modification date. That is the release note's byte 20.
- The dates: 2026-12-21 13:52:09 in every date record of the release clone,
  2026-12-21 13:05:58 in every date record of the project tree. The writer
  stamps the library and every structure with the time of the write. The
  year, month, day and hour (13) are the same, so their bytes are equal.
- No byte differs outside the date records. With the dates set equal, the
  project tree's file has the release clone's SHA-256.

What the two files of fast hold, equal in both and byte for byte:
18,210,643 records with the same types at the same offsets; 310 structures
with the same names; elements BOUNDARY 170,998, PATH 1,070,415, SREF
1,697,225, TEXT 2,722; properties PROPATTR 1,437,396 and PROPVALUE
1,437,396. So no shape, cell, cell reference, text or property differs.

A0 and A1 differ the same way: 320 date records (1 BGNLIB, 319 BGNSTR), 4
bytes each. A0's view in the project tree was written at 12:43:58 against
13:38:36 in the clone, so the hour differs too: 6 bytes a record, 1,920 in
all. With the dates set equal, every pair is byte-equal.

5.2 GDS XOR
~~~~~~~~~~~

=================  ======  =============  ============  ==============================  ==========
Pair               Layers  Changed        Changed       Cells under the top (each       Verdict
                           shapes, all    texts         file), differing
                           layers
=================  ======  =============  ============  ==============================  ==========
fast final         43      0              0             313 and 313, 0                  XOR PASS
A0 final           43      0              0             322 and 322, 0                  XOR PASS
A1 final           43      0              0             322 and 322, 0                  XOR PASS
=================  ======  =============  ============  ==============================  ==========

klayout counts 313 cells in fast's file against 310 structures: the 3
more are the macros ``fakeram_256x128``, ``fakeregfile_64x64`` and
``fakeram7_64x28``, which the file references and does not define. The
XOR has no shape of theirs to compare; their references are SREF records,
equal byte for byte in 5.1.

6. Each script seen failing
---------------------------

Copies of fast's project-tree GDS, edited byte by byte by
``tests/cases/gds/run.py`` into ``build/gds/cases``::

  $PYTHON_EXE tests/cases/gds/run.py /var/cache/brackley-frc/build/frc-fast/final/frc.gds build/gds/cases

=========  ==================================================  ========  ==========================================================
Case       Edit                                                Exit      What the record compare said
=========  ==================================================  ========  ==========================================================
dates      every BGNLIB and BGNSTR date set to 2000-01-01      0         PASS: equal but for the date records
moved      the last BOUNDARY of cell ``frc`` (M2, 20/0, net    1         FAIL: 10 bytes in 1 XY record (offset 164,825,800) differ
           ``net896``, offset 164,825,784) moved by
           +4,000 database units (1 um) in x, all 5 points
property   one byte of the first PROPVALUE (offset             1         FAIL: 1 byte in 1 PROPVALUE record differs
           59,521,690)
truncated  the last 100 bytes cut off                          2         FAIL: record PROPVALUE at offset 164,825,768 runs 8 bytes
                                                                         past the end
=========  ==================================================  ========  ==========================================================

The runner ended with "4 cases, 0 failed", exit 0.

The XOR on the moved copy::

  $PYTHON_EXE scripts/gds_xor.py --exact --top frc --threads 1 --name 31/0=PLACEMENT_BLK \
    /var/cache/brackley-frc/build/frc-fast/final/frc.gds build/gds/cases/moved.gds build/gds/xor/moved-exact.rpt
  $PYTHON_EXE scripts/gds_xor.py --top frc --threads 1 --name 31/0=PLACEMENT_BLK \
    /var/cache/brackley-frc/build/frc-fast/final/frc.gds build/gds/cases/moved.gds build/gds/xor/moved-default.rpt

===========  =====================================================  ====  ========
Mode         Report                                                 Exit  Time
===========  =====================================================  ====  ========
``--exact``  M2 (20/0): 1 shape, 0.0005 um2, FAIL; cells 313 and    1     348 s
             313, 0 differ; "XOR FAIL"
default      M2 (20/0): 1 shape, 0.0005 um2, "changed"; "changed    0     343 s
             shapes on metal and via layers: 1"; "XOR PASS"
===========  =====================================================  ====  ========

The moved shape is 144 x 72 database units (0.036 x 0.018 um). The
default mode passes a metal change by design, as for A0 against A1;
``--exact`` fails on it.

SHA-256 of the copies: ``dates.gds`` ``0e22de72...``, ``moved.gds``
``9c495f90381c8e769d5fe025d5a45623f15eb5a319f4bd7f8360554523846a9b``,
``property.gds`` ``a705d78d...``, ``truncated.gds`` ``76e25ac1...``.

7. Result for release note 1.2
------------------------------

fast's GDS from the release clone and from the project tree differ only in
their date records: 1,244 bytes, the minute and second of the modification
and access dates of the library and of each of its 310 structures. With
those dates set equal the two files are byte-equal, and a GDS XOR of all 43
layers finds no changed shape. A0's and A1's GDS differ from the project
tree's in the same way (1,280 bytes each) and in nothing else.

8. What was not run
-------------------

- ``make xor-cases`` (``tests/cases/xor/run.py``) was not run: it calls the
  XOR with its default of 4 threads. The default mode was run once, on the
  moved copy (section 6), and passed a metal change as before.
- ``make a1-xor`` was not run. Its report depends on ``scripts/gds_xor.py``,
  so make runs it again after this change.
- The macros' own layouts are in neither file, so neither method compares
  them.
