# Floorplan settings of revision b0
# Outline, keep-out and macro places are the release part's (flow/frc/floorplan.tcl computes them from the
# same numbers). Its pins are not placed again: each takes its shape from the routed A0's DEF.
set ::flow_settings(pins_def) $::env(FLOW_A0_DEF)
# b0 is built with the respin's function from RTL, so no net is kept for a metal-only step: the tie rule's
# tie cell of A0 is not in its netlist.
set ::flow_settings(respin_nets) 0
