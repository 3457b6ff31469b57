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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports lnk* -filter "direction == output"]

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

# fabric streams, west edge
set_input_delay {*}$core -max 410 [get_ports fab_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports fab_* -filter "direction == input"]
set_output_delay {*}$core -max 410 [get_ports fab_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports fab_* -filter "direction == output"]

# links, east edge
set_input_delay {*}$core -max 320 [get_ports lnk* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports lnk* -filter "direction == input"]
set_output_delay {*}$core -max 320 [get_ports lnk* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports lnk* -filter "direction == output"]

# register ring, north edge
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan, north edge: the own chains are 0 to 17 and each partition's follow in
# tens; the last of each group of chains is the ring clock's
set ring_chains {17 27 37 47 57}
set core_scan_inputs {scan_en scan_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 58} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set ring_scan_inputs [lmap chain $ring_chains { string cat "scan_in\[$chain\]" }]
set ring_scan_outputs [lmap chain $ring_chains { string cat "scan_out\[$chain\]" }]
set_input_delay {*}$core -max 410 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 410 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring -max 410 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring -max 410 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_outputs]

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
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# rst_n is asserted asynchronously and released through the reset
# synchronizers of both levels, so its paths are bounded to one core cycle
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
# as above for ring_rst_n, one core cycle past its budget at the pin
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] [expr {5000 + 909}]
# no hold relation between an asynchronous reset and either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
