# Final stage settings of revision b0
# b0 has no metal-only respin, so there are no respin nets to check (see floorplan.tcl of this folder).
set ::flow_settings(respin_nets) 0
