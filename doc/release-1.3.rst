Brackley-FRC release 1.3
========================

This note describes the release as it was made. Every layout of it has two
faults of the common RTL, mended at commit 58c9f4b: pictures taller than
2064 lines give wrong pixels, and a READ of CLIP during quiesce can hang
the block. From that commit the flow builds the mended layouts
(``runs/mend-1.rst``), and ``make signoff`` no longer rebuilds this
release's digests.

1. Contents
-----------

Release 1.3 adds derivative ``compact`` to the parts of release 1.2, which
stay as released.

- Revisions A0 and A1 (release 1.0), the speed grade ``fast`` (release 1.1)
  and revision ``b0`` (release 1.2). Their RTL, patches, constraints and
  stage settings are unchanged, and ``make signoff`` rebuilds them to their
  released final netlists and layouts (section 3).
- Derivative ``compact``: revision b0's function, RTL copy and synthesis in a
  3:2 die of 268.002 x 178.740 um (47,903 um2, 79.4% of A0's 60,361 um2),
  at the release clock (841.75 ps), with the signal pins on A0's sides in
  A0's order (``doc/spec.rst``, Derivative compact). It is not a drop-in for
  A0: the SoC places it anew (``doc/integration.rst``). It is built by
  ``make VARIANT=compact final`` into ``build/frc-compact/`` and judged by
  ``signoff/frc-compact.toml``, which includes the locked
  ``signoff/frc-compact.limits.toml``.
- Hand-off views of all five parts, built by ``make handoff``.
- The documents in ``doc/`` and the run records in ``runs/``.

2. What changed since release 1.2
---------------------------------

- RTL: none. compact's RTL copy is b0's (the same files and patches; the
  copies compare equal).
- Flow: ``make VARIANT=compact`` with the settings of
  ``flow/frc/compact/``. The release part's stage scripts gained settings and
  hooks whose defaults run the released commands: the core's sites and rows,
  the luma row's rows above it, the macro, row and pin hooks of the
  floorplan, the placement density and options, the IR pads' first places,
  the band advance asked of the tree, a hook before the tree, and scan chains
  that keep each clock gate's flops together (``scan_gate_groups``). A0's
  placed and tree databases were rebuilt with them in the project tree and
  compared byte for byte with the released ones (equal).
- compact's floorplan: the outline as numbers; each chroma pair split into a
  column of two against the west and east edges, chosen from three
  arrangements placed and globally routed (``runs/compact-fp-1.rst``); the
  luma row four rows below the core's north edge with rows over each pair's
  channel for its clock drivers; the FIFOs and vector rows on the lowest VSS
  feed row of the die's own pad grid (24 VDD and 15 VSS pads).
- compact's tree: b0's limits; each macro clock gate moved to its pin before
  the tree, and its BUFx24 at the pin (1.0 to 4.7 um); 50 ps of band advance
  asked (43.6 ps at SS on the final layout).
- Hold buffers: b0's 7,117 were traced to scan links across the unit gates
  of the RTL (``runs/hold-1-cause.rst``, ``make hold-paths``); compact's
  chains keep every clock gate's flops together and its final netlist has
  2,196 (A0 4,742).
- Checks: the layout check takes a part's own starting utilization
  (``CHECK_UTILIZATION``; compact 65.0%) with a case at 52% that fails, and
  follows a scan chain through ``CKINVDC`` inverters; the abstract compare
  by side and order (``compare_lef.tcl -sides``); ``make groute`` and
  ``scripts/congestion_classes.py`` for floorplan studies; the unit gate
  check of b0 and compact (``make b0-unit-gate-cases``), which catches the
  sign-off's surviving mutant 17.
- ``make signoff`` judges A0, A1, fast, b0 and then compact; ``make handoff``
  builds the views of all five. CI runs the sign-off's design and bench
  checks of compact and the unit gate cases.

3. Earlier releases as released
-------------------------------

A0, A1, fast and b0 were rebuilt with the flow of release 1.3 in the release
run's fresh clone (section 4), each to its released digests
(``doc/release-1.2.rst``); A0's placed and tree databases also in the
project tree.

==============================  ================================================================
File                            SHA-256
==============================  ================================================================
A0 final netlist                ``8fc7e256fe95490d0001b8c150a8889dafc2b8deee15a8f26f43a1b8101419b1``
A0 final DEF                    ``0561b643cc2f6061836efc6e0f39b6c23a3068cf01616a5d987a0539c377f961``
A1 final DEF                    ``f764b9b4e9c030ef0002d43affe2b101046532c68c9147dece18b8bd23c3615b``
fast final netlist              ``e1d13aa78f565d18f816288d017776016ee6ad63352dd2b82d2caff6a7150c80``
fast final DEF                  ``dea43950cd0700890430810f6f1a5d8b9856c4df5b9ac76448d9ec10261c817d``
b0 synthesized netlist          ``b7ecb34b3fb2e952126665a1dc680ac6ffd339dd2f3db335fc2646071f6182f8``
b0 final netlist                ``886c23a37c4c06d1866b0fb7d9d03722e07629eb0e7168354f71fe13969f4779``
b0 final DEF                    ``f477b85e1dd0b63960d8db315e764cd5fe18c53eb949f47772c9404a8af23f4e``
compact synthesized netlist     ``b7ecb34b3fb2e952126665a1dc680ac6ffd339dd2f3db335fc2646071f6182f8``
compact final netlist           ``feef42643c03a1b4616c3f1d791e9471bdf7e05035da17d3af6f40a5a7eaff4a``
compact final DEF               ``a677819e3300b93a07b512eb8eba716cf6b8e2799ead948e897f7f23a2c250a1``
==============================  ================================================================

compact's netlist and DEF from the clone equal those of layout ``compact-6``
in the project tree, which ``signoff-compact-1`` recorded; its synthesized
netlist is b0's. compact's GDS from the clone (``245d42a5...``) and from the
project tree (``3c36824d...``) are equal but for their date records:
``python3 scripts/gds_records.py`` on the two printed "0 bytes differ" with
the dates set equal.

4. Release run
--------------

The release run (``runs/signoff-7.rst``) is ``make signoff`` with the
release bars, in a fresh clone at c61b117 with an empty ``build/`` and the
specification's lock folder beside it (05:09 to 07:51 UTC, 161.6 minutes,
exit 0)::

  make signoff SIGNOFF_FLAGS="--release -j 12" PNR_THREADS=8

- A0 ``signoff-7``: SIGNOFF PASS, 29 passed, record 17 of 17.
- A1 ``signoff-a1-5``: SIGNOFF PASS, 30 passed, record 17 of 17.
- fast ``signoff-fast-4``: SIGNOFF PASS, 30 passed.
- b0 ``signoff-b0-3``: SIGNOFF PASS, 30 passed.
- compact ``signoff-compact-2``: SIGNOFF PASS, 30 passed.
- Every part was built from synthesis in the clone, to the digests of
  section 3. ``make handoff`` was not run in this clone.

5. compact against its goals
----------------------------

=================================  ===========================  ========================================
Figure                             Limit or aim                 compact (``signoff-compact-1``)
=================================  ===========================  ========================================
Die area                           at most 48,289 um2           47,903 um2
Width over height                  1.495 to 1.505               1.4994
Starting utilization               65.0% within half a point    65.0% (69.9% final)
Cycles a block                     at most 80                   74
Setup, SS with OCV                 0                            +20.1 ps (est., TT-only macro view)
Hold, every corner and mode        0                            +9.6 ps (FF; est., TT-only macro view)
``power_mw``                       at most 130 mW               104.54 mW (b0 105.47)
``cell_power_mw``                  at most 38 mW                24.55 mW (b0 25.51)
IR drop a rail                     2.5%                         1.11% VDD, 1.26% VSS
SLVT share                         32%                          5.2% placed, 6.3% final
Spares                             40 um, under 3%              35.3 um, 0.61%, 27 clusters
Final cell area (aim)              b0's 14,761 um2              14,222 um2
Hold buffers (aim)                 A0's 4,742                   2,196
=================================  ===========================  ========================================

- The power aim (within 3% of b0's 105.5 mW and 25.5 mW) is met on the
  total (0.9% under); the cells come out 3.8% under b0's.
- The setup and hold figures rest on the macros' typical-only view (TT,
  0.7 V, 25 C), read at every corner with a 10% derate (``doc/spec.rst``,
  Clocks and resets).
- Open items and limits of what was checked are in the README.
