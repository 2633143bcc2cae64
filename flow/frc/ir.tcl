# Static IR estimate of frc on the floorplan's grid

# Macro power as the specification states it; cells take the timer's estimate at 0.1 activity
set macro_power {fakeram_256x128 4.0e-3 fakeram7_64x28 1.0e-3 fakeregfile_64x64 1.5e-3}
foreach inst [find_macros *] {
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power [[$inst getMaster] getName]]
}
set_power_activity -global -activity 0.1
report_power > $out_dir/power.rpt

# Write the points of a rail's M9 straps under each pad, for the sign-off's power sources
proc write_source_points {net start pitch pad die_x1 die_y1 file} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set points {}
  for {set x $start} {$x + $pad / 2 <= $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y + $pad / 2 <= $die_y1} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) <= $pad / 2 && $y >= $y0 && $y <= $y1} {
          lappend points [format {["M9", %.3f, %.3f]} $centre $y]
        }
      }
    }
  }
  set handle [open $file w]
  puts $handle "sources.$net = \[[join $points {, }]\]"
  close $handle
}

# Feed each rail where the SoC's grid would: 16 x 16 um pads of M9 at a 50 um pitch
set supply 0.63
set pad 16.0
set pitch 50.0
lassign [list 0 0 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]] die_x0 die_y0 die_x1 die_y1
set limit_pct 2.5
set worst_pct 0.0
foreach net {VDD VSS} start {25.0 50.0} volts [list $supply 0.0] {
  set file $out_dir/$net.vsrc
  set handle [open $file w]
  set count 0
  for {set x $start} {$x + $pad / 2 <= $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y + $pad / 2 <= $die_y1} {set y [expr {$y + $pitch}]} {
      puts $handle [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $volts]
      incr count
    }
  }
  close $handle
  puts "flow: $net fed by $count pads of $pad um at $pitch um"
  write_source_points $net $start $pitch $pad $die_x1 $die_y1 $out_dir/$net.sources.toml
  analyze_power_grid -net $net -vsrc $file -voltage_file $out_dir/$net.voltage.csv

  # Worst drop from the pins' voltages
  set handle [open $out_dir/$net.voltage.csv]
  set worst 0.0
  gets $handle
  while {[gets $handle line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} continue
    set drop [expr {abs($value - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $handle
  set pct [expr {100.0 * $worst / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts [format "flow: IR estimate %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net [expr {1000 * $worst}] $pct $supply $limit_pct]
}
