Whole sign-off of A0: signoff-3
===============================

Run ``full-9`` rebuilt the layout at commit c10589b (``make final``), and
``signoff-3`` is the sign-off command's whole run on it, with the record
renewed::

  signoff run signoff/frc.toml --record -j 12

It took 55 minutes on the shared machine. The project's own checks ran on
the same layout: ``make check slvt scan-flush xcheck clocks`` and ``make
equivalence EQ_STAGE=final`` all pass.

Verdict
-------

::

  SIGNOFF FAIL frc-a0 (not signed off): 26 passed; failed: rtl; open: drc;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        5 of 5 items passed
  OPEN  drc          3 of 4 items passed
        fail rule/V1.S.3: 20 of 'Min. corner-to-corner spacing between two V1 instances ...: 30nm'
  FAIL  rtl          4 of 6 items passed
        fail registers: 805 of 15932 registers' next states differ from the RTL: u_band.capture_pair[0][0], ...
        fail macros: 2 of 2248 macro inputs differ from the RTL: u_band.u_band_l3.u_macro/addr_in[0], u_band.u_band_l1.u_macro/addr_in[0]
        note: 4 registers of the RTL have no partner: u_band.rep_issue_place[82], u_band.rep_issue_place[4], ...
        note: 12 registers of the final netlist have no partner: u_band.rep_issue_place[0][37], u_band.rep_issue_place[1][4], ...

The ``rtl`` rows of ``signoff/pending`` were written after this run, so it
shows them as failed rather than open.

Figures
-------

====================================  =============  =============
Figure                                ``signoff-2``  ``signoff-3``
====================================  =============  =============
Layout                                ``full-8``     ``full-9``
Setup, worst, SS                      +30.3 ps       +17.0 ps
Hold, worst, FF                       +9.9 ps        +11.6 ps
IR drop VDD / VSS                     passed         2.11% / 2.42%
Power on the workload, TT             171.8 mW       173.1 mW
Synthesized cells                     81,826         83,552
Cell area                             15,537 um2     15,697 um2
DRC markers judged (sample)           15 V1.S.3      20 V1.S.3
M8.S.5 markers                        0              0
Registers that differ (rtl)           804            805
Macro inputs that differ (rtl)        0              2
Checks passed                         26             26
====================================  =============  =============

Notes
-----

- Setup fell from +30.3 to +17.0 ps with the new synthesis of the packed
  replay select; the worst path is in a SAD lane of the repair engine.
- The rtl check left other place registers unpaired in each run, although
  both sides carry the names it reports. ``runs/rtl-2-band-registers.rst``
  has the two fixes made so far.
- The deck ran on 131 of the 651 windows, so the V1.S.3 count is a sample.
