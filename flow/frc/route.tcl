# Routing of frc

# Time the tree as built, in both modes and at both corners
set ::clock_tree_built 1
source $block_dir/scenes.tcl
propagate_frc_clocks

# Global route on M2 to M7, with a quarter of each layer's tracks kept for detailed routing
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/congestion.rpt
write_db $out_dir/frc_global.odb

# Repair setup and hold on the global routes
estimate_parasitics -global_routing
report_stage_timing $out_dir global
repair_design
compare_margin on
repair_timing -setup -setup_margin 5 -skip_last_gasp
compare_margin off
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $out_dir global_repaired

# Antennas
# The kit's LEF gives no antenna rule and no diode cell, so the check can find nothing to repair.
puts "flow: route [check_antennas] antenna violations on the global routes"

# Detailed route, with the grid's V1 cuts kept clear by the deck's corner rule
add_grid_cut_keepouts
detailed_route -output_drc $out_dir/drc_route.rpt -verbose 1
remove_grid_cut_keepouts
set file [open $out_dir/drc_route.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "flow: route $markers markers after detailed routing, listed in drc_route.rpt"
puts "flow: route [check_antennas] antenna violations"

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $out_dir route

# Report hold in each scene
foreach scene {slow fast slow_shift fast_shift} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  puts [format "flow: route %s worst hold slack %.1f ps" $scene [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
set_scene slow
