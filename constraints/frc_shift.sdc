# Brackley-FRC scan shift mode

# Times in ps and loads in fF, the units of the cell libraries.

# Clocks: both ports carry the 100 MHz scan clock
# The functional periods of constraints/frc_period.sdc set the crossing bounds below.
source constraints/frc_period.sdc
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fab -period $shift_period [get_ports clk_fab]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]

# Hold scan shift on in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports vec_ready]
# The pixel outputs take the 10 fF of every output in both modes, above the 5 fF of the adjacent post-processor.
# The limits hold shift mode to at least 10 fF, and both modes load each port alike.

source /opt/signoff/sdc.tcl

# Scan chains: 0 to 15 on clk_core, 16 and 17 on clk_fab, timed 2 ns from the clock
set core_arrival [at_mean_arrival clk_core]
set fab_arrival [at_mean_arrival clk_fab]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set fab_scan_in [get_ports {scan_in[16] scan_in[17]}]
set fab_scan_out [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$core_arrival -max 2000 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 2000 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$fab_arrival -max 2000 $fab_scan_in
set_input_delay {*}$fab_arrival -min 0 $fab_scan_in
set_output_delay {*}$fab_arrival -max 2000 $fab_scan_out
set_output_delay {*}$fab_arrival -min 0 $fab_scan_out

# Functional ports keep their functional budgets against the scan clock
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$fab_arrival -max 450 $axi_inputs
set_input_delay {*}$fab_arrival -min 0 $axi_inputs
set_output_delay {*}$fab_arrival -max 450 $axi_outputs
set_output_delay {*}$fab_arrival -min 0 $axi_outputs

set vec_inputs [get_ports {vec_valid vec_data*}]
set_input_delay {*}$fab_arrival -max 500 $vec_inputs
set_input_delay {*}$fab_arrival -min 0 $vec_inputs
set_output_delay {*}$fab_arrival -max 500 [get_ports vec_ready]
set_output_delay {*}$fab_arrival -min 0 [get_ports vec_ready]

set_input_delay {*}$core_arrival -max 300 [get_ports pix_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports pix_ready]
set_output_delay {*}$core_arrival -max 300 [get_ports {pix_valid pix_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {pix_valid pix_data*}]

# Crossings between clk_core and clk_fab
# The chains stay within one clock, but functional crossings still switch while shifting.

# Gray pointers of the three FIFOs, both ways
set gray_inputs [get_pins *g_sync*.u_sync.stage1*/D]
# The pointers keep their functional bound of one core period, so that both modes hold these wires to the same limit.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $gray_inputs
# The first flop of the synchronizer takes the pointer a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $gray_inputs
# The pointers into clk_core keep their functional bound, the shorter of the two periods.
set_max_delay [expr {min($core_period, $fab_period)}] -ignore_clock_latency -from [get_clocks clk_fab] -to $gray_inputs
# The first flop of the synchronizer takes the pointer a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to $gray_inputs

# Single-bit levels and handshakes
set bit_inputs [get_pins *u_sync_*.stage1*/D]
# A bit into clk_core is bounded to one period of the scan clock, so it reaches the first flop within one sample.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_fab] -to $bit_inputs
# The first flop takes the change a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to $bit_inputs
# A bit into clk_fab is bounded to one period of the scan clock, so it reaches the first flop within one sample.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -to $bit_inputs
# The first flop takes the change a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $bit_inputs

# Request FIFO entries, written on clk_core and read on clk_fab only after their gray pointer has crossed
set request_entries [get_cells u_cdc.u_rq.entry*]
# The entries keep their functional bound of one core period, the bound of the pointer that announces them.
set_max_delay $core_period -ignore_clock_latency -from $request_entries -to [get_clocks clk_fab]
# An entry holds from its write until the read side has taken it, so it has no hold check.
set_false_path -hold -from $request_entries -to [get_clocks clk_fab]

# Reset
# rst_n is asynchronous at the pin and reaches only the first stage of each reset synchronizer.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_rst_core.u_sync.stage1*/D u_rst_fab.u_sync.stage1*/D}]
# Its first flop may take the change a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_rst_core.u_sync.stage1*/D u_rst_fab.u_sync.stage1*/D}]
