# Timing views of frc at one corner

source $::env(FLOW_ROOT)/flow/lib/common.tcl
set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_ODB)

# Read the corner's libraries and no other
# A session with several corners can give the fast view the slow clock-to-output, so each corner has its own.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    read_liberty $file
    puts "views: $corner library [file tail $file]"
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  puts "views: $corner library asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
}

# Read the macros' typical view, which every corner shares
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
  puts "views: $corner library $macro.lib"
}

# Time the extracted wires with the tree as built
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_fab} {
  puts [format "views: %s %s worst setup slack %.1f ps, hold %.1f ps, constraints %s" $corner $clock \
    [worst_clock_slack $clock max] [worst_clock_slack $clock min] [file tail $::env(VIEWS_SDC)]]
}

# Write the constraints as timed, or the block as one Liberty cell
if {[info exists ::env(VIEWS_LIBERTY)]} {
  write_timing_model -library_name frc_$corner -cell_name frc $::env(VIEWS_LIBERTY)
  puts "views: $corner Liberty [file tail $::env(VIEWS_LIBERTY)]"
} else {
  write_sdc $::env(VIEWS_SDC_OUT)
  puts "views: $corner constraints [file tail $::env(VIEWS_SDC_OUT)]"
}
