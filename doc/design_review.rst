Design review
=============

The plan was reviewed against the requirements before design work, and again
later by reading alone. Each row gives the failing case that was shown, its
severity, the fix in the specification, and the test or run that covers it.
A row stays until its test or run exists and passes. The state column names
that evidence: "passes at" gives the commit at which the sign-off's bench
check ran the named runs and passed them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A vector of 64 quarter pels at reference distance 1 and phase 0.4 was
       scaled by the phase twice, giving -2.56 and +3.84 pels instead of
       -6.4 and +9.6.
     - serious
     - The front end outputs v = mv / refdist. d0 and d1 are formed once
       from v, and every vector row stores v (spec, Vector front end and
       Displacements).
     - bench run ``phases``: t = 64, 102, 128, 205 with refdist 1 to 3
     - passes at 4aebf09
   * - DR-2
     - The frame-start word of frame N+1 reached the registers while 32 to
       64 blocks of frame N were still in the pipeline, which then ran with
       N+1's phase and lambda.
     - serious
     - Two frame slots. Every block carries its slot and every unit reads
       the settings of that slot (spec, Frame settings and the frame token).
     - bench run ``phases``: back-to-back frames with different settings
     - passes at 4aebf09
   * - DR-3
     - Replies ordered against blocks deadlocked after two reads: the second
       stalled decode, so the front end could not finish the row the first
       reply waited for.
     - serious
     - Replies are answered at decode into a four-entry FIFO that the pixel
       port drains between blocks. They are not ordered against blocks
       (interface, Pixel stream words).
     - bench run ``regs`` with the pixel stream stalled
     - passes at 4aebf09
   * - DR-4
     - Bursts limited by the 64-beat read FIFO allowed 1,024 bytes in
       flight. At a 200 ns round trip that gave 115 cycles a block.
     - serious
     - Bursts are issued against band space reserved by the fill
       scheduler. RREADY falls only as a backstop.
     - bench runs ``workload`` (200 ns) and ``stress`` (400 ns, random R
       gaps)
     - passes at 4aebf09: 73 and 73 cycles
   * - DR-5
     - A refinement at -32.25 pels and its window needed column -33, and
       line -13 at -12 lines. The read wrapped into recycled words.
     - serious
     - Every candidate, refinements included, is clamped to the reach before
       it is scored (spec, Repair engine). The band asserts that no read
       leaves the resident window.
     - bench run ``reach,band``; band residency assertion in every run
     - passes at 4aebf09
   * - DR-6
     - At 56,000 cells for three candidates a pass and 50,500 for two, the
       sizing rule picked two, at about 90 cycles a block.
     - serious
     - The parameter is chosen only among values whose measured steady
       state is at most 76 cycles a block, then nearest 50,000 cells.
     - first synthesis: cells and cycles for 3 and 4 (``runs/``)
     - done (``runs/cands-2.rst``)
   * - DR-7
     - A reset with 64 beats outstanding and the interconnect not reset
       delivered old beats as new lines, up to 128 beats into 64 entries.
     - serious
     - ``rst_n`` is the interface's ARESETn. Quiesce and axi_idle serve a
       stop without reset (interface, Quiesce and idle; Reset).
     - bench runs ``quiesce`` and ``reset``
     - passes at 4aebf09
   * - DR-8
     - At 47,000 cells the 3:2 core was 257 to 263 um wide, but the row of
       12 band macros with the keep-out needed 266 um.
     - serious
     - The north row holds the 8 luma macros (197 um). Chroma pairs go
       outboard if the core allows, else to the south corners, chosen by a
       fit check before placement.
     - first floorplan: fit check output and layout picture
     - chroma outboard at 295.6 um against 283.8 um needed (run ``full-1``,
       ``doc/floorplan.rst``; picture ``runs/full-1-placed.png``)
   * - DR-9
     - 48 mW of macros on 19,374 um2 at the north edge, fed at single points
       on a 50 um pitch, read about 4.2% static drop.
     - serious
     - Chroma leaves the row (32 mW remain). Dense M8 straps over it. The
       SoC feed is modelled as 16 um sources at a 50 um pitch, and the drop
       is estimated on the first floorplan.
     - static IR estimate on the first floorplan, then the sign-off ir check
     - estimate 1.80% (VDD) and 1.79% (VSS) on the placed design
       (``runs/pdn-2-grid.rst``); the sign-off ir check waits for a routed
       design
   * - DR-10
     - The fallback of two columns of three 84 um macros on each side needed
       252 um of height in a 186 um core.
     - minor
     - The fallback is two columns of two luma macros on each side (168 um),
       chroma unchanged.
     - used only if global route overflows in the pair channels
     - not needed: no gcell edge over full capacity (run ``full-1``)
   * - DR-11
     - Pass-1 costs depend on the left block through the predictor.
     - minor
     - Pass-1 SADs are held and their lambda terms added once the predictor
       is known. Scoring order is pass, then lane.
     - bench run ``workload`` against the model
     - passes at 4aebf09
   * - DR-12
     - The left neighbour at a stripe's first column and the upper-right at
       its last lie in other stripes.
     - minor
     - Missing neighbours are replaced, never read: by D in the repair
       engine, by (0, 0) in the front end's intra median.
     - bench run ``reach,band`` (two stripes)
     - passes at 4aebf09
   * - DR-13
     - The RRESP sticky bit is set on ``clk_fab`` and read on ``clk_core``.
     - minor
     - It crosses by synchronizer and is listed among the crossings.
     - bench run with RRESP errors; sign-off crossings check
     - bench passes at 4aebf09; crossings check not yet run
   * - DR-14
     - The plan counted 1,644 macro inputs.
     - minor
     - 12 x 138 = 1,656.
     - none needed
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-15
     - Quiesce written mid-frame while vectors kept coming: the front end
       filled, a vector stuck at the head of the vector FIFO, and the status
       read and the clearing write behind it were never decoded.
     - serious
     - From the quiesce write until it is cleared, the stream carries only
       register words (interface, Quiesce and idle). A READ of CLIP among
       them no longer waits on fetches that the quiesce stops: while it is
       held, the fabric side fetches as with quiesce at 0, so the vectors
       ahead pass and the words behind it are decoded (interface, The clip
       flag).
     - bench run ``quiesce`` in mid-frame; a READ of CLIP among the
       register words of a quiesce: ``runs/quiesce-clip-1.rst``
     - passes at 4aebf09; the READ of CLIP during a quiesce passes at
       58c9f4b on every part's RTL (``make quiesce-clip-cases``)
   * - DR-16
     - Clamping d0 and d1 apart at t = 0.2 and v = 100 pels gave a pair
       that crossed the output frame 9.6 pels from the pixel, and left the
       stored v undefined.
     - serious
     - v itself is clamped to limits that depend on the frame's phase, and
       d0 and d1 follow from the clamped v (spec, Vector front end).
     - bench run ``reach,band``; model self-test of the limits
     - passes at 4aebf09
   * - DR-17
     - A status read directly after a quiesce write read "idle" while the
       quiesce had not yet reached the fabric, which then issued a burst.
     - serious
     - axi_idle is a fabric acknowledgement of the latest CONTROL write and
       reads 0 until it returns (interface, Quiesce and idle).
     - bench run ``quiesce``: the read right after the write reads 0, also
       with ``clk_fab`` slowed to 20 ns
     - passes at 4aebf09
   * - DR-18
     - A read of the clip flag right after a frame's last vector was
       answered before that vector reached the clamp, and the next frame
       start cleared the flag, so the clip was never seen.
     - serious
     - A read of CLIP is held until the front end has taken every VECTOR
       and FRAME_START word ahead of it and has clamped every vector among
       them. While it is held, the fabric side fetches as with quiesce at
       0, so the hold no longer waits on fetches that a quiesce stops.
       axi_idle lives in STATUS, which is answered at once.
     - bench run ``regs`` (the read follows a clipped last vector); a read
       of CLIP during a quiesce: ``runs/quiesce-clip-1.rst``
     - passes at A0 and, with both respin switches set in a copy of the
       package, at A1; the read during a quiesce passes at 58c9f4b on
       every part's RTL (``make quiesce-clip-cases``)

Closure review
--------------

The routed revision A0 and its first sign-off runs were read against the
requirements once more. Row R-1 changes the architecture, so its choice was
read again by a reviewer who had no part in it. That reading found no fault
that stops the respin and asked for four things, listed under R-1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R-1
     - The A1 tie rule turns the compare's less-than into less-or-equal: an
       equality term of about 18 XNOR2 and an AND tree per compare, two
       compares a cycle. The spares near ``u_rep.u_cmp`` held one cluster of
       nine gates. The clip flag needs a flop, its set and clear, the
       CLIP decode and the join into the read data, from clusters with one
       gate of each kind, up to 50 um away.
     - serious
     - The compare forms "later beats earlier" as the carry out of
       ``earlier + ~later + keep_last``, with ``keep_last`` from a kit tie
       cell behind ``frc_tie``, which synthesis keeps (spec, Repair). A1
       moves that net's loads (one in ``full-12``, four in ``full-9``) to a
       spare tie-high cell. Every cluster
       gains AND2, OR2, NAND3, NOR3 and a tie-high; three clusters on
       ``clk_core`` stand between the clip event and the read data; the
       frame start ``u_vfe.start_take`` is kept. After the second reading,
       ``beats()`` takes the tie as an argument, and the layout checks and
       keeps the tie net and the respin nets (``keep_respin_nets``).
     - ``runs/a1-trial.rst``: both changes from spares 2 to 18 um from the
       logic they join; the compare keeps 149.8 ps at A1 (est., TT-only
       macro view)
     - A1 built and frozen (``signoff-a1-2``); tie, clip and both proved
       by the chain of ``runs/a1-proof-chain.rst``
   * - R-2
     - The register comparison failed on 805 band registers, and
       ``u_band.*`` was listed as retimed though nothing was retimed.
     - moderate
     - Each place register held four pairs of bits equal from reset on,
       now kept once. The replay select and the place registers were
       unpacked arrays that the RTL reader took as memory words, now packed
       arrays. ``capture_pair [2][2]`` had its window rows paired crosswise
       by the two sides, since the reader packs an unpacked inner
       dimension with its first element at the top; it is now one packed
       word a frame. The retimed listing is gone.
     - ``runs/rtl-2-band-registers.rst``; sign-off rtl check
     - passes (``so_rtl10``: 7 of 7 items)
   * - R-3
     - The sign-off's static IR check read 4.18% on VSS at a vector row on
       the south edge, 35 to 48 um of M9 below the lowest VSS feed row.
     - serious
     - The FIFOs and vector rows straddle that feed row. Grid joins onto
       macro straps leave no M8 edge of 60 to 500 nm beside a 50 nm gap.
     - ``runs/ir-4-south-macros.rst``: 2.10% VDD, 2.23% VSS (``so_6``)
     - passes
   * - R-4
     - The core was 3:2, the die 299.916 x 201.420 um (1.489:1), and the
       outline was recomputed from each synthesis.
     - moderate
     - The die is 300.888 x 200.610 um (1.4999:1), the core 5,492 sites by
       727 rows inside it at 52% starting utilization, both written as
       numbers in the floorplan (doc/floorplan.rst, Outline).
     - ``make check`` (utilization, die ratio); sign-off goals
       ``die_area_um2`` and ``die_aspect``
     - passes
   * - R-5
     - Gray pointers from ``clk_core`` to ``clk_fab`` were bounded by 1000
       ps, over their source period of 841.75 ps, so bits of two steps
       could reach a synchronizer in one sample.
     - serious
     - Every gray pointer and request entry is bounded to 841.75 ps in
       both modes. A bench checker asserts one bit and one step per source
       edge on all six pointers, three destination edges for every
       crossing level, and stable request entries from write to read.
     - every bench run (``tb/frc_tb_cdc_check.sv``); ``make cdc-cases``
       sees each assertion fail on a broken copy
     - passes
   * - R-6
     - The four-state run had no make target, so the sign-off build did
       not run it.
     - moderate
     - ``make xcheck`` runs the workload in four states, and ``make
       signoff`` runs it.
     - ``make xcheck-case``: a copy whose quiesce bit has no reset fails on
       ``m_axi_arvalid x``
     - passes
   * - R-7
     - Shift mode loaded the pixel outputs with 10 fF, functional mode with
       5 fF.
     - minor
     - Both modes give every output 10 fF. The limits hold shift mode to
       at least 10 fF, so 5 fF in both failed the sdc check.
     - sign-off sdc check, both modes
     - passes

Speed grade review
------------------

The plan of the speed grade ``fast`` (765 ps, revision A1's function, A0's
outline and pins) was read against the requirements before its first
layout. Each row is tested by the run or check it names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - SG-1
     - A0's worst VSS point read 2.39% in the release run. At 765 ps the
       command's power rises about 7% and the clock tree's 10%, so VSS was
       estimated at 2.55 to 2.63% against 2.5%, with M8 and M9 at their
       spacing limits and M9 carrying the LEF's supply pins.
     - serious
     - The margin is to come from where the current is drawn, with the
       feed points as the specification states them, and a supply-pin
       change stated as a LEF difference. ``make VARIANT=fast ir`` measures
       the first placement; the sign-off's ir check judges the routed
       layout.
     - ``make VARIANT=fast ir`` on ``fast-1`` (1.43% VDD, 2.06% VSS, as
       A0's estimate); the ir check of ``signoff-fast-1`` (2.31% VDD,
       2.47% VSS, 189.5 mW); ``make VARIANT=fast lef-compare`` (supply
       pins equal to A0's)
     - passes, with 0.24 mV of VSS margin (listed)
   * - SG-2
     - A core gray-pointer bit routed in 800 ps passes an 841.75 ps bound,
       but at 765 ps the pointer steps again before it lands, so a fabric
       sample can see a code that is none of the pointer's values.
     - serious
     - Every bound that the core period sets follows from ``core_period``
       in ``constraints/frc_period.sdc``, in both modes: 765 ps for fast,
       841.75 ps for the release part (``spec.rst``, Crossing bounds).
     - the sdc, crossings and constrained checks of ``frc-fast`` in both
       modes; every bench run of ``make fast-bench`` at 765 ps, with the
       crossing checker bound in
     - passes
   * - SG-3
     - A block needs 30.2 beats, so at 765 ps and 80 cycles 400 ns of read
       latency needs about 200 beats in flight, against 194 at 841.75 ps,
       while the integration notes named only timing views and power as
       differences.
     - moderate
     - The stress run at 400 ns is measured at 765 ps; the integration
       notes state the reads in flight and bursts outstanding of fast.
     - the stress run of ``design-fast.json`` (73.26 cycles a block at
       765 ps and 400 ns, as at 841.75 ps; ``runs/fast-bench-1.rst``);
       ``integration.rst``, Speed grade fast
     - passes
   * - SG-4
     - In A0's placed run, the paths within 77 ps of the worst included
       the cost add and the located band request on the 10-cycle loop, the
       interpolator and the FIFO ``free_ready`` logic, not only the SAD
       lanes; a larger macro clock advance would take time from the loop's
       address-to-macro step.
     - moderate
     - The first placed run at 765 ps classes its worst 200 paths, and
       each class gets its own fix; the macro clock advance stays unless
       both sides of the macros show slack.
     - ``make VARIANT=fast path-classes`` at placement, after the tree and
       on the final layout of ``fast-1`` (``runs/fast-1-first-layout.rst``):
       no class negative, macro address pins +61.2 ps (est., TT-only
       macro view), advance kept at 40 ps
     - passes

Review of revision B0
---------------------

The plan of revision ``b0`` (release clock, revision A1's function, A0's
outline and pins, a quarter less power on the workload) was read against
the requirements, the locked limits of ``frc-b0``, the released RTL,
constraints, clock-tree script and records, and the macro and clock-gate
Liberty, before its RTL was written. Each row is tested by the run or
check it names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - B0-1
     - The kit's macro models charge 1.345 pJ at each clock edge, enabled
       or not: 68.8 mW on A0's 22 macro clock pins. Gating them removes
       about 48.8 mW and alone meets the 130 mW goal, while the cells'
       share (46.5 mW) moves 5 to 8 mW.
     - serious
     - A second locked goal, ``cell_power_mw`` (``power_mw`` less
       ``macro_power_mw``) at most 38 mW, with the plan's items 2 and 3
       aimed at it; the README and ``integration.rst`` give the macro
       models' share apart.
     - the goals check of ``signoff-b0-1``: ``power_mw`` 105.47 mW (at
       most 130), ``cell_power_mw`` 25.51 mW (at most 38); the macro
       models 23.46 mW and the cells 25.51 mW stated apart
       (``runs/power/b0-signoff-b0-1.txt``)
     - passes
   * - B0-2
     - A macro gate's enable is checked at the gate's clock pin, 100 to
       240 ps earlier than today's check at the macro pin, and a band
       macro's write enable passes the fill queue's compare logic (-53 ps
       at ``ce_in`` in an early placed run; est., TT-only macro view).
     - serious
     - The gate's enable is a superset of the port's enable, from register
       outputs in at most 3 gate levels; ``ce_in`` stays exact; the budget
       is written down (``doc/b0_macro_gates.rst``, 598.2 ps at SS for the
       band macros).
     - the path class ``macro_gate_enable`` (22 paths; setup est., TT-only
       macro view): +177.1 ps at the placement of b0-1 and b0-2; after the
       tree +97.4 ps (b0-1) and +131.8 ps (b0-2); on the final layout
       +152.8 ps (b0-1) and +171.5 ps (b0-2)
       (``runs/b0-1-first-layout.rst``, ``runs/signoff-b0-1.rst``); the
       slack check of ``signoff-b0-1`` (+22.4 ps at SS, est., TT-only macro
       view); the bench-side gate check (``make b0-gate-cases``, seen
       failing on a dropped term)
     - passes
   * - B0-3
     - Nothing sized a driver for the 25 fF macro clock pin behind a gate:
       the step that puts a BUFx24 on a slow macro clock pin skipped a
       driver that is not a buffer, and an ICGx1 into the pin gives
       329 ps of slew at SS.
     - serious
     - Each gate drives its pin through a BUFx24 where A0's driver stands,
       with the gate beside it; the sizing step follows a pin's driver
       back through its gate (``flow/frc/cts.tcl``).
     - the macro clock lines of b0-1's tree: 22 BUFx24 0.0 to 1.1 um from
       A0's drivers, gates 0.3 to 3.9 um beside them; band macros 41.4 ps
       (36.9 to 47.3) before the register mean at SS on the final layout
       (A0: 38.6 ps, 26.5 to 55.1), worst macro clock-pin slew 61.7 ps at
       SS; the clock report at SS, TT and FF; the slack and electrical
       checks of ``signoff-b0-1``
     - passes
   * - B0-4
     - The idle windows named for unit gating were not idle: fill words
       wait in the band's queue after a segment's last beat, the
       compensator's output queue drains on ``pix_ready`` after its
       reads, the SAD lanes hold a pass's last rows after its last control
       beat; and a gate shut while ``rst_n`` is low skips the synchronous
       reset.
     - serious
     - A unit gate is enabled by its input valid, any valid or non-empty
       state in the unit, or reset asserted (``doc/spec.rst``, Unit clock
       gates and held data).
     - ``make b0-switch-bench``: the locked bench's 12 runs (reset
       mid-pass, quiesce and resume, ``pix_ready`` stalls among them) give
       the same printed lines with each switch on and off and with all
       three; ``make b0-gate-cases``: a lane gate without its output valid
       and the compensator's gate without its output queue each fail the
       bench; ``make b0-unit-gate-cases``: each unit gate's enable equals
       the OR of its terms at every core edge of the 12 runs, and the
       compensator's gate stuck open fails (``runs/b0-unit-gate-check-1.rst``);
       the gate-level check of ``signoff-b0-1`` (24 of 24)
     - passes

The lesser findings were folded into the plan and run: leakage is
2.67 mW, 2.45 mW of it in the macros, so threshold swaps are not a source
(``runs/power/a0-signoff-5.txt``); the hold buffers at band macro inputs
were counted on A0's release layout (50 in its final netlist, 49 after its
tree) and on b0-2 (one in its final netlist, one after its tree;
``scripts/hold_count.py``); ``make VARIANT=b0 ir``
ran at b0-1's placement (1.96% and 2.06%); eqcheck with clock gates taken
as enables and the command's RTL comparison ran on b0's first synthesis
(EQUIVALENT; 7 of 7 items); the new package parameters stand below the
lines that A1's patches change; the one mutant of a gate's enable that
survived (17, the compensator's gate enable stuck at 1) is listed with
its reason in ``runs/signoff-b0-1.rst``.

Review of derivative compact
----------------------------

The plan of the derivative ``compact`` (revision b0's function and power in
a 3:2 die of at most 80% of A0's area, signal pins on A0's sides in A0's
order) was read against the requirements, the locked limits of ``frc-b0``,
the released floorplan, placement, clock-tree, IR and layout-check scripts,
and the records ``route-3``, ``b0-1`` and ``signoff-b0-1``, before its first
layout. Each row is tested by the run or check it names. Where the result is
the sign-off's, it is in ``runs/signoff-compact-1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - C-1
     - At 263.682 um of core the chroma pairs went to the south corners
       (84 um tall). The two pockets of rows above them, about 2,865 um2
       each, joined the rest on M1 to M4 only through 5.4 um of rows, each
       chroma pin channel opened into one, and the pixel and scan pins faced
       the backs of c3 and c0, 2.2 um away. The rows that can hold cells
       were about 25,460 um2, so b0's final cells filled 58.0% of them;
       without the pockets global placement saw 66.6% against A0's target
       density of 0.60 and stopped.
     - serious
     - Three chroma arrangements compared at placement and global route. A
       row region joined to the rest only through rows under 10 um tall
       holds planned logic or is removed. Pin spans follow the logic.
       Global placement's density is the fill of the rows that can hold
       cells plus 0.20, as A0's 0.60 at 40.2% (``floorplan.rst``,
       Derivative compact).
     - ``runs/compact-fp-1.rst``, two rounds. Second round, columns,
       corners and south: setup on the global routes +30.4, -67.4 and
       -5.5 ps (est., TT-only macro view); wire 654,823, 744,050 and
       803,499 um; edges in the reserve 432, 360 and 2,302 (A0 368), none
       over the full capacity. The columns' cluster at the west strip's
       mouth traced to the placement density (0.72: 191 edges, setup
       -15.1 ps, est., TT-only macro view; 0.80 kept). Columns taken;
       the 5.34 um rows between each column's macros removed; density 0.80
       at 60.0% fill of 22,217.5 um2 (``compact-6``); 0 router markers on
       ``compact-1`` to ``compact-6``
       (``runs/compact-1-first-layout.rst``)
     - done: columns taken; ``signoff-compact-1`` routing 6 of 6 (0 opens,
       0 shorts, 0 rule violations, nothing above M7), SIGNOFF PASS
       (``runs/signoff-compact-1.rst``)
   * - C-2
     - The statement of work fixes 52% starting utilization and the layout
       check held it to 0.52 within half a point. Compact's 65.0% failed
       that check on every landing, and dropping the check would leave the
       outline unheld.
     - serious
     - A0, A1, ``fast`` and ``b0`` keep the statement of work's outline.
       Compact's outline is the derivative's own specification: a die at
       most 80% of A0's, planned at 65.0% (``spec.rst``, Derivative
       compact, Outline). The layout check holds compact to 65.0% within
       half a point (``CHECK_UTILIZATION=0.65``), with the core as the die
       less 2.16 um (``CHECK_CORE_MARGIN``).
     - ``runs/compact-checks-1.rst``: the layout check on compact's
       placement, 65.0% (11,971 um2 of cells and 17,907 um2 of macros in
       45,991 um2 of core), PASS; ``make layout-cases``, 24 passed, with
       the case ``compact-at-52`` (a compact floorplan at 52.0% against
       65%) and ``compact-default`` (65% against the default 52%) each
       failing on utilization alone; the sign-off's goals
       ``die_area_um2`` and ``die_aspect``
     - passes (``compact-checks-1``, and ``compact-checks`` on
       ``compact-6``); ``signoff-compact-1`` goals 6 of 6 (47,903 um2,
       1.4994)
   * - C-3
     - b0 put each macro gate's BUFx24 where A0's driver stood, read from
       A0's routed DEF. In compact every band macro moves, and A0's c2 and
       c3 clock pins lie 9 to 14 um beyond compact's east edge. The drivers
       of the 25 fF pins would stand 27 to over 100 um from them (b0: 0.0
       to 1.1 um), and the 40 ps advance and 80 ps sink slew would be lost
       at the chroma macros.
     - serious
     - Each gate and its BUFx24 stand at their own macro's clock pin, and
       no driver place is read from A0 (``flow/frc/compact/cts.tcl``). Each
       macro gate is moved to its pin before the tree. The luma row stands
       four rows below the core's north edge, with driver rows over each
       pair's channel. The tree is asked for a 50 ps advance
       (``clocking.rst``, Derivative compact).
     - ``runs/compact-1-first-layout.rst``: on ``compact-6`` every driver
       1.0 to 4.7 um from its pin, the band macros' 1.0 to 3.8 um
       (``compact-1``: luma 18.9 to 41.5 um); every band macro 38.8 to
       43.8 ps before the register mean at SS after the tree, chroma 39.4
       to 43.7 ps; 43.6 ps (36.4 to 47.4) on the final layout (b0 40.7 ps);
       the clock report at SS, TT and FF; the slack and electrical checks
       of the sign-off
     - passes: ``signoff-compact-1`` slack 36 of 36 (setup +20.1 ps, hold
       +9.6 ps, est., TT-only macro view), electrical 13 of 13, clocks 16 of
       16 (clock pin slew 28.6 ps at TT, limit 60 ps)

The lesser findings were folded into the plan and run:

- A0's source grid clipped to compact's die keeps 15 ``VDD`` pads of 24 and
  none over the north part of the luma row, so the pads were laid out again
  to cover the die: 24 ``VDD`` and 15 ``VSS`` pads (``floorplan.rst``,
  Derivative compact), listed in ``integration.rst``. ``make VARIANT=compact
  ir`` at a placement read 1.73% on ``VDD`` and 1.68% on ``VSS``
  (``runs/compact-1-first-layout.rst``); the sign-off's ir check on the
  routed layout read 1.11% and 1.26% (``runs/signoff-compact-1.rst``).
- The luma row and the pocket south of the keep-out keep A0's sizes, so the
  setup estimate rested on b0's final margins (+13.4 ps interpolator,
  +15.6 ps loop cost; est., TT-only macro view). ``compact-6`` has +14.0 ps
  of setup on the extracted route in the flow and +20.1 ps in the sign-off
  (est., TT-only macro view; ``runs/signoff-compact-1.rst``).
- ``route-3`` showed no overflow while 368 edges used the reserve, so each
  arrangement's edges in the reserve were counted at the channel mouths and
  keep-out corners, and each cluster was traced (``runs/compact-fp-1.rst``).
  No edge was over its full capacity in any study run or layout.
- The luma row is 198.92 um wide (4 x 38.44 + 2 x 1.08 + 35 + 8); the
  floorplan document's 198.96 um was a sum error and is mended.
- The abstract also differs in its M9 supply pins and its keep-out place:
  the abstract compare lists both (``runs/compact-checks-1.rst``,
  ``integration.rst``, Derivative compact).
