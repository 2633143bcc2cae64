Hold buffers of revision B0: where they are and why (hold-1)
============================================================

Revision b0's final netlist has 7,117 hold buffers, A0's release layout
4,742 (``runs/b0-1-first-layout.rst``). This record finds where they are,
reads b0's hold paths before repair, and tries fixes in the clock tree on
b0's placement. Derivative compact takes its tree settings from it.

``scripts/hold_paths.tcl`` (``make hold-paths``, commit ac2c57f) does the
counting. For each hold buffer (``hold*``) it follows the hold buffers
behind it to the pins that it holds. For each such endpoint it takes the
worst hold path over both corners and modes. It walks the launch and the
capture clock branch from the clock port, with the clock gates on each,
and finds the cell where the two branches part. A buffer is counted once,
at the worst endpoint that it holds. Branches are classed so:

- ``unit_gate_differs``: a unit gate of the RTL lies on one branch alone,
  or each branch passes a different one.
- ``macro_gate``: the capture branch alone passes a macro's own gate.
- ``synthesis_gate_differs``: the branches pass different gates of
  synthesis, and the same unit gates.
- ``below_gates``: both branches pass the same gates and part below them.
- ``ungated``: neither branch passes a gate.
- ``port``: the path starts or ends at a port.

Run on b0's placement, at 4 threads, the cts stage of ``flow/frc/cts.tcl``
with b0's settings gives 3,588 hold buffers, the route stage 2,386 and the
eco stage 1,143. The total is 7,117, with +13.6 ps of setup and +8.9 ps of
hold after the eco stage, as b0-2 gave at 8 threads. The same cts stage on
A0's placement gives A0's 2,190. These runs are ``hold-1-b0`` and the tree
trials below. Each ran the stage runner as ``tools/flow.mk`` runs it, into a
scratch folder. A scratch settings file added to b0's settings saved a copy
of the layout before ``repair_timing -hold``.

1. Where the hold buffers are
-----------------------------

``make hold-paths`` on the two final layouts (extracted wires):

==============================  ==================  ==================
Endpoint kind                   A0 (4,742)          b0 (7,117)
==============================  ==================  ==================
Register scan input (SI)        2,314 ends, 3,309   3,805 ends, 5,312
Register data input             1,435 ends, 1,014   1,158 ends, 1,215
Macro input                     368 ends, 419       316 ends, 546
Output port                     --                  44 ends, 44
Clock gate enable               110 ends, 0         7 ends, 0
==============================  ==================  ==================

==============================  ==================  ==================
Launch and capture branches     A0 (4,742)          b0 (7,117)
==============================  ==================  ==================
``synthesis_gate_differs``      3,333 ends, 3,730   3,147 ends, 3,775
``unit_gate_differs``           --                  1,387 ends, 2,116
``macro_gate``                  --                  316 ends, 546
``port``                        261 ends, 429       275 ends, 540
``ungated``                     618 ends, 583       145 ends, 115
``below_gates``                 15 ends, 0          60 ends, 25
==============================  ==================  ==================

- b0 has 2,375 hold buffers more than A0.
- 2,116 of them hold endpoints whose branches differ by a unit gate. A0 has
  no unit gate.
- 1,648 of those 2,116 are at scan inputs (919 endpoints), 468 at data
  inputs (468 endpoints).
- Branches that differ by gates of synthesis alone cost the same in both:
  3,730 buffers in A0, 3,775 in b0.
- One hold buffer holds a band macro input in b0's final netlist, 50 in
  A0's (``scripts/hold_count.py``). 313 of the 316 ``macro_gate`` endpoints
  are inputs of the FIFO and vector-row macros, which have no clock advance.
  A0 has 292 such endpoints and 76 at band macros.

2. Hold paths before repair
---------------------------

``make hold-paths HOLD_MODE=open`` on the cts stage's copy before hold
repair lists every endpoint under the repair's 10 ps margin, at the fast
corner on the placement's wire estimate:

========================  =========  ======  ======  =======  =======  ======  =====  ===========
Branches                  Endpoints  Worst   Mean    Launch   Capture  CRPR    Skew   Common
                                     slack   slack   clock    clock                   levels
========================  =========  ======  ======  =======  =======  ======  =====  ===========
A0 ``synthesis``          1,180      -12.0   +4.5    198.0    230.4    11.6    20.8   2.9 of 10.0
A0 ``ungated``            132        -12.9   +3.8    199.0    228.7    9.2     20.6   2.2 of 10.6
A0 ``port``               202        -12.8   -9.0    --       113.2    --      --     --
A0, all                   1,514
b0 ``synthesis``          1,429      -13.7   +4.4    213.2    248.0    14.8    20.1   4.5 of 11.1
b0 ``unit_gate_differs``  658        -19.1   +1.6    215.3    249.5    10.1    24.2   2.7 of 11.4
b0 ``macro_gate``         169        -21.7   +3.2    151.5    178.4    13.0    14.0   4.0 of 8.5
b0 ``ungated``            52         -10.8   +4.5    187.3    217.4    13.0    17.1   3.9 of 9.4
b0 ``below_gates``        24         +5.8    +8.9    213.7    246.9    31.8    1.5    10.5 of 11.1
b0 ``port``               202        -24.1   -14.0   --       115.0    --      --     --
b0, all                   2,534
========================  =========  ======  ======  =======  =======  ======  =====  ===========

Times are in ps. Launch is the early arrival at the launch register's
clock pin, capture the late arrival at the capture clock pin, skew the
capture less the launch less the CRPR credit. The repair's own count was
1,514 endpoints for A0 and 2,536 for b0.

The worst path of ``unit_gate_differs`` is a scan path from the
compensator's registers into the repair engine's. Its two branches share
two buffers::

  Startpoint: u_mc.head_tag[18]$_DFFE_PP_   Endpoint: u_rep.tag_now[3]$_DFFE_PP_   Corner: fast
    40.7   59.5 ^ clkbuf_1_0__f_clk_core/Y (BUFx4_ASAP7_75t_L)
    19.0   78.5 ^ clkbuf_leaf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
    14.6   93.1 ^ g_mc_gate.u_gate.u_cell/GCLK (ICGx5_ASAP7_75t_SL)
    ...
    11.7  166.7 ^ clockgate$_256/GCLK (ICGx8DC_ASAP7_75t_SL)
    19.7  209.7 ^ clkbuf_leaf_3__018039_/Y (BUFx4_ASAP7_75t_L)
    33.9  243.7 v u_mc.head_tag[18]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     0.0  243.7 v u_rep.tag_now[3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    45.9   67.6 ^ clkbuf_1_0__f_clk_core/Y (BUFx4_ASAP7_75t_L)
    ...    (five more buffers of the main tree)
    19.3  214.9 ^ clockgate$_163/GCLK (ICGx8DC_ASAP7_75t_L)
     4.0  255.9 ^ u_rep.tag_now[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     8.0  263.9   clock uncertainty
    -8.1  255.8   clock reconvergence pessimism
     6.9  262.8   library hold time
   -19.1   slack (VIOLATED)

The scan links show the same thing over the whole chain. Each of the 15,964
links of b0 (15,963 of A0) goes from one flop's QN to the next flop's SI,
with no logic. By the gates on their two clock branches:

=============================  ===================  ===================  =================
Scan links (tree, fast)        Links                Under 10 ps of hold  Launch branch
                                                                         below the parting
=============================  ===================  ===================  =================
A0, same gates                 8,130                111                  8.3 ps
A0, synthesis gates differ     7,833                1,072                48.0 ps
b0, same gates                 7,708                71                   5.3 ps
b0, synthesis gates differ     7,241                1,405                64.3 ps
b0, a unit gate differs        1,015                634                  138.5 ps
=============================  ===================  ===================  =================

The five unit gates of the RTL in b0's tree (before hold repair):

==================================  =========  =============  ======  ================
Gate                                Registers  Tree buffers   Levels  Registers' span
                                    behind     behind         behind
==================================  =========  =============  ======  ================
``g_mc_gate`` (compensator)         2,762      455            10      258.9 x 97.2 um
``u_mc.g_lanes_gate``               912        168            8       251.5 x 66.2 um
``u_rep.g_lane[0].g_gate``          1,380      180            7       134.6 x 76.4 um
``u_rep.g_lane[1].g_gate``          1,380      193            7       124.5 x 62.9 um
``u_band.g_pack_gate``              300        27             4       64.9 x 31.9 um
==================================  =========  =============  ======  ================

``g_mc_gate`` also drives ``u_mc.g_lanes_gate``, whose 912 registers it
counts. Together the five gates hold 6,734 of the 15,916 registers, and
1,023 of the 1,882 tree buffers of ``clk_core`` lie behind them. The
compensator's gate stands behind the tree's third buffer, 78.5 ps from the
port at the fast corner. b0's 354 gates of synthesis have 1,373 tree buffers behind them
(1.9 levels on average), A0's 1,869 gates 135 (1.0 level).

The other causes that the plan named were checked and ruled out:

- Gated branches late against free ones: at the fast corner the mean early
  arrival is 217.5 ps at free registers, 216.9 ps behind gates of synthesis
  and 214.9 to 215.5 ps behind each unit gate. The tree builder balanced
  them within 2.6 ps.
- The looser skew limit: with A0's 25 ps and b0's gates the same placement
  takes 3,885 tree buffers, 9 to 14 levels and 5,670 hold buffers after the
  tree, against 3,588 at 40 ps (trial ``skew25`` below).
- The macro gates' BUFx24 and the band advance: one band macro input has a
  hold buffer (A0: 50), and the band macros stand 40.7 ps before the
  register mean at SS. The other seven macros take 546 buffers against
  A0's 419 at all macro inputs.

3. Cause
--------

A scan link joins two neighbouring flops with no logic between them. Its
hold slack is the flop's clock-to-Q (30 to 41 ps at the fast corner in the
paths read) less the SI hold time (5 to 7 ps), the 8 ps of uncertainty and
the skew between the two clock branches. That skew grows with the part of
the branches that the two flops do not share: the 5% early and late
derates act on it, and the CRPR credit covers only the shared part.

The chains are stitched by place, so they run through every unit. In b0,
the unit gates stand near the root (the compensator's behind the tree's
third buffer), and each drives a subtree of its own, 4 to 10 levels deep,
over its whole unit. A flop behind a unit gate and its neighbour outside
it share 2.7 levels of the tree on average (two buffers on the worst
path). Their launch branch below the parting is 138.5 ps at the fast
corner, against 64.3 ps for neighbours behind different gates of synthesis
and 48.0 ps in A0. 1,015 scan links and the data paths between the units
cross a unit gate. In the final netlist these ends take 2,116 hold
buffers, 89% of the 2,375 that b0 has more than A0.

The gates of synthesis are not the cause. Their 64-bit gates drive
subtrees of their own too, but the paths between them take the same
number of hold buffers as between A0's 6-bit gates (3,775 against 3,730).

4. Fixes tried in the tree
--------------------------

Each trial is b0's cts stage on b0's placement with one change, counted
after the tree's hold repair (A0: 2,190; b0: 3,588):

================  ============================================================  =============  ============
Trial             Change to b0's tree                                           Hold buffers   Endpoints
                                                                                after the      under 10 ps
                                                                                tree           before
================  ============================================================  =============  ============
``hold-1-b0``     none                                                          3,588          2,534
``skew25``        25 ps skew (A0's)                                             5,670          3,900
``clone``         ``-clone_clock_gates``                                        3,317          --
``clone25``       ``-clone_clock_gates``, 25 ps skew                            3,061          2,122
``region25``      each unit gate copied into one a 25 um region of its loads    5,152          3,410
``region25c``     ``region25`` and ``-clone_clock_gates``                       3,831          --
``region10c``     10 um regions and ``-clone_clock_gates``                      4,189          --
``region60``      each unit gate copied into one a 60 um region of its loads    4,549          --
``all20``         every gate copied into one a 20 um region, unit gates last    4,137          2,750
``unitcopy``      a unit gate copy before each gate that it drives, and one a   5,980          4,181
                  15 um region of its own registers (169 copies)
================  ============================================================  =============  ============

- ``-clone_clock_gates`` (the tree builder's copies of the gates, 1,124 of
  them in ``clone25``) puts the gates of synthesis at the leaves, as A0's
  are. A link between two of them then has 47.2 ps of launch branch below
  the parting, as in A0 (48.0 ps). With the gates at the leaves, A0's 25 ps
  skew costs no extra tree buffers (1,723).
- Copies of the unit gates did not help. Each copy's loads are 64-bit gates
  whose flops spread past the copy's region, so every copy again drives a
  subtree of its own. Copies also split the subtree that kept a unit's own
  links together, so links inside a unit then part high in the tree.
  ``all20`` brought a unit crossing's branch below the parting down from
  138.5 to 108.1 ps and still added links that fail.

``clone25`` against b0's tree, through the route and eco stages:

==========================================  ==============  ==============
Figure                                      b0's tree       ``clone25``
==========================================  ==============  ==============
Hold buffers after the tree                 3,588           3,061
Hold buffers at global route repair         2,386           2,474
Hold buffers at the eco stage               1,143           986
Hold buffers, total                         7,117           6,521
... ``synthesis_gate_differs``              3,775           2,606
... ``unit_gate_differs``                   2,116           2,574
Setup, ``clk_core``, after the tree         +14.8 ps        +26.3 ps
Setup after global route repair             +15.4 ps        +19.5 ps
Setup after the eco stage                   +13.6 ps        +23.9 ps
Hold at FF, func and shift, after the tree  +10.0, +10.0    +10.0, +10.0
Hold at FF, func and shift, routed          +6.2, +6.2      +9.2, +9.2
Hold at FF, func and shift, after eco       +8.9, +8.9      +9.2, +9.2
Register skew at SS (at FF)                 23.0 (19.8) ps  24.9 (19.6) ps
Insertion at SS (at FF)                     370.0 (224.0)   324.3 (192.0)
Band macros before the register mean, SS    40.7 ps         41.3 ps
Port registers from the mean, SS            2.4 ps          5.5 ps
Tree buffers on ``clk_core``, levels        1,882, 8 to 13  1,723, 7 to 12
Clock gates on ``clk_core``                 375             1,487
Clock group at TT (``report_power``)        12.5 mW         19.1 mW
==========================================  ==============  ==============

The skew and insertion figures come from ``scripts/clock_report.tcl`` on the
eco stage's layout. The clock group is the timer's ``report_power`` at TT
with its default activity on the eco stage's layout, an estimate only. The
1,112 added gates clock on every edge, as A0's 1,869 did (5.26 mW of gates
on the workload, ``runs/b0-1-first-layout.rst``).

5. Decision
-----------

- No tree setting tried removes the cause. A unit gate near the root is
  plan 11's power recovery (6.15 mW estimated, ``runs/b0-unit-gates-1.rst``),
  and its subtree is what parts its flops from their neighbours.
- ``clone25`` cuts 596 hold buffers (8.4%) and gives 10.3 ps more setup. It
  costs an estimated 6.6 mW of clock power, against a power aim of 3% of
  b0's 25.5 mW of cells (0.77 mW), and its netlist got no verdict from
  eqcheck (section 7). It is not taken.
- ``flow/frc/cts.tcl`` is unchanged. No new setting is needed, since the
  tree options and the skew limit are settings already.
- Compact keeps b0's tree settings in ``flow/frc/compact/cts.tcl``.
- The unit gate crossings, 2,116 buffers in b0, are the count to watch on
  compact's layouts (``make VARIANT=compact hold-paths``).
- Two fixes outside the tree were not tried. Scan chains that keep each
  unit gate's flops together would leave fewer scan links across a unit
  gate (1,648 of the 2,116 buffers hold scan inputs). A unit gate below the
  gates of synthesis, or merged into their enables, is an RTL or synthesis
  change.

6. Checks of the script
-----------------------

- ``make VARIANT=b0 hold-paths``, with ``BUILD`` on b0's released build
  folder and ``HOLD_DIR`` in a scratch folder, gives b0's column of
  section 1 (exit 0).
- The same with ``HOLD_STAGE=place`` fails, since the placed layout has no
  clock tree (exit 2)::

    Error: hold_paths.tcl, 24 hold: .../frc-b0/place/frc.odb has no clock tree

7. Not run, or run without a verdict
------------------------------------

- The final stage, the sign-off command's checks and the workload's power
  of ``clone25``. Its power figure is the timer's estimate at TT.
- eqcheck of ``clone25``'s eco netlist against b0's RTL copy, by the
  recipe of ``make equivalence``: INCONCLUSIVE (exit 2) at its 1,800 s
  budget, with 14,384 registers left without a partner. An inconclusive
  run fails. The same recipe on b0's own final netlist gave EQUIVALENT
  (exit 0) in about one minute, so the gate copies keep the check from a
  verdict. This is a second reason not to take ``clone25``.
- Any trial on compact's floorplan, which did not exist yet.
- Scan chains kept within a unit gate, and any RTL or synthesis change.
