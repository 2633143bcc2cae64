# Flow library

# Find instances of macros whose names fit a pattern
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Find the one macro of a unit's instance name, such as u_band_l0
proc find_macro {name} {
  set found [find_macros "*.$name.*"]
  if {[llength $found] != 1} {
    error "flow: $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Place a macro by its lower-left corner in core coordinates and fix it
proc put_macro {inst x y orient} {
  lassign [core_box] core_x core_y
  set x [snap_down [expr {$core_x + $x}] 0.054]
  # The macros' M4 pins lie on the 0.048 um grid of the M4 tracks, so the macro must too, or the router finds no access to them.
  set y [snap_down [expr {$core_y + $y}] 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "flow: macro %-28s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Core box in microns: x0 y0 x1 y1
proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# Check that every macro lies in the core and overlaps no other
proc check_macros {} {
  lassign [core_box] x0 y0 x1 y1
  set boxes {}
  foreach inst [find_macros *] {
    set box [$inst getBBox]
    set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    lassign $rect a b c d
    if {$a < $x0 - 1e-3 || $b < $y0 - 1e-3 || $c > $x1 + 1e-3 || $d > $y1 + 1e-3} {
      error "flow: [$inst getName] lies outside the core"
    }
    foreach {other other_rect} $boxes {
      lassign $other_rect e f g h
      if {$a < $g && $e < $c && $b < $h && $f < $d} {
        error "flow: [$inst getName] overlaps $other"
      }
    }
    lappend boxes [$inst getName] $rect
  }
  puts "flow: [expr {[llength $boxes] / 2}] macros inside the core, none overlapping"
}

# Write the stage's databases: ODB for the next stage, DEF for sign-off and pictures
proc save_stage {dir block} {
  write_db $dir/$block.odb
  write_def $dir/$block.def
  write_verilog $dir/$block.v
}

# Report timing of both clocks
proc report_stage_timing {dir name} {
  set file $dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  foreach clock {clk_core clk_fab} {
    puts [format "flow: %s worst setup slack %s %.1f ps" $name $clock [worst_clock_slack $clock max]]
  }
  puts [format "flow: %s total negative slack %.1f ps" $name [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.drv.rpt
}

# Worst slack of paths that one clock captures
proc worst_clock_slack {clock side} {
  set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return 0.0 }
  sta::time_sta_ui [[lindex $paths 0] slack]
}

# Cut the rows that cross a rectangle, keeping the parts on either side that are at least min_width wide
proc cut_keepout_rows {x0 y0 x1 y1 min_width} {
  set block [ord::get_db_block]
  set bx0 [ord::microns_to_dbu $x0]
  set by0 [ord::microns_to_dbu $y0]
  set bx1 [ord::microns_to_dbu $x1]
  set by1 [ord::microns_to_dbu $y1]
  set min_sites [expr {int(ceil($min_width / 0.054))}]
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $by0 || [$box yMin] >= $by1 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left [$box xMin]
    set right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($bx0 - $left) / $step}]
    if {$west_sites >= $min_sites} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$left + int(ceil(double($bx1 - $left) / $step)) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites >= $min_sites} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
    incr count
  }
  puts "flow: $count rows cut by the keep-out"
}

# Lay straps of a supply net along every nth of its own rails, clear of the macros and placement blockages
# A strap is narrower than two rail pitches, so it shadows only rails of its own net,
# and the grid's via stacks to those rails join it where it crosses the net's vertical straps.
proc add_rail_straps {net_name layer_name width every margin} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1

  # Find the net's rails
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
      lappend rails [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set rails [lsort -integer -unique $rails]

  # Macro outlines with a margin
  set keepouts {}
  foreach inst [find_macros *] {
    set box [$inst getBBox]
    set pad [ord::microns_to_dbu $margin]
    lappend keepouts [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
  }

  # Blockages have no rails, so a strap there would join nothing
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set half [expr {[ord::microns_to_dbu $width] / 2}]
  set x_min [ord::microns_to_dbu $core_x0]
  set x_max [ord::microns_to_dbu $core_x1]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach y [lmap {rail} $rails {set rail}] index [lsearch -all $rails *] {
    if {$index % $every} continue

    # Cut the strap where it would cross a macro
    set pieces [list [list $x_min $x_max]]
    foreach keepout $keepouts {
      lassign $keepout a b c d
      if {$y + $half <= $b || $y - $half >= $d} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece left right
        if {$right <= $a || $left >= $c} {
          lappend cut $piece
          continue
        }
        if {$left < $a} { lappend cut [list $left $a] }
        if {$right > $c} { lappend cut [list $c $right] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece left right
      if {$right - $left < [ord::microns_to_dbu 8.0]} continue
      odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] STRIPE
      incr count
    }
  }
  puts "flow: $count $layer_name straps of $net_name on every ${every}th rail"
}

# Check and keep the nets that the metal-only respin joins
# The tie rule's carry-in must still be driven by its kit tie cell and have loads in the compare.
proc keep_respin_nets {} {
  set block [ord::get_db_block]
  set tie [$block findInst u_rep.u_cmp.u_keep_last.g_low.u_cell]
  if {$tie eq "NULL"} {
    error "flow: the tie rule's tie cell u_rep.u_cmp.u_keep_last.g_low.u_cell is missing"
  }
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL"} {
    error "flow: the tie rule's tie cell drives no net"
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads < 1} {
    error "flow: the tie rule's net [$net getName] has no load"
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  foreach name {u_vfe.clip u_vfe.start_take {u_cfg.read_data[0]}} {
    set kept [$block findNet $name]
    if {$kept eq "NULL"} {
      error "flow: respin net $name is missing"
    }
    $kept setDoNotTouch 1
  }
  puts "flow: respin nets kept, the tie rule's net [$net getName] with $loads loads"
}

# Keep signal V1 cuts clear of the power grid's V1 cuts by the deck's corner rule
# The deck wants 30 nm corner to corner between V1 cuts whose M2 does not run 5 nm past them
# (V1.S.3), while the router's technology LEF gives V1 only its 18 nm spacing. A signal cut on the
# first M2 track beside a rail lies 27 nm from the grid's cuts on that rail, and broke the rule
# wherever it stood within 13 nm of a grid cut's column.
# A V1 blockage 12 nm tall above and below each of the grid's V1 arrays, running 12 nm past its
# ends, turns the router's 18 nm to the blockage into 30 nm or more to the cuts, in every direction.
# The blockages hold only while the router runs: remove_grid_cut_keepouts takes them out again,
# so that neither the database nor the GDS keeps them.
set ::grid_cut_keepouts {}
proc add_grid_cut_keepouts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set reach [ord::microns_to_dbu 0.012]
  set arrays 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        set cuts {}
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          if {![llength $cuts]} {
            set cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          } else {
            lassign $cuts cx0 cy0 cx1 cy1
            set cuts [list [expr {min($cx0, [$box xMin])}] [expr {min($cy0, [$box yMin])}] \
                        [expr {max($cx1, [$box xMax])}] [expr {max($cy1, [$box yMax])}]]
          }
        }
        if {![llength $cuts]} continue
        lassign $cuts cx0 cy0 cx1 cy1
        set x0 [expr {$x + $cx0 - $reach}]
        set x1 [expr {$x + $cx1 + $reach}]
        lappend ::grid_cut_keepouts \
          [odb::dbObstruction_create $block $layer $x0 [expr {$y + $cy1}] $x1 [expr {$y + $cy1 + $reach}]] \
          [odb::dbObstruction_create $block $layer $x0 [expr {$y + $cy0 - $reach}] $x1 [expr {$y + $cy0}]]
        incr arrays
      }
    }
  }
  puts "flow: V1 keep-outs beside $arrays V1 arrays of the grid"
  return $arrays
}

proc remove_grid_cut_keepouts {} {
  foreach obstruction $::grid_cut_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "flow: [llength $::grid_cut_keepouts] V1 keep-outs removed"
  set ::grid_cut_keepouts {}
}

# Setup margin of the compare stage
# The plan keeps 100 ps of setup slack at A0 on the paths into the registers of frc_cmp, for the A1
# tie rule. While setup repair runs, those registers take 100 ps more setup uncertainty in the
# functional mode: 125 ps, the 25 ps of clk_core in constraints/frc_func.sdc and the 100.
# The stage reports, the views and sign-off time them without it.
# A part without the metal-only respin sets compare_margin_ps to 0, which leaves the uncertainty as it is.
proc compare_margin {state} {
  set margin [setting compare_margin_ps 100]
  if {$margin == 0} {
    puts "flow: compare margin not used by this part"
    return
  }
  set pins [get_pins -quiet -of_objects [get_cells -quiet u_rep.u_cmp.*] -filter "is_clock==1"]
  if {![llength $pins]} {
    error "flow: no clock pin of a u_rep.u_cmp register found"
  }
  if {$state eq "on"} {
    set_clock_uncertainty -setup [expr {25 + $margin}] $pins
  } else {
    unset_clock_uncertainty -setup $pins
  }
  puts "flow: compare margin $state at [llength $pins] registers of u_rep.u_cmp"
}

# Stage settings of a part other than the release one
# The stage runner reads flow/BLOCK/VARIANT/STAGE.tcl, where it exists, before the stage's own script. That
# file sets entries of ::flow_settings and may define procs named hook_NAME. A stage asks for a setting with
# its release value as the default, and calls each hook at its point, so that the release part, which has
# no such file, runs exactly its own commands.
proc setting {name default} {
  if {[info exists ::flow_settings($name)]} { return $::flow_settings($name) }
  return $default
}
proc run_hook {name} {
  if {[llength [info procs ::hook_$name]]} {
    puts "flow: hook $name of the variant's settings"
    ::hook_$name
  }
}

# Give each port the pin shapes of a routed DEF, layer, box and placement status alike
# The speed grade reuses the pins of the released part, so that it drops into the same place.
proc pins_from_def {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set file [open $def_file]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} { error "flow: no units in $def_file" }
  set scale [expr {double([$tech getDbUnitsPerMicron]) / $def_units}]
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count body]} { error "flow: no PINS section in $def_file" }
  set placed 0
  set supplies 0
  foreach entry [split $body ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    # The supply pins are the power grid's, which its own stage builds.
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      incr supplies
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name lx0 ly0 lx1 ly1]} {
      error "flow: pin $name of $def_file has no layer box"
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status px py orient]} {
      error "flow: pin $name of $def_file is not placed"
    }
    # The box is given in the pin's own frame: turn it by the pin's orientation, then move it to its point.
    switch $orient {
      N  { set corners [list $lx0 $ly0 $lx1 $ly1] }
      S  { set corners [list [expr {-$lx0}] [expr {-$ly0}] [expr {-$lx1}] [expr {-$ly1}]] }
      E  { set corners [list [expr {-$ly0}] $lx0 [expr {-$ly1}] $lx1] }
      W  { set corners [list $ly0 [expr {-$lx0}] $ly1 [expr {-$lx1}]] }
      default { error "flow: pin $name of $def_file has orientation $orient" }
    }
    lassign $corners x0 y0 x1 y1
    set box [lmap value [list [expr {min($x0, $x1) + $px}] [expr {min($y0, $y1) + $py}] \
      [expr {max($x0, $x1) + $px}] [expr {max($y0, $y1) + $py}]] { expr {round($value * $scale)} }]
    set bterm [$block findBTerm [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
    if {$bterm eq "NULL"} { error "flow: pin $name of $def_file is no port of this netlist" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
    $bpin setPlacementStatus $status
    incr placed
  }
  if {$placed + $supplies != $count || $placed != [llength [$block getBTerms]]} {
    error "flow: $def_file gives $placed of its $count pins, for [llength [$block getBTerms]] ports"
  }
  puts "flow: $placed pins placed as in $def_file, its $supplies supply pins left to the power grid"
}
