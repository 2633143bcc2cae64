# Clock skew and insertion delay

# Read the saved stage at one corner
set root $::env(FLOW_ROOT)
set corner $::env(CLOCK_CORNER)
set run $::env(CLOCK_RUN)
source $root/flow/lib/common.tcl
source $root/flow/frc/setup.tcl
read_db $::env(CLOCK_DB)
source $root/flow/frc/constraints.tcl

# Libraries of the corner, the macros' typical view in each
# The setup reads the slow corner. A scene of the other corner's libraries takes its place.
if {$corner ne "SS"} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
      read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set corner_libs [lmap lib [get_libs *_${corner}_*] { get_name $lib }]
  lappend corner_libs fakeram_256x128 fakeram7_64x28 fakeregfile_64x64
  define_scene $corner -liberty $corner_libs
}

# Time the tree as built, with port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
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
puts "clock: run $run, corner $corner, $wires"

# Midway between the early and the late arrival of a rising edge
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ {*}$values]
  list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]
}

# Registers that a budgeted port reaches or that reach one
set budget_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast vec_valid vec_data* pix_ready}]
set budget_outputs [get_ports {m_axi_ar* m_axi_rready vec_ready pix_valid pix_data*}]
set port_cells {}
foreach cell [concat [get_fanout -from $budget_inputs -endpoints_only -only_cells] [get_fanin -to $budget_outputs -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Walk a clock's network from its port: the levels of tree cells above each sink, and the tree cells by kind
# A level is one buffer, inverter or clock gate between the port and a clock pin.
proc tree_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set frontier [list $net 0]
  set levels {}
  set cells {}
  while {[llength $frontier]} {
    set next {}
    foreach {net level} $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          lappend levels $level
        } elseif {[regexp {^(BUF|INV)} $master]} {
          dict incr cells $master
          lappend next [[$inst findITerm Y] getNet] [expr {$level + 1}]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict incr cells $master
          lappend next [[$inst findITerm GCLK] getNet] [expr {$level + 1}]
        } else {
          lappend levels $level
        }
      }
    }
    set frontier [lmap value $next { set value }]
  }
  list $levels $cells
}

foreach clock {clk_core clk_fab} {
  lassign [tree_of $clock] levels cells
  set buffers [lsort [lmap master [dict keys $cells] { if {[string match ICG* $master]} continue; set master }]]
  set gate_cells [lsort [lmap master [dict keys $cells] { if {![string match ICG* $master]} continue; set master }]]
  puts [format "clock: %s %s %s sinks %d, levels %d to %d (mean %.1f)" $run $corner $clock [llength $levels] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [expr {double([tcl::mathop::+ {*}$levels]) / [llength $levels]}]]
  puts [format "clock: %s %s %s tree buffers %d: %s" $run $corner $clock [tcl::mathop::+ 0 {*}[lmap master $buffers { dict get $cells $master }]] \
    [join [lmap master $buffers { format "%s %d" $master [dict get $cells $master] }] ", "]]
  puts [format "clock: %s %s %s clock gates %d: %s" $run $corner $clock [tcl::mathop::+ 0 {*}[lmap master $gate_cells { dict get $cells $master }]] \
    [join [lmap master $gate_cells { format "%s %d" $master [dict get $cells $master] }] ", "]]

  set registers {}
  set port_registers {}
  set band {}
  set other_macros {}
  set gates {}
  set slew_worst 0.0
  set slew_pin ""
  set slews {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [$pin instance]
    set name [get_full_name $cell]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set time [arrival $pin]
    set slew [get_property $pin slew_max_rise]
    lappend slews $slew
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
    if {[string match fake* $master]} {
      if {[string match u_band.* $name]} {
        lappend band $time
      } else {
        lappend other_macros $time
      }
    } elseif {[string match ICG* $master]} {
      lappend gates $time
    } else {
      lappend registers $time
      if {[dict exists $port_cells $name]} {
        lappend port_registers $time
      }
    }
  }
  lassign [spread $registers] low mean high
  puts [format "clock: %s %s %s registers %d, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
    $run $corner $clock [llength $registers] $mean $low $high [expr {$high - $low}]]
  if {[llength $port_registers]} {
    set offsets [lmap time $port_registers { expr {abs($time - $mean)} }]
    puts [format "clock: %s %s %s port registers %d, farthest %.1f ps from the mean (limit 30 ps)" \
      $run $corner $clock [llength $port_registers] [tcl::mathfunc::max {*}$offsets]]
  }
  if {[llength $band]} {
    lassign [spread $band] band_low band_mean band_high
    puts [format "clock: %s %s %s band macros %d, %.1f ps before the register mean (%.1f to %.1f)" \
      $run $corner $clock [llength $band] [expr {$mean - $band_mean}] [expr {$mean - $band_high}] [expr {$mean - $band_low}]]
  }
  if {[llength $other_macros]} {
    lassign [spread $other_macros] macro_low macro_mean macro_high
    puts [format "clock: %s %s %s other macro clock pins %d, %.1f ps from the register mean (%.1f to %.1f)" \
      $run $corner $clock [llength $other_macros] [expr {$macro_mean - $mean}] [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
  }
  if {[llength $gates]} {
    lassign [spread $gates] gate_low gate_mean gate_high
    puts [format "clock: %s %s %s clock gates %d, %.1f ps before the register mean" \
      $run $corner $clock [llength $gates] [expr {$mean - $gate_mean}]]
  }
  puts [format "clock: %s %s %s worst clock-pin slew %.1f ps at %s" $run $corner $clock $slew_worst $slew_pin]
  puts [format "clock: %s %s %s mean clock-pin slew %.1f ps over %d clock pins" $run $corner $clock \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] [llength $slews]]
}
