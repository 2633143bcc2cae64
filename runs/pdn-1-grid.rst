Power grid and static IR estimate
=================================

The grid may use M1 rails and straps on M8 (across) and M9 (up) only, with
via stacks to the rails and the macros' M4 pins. Four attempts decided its
present form.

Core M8 straps from the grid builder
------------------------------------

With M8 straps at a 10.8 um pitch in the core grid, the grid builder
stopped::

  [WARNING PDN-0178] Remaining channel (2.1600, 35.0910) - (295.2180, 39.4290) on M1 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails, so every rail under an M8 strap of the other
net has no place for a via stack to M9, and the builder reports the band as
an unconnected channel. Narrower, denser or rail-aligned M8 straps in the
core grid failed the same way (26 and 347 channels). The core grid now has
only M1 rails and M9 straps, and the flow lays the core's M8 straps itself,
each 0.36 um wide and centred on a rail of its own net, so that it covers
no rail of the other net; the M9 via stacks join it.

Rows between two macros
-----------------------

With M9 straps of 0.8 um at 5.4 um, the rows in the 5 um pair channels and
beside the keep-out were crossed by a strap of one net only, and the
builder again reported channels. M9 straps of 0.4 um at 2.7 um reach every
such row. Row pieces under 5.4 um beside the keep-out are dropped, since
the blockage leaves no strap of one net over them.

Macro pins
----------

M4-to-M9 stacks under the dense luma M8 straps left all eight luma macros'
VDD pins cut off (PSM-0069). M4-to-M8 stacks, with M8-to-M9 vias, connect
every macro, although the builder removes many of their vias (PDN-0195).

IR estimate
-----------

``make ir`` on the placed design, 104 mW in all (71 mW of macros by
Liberty; the estimate uses the specification's 56.5 mW for them), pads of
16 um at a 50 um pitch. Limit 2.5% (15.75 mV).

===================================  ======  ======  ====================
Grid                                 VDD     VSS     Worst cell (VDD/VSS)
===================================  ======  ======  ====================
M9 only in the core (place-2)        16.10%  23.90%  not split out
M8 on every tenth rail (place-4)     11.56%  12.21%  32.4 / 33.9 mV
Macros by M4-M9, no macro M8         9.97%   12.34%  33.2 / 36.7 mV
M8 on every fourth rail              10.59%  10.42%  19.4 / 22.4 mV
Same grid, two candidates (place-5)  10.87%  10.26%  44.4 / 24.7 mV
===================================  ======  ======  ====================

The worst points are the band macros (68.5 mV on ``u_band_l2`` in
``place-5``), which the solver feeds at one node each. Cells reach 44.4 mV
on VDD and 24.7 mV on VSS, and 2,811 of 95,588 cell pins exceed 15.75 mV
on VDD. The grid with M8 on every fourth rail is kept.

Open: the drop misses 2.5% by a factor of four. Next steps are more via
cuts from M8 to the macros' M4 pins, M8 straps closer to the macro edges,
and a comparison with the sign-off's own ir check, which reads the macro
pins' metal rather than one node.
