# Scan flip-flop swap

namespace eval scan {

# Names of this script, kept apart from the stage's own
foreach name {block db scan_en flops swap_count inst master_name drive vt scan_master_name scan_master name
              scan_inst pin net x y master count ties gate_count enable old_net driver} {
  variable $name
}

# Every DFFHQN becomes the SDFH of the same drive and threshold under the same
# name. Both cells drive only QN, so the functional path keeps its polarity, and
# the scan path through SI inverts at each flop.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL" || [$block findBTerm scan_en] eq "NULL"} {
  error "flow: no scan_en port"
}

# Find the flops and check that each has a scan twin
set flops {}
set swap_count [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    error "flow: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# Replace each flop, keeping its name, place and connections
foreach {inst scan_master_name} $flops {
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "flow: the kit has no $scan_master_name"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master scan_swap_new]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  lassign [$inst getLocation] x y
  $scan_inst setOrient [$inst getOrient]
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swap_count $scan_master_name
}
dict for {master count} $swap_count {
  puts [format "flow: %6d flops now %s" $count $master]
}
puts "flow: [expr {[llength $flops] / 2}] flops swapped"

# Move the clock gates' test enable from the tie to scan_en
set ties {}
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if {$old_net ne "NULL"} {
    $enable disconnect
    lappend ties $old_net
  }
  $enable connect $scan_en
  incr gate_count
}
puts "flow: $gate_count clock gates take their test enable from scan_en"

# Remove tie cells left without a load
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match TIE* [[$driver getMaster] getName]]} continue
  puts "flow: tie [$driver getName] has no load left and is removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

}
