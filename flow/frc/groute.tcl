# Global route of a placed design, for floorplan studies
# The routing stage's layer adjustment (a quarter of each layer kept for detailed routing), on the placement as it
# stands: no tree, no repair. It reports the edges over the adjusted and over the full capacity (GRT-9010 and the
# congestion report), the routed wire length, and setup on the global routes for the band macros' paths.

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $out_dir groute

# Routed wire length of the global routes, by layer
report_wire_length -global_route -summary

# Band macro paths at the slow corner: the read (macro output to its capture register) and the capture (from the
# capture registers on), for the chroma and the luma macros, and the inputs of each macro (address, enables, data)
proc worst_of {label from to} {
  set paths [find_timing_paths -path_delay max {*}$from {*}$to -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "flow: groute $label no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "flow: groute %-20s worst setup slack %7.1f ps, %s to %s" $label [sta::time_sta_ui [$path slack]] \
    [get_full_name [[$path startpoint] pin]] [get_full_name [$path pin]]]
}
foreach kind {c l} name {chroma luma} {
  set macros [get_cells u_band.u_band_${kind}*.u_macro]
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  set inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
  worst_of "${name}_read" [list -from $macros] [list -to [get_cells u_band.${name}_capture*]]
  worst_of "${name}_capture" [list -from [get_cells u_band.${name}_capture*]] {}
  worst_of "${name}_inputs" {} [list -to $inputs]
}
