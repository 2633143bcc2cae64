# Placement of frc

# Global placement, timing-driven, at the floorplan's density
global_placement -timing_driven -density 0.60

# Repair drivers and timing on the placed wires
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
improve_placement
check_placement

# Join the supplies of the cells that repair added, and check the grid again
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
