# Cts settings of derivative compact: b0's tree, with each macro gate's BUFx24 at its own macro's clock pin
source [file dirname [info script]]/../b0/cts.tcl
# compact reads no driver place from A0's layout, where every band macro stands elsewhere: flow/frc/cts.tcl then
# puts each driver at its pin.
unset ::flow_settings(macro_driver_def)
