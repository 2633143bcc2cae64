# Cts settings of derivative compact: b0's tree, with each macro gate's BUFx24 at its own macro's clock pin
source [file dirname [info script]]/../b0/cts.tcl
# compact reads no driver place from A0's layout, where every band macro stands elsewhere: flow/frc/cts.tcl then
# puts each driver at its pin.
unset ::flow_settings(macro_driver_def)

# Before the tree: open the rows over the luma channels (flow/frc/compact/floorplan.tcl), and put each macro clock gate
# at its macro's clock pin, so that the tree builder reaches the gate where it stands and builds the macros' early
# clock to it. A gate moved after the tree lengthens the tree's wire to it: in run compact-2, with the gates and
# drivers moved to the luma pins after the tree, the band macros' advance fell from 40.6 ps (compact-1) to 26.5 ps.
proc hook_before_tree {} {
  set block [ord::get_db_block]
  set count 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      if {![string match DRIVER_ROW_* [$row getName]]} continue
      set other [$row getBBox]
      if {[$other xMin] <= [$box xMin] && [$other xMax] >= [$box xMax] && [$other yMin] >= [$box yMin] && [$other yMax] <= [$box yMax]} {
        odb::dbBlockage_destroy $blockage
        incr count
        break
      }
    }
  }
  puts "flow: cts $count blockages over the luma driver rows removed"
  set moved {}
  foreach pin [get_pins -of_objects [get_cells *.u_macro] -filter "direction == input && is_clock"] {
    set source [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$source eq ""} continue
    set gate [sta::sta_to_db_inst [$source instance]]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    lappend moved [get_full_name $pin] $gate [$box xMin] [$box yMin]
  }
  detailed_placement
  foreach {name gate x y} $moved {
    set box [$gate getBBox]
    puts [format "flow: cts gate %s stands %.1f um from %s before the tree" [$gate getName] \
      [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / [[ord::get_db_tech] getDbUnitsPerMicron]}] $name]
  }
}

# The band macros' advance asked of the tree
# With the gates and drivers at the macros' pins, the tree built the 40 ps asked as 24.2 to 32.8 ps after the tree and
# 25.5 to 32.5 ps (mean 27.9 ps) on the final layout at SS (run compact-5; b0 40.7 ps). The tree is asked for 50 ps.
set ::flow_settings(band_advance_ps) 50.0
