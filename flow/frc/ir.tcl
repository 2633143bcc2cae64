# Static IR estimate of frc on the placed grid

# Macro power as the specification states it; cells take the timer's estimate at 0.1 activity
set macro_power {fakeram_256x128 4.0e-3 fakeram7_64x28 1.0e-3 fakeregfile_64x64 1.5e-3}
foreach inst [find_macros *] {
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power [[$inst getMaster] getName]]
}
set_power_activity -global -activity 0.1
report_power > $out_dir/power.rpt

# Find the centres of the M9 straps of a net that run the height of the core
# The straps that the grid builder adds to repair a channel move with the macros, so no pad feeds them.
proc full_straps {net} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu 1.0]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      if {[$box yMin] > [$core yMin] + $reach || [$box yMax] < [$core yMax] - $reach} continue
      lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  lsort -real -unique $centres
}

# Centre each pad on the full strap of its net nearest to its place on the pitch
# A pad then covers the same straps wherever the die ends, and each point lies on the middle of a strap.
proc pad_centres {straps start pitch pad die_x1 die_y1} {
  lassign $start start_x start_y
  if {$start_y eq ""} { set start_y $start_x }
  set pads {}
  for {set x $start_x} {$x + $pad / 2 <= $die_x1} {set x [expr {$x + $pitch}]} {
    set nearest [lindex $straps 0]
    foreach centre $straps {
      if {abs($centre - $x) < abs($nearest - $x)} {
        set nearest $centre
      }
    }
    for {set y $start_y} {$y + $pad / 2 <= $die_y1} {set y [expr {$y + $pitch}]} {
      lappend pads [list $nearest $y]
    }
  }
  return $pads
}

# List the points of the full straps under each pad, as the sign-off's power sources take them
proc source_points {straps pads pad} {
  set points {}
  foreach centre_y $pads {
    lassign $centre_y x y
    foreach centre $straps {
      if {abs($centre - $x) <= $pad / 2} {
        lappend points [format {["M9", %.3f, %.3f]} $centre $y]
      }
    }
  }
  return $points
}

# Find the points of a net's sources in the sign-off's configuration that lie on no M9 wire of the net
proc check_sources {toml net points} {
  set handle [open $toml]
  set text [read $handle]
  close $handle
  if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> list]} {
    error "flow: $toml holds no sources.$net"
  }
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set committed {}
  set off {}
  foreach {point x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $list] {
    lappend committed $point
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set found 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend off "($x, $y)"
    }
  }
  set differ 0
  foreach point $points {
    if {$point ni $committed} {
      incr differ
    }
  }
  puts "flow: $toml holds [llength $committed] sources of $net, [llength $off] of them off its wires; $differ of the [llength $points] on this die are not among them"
  return $off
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
# The feed points of the part's own sign-off configuration
set toml $::env(FLOW_ROOT)/[setting signoff_config signoff/frc.toml]
set off_wires {}
# A part with a die of its own gives the first pad of each net as {x y} (pad_start_VDD, pad_start_VSS).
foreach net {VDD VSS} start {25.0 50.0} volts [list $supply 0.0] {
  set start [setting pad_start_$net $start]
  set straps [full_straps $net]
  set pads [pad_centres $straps $start $pitch $pad $die_x1 $die_y1]
  set file $out_dir/$net.vsrc
  set handle [open $file w]
  foreach centre_y $pads {
    lassign $centre_y x y
    puts $handle [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $volts]
  }
  close $handle
  puts "flow: $net fed by [llength $pads] pads of $pad um at $pitch um, each centred on a strap of $net"

  # Write the sources for the sign-off, one line per pad, and check the committed ones
  set points [source_points $straps $pads $pad]
  set handle [open $out_dir/$net.sources.toml w]
  puts $handle "sources.$net = \["
  foreach centre_y $pads {
    puts $handle "  [join [source_points $straps [list $centre_y] $pad] {, }],"
  }
  puts $handle "\]"
  close $handle
  foreach point [check_sources $toml $net $points] {
    lappend off_wires "$net $point"
  }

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

# Stop when a committed source lies off its net, since the sign-off then fails
if {[llength $off_wires] > 0} {
  error "flow: sources in $toml on no M9 wire of their net: [join $off_wires {; }]"
}
