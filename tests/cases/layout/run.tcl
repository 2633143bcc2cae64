# Layout check cases

# A small layout meets every target, and one broken copy of it fails each check.
# The same layout in derivative compact's outline is judged at compact's 65% starting utilization, and fails it
# when written at the statement of work's 52%.

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set work [file normalize [expr {$argc ? [lindex $argv 0] : "$root/build/cases/layout"}]]
file mkdir $work
if {![info exists env(PLATFORM_DIR)]} {
  set env(PLATFORM_DIR) $env(FLOW_HOME)/platforms/asap7
}
# Each case names its own targets, so those of a part's make are not passed on
foreach name {CHECK_OUTLINE_DEF CHECK_UTILIZATION} {
  unset -nocomplain env($name)
}

# Cell sizes from the kit
set sizes [dict create]
foreach lef [glob $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef] {
  set channel [open $lef]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} continue
    if {$macro ne "" && [regexp {^\s+SIZE (\S+) BY (\S+)} $line -> width height]} {
      dict set sizes $macro [expr {$width * $height}]
      set macro ""
    }
  }
  close $channel
}

# Outline: a core with a margin to the die, and the starting utilization that the logic cells fill it to
proc set_outline {width height core_margin utilization} {
  global margin core_width core_height die_width die_height fill
  set margin $core_margin
  set core_width $width
  set core_height $height
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  set fill $utilization
}
# The cases of the statement of work: a 300 x 200 um core with a 2 um margin at 52%
set_outline 300.0 199.8 2.0 0.52
proc dbu {value} {
  expr {round($value * 1000)}
}

# The good layout as lists that each case edits
proc good_layout {} {
  global margin core_width core_height die_width die_height sizes fill
  set components {}
  set pins {}
  set nets {}
  set netlist {}

  # Macros: eight luma along the north edge beside the keep-out, the rest along the south edge
  set top [expr {$margin + $core_height - 84.0}]
  foreach index {0 1 2 3} x {10 30 50 70} {
    lappend components [list u_band.u_band_l$index.u_macro fakeram_256x128 [expr {$margin + $x}] $top FN]
  }
  foreach index {4 5 6 7} x {90 70 50 30} {
    lappend components [list u_band.u_band_l$index.u_macro fakeram_256x128 [expr {$margin + $core_width - $x}] $top N]
  }
  foreach index {0 1 2 3} x [list 10 30 [expr {$core_width - 50}] [expr {$core_width - 30}]] {
    lappend components [list u_band.u_band_c$index.u_macro fakeram_256x128 [expr {$margin + $x}] $margin N]
  }
  foreach index {0 1 2 3} x {100 120 140 160} {
    lappend components [list u_vrow$index.u_macro fakeram7_64x28 [expr {$margin + $x}] $margin N]
  }
  foreach name {u_fifo_r0 u_fifo_r1 u_fifo_v} x {190 205 220} {
    lappend components [list $name.u_macro fakeregfile_64x64 [expr {$margin + $x}] $margin N]
  }
  foreach component $components {
    lappend netlist [lindex $component 1]
  }

  # One scan flop a chain, and two compare registers
  for {set chain 0} {$chain < 18} {incr chain} {
    set flop u_chain$chain.data_reg
    lappend components [list $flop SDFHx1_ASAP7_75t_R [expr {$margin + 110.0 + 4 * $chain}] [expr {$margin + 60.0}] N]
    lappend nets [list scan_in_$chain [list [list PIN "scan_in\[$chain\]"] [list $flop SI]]]
    lappend nets [list scan_out_$chain [list [list $flop QN] [list PIN "scan_out\[$chain\]"]]]
    lappend pins [list "scan_in\[$chain\]" scan_in_$chain $margin [expr {$margin + 20.0 + 2 * $chain}]]
    lappend pins [list "scan_out\[$chain\]" scan_out_$chain $margin [expr {$margin + 80.0 + 2 * $chain}]]
    lappend netlist SDFHx1_ASAP7_75t_R
  }
  set core_clock {}
  set fabric_clock {}
  for {set chain 0} {$chain < 18} {incr chain} {
    if {$chain < 16} {
      lappend core_clock [list u_chain$chain.data_reg CLK]
    } else {
      lappend fabric_clock [list u_chain$chain.data_reg CLK]
    }
  }
  foreach name {best_cost_reg best_index_reg} x {150 152} {
    lappend components [list u_rep.u_cmp.$name DFFHQNx1_ASAP7_75t_R [expr {$margin + $x}] [expr {$margin + 100.0}] N]
    lappend core_clock [list u_rep.u_cmp.$name CLK]
    lappend netlist DFFHQNx1_ASAP7_75t_R
  }

  # Spare clusters on a 6 x 4 grid, one more at the compare registers; one that would stand in the keep-out
  # (in compact's smaller die) stands 3 um south of it
  set kinds {nand2 NAND2x1 nor2 NOR2x1 xor2 XOR2x1 xnor2 XNOR2x1 aoi21 AOI21x1 oai21 OAI21x1 mux2 AO22x1
             inv0 INVx1 buf0 BUFx2 tie TIELOx1}
  set clusters {}
  for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 6} {incr column} {
      set x [expr {$margin + 25.0 + 50.0 * $column}]
      set y [expr {$margin + 25.0 + 50.0 * $row}]
      if {abs($x - $die_width / 2) < 18.5 && $y > $die_height - 36.0} {
        set y [expr {$die_height - 38.0}]
      }
      lappend clusters spare_${column}_$row $x $y
    }
  }
  lappend clusters spare_compare [expr {$margin + 151.0}] [expr {$margin + 104.0}]
  foreach {cluster x y} $clusters {
    foreach {kind cell} $kinds {
      lappend components [list ${cluster}_$kind ${cell}_ASAP7_75t_R $x $y N]
    }
  }

  # Logic cells up to the starting utilization of the core with the macros, one in ten SLVT
  set area 0.0
  foreach cell $netlist {
    set area [expr {$area + [dict get $sizes [expr {[dict exists $sizes $cell] ? $cell : "BUFx2_ASAP7_75t_R"}]]}]
  }
  set macro_area [expr {12 * 16.72 * 84.0 + 4 * 14.63 * 6.0 + 3 * 8.36 * 28.0}]
  set logic_area [expr {$fill * $core_width * $core_height - $macro_area}]
  set index 0
  while {$area < $logic_area} {
    set cell [expr {$index % 10 ? "BUFx24_ASAP7_75t_R" : "BUFx24_ASAP7_75t_SL"}]
    set x [expr {$margin + 40.0 + 0.9 * ($index % 240)}]
    set y [expr {$margin + 90.0 + 0.27 * ($index / 240)}]
    lappend components [list u_logic.cell$index $cell $x $y N]
    lappend netlist $cell
    set area [expr {$area + [dict get $sizes $cell]}]
    incr index
  }

  # Ports on their sides
  lappend pins [list clk_core clk_core 150.0 0.0]
  lappend pins [list clk_fab clk_fab 152.0 0.0]
  lappend pins [list rst_n rst_n 154.0 0.0]
  lappend pins [list m_axi_arvalid m_axi_arvalid 100.0 0.0]
  lappend pins [list vec_valid vec_valid 130.0 0.0]
  lappend pins [list pix_valid pix_valid $die_width 50.0]
  lappend pins [list scan_en scan_en 0.0 10.0]
  lappend nets [list clk_core [concat [list [list PIN clk_core]] $core_clock]]
  lappend nets [list clk_fab [concat [list [list PIN clk_fab]] $fabric_clock]]

  # One routed signal wire on M2 to M7 in the south
  set routing [list "ROUTED M2 ( [dbu 20] [dbu 30] ) ( [dbu 60] * )" "NEW M7 ( [dbu 60] [dbu 30] ) ( * [dbu 50] )"]
  lappend nets [list route [list [list u_logic.cell1 A] [list u_logic.cell2 Y]] $routing]

  return [list $components $pins $nets $netlist]
}

# Write one case: DEF and netlist
# row_cut: the rows' width removed at the core's west and east edges, as compact's floorplan removes them under
# its chroma columns
set row_cut {0 0}
proc write_case {name layout} {
  global work die_width die_height margin core_width core_height row_cut
  lassign $layout components pins nets netlist
  lassign $row_cut west east
  set def [open $work/$name.def w]
  puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN frc ;\nUNITS DISTANCE MICRONS 1000 ;"
  puts $def "DIEAREA ( 0 0 ) ( [dbu $die_width] [dbu $die_height] ) ;"
  set rows [expr {round($core_height / 0.27)}]
  for {set row 0} {$row < $rows} {incr row} {
    puts $def "ROW ROW_$row asap7sc7p5t [dbu [expr {$margin + $west}]] [dbu [expr {$margin + 0.27 * $row}]] [expr {$row % 2 ? "FS" : "N"}] DO [expr {round(($core_width - $west - $east) / 0.054)}] BY 1 STEP 54 0 ;"
  }
  puts $def "COMPONENTS [llength $components] ;"
  foreach component $components {
    lassign $component instance cell x y orient
    puts $def "    - $instance $cell + PLACED ( [dbu $x] [dbu $y] ) $orient ;"
  }
  puts $def "END COMPONENTS\nPINS [llength $pins] ;"
  foreach pin $pins {
    lassign $pin pin_name net x y
    puts $def "    - $pin_name + NET $net + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M4 ( -12 -42 ) ( 12 42 )\n        + PLACED ( [dbu $x] [dbu $y] ) N ;"
  }
  puts $def "END PINS\nNETS [llength $nets] ;"
  foreach net $nets {
    lassign $net net_name terms routing
    set text "    - $net_name"
    foreach term $terms {
      append text " ( [lindex $term 0] [lindex $term 1] )"
    }
    append text " + USE SIGNAL"
    if {[llength $routing]} {
      append text "\n      + [join $routing "\n      "]"
    }
    puts $def "$text ;"
  }
  puts $def "END NETS\nEND DESIGN"
  close $def
  set verilog [open $work/$name.v w]
  puts $verilog "module frc ();"
  set index 0
  foreach cell $netlist {
    puts $verilog "  $cell cell$index ();"
    incr index
  }
  puts $verilog "endmodule"
  close $verilog
}

# Edit helpers
proc replace_component {layout instance script} {
  lassign $layout components pins nets netlist
  set index [lsearch -index 0 $components $instance]
  set component [lindex $components $index]
  lassign $component name cell x y orient
  eval $script
  lset components $index [list $name $cell $x $y $orient]
  list $components $pins $nets $netlist
}

proc drop_components {layout pattern} {
  lassign $layout components pins nets netlist
  set components [lsearch -all -inline -not -glob -index 0 $components $pattern]
  list $components $pins $nets $netlist
}

# Cases: name, expected failing check (none for the good one), edit
set keepout_x [expr {$die_width / 2 - 5.0}]
set keepout_y [expr {$die_height - 10.0}]
set cases [list \
  good {} {} \
  utilization utilization {lset layout 3 [lrange [lindex $layout 3] 0 end-3000]} \
  keepout-cell keep-out {set layout [replace_component $layout u_logic.cell5 {set x $::keepout_x; set y $::keepout_y}]} \
  keepout-wire keep-out {lset layout 2 end 2 [list "ROUTED M3 ( [dbu [expr {$keepout_x - 30}]] [dbu $keepout_y] ) ( [dbu [expr {$keepout_x + 30}]] * )"]} \
  pin-side pin-sides {lset layout 1 [lsearch -exact -index 0 [lindex $layout 1] pix_valid] [list pix_valid pix_valid 0.0 60.0]} \
  macro-orient macros {set layout [replace_component $layout u_vrow0.u_macro {set orient S}]} \
  macro-outside macros {set layout [replace_component $layout u_fifo_v.u_macro {set y -20.0}]} \
  high-layer layers {lset layout 2 end 2 [list "ROUTED M8 ( [dbu 20] [dbu 30] ) ( [dbu 60] * )"]} \
  broken-chain scan-chains {lset layout 2 [lsearch -index 0 [lindex $layout 2] scan_out_3] 1 [list [list u_chain3.data_reg QN]]} \
  chain-count scan-chains {lset layout 1 [lsearch -exact -index 0 [lindex $layout 1] {scan_in[17]}] [list scan_extra scan_extra 0.0 90.0]} \
  spare-gap spare-coverage {set layout [drop_components $layout spare_1_1_*]} \
  spare-far spare-compare {set layout [drop_components $layout spare_compare_*]} \
  spare-share spare-share {set layout [drop_components $layout u_logic.*]} \
  slvt slvt {lset layout 0 [string map {_75t_R _75t_SL} [lindex $layout 0]]} \
]

# Run the check on a written case, which must fail only on the expected check (none for a good one)
# judge NAME EXPECTED ?COMMAND_PREFIX? ?CHECK_OPTIONS?
set passed 0
set failed 0
proc judge {name expected {prefix {}} {options {}}} {
  global root work passed failed
  set status [catch {exec {*}$prefix tclsh $root/scripts/check_layout.tcl {*}$options -netlist $work/$name.v $work/$name.def} output]
  set failing [lmap line [lsearch -all -inline -regexp [split $output "\n"] {^FAIL }] { string trimright [lindex [split $line] 1] : }]
  if {$expected eq ""} {
    set right [expr {!$status && ![llength $failing]}]
  } else {
    set right [expr {$status && $failing eq $expected}]
  }
  if {$right} {
    incr passed
    puts [format "layout case %-14s passes: %s" $name [expr {$expected eq "" ? "every check passes" : "only $expected fails"}]]
  } else {
    incr failed
    puts [format "layout case %-14s FAILS: expected %s, got %s" $name [expr {$expected eq "" ? "no failure" : $expected}] [expr {[llength $failing] ? $failing : "no failure"}]]
    puts $output
  }
  return $output
}

foreach {name expected edit} $cases {
  set layout [good_layout]
  eval $edit
  write_case $name $layout
  judge $name $expected
}

# Derivative compact: its planned core (4,883 sites by 646 rows, 263.682 x 174.420 um) and A0's 2.16 um margin,
# a die of 268.002 x 178.740 um with the keep-out on its north edge. The good case fills it to 65% and passes
# with the target of compact's make (CHECK_UTILIZATION=0.65) or -utilization 0.65; the same outline written at
# 52% fails on the utilization alone, and so does the 65% one held to the default 52%.
# With 48.6 um of rows removed at the west and east edges, the rows' box is smaller than the core: the die less
# the 2.16 um margin (CHECK_CORE_MARGIN, or -core_margin) is the core, and without it the utilization and the
# macros at the edges fail.
set compact_cases {
  compact         0.65 {0 0}       {} {env CHECK_UTILIZATION=0.65} {}
  compact-option  0.65 {0 0}       {} {} {-utilization 0.65}
  compact-at-52   0.52 {0 0}       utilization {env CHECK_UTILIZATION=0.65} {}
  compact-default 0.65 {0 0}       utilization {} {}
  compact-cut     0.65 {48.6 48.6} {} {env CHECK_UTILIZATION=0.65 CHECK_CORE_MARGIN=2.16} {}
  compact-cut-box 0.65 {48.6 48.6} {utilization macros} {env CHECK_UTILIZATION=0.65} {}
}
foreach {name utilization row_cut expected prefix options} $compact_cases {
  set_outline 263.682 174.420 2.16 $utilization
  write_case $name [good_layout]
  set output [judge $name $expected $prefix $options]
  puts "     [lindex [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL) utilization}] 0]"
}

# A run that cannot read its inputs or its target fails
# read_failure NAME WHAT ARGUMENTS PATTERN: the check's output must match the pattern
proc read_failure {name what arguments pattern} {
  global root passed failed
  set status [catch {exec {*}[lrange $arguments 0 end-1] tclsh $root/scripts/check_layout.tcl {*}[lindex $arguments end]} output]
  if {$status && [string match $pattern $output]} {
    incr passed
    puts [format "layout case %-14s passes: the check fails on %s" $name $what]
  } else {
    incr failed
    puts [format "layout case %-14s FAILS: %s" $name $output]
  }
}
read_failure bad-target "a target utilization of 65" [list env CHECK_UTILIZATION=65 [list -netlist $work/compact.v $work/compact.def]] \
  "*FAIL read: the target utilization*"
read_failure bad-margin "a core margin of -1 um" [list env [list -core_margin -1 -netlist $work/compact.v $work/compact.def]] \
  "*FAIL read: the core margin*"
read_failure wide-margin "rows beyond the die less 3 um" [list env [list -core_margin 3 -netlist $work/compact.v $work/compact.def]] \
  "*FAIL read: the rows span*"

read_failure missing-file "a file it cannot read" [list env [list $work/missing.def]] "*FAIL read*"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
