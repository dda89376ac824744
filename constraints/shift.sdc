# nqs scan shift mode (ps, fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# core_clk still runs the transmit divider and the tx_clk90 register, which stay off the scan chains. It is defined so
# that both are clocked. Their outputs reach only the deselected inputs of u_tx_mux and u_tx90_mux.
create_clock -name core_clk -period 1111 [get_ports core_clk]

# The tx_clk90 register samples the divider on the falling edge, which the 48 to 52% duty cycle moves by up to 22.2 ps.
set_clock_latency -source -fall -early -22.2 [get_clocks core_clk]
set_clock_latency -source -fall -late 22.2 [get_clocks core_clk]

# Mode
# Every clock mux selects scan_clk, the reset synchronizers are held inactive and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {tx*_data* tx*_frame* tx*_clk rx*_data* rx*_frame*}]

# Port budgets
source /opt/signoff/sdc.tcl
set scan_period 10000
set scan_io [at_mean_arrival scan_clk]

# Scan ports get 40% of the period outside the block, as the west ports do.
set_input_delay {*}$scan_io -max [expr {0.40 * $scan_period}] [get_ports scan_in*]
set_input_delay {*}$scan_io -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_io -max [expr {0.40 * $scan_period}] [get_ports scan_out*]
set_output_delay {*}$scan_io -min 0 [get_ports scan_out*]

# Functional data ports
# The scanned registers run on scan_clk here, so the functional ports keep paths to and from it. They get the same
# share for setup.
set data_inputs [get_ports {te*_cmd_valid te*_cmd_data* te*_cmd_first te*_cmd_last te*_cpl_ready
                            ring_in_valid ring_in_data* rx*_data* rx*_frame*}]
set data_outputs [get_ports {te*_cmd_ready te*_cpl_valid te*_cpl_data* ring_out_valid ring_out_data*
                             tx*_data* tx*_frame* tx*_clk}]
set_input_delay {*}$scan_io -max [expr {0.40 * $scan_period}] $data_inputs
set_output_delay {*}$scan_io -max [expr {0.40 * $scan_period}] $data_outputs

# With scan_en = 1 every scanned register loads SI, and through the shift the tester holds the functional inputs
# steady and masks the functional outputs. The hold side of these ports therefore states only what the tester needs:
# no input changes within 10% of the period (1 ns) after a rising edge of scan_clk, and an output keeps its value only
# until 1 ns before the next rising edge. With no such budget the receive captures, clocked about 100 ps after the mean
# scan_clk arrival, and the ring outputs took hold buffers for values that no shift reads.
set_input_delay {*}$scan_io -min [expr {0.10 * $scan_period}] $data_inputs
set_output_delay {*}$scan_io -min [expr {0.10 * $scan_period}] $data_outputs

# Resets
# The reset inputs are asynchronous. They are bounded as in functional mode and have no hold check.
set_max_delay -ignore_clock_latency 1111 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2222 -from [get_ports {rx0_rst_n rx1_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]
