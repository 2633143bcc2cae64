# Brackley-FRC functional mode

# Times in ps and loads in fF, the units of the cell libraries.

# Clocks, at the periods of constraints/frc_period.sdc
source constraints/frc_period.sdc
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]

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

# Hold scan shift off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports vec_ready]
# The pixel outputs take the 10 fF of every output in both modes, above the 5 fF of the adjacent post-processor.
# The limits hold shift mode to at least 10 fF, and both modes load each port alike.

source /opt/signoff/sdc.tcl

# AXI4 read master on clk_fab
set fab_arrival [at_mean_arrival clk_fab]
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$fab_arrival -max 450 $axi_inputs
set_input_delay {*}$fab_arrival -min 0 $axi_inputs
set_output_delay {*}$fab_arrival -max 450 $axi_outputs
set_output_delay {*}$fab_arrival -min 0 $axi_outputs

# Vector stream on clk_fab
set vec_inputs [get_ports {vec_valid vec_data*}]
set_input_delay {*}$fab_arrival -max 500 $vec_inputs
set_input_delay {*}$fab_arrival -min 0 $vec_inputs
set_output_delay {*}$fab_arrival -max 500 [get_ports vec_ready]
set_output_delay {*}$fab_arrival -min 0 [get_ports vec_ready]

# Pixel stream on clk_core
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 300 [get_ports pix_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports pix_ready]
set_output_delay {*}$core_arrival -max 300 [get_ports {pix_valid pix_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {pix_valid pix_data*}]

# Scan ports
# In functional mode scan_in is held and scan_out is not sampled, so each scan port is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
# A held input has no hold requirement.
set_false_path -hold -from [get_ports scan_in*]
# The last flop of each chain drives its scan output, which shift mode times against the scan clock.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
# An output that is not sampled has no hold requirement.
set_false_path -hold -to [get_ports scan_out*]

# Crossings between clk_core and clk_fab

# Gray pointers of the three FIFOs, both ways
set gray_inputs [get_pins *g_sync*.u_sync.stage1*/D]
# A core pointer can step at each edge of clk_core, so its bits are bounded to the core period.
# A longer bound would let bits of two steps reach the synchronizer in one sample.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $gray_inputs
# The first flop of the synchronizer takes the pointer a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $gray_inputs
# A fabric pointer steps at most once a fabric period and clk_core samples it once a core period, so it takes the shorter.
set_max_delay [expr {min($core_period, $fab_period)}] -ignore_clock_latency -from [get_clocks clk_fab] -to $gray_inputs
# The first flop of the synchronizer takes the pointer a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to $gray_inputs

# Single-bit levels and handshakes
set bit_inputs [get_pins *u_sync_*.stage1*/D]
# A bit into clk_core is bounded to one core period, so it reaches the first flop within one sample.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to $bit_inputs
# The first flop takes the change a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to $bit_inputs
# A bit into clk_fab is bounded to one fabric period, so it reaches the first flop within one sample.
set_max_delay $fab_period -ignore_clock_latency -from [get_clocks clk_core] -to $bit_inputs
# The first flop takes the change a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $bit_inputs

# Request FIFO entries, written on clk_core and read on clk_fab only after their gray pointer has crossed
set request_entries [get_cells u_cdc.u_rq.entry*]
# An entry is bounded like that pointer, so its data settle at the reading flops before the pointer that announces them has passed its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $request_entries -to [get_clocks clk_fab]
# An entry holds from its write until the read side has taken it, so it has no hold check.
set_false_path -hold -from $request_entries -to [get_clocks clk_fab]

# Reset
# rst_n is asynchronous at the pin and reaches only the first stage of each reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_core.u_sync.stage1*/D]
# Its first flop may take the change a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst_core.u_sync.stage1*/D]
# rst_n also reaches the first stage of the clk_fab reset synchronizer.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_fab.u_sync.stage1*/D]
# Its first flop may take the change a cycle early or late, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_rst_fab.u_sync.stage1*/D]
