# LEF abstract of one part against another's

# Signal pins must match in name, direction, use, layer and shapes, and the macros in size and origin.
# A supply pin (USE POWER or GROUND) must be there in both, with the same direction and use, but its
# shapes are the power grid's, so a change in them is listed as a LEF difference and does not fail.

if {[llength $argv] ni {2 4}} {
  puts stderr "usage: compare_lef.tcl REFERENCE.lef CANDIDATE.lef ?REFERENCE_NAME CANDIDATE_NAME?"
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

# Compare the outline
set outline_failures $failures
foreach key {size origin} {
  set first [lmap value [dict get $reference $key] { microns $reference $value }]
  set second [lmap value [dict get $candidate $key] { microns $candidate $value }]
  if {$first ne $second} {
    fail "$key [join $first { by }] um in $reference_name, [join $second { by }] um in $candidate_name"
  }
}
if {$failures == $outline_failures} {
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

# Compare each signal pin
set matched 0
foreach name $signals {
  if {![dict exists $candidate_pins $name]} {
    fail "signal pin $name is in $reference_name only"
    continue
  }
  if {![dict exists $reference_pins $name]} {
    fail "signal pin $name is in $candidate_name only"
    continue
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
puts "lef: $matched of [llength $signals] signal pins match in direction, use, layer and shapes"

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

# Report the obstructions, which are not held to the reference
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
puts "lef: PASS, $candidate_name matches $reference_name in outline and signal pins, $differences supply pins differ"
