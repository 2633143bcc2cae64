# Clock tree of frc

# Clock the band macros early against the registers
# A band macro needs 50 ps of hold on its 138 inputs and gives its data 218 ps after the clock.
# Its early clock cuts the hold buffers on the inputs and widens the read paths. The tree builds a
# latency set on a clock pin as skew, and then removes the latency.
# A part may ask the tree for another advance (band_advance_ps), where its tree falls short of 40 ps.
set band_advance [setting band_advance_ps 40.0]
set band_clocks [get_pins -of_objects [get_cells u_band.*.u_macro] -filter "name == clk"]
set_clock_latency -$band_advance $band_clocks

# Build one tree per clock from low-threshold buffers
# A part's settings may name other buffers, limits and options; the defaults are the release part's.
# A clock gate of the RTL on a macro clock pin leaves the pin's latency where it is: the tree builds the latency
# of a pin behind a gate as skew at the gate's clock pin. Set on the gate's own clock pin, the builder would
# leave it standing, and time the pin behind the gate as ideal.
# A part may place cells before the tree is built (hook_before_tree).
run_hook before_tree
set clock_buffers [setting tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [setting tree_root_buffer BUFx16f_ASAP7_75t_L] \
  -max_skew [setting tree_max_skew_ps 25] -max_sink_slew [setting tree_max_sink_slew_ps 60] -latency_as_skew {*}[setting tree_options {}]
report_cts -out_file $out_dir/cts.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of a rising clock edge, midway between early and late
# Only the slow corner is loaded here.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Drive each macro clock pin that a clock gate of the RTL drives from the largest buffer, behind the gate
# A gate that drives a 25 fF macro pin itself gives over 200 ps of slew at the slow corner. The pin's driver is
# followed back through the gate: where the tree put a buffer behind the gate, that buffer becomes the BUFx24,
# else a BUFx24 is inserted. It stands where the released part's driver of the pin stood (the routed DEF of
# setting macro_driver_def, else at the pin), with the gate beside it.
set gated_clocks {}
foreach pin [get_pins -of_objects [get_cells *.u_macro] -filter "direction == input && is_clock"] {
  set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]
  set gate $driver
  while {[string match BUF* [[$gate getMaster] getName]]} {
    set source [[[$gate findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} break
    set gate [$source getInst]
  }
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend gated_clocks $pin $gate [expr {$gate eq $driver ? "" : $driver}]
  }
}
if {[llength $gated_clocks]} {

  # Read the places of the released part's macro clock drivers
  set a0_places {}
  set def_file [setting macro_driver_def ""]
  if {$def_file ne ""} {
    set components {}
    set section ""
    set handle [open $def_file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
      } elseif {[regexp {^(COMPONENTS|NETS) } $line -> section]} {
      } elseif {[string match "END *" $line]} {
        set section ""
      } elseif {$section eq "COMPONENTS"} {
        if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
          dict set components $name [list $x $y]
        }
      } elseif {$section eq "NETS" && [string first ".u_macro " $line] >= 0} {
        set driver ""
        set loads {}
        foreach {match inst term} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
          if {[string match *.u_macro $inst] && $term in {clk rclk wclk}} {
            lappend loads $inst/$term
          } elseif {$term eq "Y"} {
            set driver $inst
          }
        }
        if {$driver eq "" || ![dict exists $components $driver]} continue
        foreach key $loads {
          dict set a0_places $key [lmap value [dict get $components $driver] { expr {double($value) / $def_units} }]
        }
      }
    }
    close $handle
    puts "flow: cts [dict size $a0_places] macro pin drivers placed as in $def_file"
  }

  # Size or insert each buffer, then place it and its gate
  set gated_places {}
  foreach {pin gate driver} $gated_clocks {
    set key [get_full_name $pin]
    if {[dict exists $a0_places $key]} {
      set place [dict get $a0_places $key]
      set from "A0's driver"
    } else {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set place [lmap value [list [$box xMin] [$box yMin]] { ord::dbu_to_microns $value }]
      set from "the pin"
    }
    if {$driver eq ""} {
      set prefix [join [lrange [split [get_full_name [$pin instance]] .] 0 end-1] .]
      set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [list $key] \
        -buffer_name $prefix.[get_name $pin]_driver -net_name $prefix.[get_name $pin]_driven]]
      set how inserted
    } else {
      if {[[$driver getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
        replace_cell [$driver getName] BUFx24_ASAP7_75t_L
      }
      set how sized
    }
    lassign $place x y
    $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $driver setPlacementStatus PLACED
    $driver setDoNotTouch 1
    $gate setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [[$gate getMaster] getWidth]]}]] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    lappend gated_places $key $gate $driver $place $from $how
  }
  detailed_placement
  foreach {key gate driver place from how} $gated_places {
    lassign $place x y
    set box [$driver getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin]] { ord::dbu_to_microns $value }] bx by
    set box [$gate getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin]] { ord::dbu_to_microns $value }] gx gy
    puts [format "flow: cts %-34s gate %s, BUFx24 %s %s, %.1f um from %s, gate %.1f um from it" $key [$gate getName] \
      [$driver getName] $how [expr {hypot($bx - $x, $by - $y)}] $from [expr {hypot($gx - $bx, $gy - $by)}]]
  }
  estimate_parasitics -placement
}

# Drive each macro clock pin that misses 45 ps of slew from the largest buffer
# A macro clock pin loads 25 fF, four times a register's, and the tree sizes its leaves for registers.
set macro_clocks [get_pins -of_objects [get_cells *.u_macro] -filter "is_register_clock"]
foreach pin $macro_clocks {
  if {[get_property $pin slew_max_rise] <= 45.0} continue
  set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  if {[$driver isDoNotTouch]} continue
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
