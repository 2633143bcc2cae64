# SLVT share of a netlist

set limit 32.0
set netlist [lindex $argv 0]
set counts [dict create R 0 L 0 SL 0]
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(\S+)_ASAP7_75t_(R|L|SL)\s} $line -> cell vt]} continue

  # Count logic cells only, not taps, fillers or decaps
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  dict incr counts $vt
}
close $handle

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "slvt: no cells found in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $netlist $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "slvt: FAIL"
  exit 1
}
puts "slvt: PASS"
