# Floorplan check of a placed frc

# The layout check (check_layout.tcl) covers utilization, keep-out contents, pin sides,
# macro orientation, routing layers, scan and spares; this script covers the rest of the floorplan.

set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CHECK_DEF)
set failures 0

proc fail {text} {
  global failures
  puts "check: FAIL $text"
  incr failures
}

proc pass {text} {
  puts "check: pass $text"
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]

proc microns {value} { ord::dbu_to_microns $value }

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
# A part whose floorplan removes rows at the core's edges gives its core-to-die margin in um (CHECK_CORE_MARGIN):
# its core is the die less that margin, and the rows must lie inside it. Otherwise the core is the box of the rows.
if {[info exists ::env(CHECK_CORE_MARGIN)]} {
  set row_box [list $core_x0 $core_y0 $core_x1 $core_y1]
  set core_margin $::env(CHECK_CORE_MARGIN)
  lassign [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] sign {1 1 -1 -1} { expr {$value + $sign * $core_margin} }] \
    core_x0 core_y0 core_x1 core_y1
  lassign $row_box a b c d
  if {$a < $core_x0 - 1e-6 || $b < $core_y0 - 1e-6 || $c > $core_x1 + 1e-6 || $d > $core_y1 + 1e-6} {
    fail [format "the rows span %.3f %.3f %.3f %.3f um, beyond the die less %s um" {*}$row_box $core_margin]
  } else {
    pass [format "core %.3f %.3f %.3f %.3f um, the die less %s um; rows within it, spanning %.3f %.3f %.3f %.3f um" \
      $core_x0 $core_y0 $core_x1 $core_y1 $core_margin {*}$row_box]
  }
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Check the outline: a 3:2 die, within 0.5%
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 1.5) > 0.005} {
  fail [format "die %.3f x %.3f um is not 3:2 (%.4f)" $die_width $die_height $ratio]
} else {
  pass [format "die %.3f x %.3f um, ratio %.4f, core %.3f x %.3f um" $die_width $die_height $ratio $core_width $core_height]
}

# Check the outline against the released part's DEF, where this part drops into its place
# Die and rows are read from the head of that DEF; its rows use the same site as this layout's.
if {[info exists ::env(CHECK_OUTLINE_DEF)]} {
  set released $::env(CHECK_OUTLINE_DEF)
  set site_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set units 0
  set released_die {}
  set row_boxes {}
  set channel [open $released]
  while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> a b c d]} {
      set released_die [list $a $b $c $d]
    }
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
      lappend row_boxes [list $x $y [expr {$x + $count * $step}]]
    }
  }
  close $channel
  if {!$units || ![llength $released_die] || ![llength $row_boxes]} {
    fail "$released has no UNITS, DIEAREA or rows"
  } else {
    set released_die [lmap value $released_die { expr {double($value) / $units} }]
    set released_core [list \
      [expr {[tcl::mathfunc::min {*}[lmap row $row_boxes { lindex $row 0 }]] / double($units)}] \
      [expr {[tcl::mathfunc::min {*}[lmap row $row_boxes { lindex $row 1 }]] / double($units)}] \
      [expr {[tcl::mathfunc::max {*}[lmap row $row_boxes { lindex $row 2 }]] / double($units)}] \
      [expr {[tcl::mathfunc::max {*}[lmap row $row_boxes { lindex $row 1 }]] / double($units) + $site_height}]]
    set differs 0
    foreach a [list $die_x0 $die_y0 $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1] b [concat $released_die $released_core] {
      if {abs($a - $b) > 1e-6} {
        set differs 1
      }
    }
    if {$differs} {
      set box "%.3f %.3f %.3f %.3f"
      fail [format "die $box and core $box um are not those of %s, die $box and core $box um" \
        $die_x0 $die_y0 $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1 $released {*}$released_die {*}$released_core]
    } else {
      pass [format "die and core the same as in %s, core %.3f %.3f %.3f %.3f um" $released {*}$released_core]
    }
  }
}

# Check the keep-out: 35 x 35 um centred on the north edge and blocked on M1 to M7
set keepout_x0 [expr {($die_x0 + $die_x1) / 2 - 17.5}]
set keepout_x1 [expr {$keepout_x0 + 35.0}]
set keepout_y0 [expr {$die_y1 - 35.0}]
set keepout_y1 $die_y1
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [box_microns $box] x0 y0 x1 y1
  if {$x0 <= $keepout_x0 + 0.06 && $x1 >= $keepout_x1 - 0.06 && $y0 <= $keepout_y0 + 0.06 && $y1 >= $keepout_y1 - 0.06} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fail "the keep-out has no routing blockage on $layer"
  }
}
if {[llength [lsort -unique $blocked]] >= 7} {
  pass "the keep-out is blocked on [lsort -unique $blocked]"
}

# Check the luma row: frame groups beside the keep-out, pairs facing their channels
# Its north face stands at most 0.3 um below the core's north edge, or CHECK_LUMA_GAP_UM where a part's floorplan
# keeps rows above the row.
set luma_gap 0.3
if {[info exists ::env(CHECK_LUMA_GAP_UM)] && $::env(CHECK_LUMA_GAP_UM) ne ""} {
  set luma_gap $::env(CHECK_LUMA_GAP_UM)
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[regexp {u_band_l([0-7])} $name -> index]} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$y1 < $core_y1 - $luma_gap} {
      fail [format "%s is not on the north edge: its north face is %.3f um below the core's, limit %s um" $name [expr {$core_y1 - $y1}] $luma_gap]
    }
    if {$index < 4 && $x1 > $keepout_x0} {
      fail "$name of frame P0 is not west of the keep-out"
    }
    if {$index >= 4 && $x0 < $keepout_x1} {
      fail "$name of frame P1 is not east of the keep-out"
    }
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $expected} {
      fail "$name stands in $orient, so its pins do not face its pair's channel"
    }
  }
}
pass "luma row checked"

# Check layers: signal pins up to M7, supply wires on M1, M8 and M9
set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high
      }
    }
  }
}
if {$high} {
  fail "$high signal pin shapes lie above M7"
} else {
  pass "signal pins on M7 or below"
}
# Supply shapes on M2 to M7 may only be via stacks: landing pads under 1 um, or stacks onto a macro's pins
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_microns [$inst getBBox]]
  }
}
set strap_layers {}
set stray 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      lappend strap_layers $layer
      if {$layer in {M1 M8 M9}} continue
      lassign [box_microns $box] x0 y0 x1 y1
      if {max($x1 - $x0, $y1 - $y0) <= 1.0} continue
      set on_macro 0
      foreach macro $macro_boxes {
        lassign $macro a b c d
        if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} {
          set on_macro 1
          break
        }
      }
      if {!$on_macro} {
        incr stray
      }
    }
  }
}
set strap_layers [lsort -unique $strap_layers]
if {$stray} {
  fail "$stray supply straps lie on M2 to M7"
} else {
  pass "supply straps on M1, M8 and M9; shapes on [lsort -unique $strap_layers] are via stacks"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: PASS"
