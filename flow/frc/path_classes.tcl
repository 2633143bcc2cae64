# Classes of the worst setup paths of a saved stage
# Each of the PATH_COUNT worst paths into clk_core in functional mode at the slow corner (one an endpoint) is put
# into the first class whose rule it meets, in the order below. The classes are those of the speed grade's closure
# plan: each class gets its own fix. Macros are the instances named *.u_macro.
#   macro_gate_enable  ends at the enable of a clock gate that drives a macro clock pin, itself or through a buffer
#   macro_read      starts at a macro's output
#   macro_address   ends at a macro's input
#   free_ready      ends at or passes a register or net named *free_ready* (the read FIFOs' space logic)
#   loop_request    ends in or passes u_band's located request (u_band.*locate*, u_band.*req*, u_band.*issue*)
#   loop_cost       ends in u_rep outside the SAD lanes (cost add, compare, refine and candidate state)
#   sad_lanes       ends in a SAD lane (u_rep.g_lane*.u_sad)
#   interpolator    ends in u_mc
#   other           the rest, by unit
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 200}]
set report $out_dir/path_classes.rpt

# Time the tree where one stands, on the best parasitics the stage has
set built [expr {[llength [get_cells -quiet clkbuf*]] || [llength [get_cells -quiet cts*]]}]
if {$built} {
  set ::clock_tree_built 1
  source $block_dir/scenes.tcl
  propagate_frc_clocks
  set_scene slow
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} { return top }
  if {[string match g_lane* [lindex $parts 1]] || [string match u_band_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# Find the enable pins of the clock gates that drive macro clock pins
set ::macro_gate_enables {}
foreach pin [get_pins -of_objects [get_cells -quiet *.u_macro] -filter "direction == input && is_clock"] {
  # Before the tree a pin may hang on the clock port itself, which no cell drives.
  set source [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  while {$source ne "" && [string match BUF* [get_property [$source instance] ref_name]]} {
    set input [get_pins -of_objects [$source instance] -filter "direction == input"]
    set source [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
  }
  if {$source eq ""} continue
  set driver [$source instance]
  if {[string match ICG* [get_property $driver ref_name]]} {
    dict set ::macro_gate_enables [get_full_name $driver]/ENA 1
  }
}

proc class_of {path} {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  if {[dict exists $::macro_gate_enables $end]} { return macro_gate_enable }
  if {[string match *.u_macro/* $start]} { return macro_read }
  if {[string match *.u_macro/* $end]} { return macro_address }
  set names [list $end]
  foreach pin [[$path path] pins] {
    lappend names [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} { lappend names [get_full_name $net] }
  }
  if {[lsearch -glob $names *free_ready*] >= 0} { return free_ready }
  foreach pattern {u_band.*locate* u_band.*req* u_band.*issue*} {
    if {[lsearch -glob $names $pattern] >= 0} { return loop_request }
  }
  if {[string match u_rep.g_lane*.u_sad* $end]} { return sad_lanes }
  if {[string match u_rep.* $end]} { return loop_cost }
  if {[string match u_mc.* $end]} { return interpolator }
  return other
}

set paths [find_timing_paths -path_delay max -to [get_clocks clk_core] -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
# The timer gives up to count paths of each path group: keep the worst count of all.
set ranked [lsort -real -index 0 [lmap path $paths { list [sta::time_sta_ui [$path slack]] $path }]]
set paths [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }]
set file [open $report w]
puts $file "# Worst [llength $paths] setup paths into clk_core, functional mode, slow corner, $parasitics parasitics"
puts $file [format "# %8s  %-14s  %-22s  %-22s  %s  ->  %s" slack_ps class start_unit end_unit startpoint endpoint]
set classes {}
foreach path $paths {
  set slack [sta::time_sta_ui [$path slack]]
  set class [class_of $path]
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  if {$class eq "other"} { set class "other:[unit_of $end]" }
  dict lappend classes $class $slack
  puts $file [format "%10.1f  %-14s  %-22s  %-22s  %s  ->  %s" $slack $class [unit_of $start] [unit_of $end] $start $end]
}
close $file
dict for {class slacks} $classes {
  puts [format "flow: path class %-24s %4d paths, worst %7.1f ps, best %7.1f ps" $class [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
}
puts "flow: path classes of [llength $paths] paths in $report"

# Every macro gate's enable, whether or not it is among the worst paths, on both clocks
# The gate checks its enable one gate setup before the clock edge at its own clock pin, which the macro's clock
# advance and the gate-to-pin delay put earlier than the check at the macro's enable pin.
set enables [dict keys $::macro_gate_enables]
if {![llength $enables]} {
  puts "flow: path class macro_gate_enable: no clock gate drives a macro clock pin"
} else {
  set file [open $out_dir/macro_gate_enables.rpt w]
  puts $file "# Setup paths into the enables of the [llength $enables] macro clock gates, functional mode, slow corner, $parasitics parasitics"
  puts $file [format "# %8s  %-8s  %s  ->  %s" slack_ps clock startpoint endpoint]
  # The timer gives the worst path of each enable in each path group: keep the worst of each enable.
  set worst {}
  foreach path [find_timing_paths -path_delay max -to [get_pins $enables] -group_path_count [llength $enables] -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    set end [get_full_name [$path endpoint]]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_name [$path endpoint_clock]] [get_full_name [$path startpoint]]]
    }
  }
  set slacks {}
  foreach entry [lsort -real -index 1 [lmap {end entry} $worst { list $end {*}$entry }]] {
    lassign $entry end slack clock start
    lappend slacks $slack
    puts $file [format "%10.1f  %-8s  %s  ->  %s" $slack $clock $start $end]
  }
  close $file
  if {[llength $slacks] != [llength $enables]} {
    error "flow: timed paths into [llength $slacks] of the [llength $enables] macro gate enables"
  }
  puts [format "flow: path class %-24s %4d paths, worst %7.1f ps, best %7.1f ps (every macro gate, both clocks, in %s)" macro_gate_enable \
    [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks] $out_dir/macro_gate_enables.rpt]
}
