# Place settings of derivative compact
source [file dirname [info script]]/../b0/place.tcl

# Global placement's density from the rows that can hold cells
# A0 places 13,819.7 um2 of cells (scan flops and taps included) in 34,343.0 um2 of rows, 40.2%, at a density of
# 0.60: 0.20 above its fill. compact keeps that headroom over the fill of its own rows: the rows left by the
# macros' halos and the keep-out, less those under placement blockages.
proc rows_fill {} {
  set block [ord::get_db_block]
  set rows 0.0
  set blocked 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
    foreach blockage [$block getBlockages] {
      set other [$blockage getBBox]
      set width [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
      set height [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
      if {$width > 0 && $height > 0} {
        set blocked [expr {$blocked + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
      }
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  list [expr {$rows - $blocked}] $cells
}
lassign [rows_fill] rows cells
set ::flow_settings(place_density) [format %.2f [expr {$cells / $rows + 0.20}]]
puts [format "flow: compact rows that can hold cells %.1f um2, cells %.1f um2, fill %.1f%%, placement density %s" \
  $rows $cells [expr {100.0 * $cells / $rows}] $::flow_settings(place_density)]

# Planned logic of the pockets of the corner arrangement (flow/frc/compact/floorplan.tcl): the chroma capture registers
# of c0 and c1 in the west pocket, those of c2 and c3 and u_pix in the east one
set pocket_cells {
  pocket_west {u_band.chroma_capture?0?* u_band.chroma_capture?1?*}
  pocket_east {u_band.chroma_capture?2?* u_band.chroma_capture?3?* u_pix.*}
}
foreach group [[ord::get_db_block] getGroups] {
  if {![dict exists $pocket_cells [$group getName]]} continue
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    # The database keeps the netlist's escapes in names (u_band.chroma_capture\[0\]...): match without them.
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern [dict get $pocket_cells [$group getName]] {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "flow: compact fence [$group getName] holds $count cells"
}

# Scan chains keep the flops behind each clock gate together (runs/hold-1-cause.rst): in b0, 1,015 scan links joined a
# flop behind a unit gate of the RTL to one outside it, whose clock branches part 138.5 ps above the flops at the fast
# corner, and their ends took 1,648 of b0's hold buffers; links between flops behind different gates of synthesis
# took most of the rest. Every clock gate is a group, the innermost on a flop's clock path.
set ::flow_settings(scan_gate_groups) {*}
