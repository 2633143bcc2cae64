# Timing of the metal-only changes

# Read the saved layout
set root $::env(FLOW_ROOT)
set out_dir $::env(TIMING_OUT)
set block_dir $root/flow/frc
source $root/flow/lib/common.tcl
source $block_dir/setup.tcl
read_db $::env(TIMING_DB)
source $block_dir/constraints.tcl

# Time the tree as built, in both modes and at both corners, on the extracted wires
set ::clock_tree_built 1
source $block_dir/scenes.tcl
propagate_frc_clocks
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

set paths_file [open $out_dir/paths.rpt w]
close $paths_file

# Report the worst path of a group in a scene, and append it in full to paths.rpt
# Setup is judged at the slow corner and hold at the fast one, in each mode.
proc report_group {label scene args} {
  global out_dir
  set side [expr {[string match slow* $scene] ? "max" : "min"}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts [format "timing: %-10s %-5s %-28s no path" $scene $check $label]
    return
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "timing: %-10s %-5s %-28s %7.1f ps from %s to %s" $scene $check $label [sta::time_sta_ui [$path slack]] $start $end]
  with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format full_clock_expanded -digits 1 {*}$args }
  set file [open $out_dir/paths.rpt a]
  puts $file "==== $label, $check in scene $scene"
  puts $file $text
  close $file
}

# Spares that the changes took, as the change scripts list them
set joins {}
foreach file $::env(TIMING_JOINS) {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lappend joins [split $line \t]
  }
  close $channel
}

set compare_registers [get_cells -quiet u_rep.u_cmp.*]
if {![llength $compare_registers]} {
  error "timing: no register of u_rep.u_cmp found"
}
set read_data [get_nets -quiet {u_cfg.read_data[0]}]
set clip [get_nets -quiet u_vfe.clip]
if {![llength $read_data] || ![llength $clip]} {
  error "timing: u_cfg.read_data\[0\] or u_vfe.clip not found"
}

foreach scene {slow fast slow_shift fast_shift} {
  # Whole design
  report_group design $scene

  # Repair loop through the compare stage
  report_group "repair loop to u_cmp" $scene -to $compare_registers
  report_group "repair loop from u_cmp" $scene -from $compare_registers

  # Nets that the changes join
  report_group "read data bit 0" $scene -through $read_data
  report_group "clip event" $scene -through $clip

  # Spares that the changes took
  foreach join $joins {
    lassign $join label function inst cell distance
    if {$function eq "tiehi"} continue
    if {$function eq "flop"} {
      report_group "$label into $inst" $scene -to [get_pins $inst/D]
      report_group "$label from $inst" $scene -from [get_pins $inst/CLK]
    } else {
      report_group "$label at $inst" $scene -through [get_pins $inst/Y]
    }
  }
}
puts "timing: paths in full in paths.rpt"
