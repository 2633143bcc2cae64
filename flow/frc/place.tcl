# Placement of frc

# Global placement, timing-driven, at the floorplan's density
# A part may set the density and options from its own rows (place_density, place_options).
global_placement -timing_driven -density [setting place_density 0.60] {*}[setting place_options {}]

# Spare clusters and scan chains on the placed flops
source $block_dir/spares.tcl
source $block_dir/scan_stitch.tcl

# Repair drivers and timing on the placed wires
# repair_design also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design
compare_margin on
repair_timing -setup -setup_margin 0
compare_margin off

# Legalize
detailed_placement
improve_placement
check_placement

# Join the supplies of the cells that repair added, and check the grid again
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
