Early sign-off: port budgets in shift mode
==========================================

The first ``signoff run signoff/frc.toml --early build/frc/place/frc.def``
on the placed design passed lock, placement (taps), exceptions and
constrained, and failed sdc in shift mode::

  fail input_delay/shift: m_axi_arready, ... no [[timing.port]] gives input_ns
  fail output_delay/shift: m_axi_araddr[0], ... no [[timing.port]] gives output_ns
  fail load/shift: pix_data[0], ... 5 fF (above 0 and at least 10)

The locked port entries hold for mode ``func`` only, and the catch-all
entry gives a load of 10 fF and no delays. Shift mode kept the functional
port delays and the 5 fF pixel load.

Fix: ``signoff/frc.toml`` gives the shift mode its own port entries, with
the functional budgets for the AXI, vector and pixel ports and 2 ns for
the scan ports, and the shift constraints load the pixel ports with the
catch-all 10 fF. The request FIFO's exceptions were also narrowed to paths
that end on ``clk_fab``, since the first run noted them as false paths
inside one clock.

On ``place-5`` the same command passed lock, placement, constrained,
exceptions and sdc (21 of 21 items) and ended SIGNOFF PARTIAL. Each run
takes about 5 minutes. It judges no slack; that needs the whole run after
routing.
