# Floorplan settings of derivative compact
# Revision b0's netlist in a 3:2 die at most 80% of A0's area, at 65.0% starting utilization of b0's content
# (11,971.0 um2 of cells at b0's first placement, run b0-1, and 17,907.1 um2 of macros).

# Outline, written as numbers: it does not follow synthesis.
# Core 4,883 sites by 646 rows: 263.682 x 174.420 um (45,991 um2). With A0's 2.16 um margin the die is
# 268.002 x 178.740 um (47,903 um2, 1.4994:1, 79.4% of A0's 60,361 um2).
# compact places its own pins (hook_pins), on A0's sides in A0's order.
set ::flow_settings(pins_def) ""
set ::flow_settings(core_sites) 4883
set ::flow_settings(core_rows) 646

# Power feed rows of the die (the pads of signoff/frc-compact.toml): VDD pads at x 9 + 50 i and y 14.37 + 50 j,
# VSS pads at x 34 + 50 i and y 39.37 + 50 j, so that the rows and columns cover the die symmetrically, the
# north edge's row included. The FIFOs and vector rows straddle the lowest VSS row, as in A0 (at y 50 um).
set ::flow_settings(vss_feed_y) 39.37

# Chroma arrangement (floorplan study, runs/compact-fp-1.rst): columns, corners or south.
# make's COMPACT_CHROMA (FLOW_CHROMA) names another for a study build.
set ::flow_settings(chroma) columns
if {[info exists ::env(FLOW_CHROMA)] && $::env(FLOW_CHROMA) ne ""} {
  set ::flow_settings(chroma) $::env(FLOW_CHROMA)
}

# Rows above the luma row for its clock drivers (review C-3)
# A luma macro's clock pin lies at the north end of its pair's pin channel, whose rows are under 1 um wide once the
# taps' 2 um halos are cut: with the row flush with the core's north edge, the BUFx24 and the gate of a luma clock pin
# stood 19 to 41 um from it (run compact-1; 19 to 60 um in A0 and b0). The row stands four rows (1.08 um) below the
# core's north edge; the taps' halos leave no row there but the channel's, and hook_rows then lays rows 8 um wide
# over the north end of each channel, two rows clear of the macros (the power grid keeps 0.5 um round them), with their end caps, for that pair's two drivers
# and gates. A blockage keeps placement and its repairs out of them; the tree's stage removes it before it places
# the drivers (flow/frc/compact/cts.tcl), and its legalization puts them there.
set ::flow_settings(luma_top_rows) 4
set ::flow_settings(driver_piece_um) 8.0

# Row regions joined to the rest only through rows under this height hold planned logic or are blocked: their rows
# are removed.
set ::flow_settings(min_join_um) 10.0

# Remove the rows of a box in core coordinates, so that no cell or tap stands there (wires pass)
proc block_rows {x0 y0 x1 y1 why} {
  global margin
  if {$x1 <= $x0 || $y1 <= $y0} return
  if {$y1 - $y0 >= [setting min_join_um 10.0]} {
    puts [format "flow: compact rows at %.2f %.2f %.2f %.2f um (core) are %.2f um tall and stay open" $x0 $y0 $x1 $y1 [expr {$y1 - $y0}]]
    return
  }
  cut_keepout_rows [expr {$margin + $x0}] [expr {$margin + $y0}] [expr {$margin + $x1}] [expr {$margin + $y1}] 5.4
  puts [format "flow: compact rows removed at %.2f %.2f %.2f %.2f um (core), %.1f um2: %s" $x0 $y0 $x1 $y1 \
    [expr {($x1 - $x0) * ($y1 - $y0)}] $why]
}

# Fence: a region whose group the place stage fills (flow/frc/compact/place.tcl), since the scan swap at the end of
# this stage replaces every flop and empties a group filled here
proc fence {name x0 y0 x1 y1} {
  global margin
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list [expr {$margin + $x0}] [expr {$margin + $y0}] [expr {$margin + $x1}] [expr {$margin + $y1}]] { ord::microns_to_dbu $value }]
  odb::dbGroup_create $region $name
  puts [format "flow: compact fence %s at %.2f %.2f %.2f %.2f um (core)" $name $x0 $y0 $x1 $y1]
}

# The chroma, FIFO and vector-row macros of compact
proc hook_macros {} {
  global core_width core_height row_y west_x east_x group_width band_width band_height channel pair_width margin back_gap
  set arrangement [setting chroma ""]
  set chroma [lmap name {u_band_c0 u_band_c1 u_band_c2 u_band_c3} { find_macro $name }]
  set luma_x1 [expr {$east_x + $group_width}]
  puts [format "flow: compact chroma %s; luma row %.3f to %.3f um of the core, %.3f um left west and %.3f um east" \
    $arrangement $west_x $luma_x1 $west_x [expr {$core_width - $luma_x1}]]

  # Defaults of the south macros: A0's fractions of the core width
  set ::fifo_x [expr {(0.20 + 0.42) / 2 * $core_width - [macro_width [find_macro u_fifo_r0]] - 2.0}]
  set ::fifo_v_x [expr {0.46 * $core_width - [macro_width [find_macro u_fifo_v]] / 2}]
  set ::vrow_x [expr {0.55 * $core_width}]

  switch $arrangement {
    columns {
      # Each pair split into a column of two against the west and east core edges, pin edges toward the logic.
      # The lower macro stands on the core's south edge, the upper one level with the luma row.
      # The rows between them (5.34 um) join the rest only on one side: removed.
      put_macro [lindex $chroma 0] 0 0 MY
      put_macro [lindex $chroma 1] 0 $row_y MY
      put_macro [lindex $chroma 2] [expr {$core_width - $band_width}] 0 R0
      put_macro [lindex $chroma 3] [expr {$core_width - $band_width}] $row_y R0
      block_rows 0 $band_height [expr {$band_width + 0.5}] $row_y "between the chroma macros of the west column"
      block_rows [expr {$core_width - $band_width - 0.5}] $band_height $core_width $row_y "between the chroma macros of the east column"
    }
    corners {
      # Pairs in the south corners, with the chroma capture registers (and u_pix in the east) in the pockets above
      place_pair [lindex $chroma 0] [lindex $chroma 1] 0 0
      place_pair [lindex $chroma 2] [lindex $chroma 3] [expr {$core_width - $pair_width}] 0
      fence pocket_west 0 [expr {$band_height + 0.5}] [expr {$west_x - 0.5}] $core_height
      fence pocket_east [expr {$luma_x1 + 0.5}] [expr {$band_height + 0.5}] $core_width $core_height
    }
    south {
      # Pairs in the south beside the FIFO and vector-row macros, 12 um from the core's edges; the rows between a
      # pair's top and the luma row (5.34 um) are removed where they lie under the row.
      set inset 12.0
      set x_west $inset
      set x_east [expr {$core_width - $inset - $pair_width}]
      place_pair [lindex $chroma 0] [lindex $chroma 1] $x_west 0
      place_pair [lindex $chroma 2] [lindex $chroma 3] $x_east 0
      set vrows_width [expr {4 * [macro_width [find_macro u_vrow0]] + 3 * 4.0}]
      set ::vrow_x [expr {$x_east - 4.0 - $vrows_width}]
      set ::fifo_x [expr {max($::fifo_x, $x_west + $pair_width + 4.0)}]
      foreach x0 [list $x_west $x_east] {
        set x1 [expr {$x0 + $pair_width}]
        block_rows [expr {max($x0, $west_x)}] $band_height [expr {min($x1, $luma_x1)}] $row_y "between a chroma pair and the luma row"
      }
    }
    default {
      error "flow: compact chroma arrangement '$arrangement' is none of columns, corners, south"
    }
  }

  # FIFO macros and vector rows in the south, straddling the lowest VSS feed row
  # A0's FIFOs stand 24 um above the core's edge with that row at die y 50 um: the same offset from the row here.
  set vss_y [setting vss_feed_y 50.0]
  set fifo_y [expr {24.0 - (50.0 - $vss_y)}]
  set fifo_r0 [find_macro u_fifo_r0]
  set fifo_width [macro_width $fifo_r0]
  put_macro $fifo_r0 $::fifo_x $fifo_y R0
  put_macro [find_macro u_fifo_r1] [expr {$::fifo_x + $fifo_width + 4.0}] $fifo_y R0
  put_macro [find_macro u_fifo_v] [expr {max($::fifo_v_x, $::fifo_x + 2 * $fifo_width + 8.0)}] $fifo_y R0
  set vrows [lmap name {u_vrow0 u_vrow1 u_vrow2 u_vrow3} { find_macro $name }]
  set vrow_height [macro_height [lindex $vrows 0]]
  set vrow_y [expr {$vss_y - $margin - $vrow_height / 2}]
  foreach inst $vrows index {0 1 2 3} {
    put_macro $inst [expr {$::vrow_x + $index * ([macro_width $inst] + 4.0)}] $vrow_y R0
  }
}

# Rows over the north end of each luma pair's channel, for the pair's clock drivers
proc hook_rows {} {
  global row_y band_height band_width channel west_x east_x pair_width back_gap site_width row_height margin core_height
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set step [ord::microns_to_dbu $site_width]
  set half [expr {[setting driver_piece_um 6.0] / 2}]
  set y0 [expr {$row_y + $band_height + 2 * $row_height}]
  set ::driver_pieces {}
  foreach pair_x [list $west_x [expr {$west_x + $pair_width + $back_gap}] $east_x [expr {$east_x + $pair_width + $back_gap}]] {
    set centre [expr {$pair_x + $band_width + $channel / 2}]
    set x0 [expr {$margin + [snap_down [expr {$centre - $half}] $site_width]}]
    set sites [expr {int(round(2 * $half / $site_width))}]
    set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {$margin + $y0}]] \
      [expr {[ord::microns_to_dbu $x0] + $sites * $step}] [ord::microns_to_dbu [expr {$margin + $core_height}]]]
    foreach row [$block getRows] {
      set other [$row getBBox]
      if {[$other xMax] > [lindex $box 0] && [$other xMin] < [lindex $box 2] && [$other yMax] > [lindex $box 1] && [$other yMin] < [lindex $box 3]} {
        odb::dbRow_destroy $row
      }
    }
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] > [lindex $box 0] && [$other xMin] < [lindex $box 2] && [$other yMax] > [lindex $box 1] && [$other yMin] < [lindex $box 3]} {
        if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
      }
    }
    set endcap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
    set count 0
    for {set y [lindex $box 1]} {$y + [ord::microns_to_dbu $row_height] <= [lindex $box 3]} {incr y [ord::microns_to_dbu $row_height]} {
      set index [expr {int(round(($y - [ord::microns_to_dbu $margin]) / double([ord::microns_to_dbu $row_height])))}]
      set orient [expr {$index % 2 ? "MX" : "R0"}]
      odb::dbRow_create $block DRIVER_ROW_${index}_[expr {int($centre)}] $site [lindex $box 0] $y $orient HORIZONTAL $sites $step
      foreach side {0 1} x [list [lindex $box 0] [expr {[lindex $box 2] - [$endcap getWidth]}]] {
        set cap [odb::dbInst_create $block $endcap DRIVER_ENDCAP_${index}_[expr {int($centre)}]_$side]
        $cap setOrient $orient
        $cap setLocation $x $y
        $cap setPlacementStatus FIRM
      }
      incr count
    }
    # Inside the end caps, a blockage keeps placement and its repairs out until the tree's stage removes it
    set inner [list [expr {[lindex $box 0] + [$endcap getWidth]}] [lindex $box 1] [expr {[lindex $box 2] - [$endcap getWidth]}] [lindex $box 3]]
    create_blockage -region [lmap value $inner { ord::dbu_to_microns $value }]
    lappend ::driver_pieces $box
    puts [format "flow: compact %d driver rows of %.2f um over the channel at %.2f um (core)" $count [expr {$sites * $site_width}] $centre]
  }
}

# Signal pins: A0's sides and, on each side, A0's order; the positions are compact's own.
# Each group of ports spreads evenly over its span of the edge (die coordinates, um), each pin at the centre of its
# share of the span, on the layer's nearest track.
# South: AXI, vectors, then clocks and reset, at A0's fractions of the core width; east: pixels; west: scan.
proc hook_pins {} {
  global core_width core_height margin die_width die_height row_y
  set arrangement [setting chroma ""]
  set south_layer M5
  switch $arrangement {
    columns {
      # The chroma columns cover the west and east edges: pins on M6 cross them to the logic.
      set side_layer M6
      set pix_span {10.0 168.0}
      set scan_span {20.0 158.0}
    }
    corners {
      # Beside the pockets above the corner pairs
      set side_layer M4
      set pix_span [list [expr {$margin + 86.0}] [expr {$die_height - 6.0}]]
      set scan_span [list [expr {$margin + 86.0}] [expr {$die_height - 6.0}]]
    }
    south {
      # West: beside the south pair's 12 um strip and the pocket; east: above the east pair
      set side_layer M4
      set pix_span [list [expr {$margin + 86.0}] [expr {$die_height - 6.0}]]
      set scan_span [list 5.0 [expr {$margin + $row_y - 5.0}]]
    }
  }
  set groups [list \
    [list {m_axi_*} S [expr {$margin + 0.20 * $core_width}] [expr {$margin + 0.42 * $core_width}] $south_layer] \
    [list {vec_*} S [expr {$margin + 0.42 * $core_width}] [expr {$margin + 0.50 * $core_width}] $south_layer] \
    [list {clk_core clk_fab rst_n} S [expr {$margin + 0.50 * $core_width}] [expr {$margin + 0.54 * $core_width}] $south_layer] \
    [list {pix_*} E {*}$pix_span $side_layer] \
    [list {scan_*} W {*}$scan_span $side_layer]]
  pins_in_order $::env(FLOW_A0_DEF) $groups
}

# Place every signal pin in its group's span, in the order the pins of that side have in the DEF
proc pins_in_order {def_file groups} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} { error "flow: no units in $def_file" }
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> dx0 dy0 dx1 dy1]} { error "flow: no die in $def_file" }
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count body]} { error "flow: no PINS section in $def_file" }

  # Side and place along the side of each signal pin in the DEF
  set along {}
  foreach entry [split $body ";"] {
    if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $entry -> px py]} { error "flow: pin $name of $def_file is not placed" }
    set name [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    set gap [dict create W [expr {$px - $dx0}] E [expr {$dx1 - $px}] S [expr {$py - $dy0}] N [expr {$dy1 - $py}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gap] 0]
    dict set along $name [list $side [expr {$side in {S N} ? $px : $py}]]
  }

  # Layer geometry: track offset and pitch across the edge, and the pin box (half width across, depth into the die)
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
  set boxes {M4 {0.012 0.084} M5 {0.012 0.084} M6 {0.016 0.084}}
  set placed {}
  foreach group $groups {
    lassign $group patterns side lo hi layer
    set members {}
    dict for {name info} $along {
      if {[lindex $info 0] ne $side} continue
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend members [list $name [lindex $info 1]]
          break
        }
      }
    }
    set members [lsort -integer -index 1 $members]
    set count [llength $members]
    if {$count == 0} { error "flow: no pin of $def_file on side $side matches $patterns" }
    lassign [dict get $tracks $layer] offset pitch
    lassign [dict get $boxes $layer] half depth
    set step [expr {($hi - $lo) / $count}]
    if {$step < 2 * $pitch} { error "flow: $count pins of $patterns do not fit $lo to $hi um at two tracks of $layer" }
    set index 0
    foreach member $members {
      set name [lindex $member 0]
      set position [expr {$offset + round(($lo + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "flow: pin $name of $def_file is no port of this netlist" }
      foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
      set bpin [odb::dbBPin_create $bterm]
      set p [ord::microns_to_dbu $position]
      set h [ord::microns_to_dbu $half]
      set d [ord::microns_to_dbu $depth]
      switch $side {
        S { set box [list [expr {$p - $h}] [$die yMin] [expr {$p + $h}] [expr {[$die yMin] + $d}]] }
        N { set box [list [expr {$p - $h}] [expr {[$die yMax] - $d}] [expr {$p + $h}] [$die yMax]] }
        W { set box [list [$die xMin] [expr {$p - $h}] [expr {[$die xMin] + $d}] [expr {$p + $h}]] }
        E { set box [list [expr {[$die xMax] - $d}] [expr {$p - $h}] [$die xMax] [expr {$p + $h}]] }
      }
      odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
      $bpin setPlacementStatus PLACED
      lappend placed [list $side $name $p [lindex $member 1]]
      incr index
    }
    puts [format "flow: compact %d pins of %s on side %s, %.3f to %.3f um on %s" $count $patterns $side $lo $hi $layer]
  }

  # Every signal pin placed once, and on each side in the DEF's order
  if {[llength $placed] != [dict size $along] || [llength $placed] != [llength [$block getBTerms]]} {
    error "flow: [llength $placed] pins placed of [dict size $along] in $def_file and [llength [$block getBTerms]] ports"
  }
  foreach side {S E W N} {
    set mine [lsearch -all -inline -index 0 $placed $side]
    set new_order [lmap pin [lsort -integer -index 2 $mine] { lindex $pin 1 }]
    set old_order [lmap pin [lsort -integer -index 3 $mine] { lindex $pin 1 }]
    if {$new_order ne $old_order} { error "flow: the pins of side $side are not in the order of $def_file" }
    set positions [lsort -integer [lmap pin $mine { lindex $pin 2 }]]
    if {[llength [lsort -unique $positions]] != [llength $positions]} { error "flow: two pins of side $side share a track" }
  }
  puts "flow: compact [llength $placed] signal pins placed on A0's sides in A0's order"
}

# b0 is built with the respin's function from RTL, so no net is kept for a metal-only step.
set ::flow_settings(respin_nets) 0
