Static IR and the grid's M8 joins at the south macros
=====================================================

Runs ``full-5`` to ``full-7`` rebuilt the layout after the outline became a
3:2 die (300.888 x 200.610 um). Runs ``so_3``, ``so_5`` and ``so_6`` are the
sign-off command on them, limited to the checks that the change could
move::

  signoff run signoff/frc.toml --only ir,drc --out build/lead/so_3 -j 6
  signoff run signoff/frc.toml --only ir --out build/lead/so_5 -j 4
  signoff run signoff/frc.toml --only ir,drc --out build/lead/so_6 -j 6

Cause
-----

The check feeds VSS at pads whose lowest row lies at y = 50 um. In run
``so_2`` the FIFOs and vector rows stood on the core's south edge, so their
current climbed 35 to 48 um of M9 to that row::

  fail drop/VSS: 4.18 % (at most 2.5), 29.2 mV at u_vfe.u_vrow0.u_macro

The check adds the specification's macro power to each macro's Liberty
power (``signoff help layout``), 3.32 mW for a vector row and 6.04 mW for a
FIFO, against the specification's 1 and 1.5 mW. The grid has to carry that
figure where the metal allows, and M9 is already at its rules' limit (0.8 um
straps with 0.55 um between nets).

Fix
---

The macros moved to the feed row, in two steps. First the FIFOs rose 24 um
and the vector rows stood in two rows of two astride y = 50 um (``full-5``).
The lower pair still read 2.66% on VSS (``so_3``). Then the four vector rows
stood in one row centred on y = 50 um (``full-6``), which passed.

``so_3`` also showed why the grid's M8 joins broke the deck's M8 rules::

  fail rule/M8.S.4: 1 of 'Min. spacing between two M8' edges, when one of the edges is >= 60 nm and < 80 nm : 60nm'
  fail rule/M8.S.5: 6 of 'Min. spacing between two M8' edges, when one of the edges is >= 80 nm and < 120 nm : 80nm'

The deck marks a gap under 60 to 120 nm that touches any M8 edge 60 to
500 nm long. Core straps of the two nets stand 50 nm apart, and a core strap
ran 0.1 um onto a macro's strap, which left 100 nm edges at the join. Where
both neighbours joined the same macro, their 50 nm gap reached those edges.
``full-7`` ran the joins 0.5 um onto the macro's strap and let no strap join
beside a joined strap of the other net. ``so_6`` left three markers, gaps of
66 nm between a join and the vector row's strap of the other net, so the
joins now also keep 0.12 um from those straps (commit ceb338f). That last
step has not yet been through the deck.

======================  ==========  ==========  ==========  ==========
Figure                  ``so_2``    ``so_3``    ``so_5``    ``so_6``
======================  ==========  ==========  ==========  ==========
Layout                  ``full-3``  ``full-5``  ``full-6``  ``full-7``
IR VDD                  2.60%       under 2.5%  2.09%       2.10%
IR VSS                  4.18%       2.66%       2.22%       2.23%
VSS worst at            vector row  vector row  clock       clock
                                                buffer      buffer
M8.S.4 / M8.S.5         0 / 3       1 / 6       --          0 / 3
V1.S.3                  9           10          --          13
clk_core setup (flow)   +35.8 ps    +29.6 ps    +26.0 ps    +26.5 ps
Hold (flow, FF)         +10.7 ps    +10.9 ps    +10.1 ps    +10.1 ps
======================  ==========  ==========  ==========  ==========

The drop figures are the check's own, from the macros' Liberty power plus
the specification's, so the ``tool:`` rows of ``signoff/pending`` are gone.
The flow's estimate at the specification's power alone (``make ir``) reads
1.43% on VDD and 2.06% on VSS, at the east band macro ``u_band_c3``.

V1.S.3
------

The deck's windows show the V1.S.3 markers as pairs of cuts 27 to 30 nm
apart vertically and offset by 1 nm sideways: pin-access cuts of cells in
neighbouring rows, most of them in the 5 um channel between ``u_band_l2`` and
``u_band_l3``. Aligned cuts need only 18 nm (V1.S.1), so the offset brings
the 30 nm corner rule in. The router's technology LEF gives V1 its 18 nm
spacing and no corner rule, so the flow's own check sees nothing. Not yet
mended. The deck ran on 131 of the 651 windows of the die, so the count is
a sample.
