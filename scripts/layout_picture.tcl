# Layout picture of a placed or routed frc

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Remove the supply wires from the picture's copy
# The M8 and M9 straps cover the whole core, and the display controls that hide layers exist only in the GUI.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
puts "picture: supply wires removed"

# Draw about 1200 pixels wide
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}] $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
