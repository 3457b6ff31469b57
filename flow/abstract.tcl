set_thread_count $::env(THREADS)

# one corner a session, because with several loaded every view gets the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(OUT)/final.odb
read_spef $::env(OUT)/final.spef

# The constraints leave the clock ports undriven in this session, because
# write_timing_model would count their driver into every arc. The SPEF is read again
# after them so that their loads are timed.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(OUT)/final.spef
set_clock_latency -source 0 [all_clocks]

set views $::env(OUT)/abstract
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) $views/$::env(LEVEL)_$::env(CORNER).lib
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
