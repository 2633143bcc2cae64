# Brackley-FRC clock periods, in ps: the one place they are set
# Release 1.0 (revisions A0 and A1) runs clk_core at 841.75 ps, the speed grade fast at 765 ps; clk_fab runs
# at 1000 ps in both. Each mode's constraints read this file, and every bound that a clock period sets follows
# from core_period and fab_period: the core clock itself, the gray pointers both ways, the request FIFO
# entries, the single bits and rst_n into each domain, and the scan ports in functional mode.
# The fast part's constraints (frc_fast_func.sdc, frc_fast_shift.sdc) set frc_grade to fast before they read
# the release ones. The setting is used once and dropped, so a later read without it is the release part's.
if {![info exists frc_grade]} { set frc_grade release }
set core_period [dict get {release 841.75 fast 765} $frc_grade]
set fab_period 1000
unset frc_grade
