Clock tree: early clock for the band macros
===========================================

The plan clocks the twelve band macros early against the register mean, by
an amount set by measurement on the first tree, to cut hold buffers on their
1,656 inputs. Run ``route-2`` tried three ways of building that skew, on the
placed design of 17:13 and then on the one of run ``route-3``. Every figure
here is at the slow corner on the placement's wire estimate, after the tree
and before repair, unless the row says otherwise.

First tree
----------

The first tree asked for the latency described below, -40 ps on the band
macros' clock pins, and was then repaired for setup with the repair's full
set of moves. After repair the band macros were clocked 8 ps late at the
typical corner. The tree had 13 levels and 1,561 buffers, and the largest
clock-pin slew was 106 ps, at ``u_band_l2``, at the typical corner.

Macros hung on the tree by script
---------------------------------

The second way took the 22 macro clock pins off the clock nets before the
tree and hung each one afterwards, through a buffer of its own, on the tree
net whose arrival came nearest the target. The register tree then had
720 buffers and a mean arrival of 283 ps, against 327 to 345 ps with the
macros in it. The macros did not reach their targets::

  flow: cts u_band.u_band_c0.u_macro/clk   -55.9 ps before the register mean (asked 40.0)
  flow: cts u_band.u_band_l4.u_macro/clk    -4.1 ps before the register mean (asked 40.0)
  flow: cts u_band.u_band_l7.u_macro/clk   -44.8 ps before the register mean (asked 40.0)

Nets early enough lie on the upper levels of the tree, 100 to 240 um from
the macros. A clock wire that long took 100 to 260 ps, growing with the
square of its length, and six rounds of moving each buffer to another tap,
each measured, did not converge. The script was dropped.

Latency built as skew
---------------------

The third way sets a latency on the band macros' clock pins and has the tree
builder build it as skew (``clock_tree_synthesis -latency_as_skew``). Asked
for the amounts below, the band macros came out as follows (mean of the 12,
on the placed design of 17:13):

==============  =========================  ==================
Latency asked   Band macros before mean    Register mean
==============  =========================  ==================
+40 ps          -37 ps                     317 ps
-40 ps          32 ps                      376 ps
-60 ps          61 ps                      339 ps
-90 ps          86 ps                      400 ps
==============  =========================  ==================

These are before repair. ``cts.tcl`` asks for -40 ps. Setup repair may
change the tree a little where a path misses by under 4%, which is what
moved the macros of the first tree late, so setup repair after the tree now
runs with ``-skip_last_gasp``.

Before and after
----------------

On the placed design of run ``route-3``, both trees repaired for setup and
for hold at both corners with a hold margin of 10 ps. The advance is
measured right after the tree, the rest after repair:

=========================================  ==========  ===========
Figure                                     No advance  -40 ps asked
=========================================  ==========  ===========
Band macros before the register mean       -6.2 ps     32.1 ps
Hold buffers, whole design                 1,880       1,764
Hold buffers that drive band macro inputs  191         73
Worst setup slack, ``clk_core``            +7.6 ps     +5.8 ps
Worst hold slack, fast corner              +10.1 ps    +10.1 ps
=========================================  ==========  ===========

The advance removed 118 of the 191 hold buffers in front of the band macros.
After routing the advance is 37.4 ps at the slow corner, 25.6 ps at the
typical corner and 19.0 ps at the fast corner (run ``route-3``).

Not measured: the read paths out of the band macros are not near critical in
either tree, so the gain on them was not tabulated.
