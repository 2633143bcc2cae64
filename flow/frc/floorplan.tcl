# Floorplan of frc

set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Outline, fixed at RTL freeze
# The die is 3:2. The core lies 2.16 um inside it on every side, which keeps the pins clear of the rows'
# end caps, and holds the synthesized cells (12,387 um2) and the macros (17,907 um2) at 52.0%.
# The core is 5,492 sites by 727 rows (296.568 x 196.290 um), the die 300.888 x 200.610 um.
# A part with an outline of its own gives it in its settings as sites and rows (core_sites, core_rows).
set core_width [expr {[setting core_sites 5492] * $site_width}]
set core_height [expr {[setting core_rows 727] * $row_height}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Report the starting utilization of this netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_frc_routing_layers

# Keep-out for the SoC's monitor, centred on the die's north edge, in core coordinates
set keepout_size 35.0
set keepout_x0 [snap [expr {($core_width - $keepout_size) / 2}] $site_width]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y0 [expr {$core_height + $margin - $keepout_size}]
set keepout_y1 [expr {$core_height + $margin}]

# Luma row: two frame groups of two mirrored pairs, flanking the keep-out
# Each pair is FN then N, so both pin edges face the channel between them.
set luma [lmap name {u_band_l0 u_band_l1 u_band_l2 u_band_l3 u_band_l4 u_band_l5 u_band_l6 u_band_l7} { find_macro $name }]
set band_width [macro_width [lindex $luma 0]]
set band_height [macro_height [lindex $luma 0]]
set channel 5.0
set keepout_gap 4.0
# Pairs stand back to back with a gap, since abutting macros break M4 spacing between their supply pins.
set back_gap 1.08
set pair_width [expr {2 * $band_width + $channel}]
set group_width [expr {2 * $pair_width + $back_gap}]
# A part may keep rows above the row (luma_top_rows) for the cells that must stand at the macros' clock pins.
set row_y [expr {$core_height - $band_height - [setting luma_top_rows 0] * $row_height}]
set west_x [expr {$keepout_x0 - $keepout_gap - $group_width}]
set east_x [expr {$keepout_x1 + $keepout_gap}]
if {$west_x < 0 || $east_x + $group_width > $core_width || $row_y < 0} {
  error "flow: the luma row of [format %.1f [expr {2 * $group_width + $keepout_size + 2 * $keepout_gap}]] um does not fit the core"
}

proc place_pair {left right x y} {
  upvar channel channel
  put_macro $left $x $y MY
  put_macro $right [expr {$x + [macro_width $left] + $channel}] $y R0
}

place_pair [lindex $luma 0] [lindex $luma 1] $west_x $row_y
place_pair [lindex $luma 2] [lindex $luma 3] [expr {$west_x + $pair_width + $back_gap}] $row_y
place_pair [lindex $luma 4] [lindex $luma 5] $east_x $row_y
place_pair [lindex $luma 6] [lindex $luma 7] [expr {$east_x + $pair_width + $back_gap}] $row_y

# The chroma, FIFO and vector-row macros: the release part's places, or those of a part's hook (hook_macros)
if {[llength [info procs ::hook_macros]]} {
  run_hook macros
} else {
  # Chroma pairs: outboard of the row if the core is wide enough, else in the south corners
  set chroma [lmap name {u_band_c0 u_band_c1 u_band_c2 u_band_c3} { find_macro $name }]
  set outboard_width [expr {2 * $group_width + $keepout_size + 2 * $keepout_gap + 2 * ($pair_width + $keepout_gap)}]
  if {$core_width >= $outboard_width} {
    set chroma_place outboard
    set chroma_y $row_y
  } else {
    set chroma_place south
    set chroma_y 0
  }
  puts [format "flow: chroma fit: core %.3f um wide, outboard row needs %.3f um, chroma placed %s" $core_width $outboard_width $chroma_place]
  if {$chroma_place eq "south" && $west_x < $pair_width && $row_y - $band_height < $channel} {
    error "flow: the south chroma pairs leave under $channel um below the luma row"
  }
  place_pair [lindex $chroma 0] [lindex $chroma 1] 0 $chroma_y
  place_pair [lindex $chroma 2] [lindex $chroma 3] [expr {$core_width - $pair_width}] $chroma_y

  # FIFO macros in the south, above the AXI and vector pins
  # The FIFOs and vector rows draw the most current per um2 and lie south of the lowest VSS feed row
  # (die y = 50 um). Placed on the core's edge, they dropped 4.2% on VSS at the sign-off's power, with the
  # current climbing 35 to 48 um of M9. They now straddle that row, with logic and their pins' nets below them.
  set fifo_y 24.0
  set axi_x0 [expr {0.20 * $core_width}]
  set axi_x1 [expr {0.42 * $core_width}]
  set vec_x0 [expr {0.42 * $core_width}]
  set vec_x1 [expr {0.50 * $core_width}]
  set fifo_gap 4.0
  set fifo_r0 [find_macro u_fifo_r0]
  set fifo_r1 [find_macro u_fifo_r1]
  set fifo_v [find_macro u_fifo_v]
  set fifo_width [macro_width $fifo_r0]
  set fifo_x [expr {($axi_x0 + $axi_x1) / 2 - $fifo_width - $fifo_gap / 2}]
  put_macro $fifo_r0 $fifo_x $fifo_y R0
  put_macro $fifo_r1 [expr {$fifo_x + $fifo_width + $fifo_gap}] $fifo_y R0
  put_macro $fifo_v [expr {($vec_x0 + $vec_x1 - $fifo_width) / 2}] $fifo_y R0

  # Vector-row macros centre-south, in one row centred on the lowest VSS feed row
  # In a column of two pairs, the lower pair still dropped 2.7% on VSS at the sign-off's power (run so_3).
  set vrows [lmap name {u_vrow0 u_vrow1 u_vrow2 u_vrow3} { find_macro $name }]
  set vrow_width [macro_width [lindex $vrows 0]]
  set vrow_height [macro_height [lindex $vrows 0]]
  set vrow_gap 4.0
  set vrow_x [expr {0.55 * $core_width}]
  set vrow_y [expr {50.0 - $margin - $vrow_height / 2}]
  foreach inst $vrows index {0 1 2 3} {
    put_macro $inst [expr {$vrow_x + $index * ($vrow_width + $vrow_gap)}] $vrow_y R0
  }
}

check_macros

# Rows: cut around macros and out of the keep-out
set halo 0.5
cut_rows -halo_width_x $halo -halo_width_y $halo
set keepout [list [expr {$margin + $keepout_x0}] [expr {$margin + $keepout_y0}] [expr {$margin + $keepout_x1}] [expr {$margin + $keepout_y1}]]
# Row pieces under 5.4 um beside the keep-out are dropped: the blockage leaves them no strap of one of the nets.
cut_keepout_rows {*}$keepout 5.4

# Keep-out: no cell, and no wire on M1 to M7
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create [ord::get_db_block] $tech_layer {*}[lmap value $keepout { ord::microns_to_dbu $value }]
}
puts [format "flow: keep-out %.3f %.3f %.3f %.3f um" {*}$keepout]

# Taps: every cell within 30 um of a tap
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# A part may add rows of its own once the taps stand (hook_rows); it places their end caps itself.
if {[llength [info procs ::hook_rows]]} {
  run_hook rows
}

# Pins by side: AXI, vectors, clocks and reset south; pixels east; scan west
# A part with pins of its own places them in its hook (hook_pins).
if {[llength [info procs ::hook_pins]]} {
  run_hook pins
} else {
  set clock_x0 [expr {0.50 * $core_width}]
  set clock_x1 [expr {0.54 * $core_width}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$margin + $axi_x0}] [expr {$margin + $axi_x1}]] -pin_names [get_ports m_axi_*]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$margin + $vec_x0}] [expr {$margin + $vec_x1}]] -pin_names [get_ports vec_*]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$margin + $clock_x0}] [expr {$margin + $clock_x1}]] -pin_names [get_ports {clk_core clk_fab rst_n}]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" 5.0 [expr {$margin + $row_y - 5.0}]] -pin_names [get_ports pix_*]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" 5.0 [expr {$margin + $row_y - 5.0}]] -pin_names [get_ports scan_*]
  place_pins -hor_layers M4 -ver_layers M5
}
# A0 keeps the pins of its released layout (flow/frc/a0_pins.def), so that each new layout of it drops into
# the same place. A part that drops into A0's place takes its pins from A0's routed DEF; a part with pins of
# its own names no file.
if {[setting pins_def $block_dir/a0_pins.def] ne ""} {
  pins_from_def [setting pins_def $block_dir/a0_pins.def]
}

# Swap every flop for its scan twin
source $block_dir/scan_swap.tcl

# Keep the nets that the respin joins
if {[setting respin_nets 1]} {
  keep_respin_nets
}
