# Cts settings of revision b0
# b0 has A1's function from RTL and no metal-only respin, so the compare stage keeps no extra margin.
set ::flow_settings(compare_margin_ps) 0

# The BUFx24 behind each macro clock gate stands where A0's driver of that macro clock pin stands.
set ::flow_settings(macro_driver_def) $::env(FLOW_A0_DEF)

# Tree limits, buffers and options (runs/b0-1-first-layout.rst, tree trials on b0-1's placement)
# With A0's limits (25 ps skew, 60 ps sink slew) the gated tree of b0-1 had 3,885 buffers on clk_core, 9 to 14
# levels, 10,696 hold buffers in the final netlist and 15.28 mW of clock power; its final skew at SS was 21.9 ps.
# At 40 ps and 80 ps (trial b0-loose) the same placement gave 1,882 buffers, 8 to 13 levels, 7,117 hold buffers,
# 8.65 mW of clock power, a final skew of 23.0 ps at SS, port registers within 5 ps of the mean (limit 30 ps)
# and setup +13.6 ps after the eco stage: timing needs no tighter tree.
# RVT buffers (trial b0-rvt, A0's limits) lengthened the insertion at SS from 342 to 550 ps, to 13 to 17 levels,
# and added 2,275 hold buffers for 1.3 mW less clock power: the tree's timing does not allow them, so LVT stays.
set ::flow_settings(tree_max_skew_ps) 40
set ::flow_settings(tree_max_sink_slew_ps) 80
set ::flow_settings(tree_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::flow_settings(tree_root_buffer) BUFx16f_ASAP7_75t_L
set ::flow_settings(tree_options) {}
