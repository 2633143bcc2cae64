# Power grid of frc

# Supplies of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid of M1 rails and M9 straps, with via stacks down to the rails and pins on M9
# Both nets cross every row between two macros at this pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.4 -pitch 2.7 -offset 0.675
# Cut pitches keep the deck's spacing of 45 nm on V6 and V7 and 57 nm on V8, which the default via arrays break.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.1

# Find the lowest VSS rail
# A row in N has VSS at its foot, and one in FS at its head.
set row_height 0.27
set rail_pitch [expr {2 * $row_height}]
set lowest_row {}
foreach row [[ord::get_db_block] getRows] {
  if {$lowest_row eq {} || [lindex [$row getOrigin] 1] < [lindex [$lowest_row getOrigin] 1]} {
    set lowest_row $row
  }
}
set vss_rail_y [ord::dbu_to_microns [lindex [$lowest_row getOrigin] 1]]
if {[$lowest_row getOrient] ne "R0"} {
  set vss_rail_y [expr {$vss_rail_y + $row_height}]
}

# Centre of the lowest M4 stripe of a macro's supply pin, and the stripe pitch
proc pin_stripes {master pin_name} {
  set centres {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  list [ord::dbu_to_microns [lindex $centres 0]] [ord::dbu_to_microns [expr {[lindex $centres 1] - [lindex $centres 0]}]]
}

# Join each macro's M4 supply stripes to M8 and M9
# The band macros take M8 straps on the rail grid, so that the core's M8 straps run on across the
# north row and carry current sideways from the pads. A stack forms where a strap covers a stripe
# of its net. The vector rows and FIFOs lie among the logic and take an M8 strap over each stripe,
# at most as wide as leaves 0.3 um between nets, so that a core strap of 0.22 um can run onto its end.
# Stacks are 8 cuts long at the stripe centre, so that M5 and M7 stay open for routing over the macros.
set stripe_macros {}
foreach inst [find_macros *] {
  set name [$inst getName]
  set master [$inst getMaster]
  define_pdn_grid -name $name -macro -instances [list $name] -halo 0.5 -voltage_domains CORE
  if {[$master getName] eq "fakeram_256x128"} {
    set macro_y [ord::dbu_to_microns [lindex [$inst getOrigin] 1]]
    set offset [expr {fmod(fmod($vss_rail_y - $macro_y, $rail_pitch) + $rail_pitch, $rail_pitch)}]
    add_pdn_stripe -grid $name -layer M8 -width 0.22 -pitch $rail_pitch -spacing 0.05 -offset $offset -starts_with GROUND
  } else {
    lassign [pin_stripes $master VSS] offset pitch
    set width [expr {min(max($pitch / 2 - 0.3, 0.2), 0.48)}]
    add_pdn_stripe -grid $name -layer M8 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset $offset -starts_with GROUND
    lappend stripe_macros $inst
  }
  add_pdn_connect -grid $name -layers {M4 M8} -max_columns 8 -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

pdngen -failed_via_report $out_dir/failed_vias.rpt

# Put three more V5 cuts on each side of the one cut of every macro stack
# The kit's M5-M6 via rule gives a stack one cut, which carries most of the stack's resistance. The M5
# and M6 of a stack 8 cuts long are about 0.45 um long, so six more cuts fit at the 0.058 um cut pitch.
proc add_stack_cuts {} {
  set block [ord::get_db_block]
  set boxes [lmap inst [find_macros *] {$inst getBBox}]
  set pitch [ord::microns_to_dbu 0.058]
  set added 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set cuts {}
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5" || [[$via getTopLayer] getName] ne "M6"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        foreach box $boxes {
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            lappend cuts [list $via $x $y [$wire getWireShapeType]]
            break
          }
        }
      }
      foreach cut $cuts {
        lassign $cut via x y shape
        foreach step {-3 -2 -1 1 2 3} {
          odb::dbSBox_create $swire $via [expr {$x + $step * $pitch}] $y $shape
          incr added
        }
      }
    }
  }
  puts "flow: $added V5 cuts added to the macro stacks"
}
add_stack_cuts

# Find the M8 straps of a net that the grid builder laid over a macro, as {yMin yMax xMin xMax}
proc macro_straps {net inst} {
  set box [$inst getBBox]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
      if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax] || [$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
      lappend straps [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
    }
  }
  return $straps
}

# Lay an M8 strap of a net along each of its rails, across the whole core and the keep-out
# A strap covers only its own rail, so the M9 stacks to that rail join it. Over a macro that has
# straps of its own, a strap that overlaps one of them of its net runs 0.5 um onto its end, so that the
# macro's current spreads into the core's M8 and not only up the few M9 straps over the macro.
# A join that would leave an edge shorter than M8's minimum step of 0.04 um is not made.
# Every other strap stops 1 um short of such a macro. A piece too short to cross an M9 strap of its
# net is dropped, unless it joins a macro's strap.
# The deck asks 60 to 120 nm of space beside an M8 edge of 60 to 500 nm, and straps of the two nets
# stand 50 nm apart. So a join runs 0.5 um onto the macro's strap, which leaves no shorter edge along
# it, keeps 0.12 um from the macro's straps of the other net, and is not made beside a strap of the
# other net that joins the same macro. Joins of 0.1 um, and neighbours joined side by side, gave
# M8.S.4 and M8.S.5 markers (run so_3), and joins 66 nm from a strap of the other net three more (so_6).
set ::rail_joins [dict create]
proc lay_rail_straps {net_name first_y width skip} {
  global rail_joins
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer M8]
  set core [$block getCoreArea]
  set half [expr {[ord::microns_to_dbu $width] / 2}]
  set margin [ord::microns_to_dbu 1.0]
  set overlap [ord::microns_to_dbu 0.5]
  set rail_step [ord::microns_to_dbu 0.27]
  set shortest [ord::microns_to_dbu 5.4]
  set step [ord::microns_to_dbu 0.54]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set space [ord::microns_to_dbu 0.12]
  set min_step [ord::microns_to_dbu 0.04]
  set own [dict create]
  set foreign [dict create]
  foreach inst $skip {
    dict set own $inst [macro_straps $net $inst]
    dict set foreign $inst [macro_straps $other $inst]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set joined 0
  for {set y [ord::microns_to_dbu $first_y]} {$y <= [$core yMax]} {incr y $step} {
    set pieces [list [list [$core xMin] [$core xMax] 0 0]]
    foreach inst $skip {
      set box [$inst getBBox]
      if {$y + $half <= [$box yMin] - $margin || $y - $half >= [$box yMax] + $margin} continue

      # Cut out the macro, or only the length of its strap of this net that the piece overlaps
      set cut_left [expr {[$box xMin] - $margin}]
      set cut_right [expr {[$box xMax] + $margin}]
      set joins 0
      set clear 1
      foreach strap [dict get $foreign $inst] {
        lassign $strap strap_y0 strap_y1
        if {$y + $half + $space > $strap_y0 && $y - $half - $space < $strap_y1} {
          set clear 0
        }
      }
      foreach strap [dict get $own $inst] {
        lassign $strap strap_y0 strap_y1 strap_x0 strap_x1
        set step_low [expr {abs($y - $half - $strap_y0)}]
        set step_high [expr {abs($y + $half - $strap_y1)}]
        if {($step_low > 0 && $step_low < $min_step) || ($step_high > 0 && $step_high < $min_step)} continue
        set beside 0
        foreach other_y [expr {[dict exists $rail_joins $inst] ? [dict get $rail_joins $inst] : {}}] {
          if {abs($other_y - $y) == $rail_step} {
            set beside 1
          }
        }
        if {$clear && !$beside && $y + $half > $strap_y0 && $y - $half < $strap_y1} {
          set cut_left [expr {$strap_x0 + $overlap}]
          set cut_right [expr {$strap_x1 - $overlap}]
          set joins 1
          dict lappend rail_joins $inst $y
          break
        }
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece left right left_joined right_joined
        if {$right <= $cut_left || $left >= $cut_right} {
          lappend cut $piece
          continue
        }
        if {$left < $cut_left} { lappend cut [list $left $cut_left $left_joined $joins] }
        if {$right > $cut_right} { lappend cut [list $cut_right $right $joins $right_joined] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece left right left_joined right_joined
      if {$right - $left < $shortest && !$left_joined && !$right_joined} continue
      odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] STRIPE
      incr count
      incr joined [expr {$left_joined + $right_joined}]
    }
  }
  puts "flow: $count M8 straps of $net_name, $width um wide, $joined ends joined to a macro's straps"
}
lay_rail_straps VSS $vss_rail_y 0.22 $stripe_macros
lay_rail_straps VDD [expr {$vss_rail_y + $row_height}] 0.22 $stripe_macros

# Widen the M9 straps to 0.8 um, which leaves 0.55 um to the next strap
# The stacks under them keep the 0.4 um they were built with, so widening costs no routing track.
# A strap that the builder added to repair a channel stands closer than 1.35 um to another, so it and
# its neighbours keep 0.4 um, since a strap of 0.5 um or more needs 0.5 um of space.
proc widen_straps {layer_name width} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name && [$box getWireShapeType] eq "STRIPE"} {
          lappend straps [list $net_name $box [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set clearance [ord::microns_to_dbu 1.35]
  set half [expr {[ord::microns_to_dbu $width] / 2}]
  set widened [dict create VDD 0 VSS 0]
  set swires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
  set kept 0
  foreach strap $straps {
    lassign $strap net_name box centre y0 y1
    set crowded 0
    foreach other $straps {
      lassign $other other_net other_box other_centre other_y0 other_y1
      if {$other_box eq $box || $other_y1 <= $y0 || $other_y0 >= $y1} continue
      if {abs($other_centre - $centre) < $clearance} {
        set crowded 1
        break
      }
    }
    if {$crowded} {
      incr kept
      continue
    }
    odb::dbSBox_create [dict get $swires $net_name] $layer [expr {$centre - $half}] $y0 [expr {$centre + $half}] $y1 STRIPE
    odb::dbSBox_destroy $box
    dict incr widened $net_name
  }
  puts "flow: [dict get $widened VDD] $layer_name straps of VDD and [dict get $widened VSS] of VSS widened to $width um, $kept kept beside a channel repair"
}
widen_straps M9 0.8

# Check that every rail, strap and macro pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
