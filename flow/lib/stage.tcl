# Stage runner

source [file dirname [info script]]/common.tcl

set stage $::env(FLOW_STAGE)
set block $::env(FLOW_BLOCK)
set block_dir $::env(FLOW_ROOT)/flow/$block
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir

# Load the libraries, then the netlist or the previous stage
source $block_dir/setup.tcl
if {$::env(FLOW_INPUT) eq "netlist"} {
  read_verilog $::env(FLOW_NETLIST)
  link_design $block
} else {
  read_db $::env(FLOW_INPUT)
}
source $block_dir/constraints.tcl

# The settings of a variant's stage, then the stage's own script
puts "flow: stage $stage of $block"
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  set settings $block_dir/$::env(FLOW_VARIANT)/$stage.tcl
  if {[file exists $settings]} {
    puts "flow: settings of variant $::env(FLOW_VARIANT) from $settings"
    source $settings
  }
}
source $block_dir/$stage.tcl

if {$stage ni {report ir path_classes groute}} {
  save_stage $out_dir $block
}
puts "flow: stage $stage done"
