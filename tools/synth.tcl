# Synthesis of frc

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner in three thresholds, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar cells without a scan twin, weak cells and the scan cells themselves
# DFFHQx4 has no scan equivalent, and the scan step swaps DFFHQN for SDFH after the floorplan.
# FAx1 is barred too: its sum output took 208 ps at the slow corner on the first placed netlist.
set_dont_use {DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* FAx1_* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL by name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top frc {*}$::env(SYNTH_RTL)

# Apply the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Late derate 5% over the layout's
# The scan flops swapped in after the floorplan take up to 20 ps more setup than the DFFHQN cells mapped here,
# and placement buffers the wide fan-outs, so synthesis keeps a margin for both.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# Keep the clip event, the frame start and the register read data for the metal-only respin
# Both respin switches are 0 at A0: nothing reads the clip net, and the CLIP arm of the read data is a constant 0.
# Synthesis would remove the first and merge the second into the reply FIFO's logic, leaving the respin no net to join.
# The frame start clears the sticky flag, and would otherwise have to be decoded again from spare gates.
set_dont_touch [get_nets {u_vfe.clip u_vfe.start_take u_cfg.read_data[0]}]

# Gate clocks with the kit's ICG; its test enable is tied low until the scan step
# A part's synthesis settings (SYNTH_SETTINGS: revision b0's flow/frc/b0/synth.tcl) may add options to the gating.
set clock_gating_options {}
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
  source $::env(SYNTH_SETTINGS)
}
set_clock_gating -cells ICGx1_ASAP7_75t_R {*}$clock_gating_options

synthesize -stages $out/stages
write_register_record $out/registers.txt
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/frc.v
