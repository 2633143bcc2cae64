# Static IR estimate settings of derivative compact
# Its feed points are those of its own sign-off configuration, laid out for its die (flow/frc/compact/floorplan.tcl).
set ::flow_settings(signoff_config) signoff/frc-compact.toml
set ::flow_settings(pad_start_VDD) {9.0 14.37}
set ::flow_settings(pad_start_VSS) {34.0 39.37}
