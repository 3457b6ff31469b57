set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 909 [get_ports clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: resets and clock gates not overridden
set_case_analysis 0 [get_ports scan_mode]

# scan inputs in the functional mode
# With scan_en at 0 every scan register takes D, so the setup of its SI is not a constraint
# here; the shift mode times it at 10 ns. Its hold stays timed, because a shift's hold does not
# depend on the period. The registers are scan cells only from the floorplan on.
set scan_data_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_data_pins]} {
  # false path for setup only: SI is not selected while scan_en is 0
  set_false_path -setup -to $scan_data_pins
}

# port environment
# the session that writes the block's timing views sets timing_view, because
# write_timing_model counts a clock port's driver into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]
set_load 4 [get_ports lnk_* -filter "direction == output"]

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

# link side, east edge
set_input_delay {*}$core -max 360 [get_ports lnk_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports lnk_* -filter "direction == input"]
set_output_delay {*}$core -max 360 [get_ports lnk_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports lnk_* -filter "direction == output"]

# top side, west edge
set_input_delay {*}$core -max 545 [get_ports top_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports top_* -filter "direction == input"]
set_output_delay {*}$core -max 545 [get_ports top_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports top_* -filter "direction == output"]

# register ring
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan, core chains 0 to 8
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 660 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 660 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# scan, ring chain 9
set_input_delay {*}$ring -max 660 [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max 660 [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[9]}]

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
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers, so their paths are bounded to one core cycle
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 909
# no hold relation between an asynchronous reset and either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
