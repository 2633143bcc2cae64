Placement with scan: the band's repair port and the synthesis margin
====================================================================

Run ``place-6`` was the first placement with scan and spares in the flow.
Every flip-flop became an SDFH cell after the floorplan, the spare clusters
and the 18 chains were laid after global placement, and ``scan_en`` got its
buffer tree in the repair that follows. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the macros, the specification's
uncertainty and ideal clocks, from ``make timing``.

Worst paths of ``place-6``, 20 of each group, first lines::

  clk_core
  u_mc.g_lane[3].u_interp0.upper_q[15]/D        785.0  839.9  -54.8 (VIOLATED)
  u_band.u_band_l6.u_macro/addr_in[6]           766.8  818.4  -51.6 (VIOLATED)
  u_mc.g_lane[7].u_interp0.upper_q[15]/D        774.5  825.3  -50.8 (VIOLATED)
  u_fetch.free_ready/D                          776.9  824.3  -47.4 (VIOLATED)
  u_mc.g_lane[4].u_interp0.upper_q[15]/D        774.5  814.2  -39.7 (VIOLATED)
  u_fetch.win_limit[0]/D                        774.5  813.0  -38.5 (VIOLATED)
  u_mc.g_lane[7].u_interp0.sample[9]/D          774.4  807.9  -33.5 (VIOLATED)
  u_band.u_band_l3.u_macro/addr_in[2]           766.8  800.1  -33.4 (VIOLATED)
  ...
  u_mc.queue[0][39]/D                           767.1  791.5  -24.4 (VIOLATED)
  u_band.u_band_l7.u_macro/addr_in[4]           766.8  790.2  -23.4 (VIOLATED)

  clk_fab
  m_axi_arvalid (output)                        520.0  223.7  296.3 (MET)
  vec_ready (output)                            470.0  159.0  311.0 (MET)

The 20 worst ``clk_core`` endpoints fall in four groups:

- The compensator's interpolators (9 of 20). ``upper_q`` is a 13 by 4 bit
  product of the registered horizontal sum. Synthesis built it as a ripple
  of MAJ cells with 3 ps to spare by its estimate, and placement then put
  140 ps of buffers on the fan-out of ``horizontal_q``.
- The band's repair port (5 of 20). ``u_rep.rd_req`` runs through the band
  locator (clamp, column split, ring slot, macro address) and the port
  multiplexer to the luma macros' address pins in one cycle: 740 ps of
  logic and a 21 fF pin wire. This is the path that ``place-5`` showed at
  -6.6 ps.
- The fill scheduler's ``free_ready`` and ``win_limit`` (2 of 20), each a
  compare of a few counters, 20 to 25 cells deep.
- Wide enables in the compensator (``queue``, ``chroma_rows``, 4 of 20).

The SDFH cells take 31 to 42 ps of setup where the DFFHQN cells that
synthesis maps took about 20, so every register-to-register path lost
10 to 20 ps against ``place-5``.

Fixes
-----

Repair port. The band now registers the located repair request
(``rep_issue``, ``rep_issue_place``) and drives the macros one cycle after
the request is valid, with the band state of the request's own cycle. The
band read latency (``BAND_RD_LAT`` in the package) goes from 3 to 4 cycles.
The repair engine's two chain spans, from one chain read to the next, each
hold one band latency, so they are now written as ``19 + BAND_RD_LAT`` and
``16 + BAND_RD_LAT`` (22 and 19 before). Without that change the quiet
window before each chain read sat one cycle early, and the repair unit
bench with heavy stalls saw a 14-cycle block-to-block loop. The loop now
takes 10 cycles, the requirement's limit.

Synthesis margin. Synthesis now sets a late derate of 1.10 on cells and
nets, 5% over the layout's, for the scan flops' larger setup and the
buffers that placement adds. This needs no RTL change in the
interpolators, the fetch compares or the enables.

The band queue count, a known deep path, is not among the 100 worst: its
worst slack is +133.8 ps on ``place-6`` and +118.3 ps on ``place-9``.

Runs
----

Each fix was tried alone, then both together.

=========  ============================  ===========  ============  ===========  ==========  ==========
Run        Change                        RTL cells    clk_core WNS  clk_fab WNS  TNS         Area (um2)
=========  ============================  ===========  ============  ===========  ==========  ==========
place-6    scan and spares in the flow   80,780       -54.8 ps      +296.3 ps    -1,057.7    32,209
place-7    synthesis derate alone        81,954       -137.0 ps     +314.9 ps    -4,345.8    32,171
place-8    band register alone           80,690       -1.2 ps       +267.7 ps    -1.2        32,244
place-9    both                          80,848       +24.5 ps      +297.7 ps    0           32,238
=========  ============================  ===========  ============  ===========  ==========  ==========

The derate alone moved the placement and made the repair port worse
(16 luma address pins between -76 and -137 ps), so the port is a structural
path and the derate is a margin. Both together meet the target (-42 ps on
``clk_core``, -50 ps on ``clk_fab``) with 66 ps to spare.

Worst slack by path class, before and after, from a query of each placed
database:

=========================  ==========  ==========
Endpoints                  place-6     place-9
=========================  ==========  ==========
Luma macro address pins    -51.6 ps    +100.9 ps
Chroma macro address pins  +164.2 ps   +89.6 ps
Located repair request     none        +36.5 ps
Interpolator upper_q       -54.8 ps    +26.5 ps
Fetch free_ready           -47.4 ps    +28.9 ps
Band queue_count           +133.8 ps   +118.3 ps
=========================  ==========  ==========

The worst paths of ``place-9``, first lines of 20 in each group::

  clk_core
  u_rep.g_lane[0].u_sad.s2_pel[159]/D           774.7  750.2   24.5 (MET)
  u_rep.cost_value[17]/D                        785.5  760.5   25.0 (MET)
  u_rep.g_lane[0].u_sad.s5_sum[13]/D            776.0  750.8   25.2 (MET)
  u_mc.g_lane[0].u_interp1.upper_q[15]/D        774.7  748.1   26.5 (MET)
  u_fetch.free_ready/D                          776.7  747.8   28.9 (MET)
  ...
  u_mc.g_lane[5].u_interp0.upper_q[15]/D        785.6  754.1   31.5 (MET)

  clk_fab
  m_axi_araddr[29] (output)                     520.0  222.3  297.7 (MET)
  m_axi_arlen[4] (output)                       520.0  218.9  301.1 (MET)

The SAD lanes, the cost add and the interpolators now share the worst
slack, within 7 ps of one another.

Function
--------

- Top-level bench (``sh tools/sim/bench.sh``): 12 of 12 runs BENCH PASS;
  ``FIGURE cycles_per_block`` 74 in the workload and stress runs (73
  before, limit 76).
- Repair unit bench: 4 of 4 runs pass, loop at most 10 cycles, 48.59 cycles
  a block in the free run (46.59 before: two chain spans of one cycle more).
- Band unit bench: 11 of 11 runs pass, with the fixed latency taken from
  ``BAND_RD_LAT``.
- Compensator unit bench: 16 of 16 runs pass.

Not checked here: hold, which the placed design does not time before the
clock tree, and the shift mode's timing, which the whole sign-off run
judges.
