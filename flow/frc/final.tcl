# Final layout of frc

# Check the nets that the respin joins
if {[setting respin_nets 1]} {
  keep_respin_nets
}

# Fill the rows, with decoupling cells where they fit
# Each threshold's implant needs fillers of its own.
set fillers {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Check every shape as sign-off does
# The kit gives no density rules, so no metal fill is laid.
drt::check_drc -output_file $out_dir/drc_final.rpt
set file [open $out_dir/drc_final.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "flow: final $markers router markers, listed in drc_final.rpt"

# Stream the final DEF into GDS with the cells' layouts
# The technology file finds its LEF relative to the DEF, so a copy beside the DEF names them in full.
# The macros are abstracts with no layout in the kit, and stay empty cells.
set platform $::env(PLATFORM_DIR)
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
  lappend lef_files $platform/lef/$macro.lef
}
set technology [read [set file [open $platform/KLayout/asap7.lyt]]]
close $file
regsub {<lef-files>[^<]*</lef-files>} $technology [join [lmap lef $lef_files { string cat <lef-files> $lef </lef-files> }] ""] technology
set file [open $out_dir/asap7.lyt w]
puts -nonewline $file $technology
close $file

write_def $out_dir/frc.def
set cell_gds [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=frc -rd in_def=$out_dir/frc.def -rd in_files=[join $cell_gds " "] \
  -rd seal_file= -rd out_file=$out_dir/frc.gds -rd tech_file=$out_dir/asap7.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out_dir/gds.log 2>@1
puts "flow: final GDS [file size $out_dir/frc.gds] bytes, log in gds.log"
