# Static IR estimate settings of the speed grade fast
# Its feed points are those of its own sign-off configuration (the same pads as the release part's).
set ::flow_settings(signoff_config) signoff/frc-fast.toml
