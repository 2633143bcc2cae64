# Spare cells of the A1 layout

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set report [open $::env(SPARE_REPORT) w]
set failures {}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {inst} {
  string match TIE* [[$inst getMaster] getName]
}

# Read the components of a DEF: name -> master, status, x, y, orientation
proc def_components {path} {
  set components [dict create]
  set channel [open $path]
  set inside 0
  set entry ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS } $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    append entry " " [string trim $line]
    if {![string match *\; $line]} continue
    if {![regexp {^ *- (\S+) (\S+)} $entry -> name master]} {
      error "spares: unread component line in $path: $entry"
    }
    set place {}
    regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status x y orient
    if {[info exists status]} {
      set place [list $status $x $y $orient]
      unset status
    }
    dict set components $name [list $master {*}$place]
    set entry ""
  }
  close $channel
  if {!$inside} {
    error "spares: $path has no COMPONENTS section"
  }
  return $components
}

# Read the pins of every net of a DEF: instance -> pin -> net
proc def_connections {path} {
  set connections [dict create]
  set channel [open $path]
  set inside 0
  set net ""
  set pins_done 1
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^NETS } $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^ *- (\S+)(.*)$} $line -> net rest]} {
      set pins_done 0
      set line $rest
    }
    if {$pins_done} continue
    if {[string first + $line] >= 0} {
      set line [string range $line 0 [expr {[string first + $line] - 1}]]
      set pins_done 1
    }
    foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
      if {$inst ne "PIN"} {
        dict set connections $inst $pin $net
      }
    }
    if {[string match *\; [string trim $line]]} {
      set pins_done 1
    }
  }
  close $channel
  return $connections
}

# Compare every component with the routed A0
puts "spares: reading the components of $::env(SPARE_START_DEF) and $::env(SPARE_DEF)"
set start [def_components $::env(SPARE_START_DEF)]
set final [def_components $::env(SPARE_DEF)]
set moved {}
set added {}
set removed {}
set resized {}
dict for {name entry} $final {
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  set before [dict get $start $name]
  if {[lindex $before 0] ne [lindex $entry 0]} {
    lappend resized $name
  }
  if {[lrange $before 1 end] ne [lrange $entry 1 end]} {
    lappend moved $name
  }
}
dict for {name entry} $start {
  if {![dict exists $final $name]} {
    lappend removed $name
  }
}
puts $report "Components: [dict size $start] in A0, [dict size $final] in A1"
foreach {what names} [list added $added removed $removed resized $resized moved $moved] {
  puts $report [format "  %-8s %d%s" $what [llength $names] [expr {[llength $names] ? ": [join [lrange $names 0 9] {, }]" : ""}]]
  if {[llength $names]} {
    lappend failures "[llength $names] cells $what, such as [lindex $names 0]"
  }
}

# Find the cells whose pins changed their nets
puts "spares: reading the nets of $::env(SPARE_START_DEF)"
set before [def_connections $::env(SPARE_START_DEF)]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set pin [[$term getMTerm] getName]
    set old [expr {[dict exists $before $name $pin] ? [dict get $before $name $pin] : ""}]
    set net [$term getNet]
    set new [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$old ne $new} {
      dict lappend changed $name [list $pin $old $new [$term isOutputSignal]]
    }
  }
}

# Nets that tie cells drove in A0
set tie_nets [dict create]
dict for {name pins} $before {
  if {[dict exists $start $name] && [string match TIE* [lindex [dict get $start $name] 0]]} {
    dict for {pin net} $pins {
      dict set tie_nets $net 1
    }
  }
}

# A cell taken into the logic drives a net where it drove none, or takes an input off a tie.
# Other cells may only read another net, or be a tie left without its load.
set used {}
dict for {name changes} $changed {
  set inst [$block findInst $name]
  set taken 0
  foreach change $changes {
    lassign $change pin old new output
    if {$output ? ($old eq "" && $new ne "") : [dict exists $tie_nets $old]} {
      set taken 1
    }
  }
  if {$taken} {
    if {![string match spare_* $name]} {
      lappend failures "$name is no spare cell, yet A1 takes it into the logic"
    }
    lappend used $name
  } else {
    foreach change $changes {
      lassign $change pin old new output
      if {$output && !([is_tie $inst] && $new eq "")} {
        lappend failures "$name changed its output $pin from $old to $new"
      }
    }
  }
}

# Distance from each used spare to the cells on its nets
puts $report ""
puts $report "Spares that A1 uses"
puts $report [format "  %-26s %-22s %8s  %s" cell master distance "nets it joins"]
foreach name [lsort $used] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set others {}
  set nets {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {SE SI}} continue
    lappend nets [$net getName]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ![is_tie $cell]} {
        lappend others $cell
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $others {
    lassign [centre $cell] cx cy
    set sum_x [expr {$sum_x + $cx}]
    set sum_y [expr {$sum_y + $cy}]
  }
  set distance [expr {[llength $others] ? hypot($sum_x / [llength $others] - $x, $sum_y / [llength $others] - $y) : 0.0}]
  puts $report [format "  %-26s %-22s %5.1f um  %s" $name [[$inst getMaster] getName] $distance [join [lsort -unique $nets] " "]]
}

# Clusters, with what A1 uses and what remains
# A cluster is named spare_<place>_<kind>; the tie cells that hold a spare's inputs are not counted.
set clusters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match TIELO* [[$inst getMaster] getName]]} continue
  if {![regexp {^(spare_.*)_([a-z0-9]+)$} $name -> cluster kind]} {
    lappend failures "spare cell $name has no cluster and kind in its name"
    continue
  }
  set state [expr {[lsearch -exact $used $name] >= 0 ? "used" : "free"}]
  dict lappend clusters $cluster [list $kind $state]
}
puts $report ""
puts $report "Clusters"
puts $report [format "  %-18s %-40s %s" cluster used remaining]
set used_count 0
set free_count 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set taken {}
  set left {}
  foreach cell [dict get $clusters $cluster] {
    lassign $cell kind state
    if {$state eq "used"} {
      lappend taken $kind
      incr used_count
    } else {
      lappend left $kind
      incr free_count
    }
  }
  puts $report [format "  %-18s %-40s %s" $cluster [expr {[llength $taken] ? [join [lsort $taken] " "] : "-"}] [join [lsort $left] " "]]
}

puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
} else {
  puts $report "PASS: every cell that A1 takes is a spare, and no cell is added, removed, resized or moved"
}
close $report

puts "spares: [dict size $clusters] clusters, $used_count spares used, $free_count free"
foreach failure $failures {
  puts "spares: FAIL $failure"
}
if {[llength $failures]} {
  error "spares: [llength $failures] failures, listed in $::env(SPARE_REPORT)"
}
puts "spares: report in $::env(SPARE_REPORT)"
