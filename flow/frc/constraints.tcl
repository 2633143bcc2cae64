# Constraints and wire values of frc

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance; take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Signal and clock routing stays on M1 to M7, once the floorplan has tracks
# M1 carries the cell pins and rails, so routing starts at M2.
proc set_frc_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_frc_routing_layers
}

# Cells kept out of the layout, as in synthesis
set_dont_use {DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}
