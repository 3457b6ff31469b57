set_thread_count $::env(THREADS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(OUT)/place.odb

# the constraints leave the clock ports undriven in this session, because
# write_timing_model would count their driver into every arc
set ::timing_view 1
read_sdc $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set views $::env(OUT)/abstract
write_timing_model -library_name tl_link_$::env(CORNER) $views/tl_link_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/tl_link.lef
}
