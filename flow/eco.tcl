source [file join [file dirname [info script]] session.tcl]
open_stage route
set block [ord::get_db_block]

# timing of the routed database on its own extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/eco_before.spef
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/eco_before.spef }
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/eco_before.spef }
report_stage $::env(OUT)/eco_before.rpt

# connections and cells before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# hold repair, new cells legalized around the locked ones
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net whose pins changed is routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(OUT)/eco_congestion.drc

detailed_route -output_drc $::env(OUT)/eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $::env(OUT)/eco_drc.rpt]} {
  set report [open $::env(OUT)/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations violations left"

write_db $::env(OUT)/eco.odb
