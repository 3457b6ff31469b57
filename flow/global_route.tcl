source [file join [file dirname [info script]] session.tcl]
open_stage cts

# At the top the port budgets are set once the routed parasitics are in, as at the tree
# stage. The first reading, with ideal clocks, only names the clocks for the router.
set late_ports [expr {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS) eq "1"}]
set ::clock_tree_built [expr {!$late_ports}]
read_constraints

# routing capacity
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer x1 y1 x2 y2 adjustment} $::env(GRT_REGION_ADJUSTMENTS) {
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adjustment
}

# long nets of two pins get their buffers before the route, placed and legalized
if {$::env(GRT_SPLIT_LENGTH) > 0} {
  source [file join [file dirname [info script]] long_nets.tcl]
  split_long_nets [ord::get_db_block] $::env(GRT_SPLIT_LENGTH) BUFx6f_ASAP7_75t_L
  set_placement_padding -global -left 0 -right 0
  detailed_placement
}

# the route stops on any overflow
global_route -congestion_iterations 50 -congestion_report_file $::env(OUT)/grt_congestion.drc -verbose
estimate_parasitics -global_routing
if {$late_ports} {
  set ::clock_tree_built 1
  read_constraints
}
report_stage $::env(OUT)/grt_before_repair.rpt

# electrical repair, then setup and hold at both corners on global route parasitics
set_placement_padding -global -left 0 -right 0
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/grt_congestion_design.drc

estimate_parasitics -global_routing
set before_timing [instance_names]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
if {$::env(GRT_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
}
# Timing repair can leave slew misses behind it (54 pins at the top), which a second electrical
# repair mends with a few buffers (28 at the top) before the wires are routed again.
if {$::env(GRT_FINAL_REPAIR_DESIGN) eq "1"} {
  repair_design -slew_margin 10 -cap_margin 10
}
global_route -start_incremental
spread_new_cells $before_timing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/grt_congestion_timing.drc

check_placement -verbose
estimate_parasitics -global_routing
report_stage $::env(OUT)/grt.rpt

write_db $::env(OUT)/grt.odb
