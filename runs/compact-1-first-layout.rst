Layouts of derivative compact (compact-1 to compact-6)
======================================================

Derivative ``compact`` laid out from RTL: b0's RTL copy and synthesis
(netlist SHA-256 ``b7ecb34b...``, equal to b0's), the columns arrangement of
the floorplan study (``runs/compact-fp-1.rst``), 841.75 ps. Each layout ran
``make VARIANT=compact final clocks PNR_THREADS=8`` into
``build/frc-compact``; a layout restarts from the first stage whose inputs
changed. Whole flow: 2 min 45 s to 3 min 55 s at 8 threads.

1. What each layout changed
---------------------------

==========  ==========  ================================================================
Layout      Commit      Change
==========  ==========  ================================================================
compact-1   009621a     first layout: the luma row flush with the core's north edge;
                        each macro clock gate's BUFx24 put at its pin after the tree
compact-2   (b077876's  the luma row four rows (1.08 um) below the core's north edge,
            floorplan,  with driver rows over each luma channel (soft blockage)
            not kept)
compact-3   b077876     driver rows held by a blockage until the tree's stage; each
                        macro clock gate moved to its pin before the tree
compact-4   b84c132     scan chains keep the flops behind each unit gate of the RTL
                        together
compact-5   (56ec0a1's  scan chains keep the flops behind every clock gate together
            chains,
            not kept)
compact-6   56ec0a1     the tree asked for a 50 ps band advance (40 ps before)
==========  ==========  ================================================================

2. Figures
----------

==============================================  =========  =========  =========  =========  =========  =========
Figure                                          compact-1  compact-2  compact-3  compact-4  compact-5  compact-6
==============================================  =========  =========  =========  =========  =========  =========
Luma clock drivers from their pins              18.9-41.5  1.0-33.1   1.0-1.5    1.0        1.0        1.0-1.2
Chroma clock drivers from their pins            2.2-3.8    2.2-3.8    2.2-3.8    2.2-3.8    2.2-3.8    2.2-3.8
Band macros before the register mean, SS, mean  40.6       26.5       36.0       35.0       27.9       43.6
... range                                       29.5-53.3  7.0-33.0   28.0-40.3  25.8-46.2  25.5-32.5  36.4-47.4
Hold buffers after the tree                     2,934      3,661      3,435      2,726      1,193      1,102
Hold buffers in the final netlist               6,136      7,051      7,052      5,026      2,782      2,196
Edges over the adjusted capacity, first GR      272        555        507        394        441        494
Setup on the extracted route (flow)             +19.1      +19.9      +24.7      +30.1      +5.8       +14.0
Hold at FF on the route (flow), worst mode      +7.8       +7.1       +7.8       +8.4       +6.9       +6.4
Tree buffers on clk_core                        1,875      2,004      1,870      2,069      1,889      1,298
Register skew at SS                             25.0       27.1       27.4       36.7       31.5       29.4
Router markers                                  0          0          0          0          0          0
==============================================  =========  =========  =========  =========  =========  =========

- Distances in um, times in ps. Driver distances from the tree stage's log
  (``flow: cts ... um from the pin``); band macros, skew and tree buffers from
  ``build/frc-compact/final/clock.rpt`` (extracted wires); hold buffers by
  ``scripts/hold_count.py`` on ``final/frc.v``; edges by the router's
  GRT-9010 line at the routing stage's first global route. None of the edges
  was over its full capacity in any layout.

3. Clock drivers (review C-3)
-----------------------------

- compact reads no driver place from A0's layout; ``flow/frc/cts.tcl`` puts
  each BUFx24 at its own macro's clock pin and its gate beside it.
- compact-1: the luma drivers stood 18.9 to 41.5 um from their pins, since
  the pin channels' rows are under 1 um wide (A0 and b0: 19 to 60 um).
- compact-2: rows over each luma channel's north end took six of the eight
  luma drivers to within 1.8 um, but the gates moved after the tree cost
  the advance (26.5 ps).
- compact-3 on: each macro clock gate is moved to its pin before the tree
  (``hook_before_tree`` in ``flow/frc/compact/cts.tcl``), and the tree
  reaches it there.
- compact-6, every macro clock pin (tree stage's log):

================================  ======  ===================  ====================
Clock pin                         BUFx24  BUFx24 from the pin  Gate from the BUFx24
================================  ======  ===================  ====================
``u_band.u_band_c0.u_macro/clk``  sized   2.2 um               2.9 um
``u_band.u_band_c1.u_macro/clk``  sized   2.2 um               0.3 um
``u_band.u_band_c2.u_macro/clk``  sized   3.4 um               3.4 um
``u_band.u_band_c3.u_macro/clk``  sized   3.8 um               0.7 um
``u_band.u_band_l0`` to ``l5``    sized   1.0 um each          1.0 um each
``u_band.u_band_l6.u_macro/clk``  sized   1.2 um               1.0 um
``u_band.u_band_l7.u_macro/clk``  sized   1.0 um               1.0 um
``u_cdc.u_fifo_r0`` rclk, wclk    sized   3.8, 3.8 um          1.2, 0.8 um
``u_cdc.u_fifo_r1`` rclk, wclk    sized   4.7, 4.5 um          2.8, 2.3 um
``u_cdc.u_fifo_v`` rclk, wclk     sized   3.8, 3.8 um          0.7, 0.5 um
``u_mc.u_vrow2.u_macro/clk``      sized   2.4 um               1.0 um
``u_rep.u_vrow1.u_macro/clk``     sized   2.4 um               1.2 um
``u_vfe.u_vrow0.u_macro/clk``     sized   2.4 um               4.2 um
``u_vfe.u_vrow3.u_macro/clk``     sized   2.4 um               1.0 um
================================  ======  ===================  ====================

- Band macros before the register mean after compact-6's tree (placement
  wires, SS): c0 43.1, c1 39.4, c2 43.7, c3 43.1, l0 42.6, l1 43.3, l2 40.9,
  l3 38.8, l4 43.5, l5 43.8, l6 40.9, l7 40.8 ps; on the final layout 36.4 to
  47.4 ps, mean 43.6 ps (b0: 40.7 ps).
- The tree builds the advance asked as skew within its 40 ps limit: asked
  for 40 ps with the gates at the pins it gave 36.0, 35.0 and 27.9 ps on
  compact-3 to compact-5. compact asks for 50 ps (``band_advance_ps``).

4. Hold buffers (cause in ``runs/hold-1-cause.rst``)
-----------------------------------------------------

- b0's extra hold buffers over A0 sit at paths whose launch and capture
  clock branches part above a unit gate of the RTL, most of them scan links
  between neighbouring flops on either side of such a gate.
- compact-4: chains that keep each unit gate's flops together cut the
  final count from 7,052 to 5,026; ``make VARIANT=compact hold-paths`` then
  found 416 buffers at unit gate crossings (all data paths, no scan link)
  and 3,227 at scan links between flops behind different gates of
  synthesis.
- compact-5 and compact-6: chains that keep the flops behind every clock
  gate together (``scan_gate_groups`` in ``flow/frc/compact/place.tcl``;
  352 gates on ``clk_core``, 1,699 flops behind none) cut it to 2,782 and
  2,196, under A0's 4,742. The chains then start and end where their first
  and last gate's flops stand, so repair buffers the long scan input and
  output wires (an inverter pair of ``CKINVDCx16`` on ``scan_in[8]``; the
  layout check follows it, ``scripts/check_layout.tcl``).

5. IR at the placement
----------------------

``make VARIANT=compact ir`` on the placement of compact-2's floorplan
(run at 02:58 of this session; the sign-off's ir check judges the routed
layout): VDD 1.73% (10.90 mV), VSS 1.68% (10.57 mV), limit 2.5%, with
24 VDD and 15 VSS pads of the die's own source grid.

6. Path classes (``make VARIANT=compact path-classes``)
-------------------------------------------------------

Worst class at each stage of compact-4 and compact-6 (setup, SS, ps):

===================  =====  =========  ======  =========
Layout and stage     Worst  Class      Second  Class
===================  =====  =========  ======  =========
compact-4 placement  +40.5  interp.    +41.2   u_band
compact-4 tree       +21.9  macro adr  +24.9   interp.
compact-4 final      +29.8  loop cost  +36.2   interp.
compact-5 final      +5.8   loop cost  +19.6   SAD lanes
===================  =====  =========  ======  =========

The macro gate enables kept +113.9 ps or more at every stage. compact-6's
classes are in its sign-off record (``runs/signoff-compact-1.rst``).
