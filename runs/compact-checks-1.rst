Own checks of derivative compact: compact-checks-1
=================================================

Run ``compact-checks-1`` is the first run of the project's own checks on
derivative ``compact``. The checks are the layout and floorplan checks at
compact's 65% starting utilization, scan flush, the four-state run, the
SLVT share of the placed and final netlists, the equivalence of the placed
and the final netlists with compact's RTL copy, and the compare of
compact's abstract with A0's. They stand in ``tools/b0_checks.mk``, whose
rules serve b0 and compact, and in ``tools/compact_checks.mk``, as the
target ``compact-checks``. ``make signoff-compact`` (``tools/compact.mk``)
calls it after compact's final stage.

1. Layout under test
--------------------

The checks ran on copies of compact's stages in ``build/frc-compact``:
``synth``, ``src``, ``place`` and ``final``. The copies are the layout of
the compact flow of 22 December 2026, 02:58 UTC. Its final stage was built
from an earlier placement than the copied one. Each check reads one stage
only, so no check mixes the two.

=====================  ================================================================
File                   SHA-256
=====================  ================================================================
``synth/frc.v``        b7ecb34b3fb2e952126665a1dc680ac6ffd339dd2f3db335fc2646071f6182f8
``place/frc.def``      6f6af478f8375ba7409fc1f91182f035e593c3f59e2ed963e3eabcf9723d0729
``final/frc.def``      fd47d27004958282e74d13c4cfc7af65d3e977955ca934aef4a8742adf8a703e
``final/frc.v``        6d0428b390c85722e9c733e42c66474b60465ab693eaa2fc0efa9102642d0de3
=====================  ================================================================

The copied placement keeps four rows (1.08 um) above the luma row for the
luma clock drivers. That floorplan setting (``luma_top_rows``) is not in
``flow/frc/compact/floorplan.tcl`` at this commit. The copied final stage
has the luma row flush with the core's north edge.

A0's routed DEF and abstract are copies of A0's released build
(``build/frc/final/frc.def``, ``build/frc/views/frc.lef``).

Each make took the copies as they stood, since their stamps name another
state of the flow settings::

  O="-o build/frc-compact/src/rtl.sha -o build/frc-compact/src/rtl/frc_pkg.sv -o build/frc-compact/synth/frc.v
     -o build/frc-compact/place/frc.odb -o build/frc-compact/final/frc.odb"
  make $O VARIANT=compact check
  make $O VARIANT=compact COMPACT_LUMA_TOP_ROWS=4 check
  make $O VARIANT=compact scan-flush
  make $O VARIANT=compact compact-xcheck
  make $O VARIANT=compact slvt slvt-final
  make $O VARIANT=compact build/frc-compact/views/frc.lef
  make $O VARIANT=compact lef-compare
  make $O VARIANT=compact lef-side-cases
  make $O VARIANT=compact views
  make $O VARIANT=compact equivalence EQ_STAGE=place SYNTH_THREADS=1
  make $O VARIANT=compact equivalence EQ_STAGE=final SYNTH_THREADS=2

These are the steps of ``make VARIANT=compact compact-checks``. The target
itself was not run here: its sub-makes take no ``-o`` and would build the
layout again from synthesis. ``make -n VARIANT=compact compact-checks``
lists the same commands.

2. What the checks take from compact
------------------------------------

``tools/compact_checks.mk`` exports three settings for the layout and
floorplan checks.

- ``CHECK_UTILIZATION=0.65``. ``scripts/check_layout.tcl`` holds the
  starting utilization to this fraction within half a point (also
  ``-utilization``). The default is the statement of work's 0.52, so A0,
  A1, fast and b0 run as before (``doc/spec.rst``, Derivative compact,
  Outline).
- ``CHECK_CORE_MARGIN=2.16``. The core is the die less 2.16 um on each side
  (also ``-core_margin``), and every row must lie inside it. Compact's
  floorplan removes the rows under the chroma columns at the core's west
  and east edges. The box of the rows is then 229.230 x 174.420 um
  (die x 19.386 to 248.616 um), not the core of 263.682 x 174.420 um.
  ``scripts/check_floorplan.tcl`` takes the same margin.
- ``CHECK_LUMA_GAP_UM``. The floorplan check allows the luma row's north
  face this far below the core's north edge: the rows that
  ``luma_top_rows`` keeps above the row at 0.27 um each, plus A0's 0.3 um.
  Without the setting it is 0.300 um. ``COMPACT_LUMA_TOP_ROWS`` on the make
  command line gives the rows where the settings file does not.

Compact takes no ``CHECK_OUTLINE_DEF``: its die is its own.

3. Each target against compact's floorplan
------------------------------------------

``make VARIANT=compact check`` on the copied placement:

=======================  =====================================================  ===========================
Target                   Result on compact                                      Compact's value needed
=======================  =====================================================  ===========================
Utilization, start       65.0%: 11,971 um2 of cells and 17,907 um2 of macros    yes: 0.65, and the core
                         in 45,991 um2 of core; 68.6% after placement; PASS     as the die less 2.16 um
Keep-out                 35 x 35 um at 116.501 143.740 um, centred on the new   no: taken from the die
                         north edge; 0 cells, pins or wires inside; PASS
Pin sides                424 pins, 0 off their side; PASS                       no
Macros                   19 macros in N or FN (MY and R0 in the database);      the core margin: the chroma
                         0 outside the core; PASS                               columns lie outside the rows
Layers                   placed DEF: 0 wire pieces; final DEF: 2,071,459        no
                         pieces, none above M7; PASS
Scan chains              15,970 of 15,970 flops in 18 chains, clk_core 939 to   no
                         940, clk_fab 471; PASS
Spare coverage           27 clusters, worst row point 35.2 um (limit 40 um);    no
                         PASS
Spares at the compare    1.1 um from the 22 compare registers (limit 20 um);    no
stage                    PASS
Spare share              83.5 um2, 0.61% of 13,652.7 um2 (limit 3%); PASS       no
SLVT                     3,936 of 85,952 cells, 4.6% (limit 32%); PASS          no
Die 3:2                  268.002 x 178.740 um, 1.4994; PASS                     no
Keep-out blockage        M1 to M7 blocked; PASS                                 no
Luma row                 frame groups west and east of the keep-out, MY and     yes, for the four rows
                         R0 facing their channels; PASS. North face 1.092 um    above the row
                         below the core's north edge: FAIL at 0.300 um,
                         PASS at 1.380 um (``COMPACT_LUMA_TOP_ROWS=4``)
Signal pins              M7 or below; PASS                                      no
Supply straps            M1, M8 and M9; shapes on M2 to M7 are via stacks;      no
                         PASS
=======================  =====================================================  ===========================

``make $O VARIANT=compact check`` exits 2: the floorplan check fails the
eight luma macros on the north edge, each 1.092 um below it against
0.300 um. With ``COMPACT_LUMA_TOP_ROWS=4`` both checks pass (exit 0).
``make VARIANT=compact check`` passes on this placement once
``luma_top_rows 4`` is committed in ``flow/frc/compact/floorplan.tcl``.

The layout check on the final DEF (``CHECK_UTILIZATION=0.65
CHECK_CORE_MARGIN=2.16 tclsh scripts/check_layout.tcl -netlist
build/frc-compact/synth/frc.v build/frc-compact/final/frc.def``) passes
every target: 70.8% now, no wire inside the keep-out, 2,071,459 wire
pieces on M1 to M7, spare share 0.57%, SLVT 8.5% of 94,195 cells. The
floorplan check on the final DEF (``CHECK_CORE_MARGIN=2.16
CHECK_DEF=build/frc-compact/final/frc.def openroad -exit -no_init
scripts/check_floorplan.tcl``) passes at the default 0.300 um.

4. Results of the other checks
------------------------------

==========================  ==========================================================================
Check                       Result
==========================  ==========================================================================
Scan flush, placed netlist  18 of 18 chains pass, 1,004 shift cycles at 10 ns
Scan flush, first scan      chain 3 fails, 17 pass: ``scan: 17 passed, 1 failed``
input tied low
Four-state run              ``BENCH PASS``, ``xcheck: PASS``: workload, tie_keep_last 1, clip_flag 1,
                            core period 0.84175 ns, 47 files
SLVT, synthesized netlist   6,972 of 79,388 cells, 8.8%
SLVT, placed netlist        3,936 of 85,952 cells, 4.6%
SLVT, final netlist         8,040 of 94,195 cells, 8.5%
Equivalence, placed         EQUIVALENT with compact's RTL copy: clock gates as enables, 19 boxes,
                            scan_en 0; 6,822 instances of the netlist dropped
Equivalence, final          EQUIVALENT with compact's RTL copy, the same terms; 74,689 instances of
                            the netlist dropped
Floorplan check, final DEF  PASS at 0.300 um: the final stage's luma row is flush with the north edge
Abstract compare            PASS: 424 of 424 signal pins match in name, direction, use and side; south
                            257, east 130, west 37 pins in A0's order; 5 items differ
Abstract cases              both fail as they must (section 5)
Views                       every view written; ``pins: LEF matches the DEF``; the manifest names
                            the part
Layout cases                24 passed, 0 failed (section 5)
==========================  ==========================================================================

The abstract compare (``tclsh scripts/compare_lef.tcl -sides
build/frc/views/frc.lef build/frc-compact/views/frc.lef A0 compact``)
lists what differs:

- Outline: 300.888 x 200.61 um, 60,361.1 um2, 1.4999 in A0; 268.002 x
  178.74 um, 47,902.7 um2, 1.4994 in compact.
- Keep-out obstruction: open at 132.948 165.61 167.948 200.61 um in A0, at
  116.478 143.74 151.478 178.74 um in compact. Compact's opening is 35 x
  35 um against the north edge, its centre 0.023 um west of the die's
  centre line (one site is 0.054 um). Both are open on M1 to M7 and the
  threshold layers.
- Signal pins: 424 of 424 at other positions; the 167 east and west pins
  on M6 (A0: M4), the 257 south pins on M5 as in A0. Each pin's position
  and layer in both stand in ``build/frc-compact/lef_compare.log``.
- Supply pins: VDD 112 M9 straps in A0, 98 in compact; VSS 114 and 101.
  No strap is the same in both.

The views of ``make $O VARIANT=compact views`` at SS give clk_core setup
slack 19.1 ps and hold 26.3 ps with the timing-model constraints
(``build/frc-compact/views/manifest.txt``).

5. Failing cases
----------------

Layout check, ``make layout-cases`` (``tests/cases/layout/run.tcl``, 24
passed, 0 failed). A0's 14 cases write the same DEF and netlist files as
before. The compact cases write a small layout in compact's core (4,883
sites by 646 rows, 2.16 um margin, die 268.002 x 178.740 um):

===============  ===================================  ========================================
Case             Layout and target                    Result
===============  ===================================  ========================================
compact          65%, ``CHECK_UTILIZATION=0.65``      every check passes
compact-option   65%, ``-utilization 0.65``           every check passes
compact-at-52    52%, ``CHECK_UTILIZATION=0.65``      only utilization fails: start 52.0%
                                                      (6,007 um2 of cells), target 65%
compact-default  65%, no target (52%)                 only utilization fails: start 65.0%
compact-cut      65%, rows cut 48.6 um at the west    every check passes
                 and east edges, margin 2.16 um
compact-cut-box  the same without the margin          utilization (102.9%) and macros fail
bad-target       ``CHECK_UTILIZATION=65``             ``FAIL read``
bad-margin       ``-core_margin -1``                  ``FAIL read``
wide-margin      ``-core_margin 3``                   ``FAIL read``: the rows lie beyond it
===============  ===================================  ========================================

Floorplan check: the copied placement fails the luma row at 0.300 um
(section 3), the case of a row below the edge by more than allowed.

Abstract compare, ``make VARIANT=compact lef-side-cases``, on copies of
compact's abstract made by ``tests/cases/lef/swap_pins.tcl``:

- ``swapped_order``: ``m_axi_araddr[0]`` and ``m_axi_araddr[1]``
  exchanged. ``lef: FAIL the pins of the south edge leave A0's order at
  place 143``, and ``2 of 257 pins of the south edge out of A0's order``.
- ``swapped_sides``: ``pix_valid`` and ``scan_en`` exchanged. ``lef: FAIL
  signal pin pix_valid is on the east edge in A0, on the west edge``, and
  the same for ``scan_en``.

The same exchange in A0's own abstract fails the same way. A copy of A0's
abstract with each of its 203 OUTPUT pins made INPUT fails 203 times, on
direction.

6. Continuous integration step
------------------------------

The step "sign-off of compact: design, bench" of ``.ci/run``::

  make VARIANT=compact build/frc-compact/src/rtl/frc_pkg.sv
  signoff run signoff/frc-compact.toml --only design,bench -j 1 --out build/so-compact-ci

``PASS design 14 of 14 items``, ``PASS bench 16 of 16 items``,
``bench_cycles_per_block=74``, ``SIGNOFF PARTIAL`` with 2 passed, 75.7 s.
The RTL copy was current. CI runs the command with ``-j 12``; this run
took one job.

7. What was not run
-------------------

- ``make VARIANT=compact compact-checks`` and ``make signoff-compact`` as
  whole targets (section 1).
- The whole sign-off of compact.
- ``make handoff`` as a whole; ``views`` ran for compact alone.
