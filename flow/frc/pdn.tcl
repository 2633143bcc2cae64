# Power grid of frc

# Supplies of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 rails and M9 straps up, pins on M9
# M9 straps are narrow and close, so that both nets cross every row between two macros.
# M8 straps in the core grid stop the grid builder: each one shadows rails of the other net,
# which it then reports as unconnected channels. The core's M8 straps are laid after it, below.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.4 -pitch 2.7 -offset 0.675

# Via stacks from M9 down to the rails
add_pdn_connect -grid core -layers {M1 M9}

# Luma macros, 32 mW in the north row: dense M8 straps over each
define_pdn_grid -name luma -macro -instances {.*u_band_l[0-7].*} -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid luma -layer M8 -width 0.8 -pitch 2.7 -offset 0.675
add_pdn_connect -grid luma -layers {M4 M8}
add_pdn_connect -grid luma -layers {M8 M9} -cut_pitch 0.114

# Other macros: M8 straps at twice the M9 pitch, via stacks to their M4 supply pins
define_pdn_grid -name macros -macro -default -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M8 -width 0.8 -pitch 5.4 -offset 0.675
add_pdn_connect -grid macros -layers {M4 M8}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $out_dir/failed_vias.rpt

# Core M8 straps, laid by the flow along the rails of their own net
add_rail_straps VDD M8 0.36 4 1.0
add_rail_straps VSS M8 0.36 4 1.0

# Check that every rail, strap and macro pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
