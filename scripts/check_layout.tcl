# Layout check against the floorplan, scan and spare targets

# Targets of the specification
set start_utilization 0.52
set utilization_tolerance 0.005
set keepout_size 35.0
set top_signal_layer 7
set core_chains 16
set fabric_chains 2
set spare_reach 40.0
set compare_reach 20.0
set spare_share 0.03
set slvt_share 0.32
set macro_orients {N FN}
set pin_sides {
  m_axi_* south
  vec_*   south
  clk_*   south
  rst_n   south
  pix_*   east
  scan_*  west
}

# Read the arguments
# A part that drops into the released one's place gives that part's DEF (-outline, or CHECK_OUTLINE_DEF):
# its outline is then the released one, and its utilization is reported, not held to the target.
# A part with an outline of its own gives its starting utilization as a fraction (-utilization, or
# CHECK_UTILIZATION), such as 0.65 for derivative compact; the statement of work's 0.52 holds otherwise.
# A part whose floorplan removes rows at the core's edges (compact's chroma columns) gives its core-to-die margin
# (-core_margin, or CHECK_CORE_MARGIN, in um): its core is then the die less that margin on each side, and every
# row must lie inside it. Otherwise the core is the box of the rows.
set core_margin ""
set netlist ""
set lefs {}
set def ""
set outline_def ""
if {[info exists env(CHECK_OUTLINE_DEF)]} {
  set outline_def $env(CHECK_OUTLINE_DEF)
}
if {[info exists env(CHECK_UTILIZATION)] && $env(CHECK_UTILIZATION) ne ""} {
  set start_utilization $env(CHECK_UTILIZATION)
}
if {[info exists env(CHECK_CORE_MARGIN)]} {
  set core_margin $env(CHECK_CORE_MARGIN)
}
for {set index 0} {$index < $argc} {incr index} {
  set argument [lindex $argv $index]
  switch -- $argument {
    -netlist { set netlist [lindex $argv [incr index]] }
    -lef { lappend lefs [lindex $argv [incr index]] }
    -outline { set outline_def [lindex $argv [incr index]] }
    -utilization { set start_utilization [lindex $argv [incr index]] }
    -core_margin { set core_margin [lindex $argv [incr index]] }
    default { set def $argument }
  }
}
if {$def eq ""} {
  puts "usage: tclsh check_layout.tcl ?-netlist SYNTH.v? ?-lef FILE ...? ?-outline RELEASED.def? ?-utilization FRACTION? ?-core_margin UM? DESIGN.def"
  exit 1
}
if {![string is double -strict $start_utilization] || $start_utilization <= 0 || $start_utilization >= 1} {
  puts "FAIL read: the target utilization '$start_utilization' is not a fraction between 0 and 1"
  exit 1
}
if {$core_margin ne "" && (![string is double -strict $core_margin] || $core_margin < 0)} {
  puts "FAIL read: the core margin '$core_margin' is not a length in um"
  exit 1
}
if {![llength $lefs]} {
  if {![info exists env(PLATFORM_DIR)]} {
    puts "FAIL read: PLATFORM_DIR is not set and no -lef is given"
    exit 1
  }
  set lefs [lsort [glob -nocomplain $env(PLATFORM_DIR)/lef/asap7_tech_*.lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef]]
  foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
    lappend lefs $env(PLATFORM_DIR)/lef/$macro.lef
  }
}

set failures 0
proc report {passed name text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the LEF files: macro sizes, classes, pin directions, via layers
set sizes [dict create]
set classes [dict create]
set outputs [dict create]
set via_layers [dict create]
foreach lef $lefs {
  if {[catch {read_file $lef} text]} {
    puts "FAIL read: $text"
    exit 1
  }
  set macro ""
  set via ""
  set pin ""
  foreach line [split $text "\n"] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      VIA { set via [lindex $words 1] }
      SIZE { if {$macro ne ""} { dict set sizes $macro [list [lindex $words 1] [lindex $words 3]] } }
      CLASS { if {$macro ne "" && $pin eq ""} { dict set classes $macro [lindex $words 1] } }
      PIN { set pin [lindex $words 1] }
      DIRECTION {
        if {$macro ne "" && [lindex $words 1] eq "OUTPUT"} {
          dict lappend outputs $macro $pin
        }
      }
      LAYER { if {$via ne ""} { dict lappend via_layers $via [lindex $words 1] } }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        } elseif {[lindex $words 1] eq $macro} {
          set macro ""
        } elseif {[lindex $words 1] eq $via} {
          set via ""
        }
      }
    }
  }
}

# Read the DEF by sections
if {[catch {read_file $def} text]} {
  puts "FAIL read: $text"
  exit 1
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
  puts "FAIL read: $def has no UNITS"
  exit 1
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
  puts "FAIL read: $def has no DIEAREA"
  exit 1
}
lassign [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { expr {double($value) / $units} }] die_x0 die_y0 die_x1 die_y1

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
  return [lmap statement [split $body ";"] { string trim $statement }]
}

# Rows
set rows {}
foreach {match x y count step} [regexp -inline -all {\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  lappend rows [list $x $y [expr {$x + $count * double($step) / $units}]]
}

# Components: name master x y orient status
set components [dict create]
foreach statement [section $text COMPONENTS] {
  if {![regexp {^- (\S+) (\S+)} $statement -> name master]} continue
  if {[regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
    dict set components $name [list $master [expr {double($x) / $units}] [expr {double($y) / $units}] $orient $status]
  } else {
    dict set components $name [list $master 0 0 N UNPLACED]
  }
}

# Box of a component in um
proc component_box {name} {
  global components sizes
  lassign [dict get $components $name] master x y orient
  lassign [dict get $sizes $master] width height
  if {$orient in {W E FW FE}} {
    lassign [list $height $width] width height
  }
  list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

# Pins: name net x y
set pins [dict create]
foreach statement [section $text PINS] {
  if {![regexp {^- (\S+) \+ NET (\S+)} $statement -> name net]} continue
  if {[regexp {\+ USE (POWER|GROUND)} $statement]} continue
  if {[regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)} $statement -> status x y]} {
    dict set pins $name [list $net [expr {double($x) / $units}] [expr {double($y) / $units}]]
  } else {
    dict set pins $name [list $net "" ""]
  }
}

# Nets: connections and routed layers
set net_terms [dict create]
set term_net [dict create]
set keepout_wires {}
foreach statement [section $text NETS] {
  if {![regexp {^- (\S+)} $statement -> net]} continue
  set routing ""
  set plus [string first "+ " $statement]
  if {$plus >= 0} {
    set routing [string range $statement $plus end]
    set statement [string range $statement 0 [expr {$plus - 1}]]
  }
  foreach {match instance pin} [regexp -inline -all {\( (\S+) (\S+) \)} $statement] {
    dict lappend net_terms $net [list $instance $pin]
    dict set term_net "$instance $pin" $net
  }
  if {$routing ne ""} {
    lappend net_routing $net $routing
  }
}

# Signal wires: every layer used, and every shape that crosses the keep-out
set keepout_x0 [expr {($die_x0 + $die_x1 - $keepout_size) / 2}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y0 [expr {$die_y1 - $keepout_size}]
set keepout_y1 $die_y1
# The floorplan snaps the keep-out to the site grid, so shapes may touch it by up to one site.
set edge 0.054
set inner [list [expr {$keepout_x0 + $edge}] [expr {$keepout_y0 + $edge}] [expr {$keepout_x1 - $edge}] [expr {$keepout_y1 - $edge}]]

proc overlaps {box other} {
  lassign $box a b c d
  lassign $other e f g h
  expr {$a < $g && $e < $c && $b < $h && $f < $d}
}

set wire_count 0
set layer_nets [dict create]
set via_metal [dict create]
foreach statement [section $text VIAS] {
  if {![regexp {^- (\S+)} $statement -> via]} continue
  if {[regexp {\+ LAYERS (\S+) (\S+) (\S+)} $statement -> bottom cut top]} {
    dict set via_metal $via [list $bottom $top]
  } else {
    dict set via_metal $via [lsort -unique [regexp -all -inline {M\d+} [join [regexp -all -inline {RECT (\S+)} $statement]]]]
  }
}
dict for {via layers} $via_layers {
  dict set via_metal $via [lsearch -all -inline -regexp $layers {^M\d+$}]
}
if {[info exists net_routing]} {
  foreach {net routing} $net_routing {
    regsub -all {\m(ROUTED|NEW|FIXED|COVER)\M} $routing "\x01" routing
    foreach piece [lrange [split $routing "\x01"] 1 end] {
      set words [regexp -all -inline {\S+} $piece]
      set layer [lindex $words 0]
      dict set layer_nets $layer $net
      incr wire_count
      foreach word $words {
        if {[dict exists $via_metal $word]} {
          foreach metal [dict get $via_metal $word] {
            dict set layer_nets $metal $net
          }
        }
      }
      set last_x 0
      set last_y 0
      set xs {}
      set ys {}
      foreach {match x y} [regexp -all -inline {\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)} $piece] {
        if {$x eq "*"} { set x $last_x }
        if {$y eq "*"} { set y $last_y }
        lappend xs [expr {double($x) / $units}]
        lappend ys [expr {double($y) / $units}]
        set last_x $x
        set last_y $y
      }
      if {[llength $xs]} {
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        lassign $box a b c d
        if {$a <= [lindex $inner 2] && [lindex $inner 0] <= $c && $b <= [lindex $inner 3] && [lindex $inner 1] <= $d} {
          lappend keepout_wires "$net on $layer"
        }
      }
    }
  }
}

# Standard cell classes
proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP|FILL)} $master
}
proc is_macro {master} {
  global classes
  expr {[dict exists $classes $master] && [dict get $classes $master] eq "BLOCK"}
}
proc cell_area {master} {
  global sizes
  lassign [dict get $sizes $master] width height
  expr {$width * $height}
}

set missing {}
dict for {name info} $components {
  if {![dict exists $sizes [lindex $info 0]]} {
    lappend missing [lindex $info 0]
  }
}
if {[llength $missing]} {
  puts "FAIL read: no LEF size for [lsort -unique $missing]"
  exit 1
}

# Core box from the rows
set core_x0 Inf
set core_y0 Inf
set core_x1 -Inf
set core_y1 -Inf
set row_ys [lsort -real -unique [lmap row $rows { lindex $row 1 }]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
foreach row $rows {
  lassign $row x y right
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $right)}]
  set core_y1 [expr {max($core_y1, $y + $row_height)}]
}
if {![llength $rows]} {
  puts "FAIL read: $def has no rows"
  exit 1
}
set core_note ""
if {$core_margin ne ""} {
  set row_box [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
  lassign [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] sign {1 1 -1 -1} { expr {$value + $sign * $core_margin} }] \
    core_x0 core_y0 core_x1 core_y1
  lassign $row_box a b c d
  if {$a < $core_x0 - 1e-6 || $b < $core_y0 - 1e-6 || $c > $core_x1 + 1e-6 || $d > $core_y1 + 1e-6} {
    puts [format "FAIL read: the rows span %s um, beyond the die less %s um, %.3f %.3f %.3f %.3f um" $row_box $core_margin $core_x0 $core_y0 $core_x1 $core_y1]
    exit 1
  }
  set core_note [format ", core %.3f x %.3f um, the die less %s um (rows %s um)" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_margin $row_box]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Die and core box of the released part, from the head of its DEF
proc released_outline {path} {
  if {[catch {open $path} channel]} {
    puts "FAIL read: $channel"
    exit 1
  }
  set units 0
  set die {}
  set rows {}
  while {[gets $channel line] >= 0 && ![string match "COMPONENTS *" $line]} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> a b c d]} {
      set die [list $a $b $c $d]
    }
    if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $line -> x y count step]} {
      lappend rows [list $x $y [expr {$x + $count * $step}]]
    }
  }
  close $channel
  if {!$units || ![llength $die] || [llength $rows] < 2} {
    puts "FAIL read: $path has no UNITS, DIEAREA or rows"
    exit 1
  }
  set ys [lsort -integer -unique [lmap row $rows { lindex $row 1 }]]
  set height [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set core [list [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]] [lindex $ys 0] \
    [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]] [expr {[lindex $ys end] + $height}]]
  list [lmap value $die { expr {double($value) / $units} }] [lmap value $core { expr {double($value) / $units} }]
}

proc same_box {box other} {
  foreach a $box b $other {
    if {abs($a - $b) > 1e-6} {
      return 0
    }
  }
  return 1
}

# 1. Starting utilization: synthesized cells and macros over the core
set macro_area 0.0
set cell_area 0.0
set slvt 0
set logic_cells 0
dict for {name info} $components {
  set master [lindex $info 0]
  if {[is_macro $master]} {
    set macro_area [expr {$macro_area + [cell_area $master]}]
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + [cell_area $master]}]
    incr logic_cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
if {$netlist eq ""} {
  report 0 utilization "no synthesized netlist given (-netlist), so the starting utilization cannot be measured"
} elseif {[catch {read_file $netlist} netlist_text]} {
  report 0 utilization $netlist_text
} else {
  set synth_area 0.0
  set unknown {}
  foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s} $netlist_text] {
    if {[is_physical $master]} {
      continue
    } elseif {[dict exists $sizes $master]} {
      set synth_area [expr {$synth_area + [cell_area $master]}]
    } else {
      lappend unknown $master
    }
  }
  set utilization [expr {($synth_area + $macro_area) / $core_area}]
  set now [expr {($cell_area + $macro_area) / $core_area}]
  if {$outline_def eq ""} {
    set text [format "start %.1f%% (%.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core), now %.1f%%, target %.0f%%" \
      [expr {100 * $utilization}] $synth_area $macro_area $core_area [expr {100 * $now}] [expr {100 * $start_utilization}]]
    append text $core_note
    report [expr {![llength $unknown] && $synth_area > 0 && abs($utilization - $start_utilization) <= $utilization_tolerance}] utilization $text
  } else {
    lassign [released_outline $outline_def] released_die released_core
    set die_box [list $die_x0 $die_y0 $die_x1 $die_y1]
    set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
    set same [expr {[same_box $die_box $released_die] && [same_box $core_box $released_core]}]
    set text [format "start %.1f%% (%.0f um2 of cells and %.0f um2 of macros in %.0f um2 of core), now %.1f%%, reported in the outline of %s, not held to %.0f%%" \
      [expr {100 * $utilization}] $synth_area $macro_area $core_area [expr {100 * $now}] $outline_def [expr {100 * $start_utilization}]]
    append text [format ", die %.3f x %.3f um and core %.3f x %.3f um" \
      [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
    if {!$same} {
      append text [format " against the released die %.3f %.3f %.3f %.3f and core %.3f %.3f %.3f %.3f um" {*}$released_die {*}$released_core]
    }
    report [expr {![llength $unknown] && $synth_area > 0 && $same}] utilization $text
  }
}

# 2. Keep-out: no cell, pin or signal wire inside
set intruders {}
dict for {name info} $components {
  if {[lindex $info 4] eq "UNPLACED"} continue
  if {[overlaps [component_box $name] $inner]} {
    lappend intruders $name
  }
}
dict for {name info} $pins {
  lassign $info net x y
  if {$x ne "" && $x > $keepout_x0 && $x < $keepout_x1 && $y > $keepout_y0 && $y <= $keepout_y1} {
    lappend intruders "pin $name"
  }
}
set text [format "%.0f x %.0f um at %.3f %.3f, %d cells or pins and %d wires inside" $keepout_size $keepout_size $keepout_x0 $keepout_y0 [llength $intruders] [llength $keepout_wires]]
if {[llength $intruders] || [llength $keepout_wires]} {
  append text " ([join [lrange [concat $intruders $keepout_wires] 0 4] {, }])"
}
report [expr {![llength $intruders] && ![llength $keepout_wires]}] keep-out $text

# 3. Pin sides
set wrong {}
set counted 0
dict for {name info} $pins {
  lassign $info net x y
  if {$x eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set distances [list [expr {$y - $die_y0}] south [expr {$die_x1 - $x}] east [expr {$die_y1 - $y}] north [expr {$x - $die_x0}] west]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set expected ""
  foreach {pattern rule} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $rule
      break
    }
  }
  if {$expected ne $side} {
    lappend wrong "$name on $side"
  }
  incr counted
}
report [expr {$counted && ![llength $wrong]}] pin-sides "$counted pins, [llength $wrong] off their side [lrange $wrong 0 4]"

# 4. Macros: orientation and place inside the core
set wrong {}
set macros 0
dict for {name info} $components {
  lassign $info master x y orient status
  if {![is_macro $master]} continue
  incr macros
  lassign [component_box $name] a b c d
  if {$orient ni $macro_orients} {
    lappend wrong "$name $orient"
  }
  if {$status eq "UNPLACED" || $a < $core_x0 - 1e-3 || $b < $core_y0 - 1e-3 || $c > $core_x1 + 1e-3 || $d > $core_y1 + 1e-3} {
    lappend wrong "$name outside the core"
  }
}
report [expr {$macros == 19 && ![llength $wrong]}] macros "$macros macros, [llength $wrong] wrong [lrange $wrong 0 4]"

# 5. Routing layers: signal and clock wires on M1 to M7
set high {}
dict for {layer net} $layer_nets {
  if {[regexp {^M(\d+)$} $layer -> level] && $level > $top_signal_layer} {
    lappend high "$layer ($net)"
  }
}
report [expr {![llength $high]}] layers "$wire_count wire pieces, [llength $high] layers above M$top_signal_layer [join $high]"

# Trace a net forward through buffers and inverters to the scan inputs and ports it reaches
proc net_sinks {net} {
  global net_terms components outputs
  set found {}
  set inversions 0
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    if {![dict exists $net_terms $net]} continue
    foreach term [dict get $net_terms $net] {
      lassign $term instance pin
      if {$instance eq "PIN"} {
        lappend found [list PIN $pin $inversions]
        continue
      }
      set master [lindex [dict get $components $instance] 0]
      # Repair may buffer a chain with a pair of inverters of either kind (INV, or CKINVDC where a wire is long).
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list $instance SI $inversions]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set output [lindex [dict get $outputs $master] 0]
        global term_net
        if {[dict exists $term_net "$instance $output"]} {
          lappend queue [dict get $term_net "$instance $output"] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, back through the tree and the clock gates
set clock_cache [dict create]
proc clock_port {net} {
  global net_terms components outputs term_net clock_cache
  set start $net
  if {[dict exists $clock_cache $start]} {
    return [dict get $clock_cache $start]
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set next ""
    foreach term [dict get $net_terms $net] {
      lassign $term instance pin
      if {$instance eq "PIN"} {
        set port $pin
        break
      }
      set master [lindex [dict get $components $instance] 0]
      if {[dict exists $outputs $master] && $pin in [dict get $outputs $master]} {
        foreach input {CLK A} {
          if {[dict exists $term_net "$instance $input"]} {
            set next [dict get $term_net "$instance $input"]
            break
          }
        }
      }
    }
    if {$port ne ""} break
    set net $next
  }
  dict set clock_cache $start $port
  return $port
}

# 6. Scan chains from each scan_in to its scan_out
set flops {}
dict for {name info} $components {
  if {[string match SDFH* [lindex $info 0]]} {
    lappend flops $name
  }
}
set chain_lengths [dict create clk_core {} clk_fab {}]
set problems {}
set seen [dict create]
set chain_ports [expr {$core_chains + $fabric_chains}]
for {set chain 0} {$chain < $chain_ports} {incr chain} {
  set domain [expr {$chain < $core_chains ? "clk_core" : "clk_fab"}]
  if {![dict exists $pins "scan_in\[$chain\]"]} {
    lappend problems "no scan_in\[$chain\]"
    continue
  }
  set net [lindex [dict get $pins "scan_in\[$chain\]"] 0]
  set length 0
  set inversions 0
  set last ""
  while {1} {
    set reached [net_sinks $net]
    set sinks [lsearch -all -inline -index 1 $reached SI]
    set ports [lsearch -all -inline -regexp -index 1 $reached {^scan_out}]
    if {![llength $sinks] && [llength $ports] == 1 && $length} {
      lassign [lindex $ports 0] - port port_inversions
      incr inversions $port_inversions
      if {$port ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $port"
      }
      break
    }
    if {[llength $sinks] != 1 || [llength $ports]} {
      lappend problems "chain $chain breaks after $length flops at net $net ([llength $sinks] scan inputs, [llength $ports] scan outputs)"
      break
    }
    lassign [lindex $sinks 0] flop - step_inversions
    if {[dict exists $seen $flop]} {
      lappend problems "chain $chain meets $flop twice"
      break
    }
    dict set seen $flop $chain
    incr inversions [expr {$step_inversions + 1}]
    incr length
    set last $flop
    set flop_domain [clock_port [dict get $term_net "$flop CLK"]]
    if {$flop_domain ne $domain} {
      lappend problems "chain $chain holds $flop of $flop_domain"
    }
    if {![dict exists $term_net "$flop QN"]} {
      lappend problems "chain $chain stops at $flop, whose QN is open"
      break
    }
    set net [dict get $term_net "$flop QN"]
  }
  if {[regexp {\.stage1(\$.*)?$} $last]} {
    lappend problems "chain $chain ends on synchronizer stage $last"
  }
  dict lappend chain_lengths $domain $length
  puts [format "     chain %2d on %-8s %5d flops, %s" $chain $domain $length [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
}
set unchained [expr {[llength $flops] - [dict size $seen]}]
if {$unchained} {
  lappend problems "$unchained flops in no chain"
}
set text "[dict size $seen] of [llength $flops] flops in $chain_ports chains"
dict for {domain lengths} $chain_lengths {
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    append text ", $domain $shortest to $longest"
    if {$longest - $shortest > 2} {
      lappend problems "$domain chains unbalanced"
    }
  }
}
report [expr {![llength $problems]}] scan-chains "$text [join [lrange $problems 0 4] {; }]"

# 7. Spare clusters: coverage of the row area, the compare stage, area share
set cluster_sums [dict create]
set spare_area 0.0
dict for {name info} $components {
  if {![regexp {^(spare_.*)_[a-z0-9]+$} $name -> cluster]} continue
  lassign $info master x y
  set spare_area [expr {$spare_area + [cell_area $master]}]
  if {![dict exists $cluster_sums $cluster]} {
    dict set cluster_sums $cluster {0.0 0.0 0}
  }
  lassign [dict get $cluster_sums $cluster] sum_x sum_y count
  dict set cluster_sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}
set centres {}
dict for {cluster sums} $cluster_sums {
  lassign $sums sum_x sum_y count
  lappend centres [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
proc nearest_centre {x y} {
  global centres
  set nearest Inf
  foreach {cx cy} $centres {
    set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
  }
  return $nearest
}
set worst 0.0
set worst_at ""
foreach row $rows {
  lassign $row x0 y x1
  if {round(($y - $core_y0) / $row_height) % 8} continue
  for {set x $x0} {$x <= $x1 + 1.99} {set x [expr {$x + 2.0}]} {
    set px [expr {min($x, $x1)}]
    set nearest Inf
    foreach {cx cy} $centres {
      set squared [expr {($px - $cx) ** 2 + ($y - $cy) ** 2}]
      if {$squared < $nearest} {
        set nearest $squared
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [format "%.1f %.1f" $px $y]
    }
  }
}
set worst [expr {sqrt($worst)}]
set count 0
set sum_x 0.0
set sum_y 0.0
dict for {name info} $components {
  if {[string match u_rep.u_cmp.best_* $name]} {
    set sum_x [expr {$sum_x + [lindex $info 1]}]
    set sum_y [expr {$sum_y + [lindex $info 2]}]
    incr count
  }
}
set compare_distance Inf
if {$count} {
  set compare_distance [nearest_centre [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set share [expr {$spare_area / max($cell_area, 1e-9)}]
report [expr {[llength $centres] && $worst <= $spare_reach}] spare-coverage \
  [format "%d clusters, worst row point %.1f um from a cluster (at %s), limit %.0f um" [expr {[llength $centres] / 2}] $worst $worst_at $spare_reach]
report [expr {$compare_distance <= $compare_reach}] spare-compare \
  [format "nearest cluster %.1f um from the centre of %d compare registers, limit %.0f um" $compare_distance $count $compare_reach]
report [expr {[llength $centres] && $share < $spare_share}] spare-share \
  [format "%.1f um2 of spares, %.2f%% of %.1f um2 of cells, limit %.0f%%" $spare_area [expr {100 * $share}] $cell_area [expr {100 * $spare_share}]]

# 8. SLVT share of the cells
set slvt_fraction [expr {double($slvt) / max($logic_cells, 1)}]
report [expr {$logic_cells && $slvt_fraction <= $slvt_share}] slvt \
  [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $logic_cells [expr {100 * $slvt_fraction}] [expr {100 * $slvt_share}]]

if {$failures} {
  puts "check_layout: $failures checks failed"
  exit 1
}
puts "check_layout: every check passed"
