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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# design rules
# Nets of more than 64 loads get a buffer tree from the electrical repair at placement. The
# reorder bitmap broadcasts each bank's release strobe to its 128 rows, and the routed top
# kept 100 of them behind one BUFx24, which missed the slew limit.
set_max_fanout 64 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ring clock ports: the ring and the last chain of each group
set ring_chains {17 27 37 47 57}
set ring_inputs [concat [get_ports ring_in_*] [get_ports [lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]]]
set ring_outputs [concat [get_ports ring_out_*] [get_ports [lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]]]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# core clock ports
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $ring_inputs && [get_name $port] ni {rst_n ring_rst_n}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $ring_outputs} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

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

# asynchronous resets, also passed on to the partitions
set_input_delay {*}$core -max 5000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asserted asynchronously and released through the
# reset synchronizers of both levels, so their paths are bounded to one core
# cycle past the budget at the pin
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] [expr {5000 + 909}]
# no hold relation between an asynchronous reset and either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
