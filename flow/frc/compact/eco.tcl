# Eco settings of derivative compact: those of revision b0
source [file dirname [info script]]/../b0/eco.tcl
