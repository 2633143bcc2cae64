# Spare cells for metal-only changes

namespace eval eco {

variable block [ord::get_db_block]
variable spares {}
variable used {}
variable touched {}
variable joins {}

# Functions and the spare cells that can serve them: cell, pins of each input, output pin
# A gate with two inputs tied together serves as a smaller one, such as OAI21 with A1 = A2 as a NAND2.
variable forms {
  nand2 {{NAND2x1 {A B} Y} {OAI21x1 {{A1 A2} B} Y} {NAND3x1 {A {B C}} Y}}
  nor2  {{NOR2x1 {A B} Y} {AOI21x1 {{A1 A2} B} Y} {NOR3x1 {A {B C}} Y}}
  nand3 {{NAND3x1 {A B C} Y}}
  nor3  {{NOR3x1 {A B C} Y}}
  and2  {{AND2x2 {A B} Y}}
  or2   {{OR2x2 {A B} Y}}
  aoi21 {{AOI21x1 {A1 A2 B} Y}}
  oai21 {{OAI21x1 {A1 A2 B} Y}}
  inv   {{INVx1 {A} Y} {NAND2x1 {{A B}} Y} {NOR2x1 {{A B}} Y}}
  tiehi {{TIEHIx1 {} H}}
  flop  {{SDFHx1 {D} QN}}
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}

# A stand-in form is taken only where it lies this much nearer than the plain one, in um.
variable form_penalty 5.0

proc plain_name {name} {
  string map {\\ {}} $name
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a name, or an error
proc find_net {name} {
  variable block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: net $name not found"
}

# The one instance whose plain name begins with a prefix, or an error
proc find_inst {prefix {master_pattern *}} {
  variable block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [plain_name [$inst getName]]] == 0 && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $prefix ($master_pattern)"
  }
  lindex $found 0
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc is_tie {inst} {
  string match TIE* [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through the tree's buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set next NULL
    foreach pin {CLK A} {
      set input [$source findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A spare is free while its output is open and its inputs hang on tie cells
# A spare flop is free while its D pin hangs on a tie cell; its QN stays in the scan chain.
proc is_free {inst form} {
  variable used
  if {[lsearch -exact $used [$inst getName]] >= 0} {
    return 0
  }
  lassign $form cell inputs output
  if {$cell eq "SDFHx1"} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set source [driver $net]
    return [expr {$source ne "NULL" && [is_tie $source]}]
  }
  if {[[$inst findITerm $output] getNet] ne "NULL"} {
    return 0
  }
  foreach pin [concat {*}$inputs] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set source [driver $net]
    if {$source eq "NULL" || ![is_tie $source]} {
      return 0
    }
  }
  return 1
}

# Nearest free spare of a function to a point: instance, form, distance
proc nearest {function x y {clock ""}} {
  variable spares
  variable forms
  variable form_penalty
  if {![dict exists $forms $function]} {
    error "eco: no spare serves $function"
  }
  set best {}
  set best_cost Inf
  set rank 0
  foreach form [dict get $forms $function] {
    set pattern [lindex $form 0]_ASAP7_75t_*
    foreach inst $spares {
      if {![string match $pattern [[$inst getMaster] getName]]} continue
      if {![is_free $inst $form]} continue
      if {$clock ne "" && [clock_port [[$inst findITerm CLK] getNet]] ne $clock} continue
      lassign [centre $inst] cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      set cost [expr {$distance + $rank * $form_penalty}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $inst $form $distance]
      }
    }
    incr rank
  }
  if {![llength $best]} {
    error "eco: no free spare for $function[expr {$clock ne "" ? " on $clock" : ""}]"
  }
  return $best
}

# Mean place of instances
proc mean_place {insts} {
  if {![llength $insts]} {
    error "eco: nothing to place a spare near"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc touch {net} {
  variable touched
  lappend touched $net
}

# Disconnect a pin; a dont_touch net is opened for that alone
proc detach {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  touch $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term disconnect
  $net setDoNotTouch $held
}

# Connect a pin to a net, breaking what it was on, such as a spare's tie
proc attach {term net} {
  detach $term
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $held
  touch $net
}

# New net of the change
proc new_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Take the nearest free spare of a function and wire it: inputs in order, then the output
# The spare goes near the drivers of its inputs and the loads already on its output.
proc gate {label function inputs output} {
  variable used
  variable joins
  set near {}
  foreach net $inputs {
    set source [driver $net]
    if {$source ne "NULL"} {
      lappend near $source
    }
  }
  foreach term [loads $output] {
    lappend near [$term getInst]
  }
  lassign [mean_place $near] x y
  lassign [nearest $function $x $y] inst form distance
  lassign $form cell pin_groups output_pin

  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach net $inputs pins $pin_groups {
    foreach pin $pins {
      attach [$inst findITerm $pin] $net
    }
  }
  attach [$inst findITerm $output_pin] $output
  $inst setDoNotTouch $held

  lappend used [$inst getName]
  lappend joins [list $label $function [$inst getName] $cell $distance]
  puts [format "eco: %-14s %-6s %-26s as %-8s %5.1f um from the logic it joins" $label $function [$inst getName] $cell $distance]
  return $inst
}

# Take the nearest free spare flop on a clock near some instances, and give it its data net
proc flop {label clock data near} {
  variable used
  variable joins
  lassign [mean_place $near] x y
  lassign [nearest flop $x $y $clock] inst form distance
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  attach [$inst findITerm D] $data
  $inst setDoNotTouch $held
  lappend used [$inst getName]
  lappend joins [list $label flop [$inst getName] SDFHx1 $distance]
  puts [format "eco: %-14s %-6s %-26s on %-8s %5.1f um from the logic it joins" $label flop [$inst getName] $clock $distance]
  return $inst
}

# Remove tie nets left with no load, then the wires of every touched net
proc clear_wires {} {
  variable touched
  set cleared 0
  set removed 0
  set kept {}
  foreach net [lsort -unique $touched] {
    set source [driver $net]
    if {$source ne "NULL" && [is_tie $source] && [string match spare_* [$source getName]]} {
      if {![llength [loads $net]]} {
        $source setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        $source setDoNotTouch 1
        incr removed
        continue
      }
      $net setDoNotTouch 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    lappend kept $net
  }
  puts "eco: wires of $cleared nets cleared, $removed tie nets left without a load removed"
  set touched $kept
}

# Route the touched nets again and count what the router leaves
proc route {out_dir name} {
  clear_wires
  global_route -end_incremental
  add_grid_cut_keepouts
  detailed_route -output_drc $out_dir/drc_$name.rpt -verbose 1
  remove_grid_cut_keepouts
  set file [open $out_dir/drc_$name.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  set antennas [check_antennas]
  puts "eco: $name $markers router markers, $antennas antenna violations"
  if {$markers} {
    error "eco: $name left $markers router markers, listed in drc_$name.rpt"
  }

  # Check that every touched net with a load has wires again
  variable touched
  set open {}
  foreach net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "eco: $name left [llength $open] nets unrouted, such as [lindex $open 0]"
  }
  puts "eco: $name rerouted [llength $touched] nets"
  set touched {}
}

# Write the spares that the change took, for the spare report
proc write_joins {file} {
  variable joins
  set channel [open $file w]
  foreach join $joins {
    puts $channel [join $join \t]
  }
  close $channel
}

}
