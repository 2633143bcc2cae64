# Synthesis settings of revision b0 (sourced by tools/synth.tcl through SYNTH_SETTINGS)
# A0's 1,869 clock gates serve 206 enables: a gate drove at most 6 registers, so a wide register's enable had up to
# 30 gates, and every gate's clock pin toggled at every edge (5.26 mW in the gates, 26% of the tree's sinks;
# runs/power/a0-signoff-5.txt). Up to 64 registers behind one gate leave one gate to most enables, with the tree that
# layout builds behind it toggling only while the gate is open. A scratch synthesis of A1's RTL so gave 313 gates for
# 10,806 bits, 78,721 cells against 81,443, and 19 ps to spare by the estimate against 8.
set clock_gating_options {-max_bits 64}
