set_thread_count $::env(THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(OUT)/pdn.odb

# constraints, every object named must exist
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "a constraint in $::env(SDC) matches nothing"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(GRT_ADJUSTMENT)
foreach {layer x1 y1 x2 y2 adjustment} $::env(GRT_REGION_ADJUSTMENTS) {
  set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $adjustment
}

# new cells are lvt, so that repair does not raise the slvt share
set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]

# partial placement blockages, for global placement only
# Each PLACE_PARTIAL_BLOCKAGES entry is a box in um and the share of its sites, in percent,
# that global placement may fill; the placer treats the rest as taken. They go before the
# port buffers, the legalization and the later stages' hold buffers, which may use the sites
# that they kept free.
set block [ord::get_db_block]
set partial_blockages {}
foreach {x1 y1 x2 y2 percent} $::env(PLACE_PARTIAL_BLOCKAGES) {
  if {![string is double -strict $percent] || $percent <= 0 || $percent >= 100} {
    error "PLACE_PARTIAL_BLOCKAGES: share '$percent' is not between 0 and 100"
  }
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setMaxDensity $percent
  lappend partial_blockages $blockage
}

# global placement
global_placement -timing_driven {*}[expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}] \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach blockage $partial_blockages { odb::dbBlockage_destroy $blockage }
if {[llength [$block getBlockages]] != 0} {
  error "placement blockages remain after global placement"
}

# scan chains by location
source $::env(SCAN_STITCH)
estimate_parasitics -placement

# every endpoint must be constrained, scan paths included
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -loops
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
if {[regexp {unconstrained endpoint|no clock|combinational loop} $setup_messages]} {
  error "timing setup is incomplete"
}

# port buffers and electrical repair
# the functional constraints hold the scan controls constant, which would hide their fanout
# from repair, so the case analysis is lifted until the electrical report
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10

# legal placement
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports at the slow corner, electrical ones with the scan controls still free
set report $::env(OUT)/place.rpt
utl::redirectFileBegin $report
report_design_area
utl::redirectFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def

# congestion estimate from a global route, not kept
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(OUT)/place_congestion.drc -verbose
