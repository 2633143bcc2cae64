# Clip flag change of frc

source $block_dir/eco_spares.tcl
global_route -start_incremental

# Find the nets that the flag joins
set clip [eco::find_net u_vfe.clip]
set read_data [eco::find_net {u_cfg.read_data[0]}]

# Find the frame start of the front end
# Where synthesis left start_take without its name, the clock gate of u_vfe.limit_x stands in:
# those registers load at a frame start alone, so the gate's enable is start_take. The proof checks it.
if {[catch {eco::find_net u_vfe.start_take} start]} {
  set limit [eco::find_inst {u_vfe.limit_x[0]} SDFH*]
  set gate [eco::driver [[$limit findITerm CLK] getNet]]
  while {$gate ne "NULL" && [$gate findITerm A] ne "NULL"} {
    set gate [eco::driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "eco: net u_vfe.start_take not found, and u_vfe.limit_x has no clock gate"
  }
  set start [[$gate findITerm ENA] getNet]
  puts "eco: u_vfe.start_take has no name, taken as [$start getName], the enable of [$gate getName] in front of u_vfe.limit_x"
}

foreach net [list $clip $start $read_data] {
  if {[eco::driver $net] eq "NULL"} {
    error "eco: net [$net getName] has no driver"
  }
}

# Find the core reset, high in reset, at the QN of the synchronizer's last stage
set reset_stage [eco::find_inst u_rst_core.u_sync.stage2 SDFH*]
set reset_high [[$reset_stage findITerm QN] getNet]

# Find the address bits of the held word, complemented at their registers' QN
set address_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [eco::find_inst "u_cfg.held_body\[[expr {32 + $bit}]\]" SDFH*]
  lappend address_n [[$register findITerm QN] getNet]
}
puts "eco: clip [[eco::driver $clip] getName], start [[eco::driver $start] getName], read data [[eco::driver $read_data] getName]"

# Decode REG_CLIP (8'h03): bits 1 and 0 set, bits 7 to 2 clear
lassign $address_n a0 a1 a2 a3 a4 a5 a6 a7
set upper_24 [eco::new_net eco_clip_upper_24_n]
set upper_57 [eco::new_net eco_clip_upper_57_n]
set upper [eco::new_net eco_clip_upper_n]
set decode [eco::new_net eco_clip_decode]
eco::gate upper_24 nand3 [list $a2 $a3 $a4] $upper_24
eco::gate upper_57 nand3 [list $a5 $a6 $a7] $upper_57
eco::gate upper or2 [list $upper_24 $upper_57] $upper
eco::gate decode nor3 [list $a0 $a1 $upper] $decode

# Hold the flag in a spare flop on clk_core
# SDFHx1 has QN only, so the flop takes the complement of the next flag, and its QN is the flag.
set next_n [eco::new_net eco_clip_next_n]
set flop [eco::flop clip_flag clk_core $next_n [list [eco::driver $clip] [eco::driver $start] [eco::driver $read_data]]]
set flag [[$flop findITerm QN] getNet]
if {$flag eq "NULL"} {
  set flag [eco::new_net eco_clip_flag]
  eco::attach [$flop findITerm QN] $flag
}

# Clear the flag in reset and at a frame start, and set it on a clip
set keep [eco::new_net eco_clip_keep]
eco::gate keep nor2 [list $reset_high $start] $keep
eco::gate next_n oai21 [list $flag $clip $keep] $next_n

# Join the flag into bit 0 of the read data, in front of every load
set joined [eco::new_net eco_clip_read_data_0]
foreach term [eco::loads $read_data] {
  eco::attach $term $joined
}
set read_n [eco::new_net eco_clip_read_data_0_n]
eco::gate read_join aoi21 [list $decode $flag $read_data] $read_n
eco::gate read_bit inv [list $read_n] $joined

eco::route $out_dir clip
eco::write_joins $out_dir/spares_clip.tsv
