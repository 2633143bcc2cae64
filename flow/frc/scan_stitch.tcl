# Scan chain stitching

namespace eval scan {

# Names of this script, kept apart from the stage's own
foreach name {block chain_plan sub_rows clock_cache units first_stages flop_count inst name domain partner
              members prefix suffix x y domain_units chain_count port_base total unit chains start placed
              chain_units chain_index target band band_size order row first last row_units port previous_net
              step flop scan_input last bterm old_net loads driver term next input lengths gate_patterns
              gate_cache group groups group_units rank pair rank_index} {
  variable $name
}

set block [ord::get_db_block]

# Chains of each domain: clock port, number of chains, first scan port index
set chain_plan {
  clk_core 16 0
  clk_fab   2 16
}

# Each chain runs east and back west in this many sub-rows, so it starts and
# ends near the scan pins on the west edge.
set sub_rows 4

# Clock port behind a clock pin, through clock gates and buffers
set clock_cache [dict create]
proc clock_port {net} {
  variable clock_cache
  set start $net
  if {[dict exists $clock_cache $start]} {
    return [dict get $clock_cache $start]
  }
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$term getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
      break
    }
    set net $next
  }
  dict set clock_cache $start $port
  return $port
}

# Clock gates whose flops a part keeps together in its chains (setting scan_gate_groups, none for the release part):
# the flops behind one gate, the innermost on the clock path whose name matches one of the patterns, form a
# contiguous stretch of the chains, so that a scan link rarely joins two flops whose clock branches part above a
# gate. The stretches follow one another by their mean place, south to north.
set gate_patterns [setting scan_gate_groups {}]
set gate_cache [dict create]
proc unit_gate {net} {
  variable gate_patterns
  variable gate_cache
  set start $net
  if {[dict exists $gate_cache $start]} {
    return [dict get $gate_cache $start]
  }
  set found ""
  while {$net ne "NULL" && $found eq ""} {
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set name [string map {\\ {}} [$inst getName]]
      foreach pattern $gate_patterns {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern $name]} {
          set found $name
          break
        }
      }
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
      break
    }
    set net $next
  }
  dict set gate_cache $start $found
  return $found
}

# Collect the flops by domain
# A synchronizer's first stage goes into its chain right before its second
# stage, so no chain ends on it and its output feeds the second stage alone.
set units [dict create clk_core {} clk_fab {}]
set first_stages {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flop_count
  set name [$inst getName]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $units $domain]} {
    error "flow: flop $name is clocked from '$domain', which has no chain"
  }
  if {[regexp {^(.*\.)stage2(\$.*)?$} $name -> prefix suffix] && [$block findInst ${prefix}stage1$suffix] ne "NULL"} continue
  if {[regexp {^(.*\.)stage1(\$.*)?$} $name -> prefix suffix]} {
    set partner [$block findInst ${prefix}stage2$suffix]
    if {$partner eq "NULL"} {
      error "flow: synchronizer stage $name has no second stage"
    }
    set members [list $inst $partner]
    lappend first_stages $name
  } else {
    set members [list $inst]
  }
  lassign [$inst getLocation] x y
  set group [expr {[llength $gate_patterns] ? [unit_gate [[$inst findITerm CLK] getNet]] : ""}]
  dict lappend units $domain [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $members $group]
}
puts "flow: $flop_count scan flops, [llength $first_stages] synchronizer first stages kept off chain ends"

# Order each domain's flops and cut them into chains of balanced length
set lengths {}
foreach {domain chain_count port_base} $chain_plan {
  set domain_units [lsort -real -index 1 [dict get $units $domain]]
  if {[llength $gate_patterns]} {
    # Rank each gate's stretch by the mean y of its flops
    set groups [dict create]
    foreach unit $domain_units {
      dict lappend groups [lindex $unit 3] [lindex $unit 1]
    }
    set rank [dict create]
    set rank_index 0
    foreach pair [lsort -real -index 1 [lmap {group ys} $groups { list $group [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] }]] {
      dict set rank [lindex $pair 0] [incr rank_index]
    }
    set domain_units [lsort -integer -index 4 [lmap unit $domain_units { list {*}$unit [dict get $rank [lindex $unit 3]] }]]
    puts "flow: scan $domain flops behind [expr {[dict size $groups] - [dict exists $groups {}]}] clock gates kept together, [expr {[dict exists $groups {}] ? [llength [dict get $groups {}]] : 0}] behind none"
  }
  set total 0
  foreach unit $domain_units {
    incr total [llength [lindex $unit 2]]
  }

  # Bands by y with equal flop counts
  set chains {}
  set start 0
  set placed 0
  set chain_units {}
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set target [expr {$total * ($chain_index + 1) / $chain_count}]
    set band {}
    while {$placed < $target && $start < [llength $domain_units]} {
      set unit [lindex $domain_units $start]
      lappend band $unit
      incr placed [llength [lindex $unit 2]]
      incr start
    }
    lappend chain_units $band
  }

  # Serpentine over the sub-rows of each band, within each gate's stretch of it
  foreach band $chain_units {
    set order {}
    set group_units [dict create]
    foreach unit $band {
      dict lappend group_units [lindex $unit 3] $unit
    }
    dict for {group band} $group_units {
      set band_size [llength $band]
      for {set row 0} {$row < $sub_rows} {incr row} {
        set first [expr {$band_size * $row / $sub_rows}]
        set last [expr {$band_size * ($row + 1) / $sub_rows - 1}]
        set row_units [lsort -real -index 0 [lrange $band $first $last]]
        if {$row % 2} {
          set row_units [lreverse $row_units]
        }
        foreach unit $row_units {
          lappend order {*}[lindex $unit 2]
        }
      }
    }
    lappend chains $order
  }

  # Connect scan_in, each flop's QN to the next SI, and the last QN to scan_out
  set port $port_base
  foreach order $chains {
    set previous_net [[$block findBTerm "scan_in\[$port\]"] getNet]
    if {$previous_net eq "NULL"} {
      error "flow: scan_in\[$port\] has no net"
    }
    set step 0
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block scan_chain_${port}_$step]
        [$flop findITerm QN] connect $previous_net
      }
      incr step
    }
    set last [lindex $order end]
    if {[lsearch -exact $first_stages [$last getName]] >= 0} {
      error "flow: chain $port ends on synchronizer stage [$last getName]"
    }

    # Replace the tie of scan_out with the chain's last flop
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    while {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
      set loads 0
      set driver NULL
      foreach term [$old_net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
      set next NULL
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
        $input disconnect
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $next
    }
    $bterm connect $previous_net
    lappend lengths [llength $order]
    puts [format "flow: scan chain %2d on %-8s %5d flops, ends on %s" $port $domain [llength $order] [$last getName]]
    incr port
  }
}
puts "flow: [llength $lengths] scan chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

}
