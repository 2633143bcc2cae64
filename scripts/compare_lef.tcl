# LEF abstract of one part against another's

# Signal pins must match in name, direction, use, layer and shapes, and the macros in size and origin.
# A supply pin (USE POWER or GROUND) must be there in both, with the same direction and use, but its
# shapes are the power grid's, so a change in them is listed as a LEF difference and does not fail.
#
# With -sides, for a part that is not a drop-in but keeps the reference's pin sides and order (derivative
# compact against A0): each signal pin must match in name, direction, use and side, and the pins of each side must
# stand in the same order along it; the keep-out opening must have the reference's size and place against the
# north edge's centre. The outline, the keep-out's coordinates, each signal pin's position and layer, and the
# supply pins are reported as differences and do not fail.

set mode exact
if {[lindex $argv 0] eq "-sides"} {
  set mode sides
  set argv [lrange $argv 1 end]
}
if {[llength $argv] ni {2 4}} {
  puts stderr "usage: compare_lef.tcl ?-sides? REFERENCE.lef CANDIDATE.lef ?REFERENCE_NAME CANDIDATE_NAME?"
  exit 1
}
lassign $argv reference_path candidate_path reference_name candidate_name
if {$reference_name eq ""} {
  set reference_name $reference_path
  set candidate_name $candidate_path
}
set failures 0
set differences 0

# Print the first 20 failures, and count the rest
proc fail {text} {
  global failures
  if {$failures < 20} {
    puts "lef: FAIL $text"
  }
  incr failures
}

# Read one abstract into a dict: macro, size, origin, pins (direction, use, shapes), obstructions
# Coordinates are kept in database units, so that shapes compare as integers.
proc read_lef {path} {
  if {![file readable $path]} {
    puts "lef: FAIL cannot read $path"
    exit 1
  }
  set units 1000
  set macros {}
  set size {}
  set origin {0 0}
  set pins [dict create]
  set obstructions {}
  set pin ""
  set layer ""
  set in_obstruction 0
  set unread {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[regexp {^DATABASE MICRONS (\d+) ;} $line -> units]} continue
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      lappend macros $macro
      continue
    }
    if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
      set size [list [expr {round($width * $units)}] [expr {round($height * $units)}]]
      continue
    }
    if {[regexp {^ORIGIN (\S+) (\S+) ;} $line -> x y]} {
      set origin [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
      continue
    }
    if {[regexp {^PIN (\S+)} $line -> pin]} {
      dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
      set layer ""
      continue
    }
    if {$pin ne "" && [regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
      continue
    }
    if {$line eq "OBS"} {
      set in_obstruction 1
      set layer ""
      continue
    }
    if {$in_obstruction && $line eq "END"} {
      set in_obstruction 0
      continue
    }
    if {$pin ne "" && [regexp {^DIRECTION (\S+) ;} $line -> direction]} {
      dict set pins $pin direction $direction
      continue
    }
    if {$pin ne "" && [regexp {^USE (\S+) ;} $line -> use]} {
      dict set pins $pin use $use
      continue
    }
    if {[regexp {^LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
      set shape [list $layer {*}[lmap value [list $a $b $c $d] { expr {round($value * $units)} }]]
      if {$pin ne ""} {
        dict with pins $pin { lappend shapes $shape }
      } elseif {$in_obstruction} {
        lappend obstructions $shape
      } else {
        lappend unread $line
      }
      continue
    }
    # A shape that this script does not read would go uncompared, so it fails.
    if {$pin ne "" || $in_obstruction} {
      if {[regexp {^(POLYGON|VIA|PATH|WIDTH)\M} $line]} {
        lappend unread $line
      }
    }
  }
  close $file
  dict create path $path units $units macros $macros size $size origin $origin pins $pins \
    obstructions $obstructions unread $unread
}

proc microns {abstract value} {
  format %g [expr {double($value) / [dict get $abstract units]}]
}

proc shape_text {abstract shape} {
  set values [lmap value [lrange $shape 1 end] { microns $abstract $value }]
  return "[lindex $shape 0] ([join $values { }])"
}

proc shapes_text {abstract shapes} {
  set text [lmap shape [lrange $shapes 0 2] { shape_text $abstract $shape }]
  if {[llength $shapes] > 3} {
    lappend text "and [expr {[llength $shapes] - 3}] more"
  }
  join $text {, }
}

# Shapes of the first list that the second lacks
proc only_in {shapes others} {
  set found {}
  foreach shape $shapes {
    if {$shape ni $others} {
      lappend found $shape
    }
  }
  return $found
}

# Layers of a pin's shapes, each with its count
proc layer_counts {shapes} {
  set counts [dict create]
  foreach shape $shapes {
    dict incr counts [lindex $shape 0]
  }
  join [lmap {layer count} [lsort -stride 2 -index 0 $counts] { string cat "$count on $layer" }] {, }
}

puts "lef: $reference_name: $reference_path"
puts "lef: $candidate_name: $candidate_path"
set reference [read_lef $reference_path]
set candidate [read_lef $candidate_path]

# Check that each file holds one macro of the same name, with every shape read
foreach abstract [list $reference $candidate] name [list $reference_name $candidate_name] {
  if {[llength [dict get $abstract macros]] != 1} {
    puts "lef: FAIL $name holds [llength [dict get $abstract macros]] macros, not one"
    exit 1
  }
  if {![llength [dict get $abstract size]] || ![dict size [dict get $abstract pins]]} {
    puts "lef: FAIL $name has no size or no pins"
    exit 1
  }
  foreach line [lrange [dict get $abstract unread] 0 4] {
    fail "$name has a shape that this script does not read: $line"
  }
}
if {[dict get $reference macros] ne [dict get $candidate macros]} {
  fail "macro [dict get $reference macros] in $reference_name, [dict get $candidate macros] in $candidate_name"
}

# Compare the outline; with -sides it is reported
proc outline_text {abstract} {
  lassign [lmap value [dict get $abstract size] { expr {double($value) / [dict get $abstract units]} }] width height
  format "%g x %g um, %.1f um2, width over height %.4f, origin %s" $width $height [expr {$width * $height}] \
    [expr {$width / $height}] [join [lmap value [dict get $abstract origin] { microns $abstract $value }] { }]
}
set outline_failures $failures
if {$mode eq "sides"} {
  if {[dict get $reference size] eq [dict get $candidate size] && [dict get $reference origin] eq [dict get $candidate origin]} {
    puts "lef: outline [outline_text $reference], the same in both"
  } else {
    puts "lef: LEF difference, outline: [outline_text $reference] in $reference_name, [outline_text $candidate] in $candidate_name"
    incr differences
  }
}
foreach key [expr {$mode eq "sides" ? {} : {size origin}}] {
  set first [lmap value [dict get $reference $key] { microns $reference $value }]
  set second [lmap value [dict get $candidate $key] { microns $candidate $value }]
  if {$first ne $second} {
    fail "$key [join $first { by }] um in $reference_name, [join $second { by }] um in $candidate_name"
  }
}
if {$mode eq "exact" && $failures == $outline_failures} {
  puts "lef: outline [join [lmap value [dict get $reference size] { microns $reference $value }] { x }] um, origin\
    [join [lmap value [dict get $reference origin] { microns $reference $value }] { }], the same in both"
}

# Split the pins into signal and supply pins by their use in either file
set reference_pins [dict get $reference pins]
set candidate_pins [dict get $candidate pins]
set names [lsort -unique [concat [dict keys $reference_pins] [dict keys $candidate_pins]]]
set signals {}
set supplies {}
foreach name $names {
  set uses {}
  foreach pins [list $reference_pins $candidate_pins] {
    if {[dict exists $pins $name]} {
      lappend uses [dict get $pins $name use]
    }
  }
  if {[llength [lsearch -all -inline -regexp $uses {^(POWER|GROUND)$}]]} {
    lappend supplies $name
  } else {
    lappend signals $name
  }
}

# A signal pin in both abstracts: nothing where it is in one only, else both entries and whether their direction
# or use differ, each fault failing
proc signal_pin_pair {name} {
  global reference_pins candidate_pins reference_name candidate_name
  if {![dict exists $candidate_pins $name]} {
    fail "signal pin $name is in $reference_name only"
    return {}
  }
  if {![dict exists $reference_pins $name]} {
    fail "signal pin $name is in $candidate_name only"
    return {}
  }
  set first [dict get $reference_pins $name]
  set second [dict get $candidate_pins $name]
  set differs 0
  foreach key {direction use} {
    if {[dict get $first $key] ne [dict get $second $key]} {
      fail "signal pin $name has $key [dict get $first $key] in $reference_name, [dict get $second $key] in $candidate_name"
      set differs 1
    }
  }
  list $first $second $differs
}

# Side of a pin: the edge of the outline nearest the centre of its shapes' box, and its place along that edge
# (x on the south and north edges, y on the east and west ones) in database units
proc pin_place {abstract shapes} {
  lassign [dict get $abstract size] width height
  set xs [concat {*}[lmap shape $shapes { list [lindex $shape 1] [lindex $shape 3] }]]
  set ys [concat {*}[lmap shape $shapes { list [lindex $shape 2] [lindex $shape 4] }]]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set distances [list $y south [expr {$width - $x}] east [expr {$height - $y}] north $x west]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  list $side [expr {$side in {south north} ? $x : $y}] $x $y
}

# Keep-out: the box that the obstructions of a layer leave open, from the grid of their edges
# Returns the open box in database units, or nothing where the layer is closed over the whole outline.
proc open_box {abstract layer} {
  lassign [dict get $abstract size] width height
  set rects [lmap shape [dict get $abstract obstructions] {
    if {[lindex $shape 0] ne $layer} continue
    lrange $shape 1 end
  }]
  if {![llength $rects]} {
    return {}
  }
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach rect $rects {
    lassign $rect a b c d
    lappend xs $a $c
    lappend ys $b $d
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set box {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set cx [expr {($x0 + $x1) / 2.0}]
      set cy [expr {($y0 + $y1) / 2.0}]
      if {$cx < 0 || $cx > $width || $cy < 0 || $cy > $height} continue
      set covered 0
      foreach rect $rects {
        lassign $rect a b c d
        if {$a <= $cx && $cx <= $c && $b <= $cy && $cy <= $d} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      if {![llength $box]} {
        set box [list $x0 $y0 $x1 $y1]
      } else {
        lassign $box a b c d
        set box [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
      }
    }
  }
  return $box
}

# The keep-out of an abstract: its box on M1 and the layers open there
proc keepout {abstract} {
  set box [open_box $abstract M1]
  set layers {}
  if {[llength $box]} {
    foreach layer [lsort -unique [lmap shape [dict get $abstract obstructions] { lindex $shape 0 }]] {
      if {[open_box $abstract $layer] eq $box} {
        lappend layers $layer
      }
    }
  }
  list $box $layers
}

# Size of a keep-out, its centre's offset from the outline's centre line and its gap to the north edge, in um
proc keepout_place {abstract box} {
  lassign $box a b c d
  lassign [dict get $abstract size] width height
  lmap value [list [expr {$c - $a}] [expr {$d - $b}] [expr {($a + $c - $width) / 2.0}] [expr {$height - $d}]] {
    microns $abstract $value
  }
}

if {$mode eq "sides"} {
  # Each signal pin: name, direction and use must match, the side too; position and layer are reported
  set sides [dict create]
  set matched 0
  set moved 0
  set relayered 0
  foreach name $signals {
    if {![llength [set pair [signal_pin_pair $name]]]} continue
    lassign $pair first second differs
    if {![llength [dict get $first shapes]] || ![llength [dict get $second shapes]]} {
      fail "signal pin $name has no shape in [expr {[llength [dict get $first shapes]] ? $candidate_name : $reference_name}]"
      continue
    }
    lassign [pin_place $reference [dict get $first shapes]] first_side first_along first_x first_y
    lassign [pin_place $candidate [dict get $second shapes]] second_side second_along second_x second_y
    if {$first_side ne $second_side} {
      fail "signal pin $name is on the $first_side edge in $reference_name, on the $second_side edge in $candidate_name"
      set differs 1
    } else {
      dict lappend sides $first_side [list $name $first_along $second_along]
    }
    set first_layers [lsort -unique [lmap shape [dict get $first shapes] { lindex $shape 0 }]]
    set second_layers [lsort -unique [lmap shape [dict get $second shapes] { lindex $shape 0 }]]
    set first_at [format "%s %s" [microns $reference $first_x] [microns $reference $first_y]]
    set second_at [format "%s %s" [microns $candidate $second_x] [microns $candidate $second_y]]
    if {$first_at ne $second_at} {
      incr moved
    }
    if {$first_layers ne $second_layers} {
      incr relayered
    }
    puts "lef: pin $name, $second_side edge: at $first_at um on [join $first_layers {, }] in $reference_name,\
      at $second_at um on [join $second_layers {, }] in $candidate_name"
    if {!$differs} {
      incr matched
    }
  }
  # The order of the pins along each side
  foreach side {south east north west} {
    if {![dict exists $sides $side]} continue
    set pins [dict get $sides $side]
    set first_order [lmap pin [lsort -real -index 1 $pins] { lindex $pin 0 }]
    set second_order [lmap pin [lsort -real -index 2 $pins] { lindex $pin 0 }]
    set out_of_order 0
    set index 0
    foreach a $first_order b $second_order {
      incr index
      if {$a ne $b} {
        if {!$out_of_order} {
          fail "the pins of the $side edge leave ${reference_name}'s order at place $index: $a in $reference_name, $b in $candidate_name"
        }
        incr out_of_order
      }
    }
    if {$out_of_order} {
      fail "$out_of_order of [llength $pins] pins of the $side edge out of ${reference_name}'s order"
    } else {
      puts "lef: $side edge, [llength $pins] signal pins in ${reference_name}'s order,\
        from [lindex $first_order 0] to [lindex $first_order end]"
    }
  }
  puts "lef: $matched of [llength $signals] signal pins match in name, direction, use and side"
  if {$moved || $relayered} {
    puts "lef: LEF difference, signal pins: $moved of [llength $signals] at other positions, $relayered on other layers"
    incr differences
  }

  # The keep-out must keep its size, its place against the north edge's centre, and its open layers
  lassign [keepout $reference] first_box first_layers
  lassign [keepout $candidate] second_box second_layers
  if {![llength $first_box] || ![llength $second_box]} {
    fail "no keep-out opening on M1 in [expr {[llength $first_box] ? $candidate_name : $reference_name}]"
  } else {
    # The floorplan snaps the keep-out to the site grid, so each figure may differ by up to one site, 0.054 um
    set first_place [keepout_place $reference $first_box]
    set second_place [keepout_place $candidate $second_box]
    set place_text "%s x %s um, its centre %s um from the outline's centre line, %s um from the north edge"
    set apart 0
    foreach a $first_place b $second_place {
      if {abs($a - $b) > 0.054 + 1e-9} {
        set apart 1
      }
    }
    if {$apart} {
      fail "keep-out [format $place_text {*}$first_place] in $reference_name, [format $place_text {*}$second_place] in $candidate_name"
    }
    if {$first_layers ne $second_layers} {
      fail "keep-out open on [join $first_layers {, }] in $reference_name, on [join $second_layers {, }] in $candidate_name"
    }
    set first_at [join [lmap value $first_box { microns $reference $value }] { }]
    set second_at [join [lmap value $second_box { microns $candidate $value }] { }]
    puts "lef: keep-out [format $place_text {*}$second_place], open on [join $second_layers {, }] in $candidate_name"
    if {$first_at ne $second_at} {
      puts "lef: LEF difference, keep-out obstruction: open at $first_at um in $reference_name, at $second_at um in $candidate_name"
      incr differences
    } else {
      puts "lef: keep-out open at $first_at um in both"
    }
  }
  set signals {}
}

# Compare each signal pin
set matched 0
foreach name $signals {
  if {![llength [set pair [signal_pin_pair $name]]]} continue
  lassign $pair first second differs
  set first_shapes [lsort [dict get $first shapes]]
  set second_shapes [lsort [dict get $second shapes]]
  if {![llength $first_shapes]} {
    fail "signal pin $name has no shape in $reference_name"
    set differs 1
  } elseif {$first_shapes ne $second_shapes} {
    set first_layers [lsort -unique [lmap shape $first_shapes { lindex $shape 0 }]]
    set second_layers [lsort -unique [lmap shape $second_shapes { lindex $shape 0 }]]
    set what [expr {$first_layers ne $second_layers ? "changed layer" : "moved"}]
    fail "signal pin $name $what: [shapes_text $reference $first_shapes] in $reference_name,\
      [shapes_text $candidate $second_shapes] in $candidate_name"
    set differs 1
  }
  if {!$differs} {
    incr matched
  }
}
if {$mode eq "exact"} {
  puts "lef: $matched of [llength $signals] signal pins match in direction, use, layer and shapes"
}

# Report each supply pin, and list a change in its shapes as a LEF difference
foreach name $supplies {
  if {![dict exists $reference_pins $name] || ![dict exists $candidate_pins $name]} {
    fail "supply pin $name is in [expr {[dict exists $reference_pins $name] ? $reference_name : $candidate_name}] only"
    continue
  }
  set first [dict get $reference_pins $name]
  set second [dict get $candidate_pins $name]
  set differs 0
  foreach key {direction use} {
    if {[dict get $first $key] ne [dict get $second $key]} {
      fail "supply pin $name has $key [dict get $first $key] in $reference_name, [dict get $second $key] in $candidate_name"
      set differs 1
    }
  }
  if {$differs} continue
  set first_shapes [lsort [dict get $first shapes]]
  set second_shapes [lsort [dict get $second shapes]]
  puts "lef: supply pin $name ([dict get $first use]): [layer_counts $first_shapes] in $reference_name,\
    [layer_counts $second_shapes] in $candidate_name"
  if {$first_shapes eq $second_shapes} {
    puts "lef: supply pin $name has the same shapes in both"
    continue
  }
  set only_first [only_in $first_shapes $second_shapes]
  set only_second [only_in $second_shapes $first_shapes]
  puts "lef: LEF difference, supply pin $name: [llength $only_first] of [llength $first_shapes] shapes of $reference_name\
    not in $candidate_name ([shapes_text $reference $only_first]), [llength $only_second] of [llength $second_shapes]\
    of $candidate_name not in $reference_name ([shapes_text $candidate $only_second])"
  incr differences
}

# Report the obstructions, which are not held to the reference (with -sides, the keep-out is compared above)
set first_obstructions [lsort [dict get $reference obstructions]]
set second_obstructions [lsort [dict get $candidate obstructions]]
if {$first_obstructions eq $second_obstructions} {
  puts "lef: obstructions the same in both, [llength $first_obstructions] rectangles"
} else {
  set changed [concat [only_in $first_obstructions $second_obstructions] [only_in $second_obstructions $first_obstructions]]
  set layers [lsort -unique [lmap shape $changed { lindex $shape 0 }]]
  puts "lef: obstructions differ on [join $layers {, }], not compared further"
}

if {$failures} {
  puts "lef: $failures faults, $candidate_name does not match $reference_name"
  exit 1
}
if {$mode eq "sides"} {
  puts "lef: PASS, $candidate_name keeps ${reference_name}'s signal pins, their sides and their order on each side,\
    and its keep-out's size and place; $differences items differ"
  exit 0
}
puts "lef: PASS, $candidate_name matches $reference_name in outline and signal pins, $differences supply pins differ"
