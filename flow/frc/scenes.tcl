# Timing scenes of frc

# Fast corner in three thresholds, beside the slow one of the setup
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The macros have a typical view only, which both corners share.
set macro_libs {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64}
set slow_libs [concat [lmap lib [get_libs *_SS_*] { get_name $lib }] $macro_libs]
set fast_libs [concat [lmap lib [get_libs *_FF_*] { get_name $lib }] $macro_libs]

# Read both modes' constraints
# The first named mode replaces the one that the stage runner read. FLOW_SDC_SHIFT names the shift mode's
# file of a part other than the release one.
proc read_frc_modes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  if {[info exists ::env(FLOW_SDC_SHIFT)]} {
    read_sdc -mode shift $::env(FLOW_SDC_SHIFT)
  } else {
    read_sdc -mode shift $::env(FLOW_ROOT)/constraints/frc_shift.sdc
  }

  # Shift mode holds scan_en at 1, which leaves the registers behind clock gates untimed in this timer,
  # and functional mode holds it at 0, which leaves the scan inputs untimed. Scan_en stays free here,
  # so that hold repair sees the shift paths; sign-off times each mode with its own case analysis.
  set_mode shift
  unset_case_analysis [get_ports scan_en]
  set_mode func
}
read_frc_modes

define_scene slow -mode func -liberty $slow_libs
define_scene fast -mode func -liberty $fast_libs
define_scene slow_shift -mode shift -liberty $slow_libs
define_scene fast_shift -mode shift -liberty $fast_libs
set_scene slow

# Propagate the clocks of both modes once a tree stands
proc propagate_frc_clocks {} {
  foreach scene {slow_shift slow} {
    set_scene $scene
    set_propagated_clock [all_clocks]
  }
}
