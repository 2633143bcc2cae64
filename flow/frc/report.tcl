# Timing and checks of a saved stage

estimate_parasitics -placement
report_stage_timing $out_dir $::env(FLOW_REPORT_NAME)
report_design_area

# Stop on an unconstrained endpoint or an illegal placement
# The timer lists the reset synchronizers' first stages too, which only a delay limit from rst_n bounds.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set missing {}
foreach line [split $unconstrained \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin]} continue
  set objects [get_pins -quiet $pin]
  if {![llength $objects]} {
    set objects [get_ports -quiet $pin]
  }
  if {![llength $objects] || ![llength [find_timing_paths -to $objects]]} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  error "flow: [llength $missing] unconstrained endpoints, such as [lindex $missing 0]"
}
check_placement
puts "flow: every endpoint constrained, placement legal"
