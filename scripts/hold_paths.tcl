# Hold paths by clock branch

# Read the saved stage at both corners and modes
# HOLD_DB is the stage's database. HOLD_MODE is final (the endpoints that the hold buffers hold*
# serve) or open (every endpoint under HOLD_MARGIN ps of hold slack, before repair).
set root $::env(FLOW_ROOT)
set run $::env(HOLD_RUN)
set mode $::env(HOLD_MODE)
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
if {$mode ni {final open}} {
  error "hold: HOLD_MODE is final or open, not $mode"
}
source $root/flow/lib/common.tcl
set block_dir $root/flow/frc
source $root/flow/frc/setup.tcl
if {![file exists $::env(HOLD_DB)]} {
  error "hold: no database $::env(HOLD_DB)"
}
read_db $::env(HOLD_DB)
source $root/flow/frc/constraints.tcl
set block [ord::get_db_block]
if {![llength [get_cells -quiet clkbuf*]]} {
  error "hold: $::env(HOLD_DB) has no clock tree"
}
set ::clock_tree_built 1
source $root/flow/frc/scenes.tcl
propagate_frc_clocks
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
puts "hold: run $run, mode $mode, $wires"

# Name the kind of a clock gate from its instance
# The RTL's gates stand behind the wrapper frc_clock_gate (u_cell); those of a macro clock pin sit in the macro's
# wrapper (g_clock_gate); the others gate a unit. Synthesis names its own gates clockgate. The tree builder's
# copies of a gate take the gate's name with its separators as underscores, behind clone_N_.
proc gate_kind {name} {
  if {[string match *g_clock_gate* $name]} { return macro }
  if {[string match *u_cell $name]} { return unit }
  return synthesis
}

proc gate_origin {name} {
  regsub -all {[.\[\]\\]} [regsub {^clone_[0-9]+_} $name {}] _
}

# List the cells from the clock port down to a clock pin, port first
proc clock_branch {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] [lreverse $cells]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "hold: the clock of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

# Find the clock pin of a register or macro on a clock; a FIFO macro has one a clock
proc clock_term {inst clock} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    set port [lindex [clock_branch $iterm] 0]
    if {$port eq $clock} {
      return $iterm
    }
  }
  error "hold: [$inst getName] has no clock pin on $clock"
}

proc branch_gates {cells} {
  set gates {}
  foreach inst $cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gates_label {gates} {
  if {![llength $gates]} { return none }
  join [lmap inst $gates { gate_kind [$inst getName] }] +
}

proc db_iterm {pin} {
  sta::sta_to_db_pin $pin
}

proc endpoint_kind {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} { return output_port }
  set inst [[db_iterm $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro_input }
  if {[string match ICG* [$master getName]]} { return gate_enable }
  if {[get_name $pin] eq "SI"} { return register_scan }
  return register_data
}

# Hold uncertainty of both clocks (constraints/frc_func.sdc)
set ::hold_uncertainty 8.0

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Worst hold path of an endpoint over both corners and modes
proc worst_path {pin} {
  set worst ""
  foreach scene {fast fast_shift slow slow_shift} {
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $scene] 0]
    if {$path eq ""} continue
    if {$worst eq "" || [$path slack] < [lindex $worst 0]} {
      set worst [list [$path slack] $path $scene]
    }
  }
  return $worst
}

# Find the endpoints
set endpoints {}
set buffers_of {}
set endpoint_count {}
set class_of {}
if {$mode eq "final"} {

  # Follow each hold buffer through the hold buffers behind it to the pins that it holds
  set hold_count 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_count
    set frontier [list [[$inst findITerm Y] getNet]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict lappend buffers_of [$bterm getName] [$inst getName]
        }
      }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[string match hold* [$load_inst getName]]} {
          lappend frontier [[$load_inst findITerm Y] getNet]
          continue
        }
        set name [$load_inst getName]/[[$load getMTerm] getName]
        if {[[$load_inst getMaster] isBlock] || [[$load getMTerm] getSigType] ne "SIGNAL"} {
          dict lappend buffers_of $name [$inst getName]
          continue
        }
        set master [[$load_inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} {
          dict lappend buffers_of $name [$inst getName]
          continue
        }

        # A buffer before logic holds the endpoints behind that logic
        foreach end [get_fanout -from [get_pins $name] -endpoints_only -flat] {
          dict lappend buffers_of [get_full_name $end] [$inst getName]
        }
      }
    }
  }
  if {!$hold_count} {
    error "hold: $::env(HOLD_DB) has no hold buffer (hold*)"
  }
  foreach name [dict keys $buffers_of] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports $name]
    }
    set worst [worst_path $pin]
    if {$worst eq ""} {
      puts "hold: $name has no timed hold path"
      continue
    }
    dict set endpoints $name $worst
  }
  puts "hold: $run $hold_count hold buffers serve [dict size $buffers_of] endpoints"
} else {
  # Every timing endpoint: register and gate inputs, macro inputs and output ports
  set pins [concat [all_registers -data_pins] [all_outputs] \
    [get_pins -of_objects [get_cells *.u_macro] -filter "direction == input"] \
    [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == ENA || name == SE"]]
  foreach pin $pins {
    # Properties come in the user's unit, ps.
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    set worst [worst_path $pin]
    if {$worst eq ""} continue
    dict set endpoints [get_full_name $pin] $worst
  }
  if {![dict size $endpoints]} {
    error "hold: no endpoint under $margin ps of hold slack in $::env(HOLD_DB)"
  }
  puts [format "hold: %s %d endpoints under %.1f ps of hold slack" $run [dict size $endpoints] $margin]
}

# Classify each endpoint's worst path by its endpoint, the gates on its launch and capture branches,
# and the point where the two branches part
set table [open $::env(HOLD_OUT) w]
puts $table [join {endpoint kind scene slack_ps need_ps buffers startpoint launch_gates capture_gates split relation common_cell \
  common_levels launch_levels capture_levels launch_ps capture_ps crpr_ps skew_ps launch_gate_names capture_gate_names} \t]
foreach name [dict keys $endpoints] {
  lassign [dict get $endpoints $name] slack path scene
  set end_pin [$path endpoint]
  set kind [endpoint_kind $end_pin]
  set start_pin [$path startpoint]
  set start_name [get_full_name $start_pin]

  # Capture branch from the endpoint's clock pin
  if {$kind eq "output_port"} {
    set capture_cells {}
    set capture_label port
  } else {
    lassign [clock_branch [clock_term [[db_iterm $end_pin] getInst] [get_name [$path target_clk]]]] capture_port capture_cells
    set capture_label [gates_label [branch_gates $capture_cells]]
  }

  # Launch branch from the startpoint's clock pin
  if {[llength [get_ports -quiet $start_name]]} {
    set launch_cells {}
    set launch_label port
  } else {
    set launch_term [clock_term [[db_iterm $start_pin] getInst] [get_name [$path source_clk]]]
    lassign [clock_branch $launch_term] launch_port launch_cells
    set launch_label [gates_label [branch_gates $launch_cells]]
  }

  # Common part of the two branches
  set common 0
  foreach a $launch_cells b $capture_cells {
    if {$a eq "" || $a ne $b} break
    incr common
  }
  set common_cell [expr {$common ? [[lindex $launch_cells $common-1] getName] : "root"}]
  set common_gates [llength [branch_gates [lrange $launch_cells 0 $common-1]]]
  if {$launch_label eq "port" || $capture_label eq "port"} {
    set split port
  } elseif {$launch_label eq "none" && $capture_label eq "none"} {
    set split ungated
  } elseif {$common_gates == [llength [branch_gates $launch_cells]] && $common_gates == [llength [branch_gates $capture_cells]]} {
    set split below_gates
  } else {
    set split above_gate
  }

  # How the branches differ: a unit gate of the RTL on one branch alone, else a macro's own gate on the
  # capture branch alone, else a gate of synthesis
  set unit_sets {}
  foreach cells [list $launch_cells $capture_cells] {
    lappend unit_sets [lsort -unique [lmap inst [branch_gates $cells] {
      if {[gate_kind [$inst getName]] ne "unit"} continue
      gate_origin [$inst getName]
    }]]
  }
  if {$split in {port ungated below_gates}} {
    set relation $split
  } elseif {[lindex $unit_sets 0] ne [lindex $unit_sets 1]} {
    set relation unit_gate_differs
  } elseif {[string match *macro* $capture_label] && ![string match *macro* $launch_label]} {
    set relation macro_gate
  } else {
    set relation synthesis_gate_differs
  }

  # Clock arrivals: the launch edge at the startpoint, the capture edge at the endpoint's clock
  # The launch edge follows from the path's skew, which counts the crpr and the hold uncertainty.
  set capture [ps [$path target_clk_delay]]
  set crpr [ps [$path check_crpr]]
  if {$launch_label eq "port"} {
    set launch 0.0
  } else {
    set launch [expr {[ps [$path clk_skew]] + $capture + $crpr + $::hold_uncertainty}]
  }
  set skew [expr {$capture - $launch + $crpr}]
  set buffers [expr {[dict exists $buffers_of $name] ? [llength [dict get $buffers_of $name]] : 0}]
  puts $table [join [list $name $kind $scene [format %.1f [ps $slack]] [format %.1f [expr {$margin - [ps $slack]}]] $buffers \
    $start_name $launch_label $capture_label $split $relation $common_cell $common [llength $launch_cells] [llength $capture_cells] \
    [format %.1f $launch] [format %.1f $capture] [format %.1f $crpr] [format %.1f $skew] \
    [join [lmap inst [branch_gates $launch_cells] { $inst getName }] ,] \
    [join [lmap inst [branch_gates $capture_cells] { $inst getName }] ,]] \t]
  dict set class_of $name [list $kind $relation $slack]
  foreach group [list "kind $kind" "branches $relation" "class $kind $relation"] {
    dict incr endpoint_count $group
  }
}
close $table

# Give each hold buffer to the worst endpoint that it holds
set owner {}
dict for {name buffers} $buffers_of {
  if {![dict exists $class_of $name]} continue
  foreach buffer $buffers {
    lassign [dict get $class_of $name] kind relation slack
    if {![dict exists $owner $buffer] || $slack < [lindex [dict get $owner $buffer] 2]} {
      dict set owner $buffer [list $kind $relation $slack]
    }
  }
}
set buffer_count {}
dict for {buffer entry} $owner {
  lassign $entry kind relation
  foreach group [list "kind $kind" "branches $relation" "class $kind $relation"] {
    dict incr buffer_count $group
  }
}

# Print the groups, most endpoints first
set rows {}
dict for {group count} $endpoint_count {
  lappend rows [list $group $count [expr {[dict exists $buffer_count $group] ? [dict get $buffer_count $group] : 0}]]
}
foreach prefix {kind branches class} {
  foreach row [lsort -index 1 -integer -decreasing $rows] {
    lassign $row group count buffers
    if {[lindex $group 0] ne $prefix} continue
    if {$mode eq "final"} {
      puts [format "hold: %s %-52s %5d endpoints, %5d hold buffers" $run $group $count $buffers]
    } else {
      puts [format "hold: %s %-52s %5d endpoints" $run $group $count]
    }
  }
}
puts "hold: $run table in $::env(HOLD_OUT)"
