# Tie rule change of frc

source $block_dir/eco_spares.tcl
global_route -start_incremental

# Find the tie cell of the compare's carry-in
set low [eco::find_inst u_rep.u_cmp.u_keep_last TIELO*]
set carry [[$low findITerm L] getNet]
if {$carry eq "NULL" || ![llength [eco::loads $carry]]} {
  error "eco: tie cell [$low getName] drives no load"
}
puts "eco: tie cell [$low getName] drives [llength [eco::loads $carry]] pins on [$carry getName]"

# Drive the carry-in from the nearest spare tie-high
set held [$low isDoNotTouch]
$low setDoNotTouch 0
eco::detach [$low findITerm L]
$low setDoNotTouch $held
eco::gate keep_last tiehi {} $carry

eco::route $out_dir tie
eco::write_joins $out_dir/spares_tie.tsv
