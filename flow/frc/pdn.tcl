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
add_pdn_connect -grid core -layers {M1 M9}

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
# of its net. The vector rows and FIFOs lie among the logic and take an M8 strap over each stripe.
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
    set width [expr {min($pitch / 2 - 0.04, 0.48)}]
    add_pdn_stripe -grid $name -layer M8 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset $offset -starts_with GROUND
    lappend stripe_macros $inst
  }
  add_pdn_connect -grid $name -layers {M4 M8} -max_columns 8
  add_pdn_connect -grid $name -layers {M8 M9} -cut_pitch 0.114
}

pdngen -failed_via_report $out_dir/failed_vias.rpt

# Lay an M8 strap of a net along each of its rails, across the whole core and the keep-out
# A strap covers only its own rail, so the M9 stacks to that rail join it. Straps stop 1 um short of
# the macros that have straps of their own, and a piece too short to cross an M9 strap of its net is dropped.
proc lay_rail_straps {net_name first_y width skip} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer M8]
  set core [$block getCoreArea]
  set half [expr {[ord::microns_to_dbu $width] / 2}]
  set margin [ord::microns_to_dbu 1.0]
  set shortest [ord::microns_to_dbu 5.4]
  set step [ord::microns_to_dbu 0.54]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  for {set y [ord::microns_to_dbu $first_y]} {$y <= [$core yMax]} {incr y $step} {
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach inst $skip {
      set box [$inst getBBox]
      if {$y + $half <= [$box yMin] - $margin || $y - $half >= [$box yMax] + $margin} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece left right
        if {$right <= [$box xMin] - $margin || $left >= [$box xMax] + $margin} {
          lappend cut $piece
          continue
        }
        if {$left < [$box xMin] - $margin} { lappend cut [list $left [expr {[$box xMin] - $margin}]] }
        if {$right > [$box xMax] + $margin} { lappend cut [list [expr {[$box xMax] + $margin}] $right] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece left right
      if {$right - $left < $shortest} continue
      odb::dbSBox_create $swire $layer $left [expr {$y - $half}] $right [expr {$y + $half}] STRIPE
      incr count
    }
  }
  puts "flow: $count M8 straps of $net_name, $width um wide"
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
