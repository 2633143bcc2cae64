# Cts settings of revision b0
# b0 has A1's function from RTL and no metal-only respin, so the compare stage keeps no extra margin.
set ::flow_settings(compare_margin_ps) 0

# The BUFx24 behind each macro clock gate stands where A0's driver of that macro clock pin stands.
set ::flow_settings(macro_driver_def) $::env(FLOW_A0_DEF)

# Tree limits, buffers and options, each at A0's value until the first b0 tree's clock report sets it
# The plan builds the tree to the slew and skew that timing needs: the limits may ease, RVT buffers may take
# the place of LVT ones where the tree's timing allows, and tree_options may ask for larger leaves
# (-sink_clustering_size, -sink_clustering_max_diameter).
set ::flow_settings(tree_max_skew_ps) 25
set ::flow_settings(tree_max_sink_slew_ps) 60
set ::flow_settings(tree_buffers) {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::flow_settings(tree_root_buffer) BUFx16f_ASAP7_75t_L
set ::flow_settings(tree_options) {}
