# LEF abstract against the layout

if {[llength $argv] != 2} {
  puts stderr "usage: check_lef_pins.tcl ABSTRACT.lef LAYOUT.def"
  exit 1
}
lassign $argv lef_path def_path
set failures 0

# Print the first 20 failures, and count the rest
proc fail {text} {
  global failures
  if {$failures < 20} {
    puts "pins: FAIL $text"
  }
  incr failures
}

proc open_file {path} {
  if {![file readable $path]} {
    puts "pins: FAIL cannot read $path"
    exit 1
  }
  open $path
}

# Read the pins, outline and blockages of the DEF
# Coordinates stay in database units, and the LEF's are scaled to them.
set def_units 0
set die {}
set section ""
set pin ""
set def_blockages {}
set seen {}
set file [open_file $def_path]
while {[gets $file line] >= 0 && [llength $seen] < 2} {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> a b c d]} {
    set die [list $a $b $c $d]
    continue
  }
  if {[regexp {^(PINS|BLOCKAGES) \d+} $line -> section]} continue
  if {[regexp {^END (PINS|BLOCKAGES)} $line -> ended]} {
    lappend seen $ended
    set section ""
    continue
  }
  if {$section eq "BLOCKAGES" && [regexp {^- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
    lappend def_blockages [list $layer $a $b $c $d]
    continue
  }
  if {$section ne "PINS"} continue
  if {[regexp {^- (\S+) \+ NET \S+.*\+ DIRECTION (\S+)(?: \+ USE (\S+))?} $line -> pin direction use]} {
    if {$use eq ""} { set use SIGNAL }
    set def_direction($pin) $direction
    set def_use($pin) $use
    set def_shapes($pin) {}
    set shapes {}
    continue
  }
  if {[regexp {^\+ PORT} $line] || $line eq ""} continue
  if {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
    lappend shapes [list $layer $a $b $c $d]
    continue
  }
  if {[regexp {^\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      fail "$pin is placed in $orient, which this check cannot read"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer a b c d
      lappend def_shapes($pin) [list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
    }
    set shapes {}
    continue
  }
  if {[string match "- *" $line] || [string match "+ *" $line]} {
    fail "unread DEF line: $line"
  }
}
close $file
if {!$def_units || ![llength $die] || ![array size def_shapes]} {
  puts "pins: FAIL no units, outline or pins in $def_path"
  exit 1
}

# Read the pins, size and obstructions of the LEF
set size {}
set pin ""
set layer ""
set in_obstruction 0
set obstructions {}
set file [open_file $lef_path]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    set size [list 0 0 [expr {round($width * $def_units)}] [expr {round($height * $def_units)}]]
    continue
  }
  if {[regexp {^PIN (\S+)} $line -> pin]} {
    set lef_shapes($pin) {}
    set lef_use($pin) SIGNAL
    set lef_direction($pin) ""
    continue
  }
  if {[regexp {^END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
    continue
  }
  if {$line eq "OBS"} {
    set in_obstruction 1
    continue
  }
  if {$pin ne "" && [regexp {^DIRECTION (\S+) ;} $line -> direction]} {
    set lef_direction($pin) $direction
    continue
  }
  if {$pin ne "" && [regexp {^USE (\S+) ;} $line -> use]} {
    set lef_use($pin) $use
    continue
  }
  if {[regexp {^LAYER (\S+) ;} $line -> layer]} continue
  if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
    set rect [list $layer]
    foreach value [list $a $b $c $d] {
      lappend rect [expr {round($value * $def_units)}]
    }
    if {$pin ne ""} {
      lappend lef_shapes($pin) $rect
    } elseif {$in_obstruction} {
      lappend obstructions $rect
    } else {
      fail "rectangle outside a pin or the obstructions: $line"
    }
  }
}
close $file
if {![llength $size] || ![array size lef_shapes]} {
  puts "pins: FAIL no size or pins in $lef_path"
  exit 1
}

# Compare the outline
if {$size ne $die} {
  fail "LEF size $size against DEF die $die"
} else {
  puts "pins: outline [lindex $die 2] x [lindex $die 3] matches"
}

# Compare each pin's direction, use and shapes
set def_names [lsort [array names def_shapes]]
set lef_names [lsort [array names lef_shapes]]
foreach name $def_names {
  if {$name ni $lef_names} { fail "$name is in the DEF only" }
}
foreach name $lef_names {
  if {$name ni $def_names} { fail "$name is in the LEF only" }
}
set matched 0
foreach name $lef_names {
  if {$name ni $def_names} continue
  set differs 0
  if {$lef_direction($name) ne $def_direction($name)} {
    fail "$name has direction $lef_direction($name) in the LEF and $def_direction($name) in the DEF"
    set differs 1
  }
  if {$lef_use($name) ne $def_use($name)} {
    fail "$name has use $lef_use($name) in the LEF and $def_use($name) in the DEF"
    set differs 1
  }
  if {![llength $lef_shapes($name)] || [lsort $lef_shapes($name)] ne [lsort $def_shapes($name)]} {
    fail "$name has other shapes in the LEF than in the DEF"
    set differs 1
  }
  if {!$differs} { incr matched }
}
puts "pins: $matched of [llength $def_names] pins match in direction, use and shapes"

# Check the edge of every signal pin
# Supply pins are straps on the top supply layer, away from the edges.
lassign $die die_x0 die_y0 die_x1 die_y1
set sides {
  scan_*  west
  m_axi_* south
  vec_*   south
  clk_*   south
  rst_n   south
  pix_*   east
}
set counts {}
foreach name $lef_names {
  if {$lef_use($name) in {POWER GROUND}} {
    foreach shape $lef_shapes($name) {
      if {[lindex $shape 0] ne "M9"} {
        fail "supply pin $name has a shape on [lindex $shape 0]"
        break
      }
    }
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    fail "$name has no side in the floorplan"
    continue
  }
  foreach shape $lef_shapes($name) {
    lassign $shape layer a b c d
    set found {}
    if {$a == $die_x0} { lappend found west }
    if {$c == $die_x1} { lappend found east }
    if {$b == $die_y0} { lappend found south }
    if {$d == $die_y1} { lappend found north }
    if {$found ne $expected} {
      fail "$name on $layer touches [expr {[llength $found] ? [join $found { and }] : {no edge}}], not $expected"
    }
  }
  dict incr counts $expected
}
puts "pins: signal pins by edge: [join [lmap {side count} $counts { string cat "$count $side" }] {, }]"

# Check that the keep-out is open where the layout blocks it
set before $failures
if {![llength $def_blockages]} {
  fail "the DEF blocks no layer at the keep-out"
}
foreach blockage $def_blockages {
  lassign $blockage layer a b c d
  foreach rect $obstructions {
    lassign $rect other e f g h
    if {$other eq $layer && $e < $c && $a < $g && $f < $d && $b < $h} {
      fail "an obstruction on $layer covers the keep-out"
      break
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![llength [lsearch -all -index 0 $obstructions $layer]]} {
    fail "no obstruction on $layer"
  }
}
if {$failures == $before} {
  puts "pins: keep-out open on the [llength $def_blockages] layers that the layout blocks there"
}

if {$failures} {
  puts "pins: $failures faults, the LEF does not match the DEF"
  exit 1
}
puts "pins: LEF matches the DEF"
