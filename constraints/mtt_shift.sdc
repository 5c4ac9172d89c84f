# Illkirch-MTT scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# Shift holds the scan enable high and forces every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM views are typical only, so their own delays get twice the library derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_32x46}]

# core_clk ports, chains 0 to 7 among them
set core_outside [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {rx_* tx_* axi_* cmd_*}]
set outputs [get_ports -filter "direction == output" {rx_* tx_* axi_* cmd_*}]
lappend inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
lappend outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max 4000 $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# ring_clk ports, chain 8 among them
set ring_outside [at_mean_arrival ring_clk]
set inputs [get_ports {ring_in_* scan_in[8]}]
set outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring_outside -max 4000 $inputs
set_input_delay {*}$ring_outside -min 0 $inputs
set_output_delay {*}$ring_outside -max 4000 $outputs
set_output_delay {*}$ring_outside -min 0 $outputs

# resets
# Both resets are asynchronous and enter through two-flop synchronizers on each clock, so
# they are bounded to one core period instead of a budget, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings between core_clk and ring_clk
# The tester may run the two clocks from separate sources, so the functional crossings keep
# their bound of one core period and no hold check. No scan chain crosses between them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
