# Timing repair of frc on the routed wires

# Time the tree as built, in both modes and at both corners
set ::clock_tree_built 1
source $block_dir/scenes.tcl
propagate_frc_clocks
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing $out_dir eco_before

# Resize and buffer on the extracted wires, then legalize
global_route -start_incremental
repair_design
compare_margin on
repair_timing -setup -setup_margin 0
compare_margin off
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

# Route the changed nets again and extract
global_route -end_incremental
add_grid_cut_keepouts
detailed_route -output_drc $out_dir/drc_eco.rpt -verbose 1
remove_grid_cut_keepouts
set file [open $out_dir/drc_eco.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "flow: eco $markers markers after routing again, [check_antennas] antenna violations"
extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing $out_dir eco

# Report hold in each scene
foreach scene {slow fast slow_shift fast_shift} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  puts [format "flow: eco %s worst hold slack %.1f ps" $scene [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
set_scene slow
