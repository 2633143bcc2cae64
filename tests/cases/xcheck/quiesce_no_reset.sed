# Quiesce bit of the CONTROL register left out of the reset
/^      control_quiesce <= 1'b0;$/d
