# nqs functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]

# The core_clk duty cycle lies between 48 and 52%, so a falling edge can come 22.2 ps early or late. tx_clk90 and the
# forwarded clocks take every edge from a core_clk fall, and the transmit data from a rise, so this latency on the fall
# alone reaches exactly the paths between the two.
set_clock_latency -source -fall -early -22.2 [get_clocks core_clk]
set_clock_latency -source -fall -late 22.2 [get_clocks core_clk]

# Transmit clocks
# tx_clk sits on the buffer after the divider register, because a clock on the register's own output stops the tree builder.
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_clocks/u_tx_div/u_buf/Y]

# tx_clk90 comes from a falling-edge register that samples tx_clk, so it rises at core_clk edge 2 (555.5 ps).
create_generated_clock -name tx_clk90 -source [get_ports core_clk] -edges {2 4 6} [get_pins u_clocks/u_tx90_buf/Y]

create_generated_clock -name tx0_fwd_clk -source [get_pins u_clocks/u_tx90_buf/Y] -master_clock tx_clk90 \
  -divide_by 1 [get_ports tx0_clk]
create_generated_clock -name tx1_fwd_clk -source [get_pins u_clocks/u_tx90_buf/Y] -master_clock tx_clk90 \
  -divide_by 1 [get_ports tx1_clk]

# Before the tree is built the forwarded clocks are ideal and leave out their own output stage, which every data pin
# carries. Until then they get the delay of that stage (register, XOR and port buffer, about 120 ps at SS) as ideal
# latency, so that no step repairs the data stages alone. A propagated clock ignores it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 120 [get_clocks {tx0_fwd_clk tx1_fwd_clk}]
}

# Receive and ring clocks
create_clock -name rx0_clk -period 2222 [get_ports rx0_clk]
create_clock -name rx1_clk -period 2222 [get_ports rx1_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Mode
# Every clock mux selects its functional clock and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 33.4 [get_clocks core_clk]
set_clock_uncertainty -setup 66.7 [get_clocks {tx_clk tx_clk90 tx0_fwd_clk tx1_fwd_clk rx0_clk rx1_clk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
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

# West ports
set core_period 1111
set core_io [at_mean_arrival core_clk]
set te_inputs [get_ports {te*_cmd_valid te*_cmd_data* te*_cmd_first te*_cmd_last te*_cpl_ready}]
set te_outputs [get_ports {te*_cmd_ready te*_cpl_valid te*_cpl_data*}]
set_input_delay {*}$core_io -max [expr {0.40 * $core_period}] $te_inputs
set_input_delay {*}$core_io -min 0 $te_inputs
set_output_delay {*}$core_io -max [expr {0.40 * $core_period}] $te_outputs
set_output_delay {*}$core_io -min 0 $te_outputs

# Ring ports
set ring_period 10000
set ring_io [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_io -max [expr {0.55 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_io -min 0 $ring_inputs
set_output_delay {*}$ring_io -max [expr {0.55 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_io -min 0 $ring_outputs

# Transmit lanes
# Each bit must be valid 420 ps before and after the forwarded edge in its centre. The default edge pairs are the right
# ones here, because tx_clk90 is already shifted by half a bit: setup meets the next forwarded edge 555.5 ps after
# launch, and hold the one 555.5 ps before it.
foreach lane {0 1} {
  set lane_outputs [get_ports "tx${lane}_data* tx${lane}_frame*"]
  set_output_delay -clock tx${lane}_fwd_clk -max 420 $lane_outputs
  set_output_delay -clock tx${lane}_fwd_clk -min -420 $lane_outputs
  set_output_delay -clock tx${lane}_fwd_clk -clock_fall -max 420 -add_delay $lane_outputs
  set_output_delay -clock tx${lane}_fwd_clk -clock_fall -min -420 -add_delay $lane_outputs
}

# Receive lanes
# The I/O die launches each bit on the edge before the one that captures it.
foreach lane {0 1} {
  set lane_inputs [get_ports "rx${lane}_data* rx${lane}_frame*"]
  set_input_delay -clock rx${lane}_clk -max 842 $lane_inputs
  set_input_delay -clock rx${lane}_clk -min 269 $lane_inputs
  set_input_delay -clock rx${lane}_clk -clock_fall -max 842 -add_delay $lane_inputs
  set_input_delay -clock rx${lane}_clk -clock_fall -min 269 -add_delay $lane_inputs
}

# Crossings
# Core and transmit clocks are asynchronous to each receive lane and to the ring. Each crossing is bounded by one
# core_clk period, the faster clock on every pair, and has no hold check.
set core_side [get_clocks {core_clk tx_clk tx_clk90}]
set far_side [get_clocks {rx0_clk rx1_clk ring_clk}]
set_max_delay -ignore_clock_latency 1111 -from $core_side -to $far_side
set_max_delay -ignore_clock_latency 1111 -from $far_side -to $core_side
set_false_path -hold -from $core_side -to $far_side
set_false_path -hold -from $far_side -to $core_side

# Resets
# The reset inputs are asynchronous. Each is bounded by one period of the clock whose synchronizer it enters.
set_max_delay -ignore_clock_latency 1111 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2222 -from [get_ports {rx0_rst_n rx1_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n rx0_rst_n rx1_rst_n ring_rst_n}]

# Scan ports
# scan_in is held by the tester in functional mode and reaches only SI pins, which scan_en = 0 deselects, and scan_out
# carries nothing here. Once the chains are stitched both are bounded by one core_clk period, like asynchronous ports,
# with no hold check. Before stitching scan_in drives nothing, and the bounds are left out because an exception must
# match a path.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  set_max_delay -ignore_clock_latency 1111 -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency 1111 -to [get_ports scan_out*]
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to [get_ports scan_out*]
}
