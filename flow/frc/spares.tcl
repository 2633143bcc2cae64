# Spare cell clusters

namespace eval spares {

# Names of this script, kept apart from the stage's own
foreach name {block db spare_gates spare_flops spare_high clip_ends flop_master tie_master reach compare_reach sample_step cluster_width
              scan_en clock_nets clock_cache flop_places rows samples row_height x0 y0 x1 y1 tile columns levels
              tile_width tile_height centres domains count sum_x sum_y compare_x compare_y cx cy domain
              compare_distance extra worst x y spare_area cell_area clusters inst row master area
              fx fy fabric_x fabric_y nearest} {
  variable $name
}

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster contents
# The kit has no two-input multiplexer, so an AO22 with one of the cluster's
# inverters on its select serves as one.
set spare_gates {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  mux2  AO22x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_R
  buf1  BUFx2_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  nand3 NAND3x1_ASAP7_75t_R
  nor3  NOR3x1_ASAP7_75t_R
}
set spare_flops {flop0 flop1}

# A tie-high cell in each cluster, so that a respin can turn a tied input to 1
set spare_high TIEHIx1_ASAP7_75t_R
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Targets in um: every row point within 40 of a cluster centre, the compare stage within 20
# Clusters aim at 36 and 4, since legalization moves their cells by up to a few um.
set reach 36.0
set compare_reach 4.0
set sample_step 2.0
set cluster_width 3.0

set scan_en [$block findNet scan_en]
set clock_nets [dict create]
foreach clock {clk_core clk_fab} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

# Clock port behind a clock pin, through clock gates and buffers
set clock_cache [dict create]
proc clock_port {net} {
  variable clock_cache
  set start $net
  if {[dict exists $clock_cache $start]} {
    return [dict get $clock_cache $start]
  }
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set next NULL
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$term getInst] findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
      break
    }
    set net $next
  }
  dict set clock_cache $start $port
  return $port
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# Flops by place and clock domain
set flop_places {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flop_places [microns $x] [microns $y] [clock_port [[$inst findITerm CLK] getNet]]
}

# Row rectangles in um
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Nearest point of the row area to a point
proc nearest_row_point {x y} {
  variable rows
  variable cluster_width
  set best_distance Inf
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), max($x0, $x1 - $cluster_width))}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py $y0]
    }
  }
  return $best
}

# Sample points of the row area, one row in eight
set samples {}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach row $rows {
  lassign $row x0 y0 x1 y1
  if {round($y0 / $row_height) % 8} continue
  for {set x $x0} {$x < $x1} {set x [expr {$x + $sample_step}]} {
    lappend samples $x $y0
  }
  lappend samples $x1 $y0
}

# Worst distance from a sample to its nearest cluster: distance x y
proc worst_sample {centres} {
  variable samples
  set worst [list 0.0 0 0]
  foreach {x y} $samples {
    set nearest Inf
    foreach {cx cy} $centres {
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x $y]
    }
  }
  return $worst
}

# Tie cell with its own net
proc tie_low {prefix} {
  variable block
  variable tie_master
  set tie [odb::dbInst_create $block $tie_master ${prefix}tie]
  set low [odb::dbNet_create $block ${prefix}low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  list $tie $low
}

# Make one cluster around a row point, and give its flops the domain of the flops nearby
proc make_cluster {name x y {domain ""}} {
  foreach shared {block db spare_gates spare_flops spare_high flop_master tie_master scan_en clock_nets flop_places cluster_width} {
    variable $shared
  }
  lassign [nearest_row_point $x $y] x y row_y
  set votes [dict create clk_core 0 clk_fab 0]
  foreach {fx fy flop_domain} $flop_places {
    if {$flop_domain ne "" && hypot($fx - $x, $fy - $y) < 20.0} {
      dict incr votes $flop_domain
    }
  }
  if {$domain eq ""} {
    set domain [expr {[dict get $votes clk_fab] > [dict get $votes clk_core] ? "clk_fab" : "clk_core"}]
  }

  # Tie each spare cell by its own tie cell, so no tie net has over four pins
  set placed {}
  foreach {kind master_name} $spare_gates {
    lassign [tie_low ${name}_$kind] tie low
    set gate [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$kind]
    foreach term [$gate getITerms] {
      if {[$term isInputSignal]} {
        $term connect $low
      }
    }
    $gate setDoNotTouch 1
    $low setDoNotTouch 1
    lappend placed $gate $tie
  }
  set high [odb::dbInst_create $block [$db findMaster $spare_high] ${name}_tiehi]
  $high setDoNotTouch 1
  lappend placed $high
  lassign [tie_low ${name}_flop] tie low
  lappend placed $tie
  foreach kind $spare_flops {
    set flop [odb::dbInst_create $block $flop_master ${name}_$kind]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm CLK] connect [dict get $clock_nets $domain]
    lappend placed $flop
  }
  $low setDoNotTouch 1

  # Lay the cells out in a block a few um wide, from the row point upward
  set cursor 0.0
  set level 0
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  foreach inst $placed {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$cursor + $width > $cluster_width} {
      set cursor 0.0
      incr level
    }
    $inst setLocation [ord::microns_to_dbu [expr {$x + $cursor}]] [ord::microns_to_dbu [expr {$row_y + $level * $row_height}]]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
  return [list $x $y $domain]
}

# Grid of clusters over the row area, tiles small enough for the reach
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach row $rows {
  lassign $row a b c d
  set x0 [expr {min($x0, $a)}]
  set y0 [expr {min($y0, $b)}]
  set x1 [expr {max($x1, $c)}]
  set y1 [expr {max($y1, $d)}]
}
set tile [expr {$reach * sqrt(2.0)}]
set columns [expr {int(ceil(($x1 - $x0) / $tile))}]
set levels [expr {int(ceil(($y1 - $y0) / $tile))}]
set tile_width [expr {($x1 - $x0) / $columns}]
set tile_height [expr {($y1 - $y0) / $levels}]
puts [format "flow: spare grid %d x %d, tiles %.1f x %.1f um" $columns $levels $tile_width $tile_height]

set centres {}
set domains [dict create clk_core 0 clk_fab 0]
for {set level 0} {$level < $levels} {incr level} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * $tile_width}]
    set y [expr {$y0 + ($level + 0.5) * $tile_height}]
    lassign [make_cluster spare_${column}_${level} $x $y] cx cy domain
    lappend centres $cx $cy
    dict incr domains $domain
  }
}

# Cluster at the compare stage of frc_cmp, at the centre of its registers
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {![string match u_rep.u_cmp.best_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + [microns $x]}]
  set sum_y [expr {$sum_y + [microns $y]}]
  incr count
}
if {!$count} {
  error "flow: no register of u_rep.u_cmp found"
}
set compare_x [expr {$sum_x / $count}]
set compare_y [expr {$sum_y / $count}]
lassign [make_cluster spare_compare $compare_x $compare_y] cx cy domain
lappend centres $cx $cy
dict incr domains $domain
set compare_distance [expr {hypot($cx - $compare_x, $cy - $compare_y)}]
puts [format "flow: spare cluster at the compare stage (%d registers) %.1f um from their centre" $count $compare_distance]
if {$compare_distance > $compare_reach} {
  error "flow: the compare stage has no cluster within $compare_reach um"
}

# Clusters between the clip event and the register read data, on clk_core
# A respin builds the sticky clip flag from them: a flop, its set and clear, the CLIP decode and the read join.
set clip_ends {}
foreach name {u_vfe.clip {u_cfg.read_data[0]}} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flow: net $name not found"
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "flow: net $name has no driver"
  }
  lassign [$driver getLocation] x y
  lappend clip_ends [microns $x] [microns $y]
}
lassign $clip_ends x0 y0 x1 y1
foreach share {0.25 0.5 0.75} index {0 1 2} {
  set x [expr {$x0 + $share * ($x1 - $x0)}]
  set y [expr {$y0 + $share * ($y1 - $y0)}]
  lassign [make_cluster spare_clip$index $x $y clk_core] cx cy domain
  lappend centres $cx $cy
  dict incr domains $domain
}
puts [format "flow: clip clusters between %.1f %.1f and %.1f %.1f um" $x0 $y0 $x1 $y1]

# Cluster in the fabric region on clk_fab, at its flop nearest the centre of all of them
set count 0
set sum_x 0.0
set sum_y 0.0
foreach {fx fy domain} $flop_places {
  if {$domain eq "clk_fab"} {
    set sum_x [expr {$sum_x + $fx}]
    set sum_y [expr {$sum_y + $fy}]
    incr count
  }
}
if {!$count} {
  error "flow: no clk_fab flop found"
}
set fabric_x [expr {$sum_x / $count}]
set fabric_y [expr {$sum_y / $count}]
set nearest Inf
foreach {fx fy domain} $flop_places {
  if {$domain eq "clk_fab" && hypot($fx - $fabric_x, $fy - $fabric_y) < $nearest} {
    set nearest [expr {hypot($fx - $fabric_x, $fy - $fabric_y)}]
    set x $fx
    set y $fy
  }
}
lassign [make_cluster spare_fabric $x $y clk_fab] cx cy domain
lappend centres $cx $cy
dict incr domains $domain

# Fill any gap that the macros and the keep-out leave
set extra 0
while {1} {
  lassign [worst_sample $centres] worst x y
  if {$worst <= $reach} break
  if {$extra >= 20} {
    error [format "flow: no spare cluster within %.1f um of %.1f %.1f" $worst $x $y]
  }
  lassign [make_cluster spare_extra_$extra $x $y] cx cy domain
  lappend centres $cx $cy
  dict incr domains $domain
  incr extra
}
puts [format "flow: worst distance to a spare cluster %.1f um" $worst]

# Area share
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set clusters [expr {[llength $centres] / 2}]
puts [format "flow: %d spare clusters (%d on clk_core, %d on clk_fab), %.1f um2, %.2f%% of %.1f um2 of cells" \
  $clusters [dict get $domains clk_core] [dict get $domains clk_fab] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$spare_area >= 0.03 * $cell_area} {
  error "flow: spare cells take 3% of the cell area or more"
}

}
