# Static IR estimate settings of revision b0
# Its feed points are those of its own sign-off configuration (the same pads as the release part's).
set ::flow_settings(signoff_config) signoff/frc-b0.toml
