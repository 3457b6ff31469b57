set_units -time ps -capacitance fF

# both clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode: scan enable on
set_case_analysis 1 [get_ports scan_en]
# shift mode: resets held inactive and clock gates open
set_case_analysis 1 [get_ports scan_mode]

# port environment
# the session that writes the block's timing views sets timing_view, because
# write_timing_model counts a clock port's driver into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# core clock ports
set core_inputs [get_ports {lnk_* top_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]} -filter "direction == input"]
set core_outputs [get_ports {lnk_* top_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]} -filter "direction == output"]
set_input_delay {*}$core -max 5250 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5250 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports
set_input_delay {*}$ring -max 5250 [get_ports {ring_in_* scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* scan_in[9]}]
set_output_delay {*}$ring -max 5250 [get_ports {ring_out_* scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_* scan_out[9]}]

# crossings between the asynchronous clocks
# every crossing enters a two-flop synchronizer or is held stable under a
# synchronized handshake, so it is bounded to one core cycle instead of timed
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 909
# as above, ring to core
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 909
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
set_input_delay {*}$core -max 5250 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 5250 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, so their paths are bounded to one core cycle past the pin
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] [expr {5250 + 909}]
# no hold relation between an asynchronous reset and either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
