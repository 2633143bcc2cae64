# Route settings of revision b0
# b0 has A1's function from RTL and no metal-only respin, so the compare stage keeps no extra margin.
set ::flow_settings(compare_margin_ps) 0
