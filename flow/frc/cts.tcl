# Clock tree of frc

# Clock the band macros early against the registers
# A band macro needs 50 ps of hold on its 138 inputs and gives its data 218 ps after the clock.
# Its early clock cuts the hold buffers on the inputs and widens the read paths. The tree builds a
# latency set on a clock pin as skew, and then removes the latency.
set band_advance 40.0
set band_clocks [get_pins -of_objects [get_cells u_band.*.u_macro] -filter "name == clk"]
set_clock_latency -$band_advance $band_clocks

# Build one tree per clock from low-threshold buffers
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 25 -max_sink_slew 60 -latency_as_skew
report_cts -out_file $out_dir/cts.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a rising clock edge, midway between early and late
# Only the slow corner is loaded here.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Drive each macro clock pin that misses 45 ps of slew from the largest buffer
# A macro clock pin loads 25 fF, four times a register's, and the tree sizes its leaves for registers.
set macro_clocks [get_pins -of_objects [get_cells *.u_macro] -filter "is_register_clock"]
foreach pin $macro_clocks {
  if {[get_property $pin slew_max_rise] <= 45.0} continue
  set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  replace_cell [$driver getName] BUFx24_ASAP7_75t_L
  puts "flow: cts [$driver getName] now BUFx24 for [get_full_name $pin]"
}
estimate_parasitics -placement

# Measure the macros' arrival against the register mean
foreach clock {clk_core clk_fab} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[string match *.u_macro/* [get_full_name $pin]]} continue
    lappend times [clock_arrival $pin]
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "flow: cts %s register mean arrival %.1f ps at the slow corner" $clock $mean($clock)]
}
foreach pin $macro_clocks {
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  puts [format "flow: cts %-34s %5.1f ps before the register mean, slew %.1f ps" \
    [get_full_name $pin] [expr {$mean($clock) - [clock_arrival $pin]}] [get_property $pin slew_max_rise]]
}

# Read both modes again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $block_dir/scenes.tcl
propagate_frc_clocks
estimate_parasitics -placement
puts "flow: cts port budgets now count from the mean arrival"

# Give each input port a buffer of its own, which sign-off asks for, and keep it through the repairs
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk_core clk_fab}} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
  puts "flow: cts input port [$bterm getName] gets a buffer"
}

# Repair drivers, scan_en among them, then setup and hold at both corners, keeping the tree
repair_design -case_ports
compare_margin on
repair_timing -setup -setup_margin 10 -skip_last_gasp
compare_margin off
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Count the hold buffers, and those that drive band macro inputs
set hold_count 0
set band_hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_count
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match u_band.* [[$load getInst] getName]] && [[[$load getInst] getMaster] isBlock]} {
      incr band_hold_count
      break
    }
  }
}
puts "flow: cts $hold_count hold buffers, $band_hold_count of them driving band macro inputs"

# Report setup, and hold in each scene
report_stage_timing $out_dir cts
foreach scene {slow fast slow_shift fast_shift} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  puts [format "flow: cts %s worst hold slack %.1f ps" $scene [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
set_scene slow
