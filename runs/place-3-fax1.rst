Placement: full adders on the band queue count
===============================================

Run ``place-3`` placed a new version of the RTL (the band's fill queue had
been added). Placed timing at the slow corner with OCV and uncertainty:

::

  Endpoint                               Required  Actual   Slack
  u_band.queue_count[2]$_DFF_P_/D           793.9   983.8  -189.9 (VIOLATED)
  u_band.queue_count[1]$_DFF_P_/D           793.9   979.0  -185.1 (VIOLATED)
  u_band.queue_count[0]$_DFF_P_/D           801.9   877.6   -75.7 (VIOLATED)
  u_band.u_band_c2.u_macro/ce_in            766.8   819.9   -53.1 (VIOLATED)

The worst path runs from ``queue_count[2]`` through 14 cells back to the
count. Two FAx1 full adders take 296 ps of it; the sum output alone took
208 ps with a slew of 228 ps. Synthesis had estimated the path as met with
1 ps to spare, and placement repair cannot size an FAx1.

Fix: FAx1 is barred in synthesis and layout, so sums are built from
simple gates. The next run, ``place-4``, met both clocks.

==============================  =========  =========
Figure                          place-3    place-4
==============================  =========  =========
Cells after synthesis            82,573     93,789
clk_core worst setup slack       -189.9 ps  +35.0 ps
clk_fab worst setup slack        +288.2 ps  +278.7 ps
Total negative slack             not kept   0 ps
==============================  =========  =========

The report of ``place-3`` printed the total negative slack in seconds, so
it read 0.0 and was not kept; the report now converts it.

The cell count also moved with the RTL between the two runs, so the cost
of barring FAx1 alone was not measured. The band's queue count is still a
deep path (14 cells in 842 ps) and a candidate for another register stage.
