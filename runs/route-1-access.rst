Routing: no access to the macro pins
====================================

Run ``route-1`` took the placed design of 17:13 (flow run ``place-4``)
through the clock tree and global routing, and stopped at the start of
detailed routing::

  [ERROR DRT-0073] No access point for u_band.u_band_c0.u_macro/rd_out[0] (fakeram_256x128).
  3218 pins have none (fakeram7_64x28/addr_in[0] N: 2, ... fakeram_256x128/we_in FN: 6).
  3218 pins of blocks lie on no track of their layer ...

Every signal pin of all 19 macros had no access point. Global routing had
passed, with 301 gcell edges over the adjusted capacity and none over the
full capacity.

Diagnosis: the macro pins are on M4, whose tracks run at a pitch of 0.048 um
from an offset of 0.012 um. Inside a macro the pins sit on that same grid
(``addr_in[0]`` of fakeram_256x128 at 78.396 um = 0.012 + 1633 x 0.048), so a
macro must stand at a multiple of 0.048 um in y. The floorplan placed the
macros at the exact position asked, snapped to the 0.270 um row pitch:
``u_band_c0`` at y = 120.690 um, which is 2514.375 track pitches.

Fix: ``put_macro`` in ``flow/lib/common.tcl`` now snaps the macro's y to
0.048 um instead of 0.270 um. The macros move down by at most 0.047 um; the
rows around them are cut with the 0.5 um halo as before. The next run,
``route-3``, routed every macro pin.

==============================  ============  ============
Figure                          ``route-1``   ``route-3``
==============================  ============  ============
Macro pins without access       3,218         0
Detailed route markers          not reached   194, none on a signal net
==============================  ============  ============

The fix is in a file of the floorplan, so the placed design of the flow
changes with it. Run ``route-3`` placed it again in its own build folder
(``make place BUILD=build/route/flow``).
