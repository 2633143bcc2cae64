# Static IR estimate of frc on the placed grid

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

# Find the largest current of each layer and via layer in the analyzer's segment file
proc report_layer_currents {em_file report_file} {
  set count {}
  set largest {}
  set handle [open $em_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    set key [expr {$layer0 eq $layer1 ? $layer0 : "$layer0-$layer1"}]
    set current [expr {abs($current)}]
    dict incr count $key
    if {![dict exists $largest $key] || $current > [dict get $largest $key]} {
      dict set largest $key $current
    }
  }
  close $handle
  set handle [open $report_file w]
  puts $handle [format "%-8s %10s %12s" layer segments "largest mA"]
  foreach key [lsort -dictionary [dict keys $count]] {
    puts $handle [format "%-8s %10d %12.3f" $key [dict get $count $key] [expr {1000 * [dict get $largest $key]}]]
  }
  close $handle
}

# Draw the drop of every pin as a PNG, 2 x 2 pixels per square micron, scaled from 0 (blue) to the limit (red)
# A macro is filled with the drop of its supply pin. Pixels over the limit are white, and empty ones grey.
proc write_drop_map {voltage_file volts limit png_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {int(ceil([ord::dbu_to_microns [$die xMax]]))}]
  set height [expr {int(ceil([ord::dbu_to_microns [$die yMax]]))}]
  set drops [dict create]
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set inst [$block findInst [lindex $fields 0]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set cells {}
      for {set x [expr {int([ord::dbu_to_microns [$box xMin]])}]} {$x < [ord::dbu_to_microns [$box xMax]]} {incr x} {
        for {set y [expr {int([ord::dbu_to_microns [$box yMin]])}]} {$y < [ord::dbu_to_microns [$box yMax]]} {incr y} {
          lappend cells "$x,$y"
        }
      }
    } else {
      set cells [list "[expr {int([lindex $fields 3])}],[expr {int([lindex $fields 4])}]"]
    }
    foreach cell $cells {
      if {![dict exists $drops $cell] || $drop > [dict get $drops $cell]} {
        dict set drops $cell $drop
      }
    }
  }
  close $handle

  # Write the rows north first, each doubled and behind a filter byte of 0, then a colour bar
  set bar 6
  set data ""
  for {set y [expr {$height - 1}]} {$y >= -$bar} {incr y -1} {
    set row {}
    for {set x 0} {$x < $width} {incr x} {
      if {$y < 0} {
        set level [expr {double($x) / ($width - 1)}]
      } elseif {[dict exists $drops "$x,$y"]} {
        set level [expr {[dict get $drops "$x,$y"] / $limit}]
      } else {
        lappend row 64 64 64 64 64 64
        continue
      }
      if {$level > 1.0} {
        lappend row 255 255 255 255 255 255
      } elseif {$level < 0.5} {
        set colour [list 0 [expr {int(510 * $level)}] [expr {int(255 - 510 * $level)}]]
        lappend row {*}$colour {*}$colour
      } else {
        set colour [list [expr {int(510 * ($level - 0.5))}] [expr {int(255 - 510 * ($level - 0.5))}] 0]
        lappend row {*}$colour {*}$colour
      }
    }
    append data [binary format c* [list 0 {*}$row]] [binary format c* [list 0 {*}$row]]
  }
  set handle [open $png_file wb]
  puts -nonewline $handle [binary format H* 89504e470d0a1a0a]
  foreach {type body} [list IHDR [binary format IIccccc [expr {2 * $width}] [expr {2 * ($height + $bar)}] 8 2 0 0 0] IDAT [zlib compress $data] IEND ""] {
    puts -nonewline $handle [binary format I [string length $body]]
    puts -nonewline $handle $type$body
    puts -nonewline $handle [binary format I [zlib crc32 $type$body]]
  }
  close $handle
}

# Feed each rail where the SoC's grid would: 16 x 16 um pads of M9 at a 50 um pitch
set supply 0.63
set pad 16.0
set pitch 50.0
lassign [list 0 0 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]] die_x0 die_y0 die_x1 die_y1
set limit_pct 2.5
set limit [expr {$supply * $limit_pct / 100}]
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
  analyze_power_grid -net $net -vsrc $file -voltage_file $out_dir/$net.voltage.csv -enable_em -em_outfile $out_dir/$net.current.csv
  report_layer_currents $out_dir/$net.current.csv $out_dir/$net.layers.rpt

  # Worst drop of a macro and of a cell pin, from the pins' voltages
  set worst {macro 0.0 cell 0.0}
  set worst_name {macro - cell -}
  set over 0
  set handle [open $out_dir/$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set inst [[ord::get_db_block] findInst [lindex $fields 0]]
    set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macro" : "cell"}]
    if {$kind eq "cell" && $drop > $limit} {
      incr over
    }
    if {$drop > [dict get $worst $kind]} {
      dict set worst $kind $drop
      dict set worst_name $kind [lindex $fields 0]
    }
  }
  close $handle
  foreach kind {macro cell} {
    puts [format "flow: IR estimate %s worst %s %.2f mV on %s" $net $kind [expr {1000 * [dict get $worst $kind]}] [dict get $worst_name $kind]]
  }
  puts "flow: IR estimate $net $over cell pins over the limit"
  set drop [expr {max([dict get $worst macro], [dict get $worst cell])}]
  puts [format "flow: IR estimate %s worst drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%)" $net [expr {1000 * $drop}] [expr {100.0 * $drop / $supply}] $supply $limit_pct]
  write_drop_map $out_dir/$net.voltage.csv $volts $limit $out_dir/$net.drop.png
}
