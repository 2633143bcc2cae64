# Layout views of frc

set out_dir $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "views: layout views of $::env(VIEWS_ODB)"

# Find the keep-out by its placement blockage
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "views: [llength $blockages] placement blockages, where the keep-out should be the only one"
}
set box [[lindex $blockages 0] getBBox]
set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# Find the layers whose supply wires cross the keep-out
set crossing {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[$shape xMax] <= $keep_x0 || [$shape xMin] >= $keep_x1 || [$shape yMax] <= $keep_y0 || [$shape yMin] >= $keep_y1} continue
      dict set crossing [[$shape getTechLayer] getName] 1
    }
  }
}
set crossing [lsort [dict keys $crossing]]
puts "views: supply wires cross the keep-out on [join $crossing {, }]"

# Write the abstract with every used layer blocked over the die
file mkdir $out_dir/work
write_abstract_lef -bloat_occupied_layers $out_dir/work/frc_closed.lef
set file [open $out_dir/work/frc_closed.lef]
set closed [read $file]
close $file

# Open the keep-out on every layer that no supply wire crosses there
# The monitor of the SoC is placed and wired inside it, so a layer left closed there would keep it out.
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / $units}]
set die_y1 [expr {[$die yMax] / $units}]
lassign [lmap value $keepout { expr {$value / $units} }] x0 y0 x1 y1
set pieces {}
if {$y0 > 0} { lappend pieces [list 0 0 $die_x1 $y0] }
if {$y1 < $die_y1} { lappend pieces [list 0 $y1 $die_x1 $die_y1] }
if {$x0 > 0} { lappend pieces [list 0 $y0 $x0 $y1] }
if {$x1 < $die_x1} { lappend pieces [list $x1 $y0 $die_x1 $y1] }
set lef {}
set opened {}
set in_obstruction 0
set layer ""
foreach line [split $closed \n] {
  if {[string match "MACRO *" $line]} {
    lappend lef [format "# Keep-out of the SoC's monitor at %.3f %.3f %.3f %.3f, open on every layer but %s" $x0 $y0 $x1 $y1 [join $crossing {, }]]
  }
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {$in_obstruction && $layer ni $crossing && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
    if {abs($a) > 1e-6 || abs($b) > 1e-6 || abs($c - $die_x1) > 1e-6 || abs($d - $die_y1) > 1e-6} {
      error "views: the abstract blocks $layer by [string trim $line], not by the whole die"
    }
    foreach piece $pieces {
      lappend lef [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
    }
    lappend opened $layer
    continue
  }
  lappend lef $line
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $opened} {
    error "views: the abstract has no obstruction on $layer to open at the keep-out"
  }
}
set file [open $out_dir/frc.lef w]
puts -nonewline $file [join $lef \n]
close $file
puts [format "views: LEF abstract, keep-out %.3f %.3f %.3f %.3f um open on %s" $x0 $y0 $x1 $y1 [join $opened {, }]]

# Extract the routed wires with the kit's one rule set
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/frc.spef
puts "views: SPEF of the routed wires"
