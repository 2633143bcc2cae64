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

# Run the stage's own script
puts "flow: stage $stage of $block"
source $block_dir/$stage.tcl

if {$stage ni {report ir}} {
  save_stage $out_dir $block
}
puts "flow: stage $stage done"
