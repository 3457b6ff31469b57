source [file join [file dirname [info script]] session.tcl]
# the route of one pass of flow/repair.tcl, into clock.odb or repair.odb
set stage_name $::env(REPAIR_NAME)
open_stage ${stage_name}_edit
set block [ord::get_db_block]

# A repair route can stop on a pin without an access point (DRT-1231) on a net that the repair did
# not touch, when a new or moved cell has taken its neighbour's access. Each such pin that an
# earlier attempt named is read from REPAIR_RETRY_PINS, and every net of its cell is routed again
# from its guide.
set again 0
if {[file exists $::env(REPAIR_RETRY_PINS)]} {
  set pins [open $::env(REPAIR_RETRY_PINS)]
  foreach name [split [string trim [read $pins]] "\n"] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "repair route: pin $name of an earlier attempt is not in the database"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr again
      }
    }
  }
  close $pins
}
puts "repair route: $again more nets to route again"

detailed_route -output_drc $::env(OUT)/${stage_name}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 \
  -verbose 1

puts "repair: [router_violations $::env(OUT)/${stage_name}_drc.rpt] violations left"
# a signal net that the router was not given has no wire and no violation (flow/net_routes.tcl)
source [file join [file dirname [info script]] net_routes.tcl]
set bare [nets_without $block wire]
if {[llength $bare]} {
  error "repair route: [llength $bare] signal nets without a wire: [join $bare {, }]"
}

# The routed database is written before the report, which the extraction that follows makes
# stale anyway. After the top's first pass, whose route of every signal net took 40 minutes,
# this session held no global routes (EST-0005), so the report then times on the placement's
# estimate, and says so in its first line.
write_db $::env(OUT)/${stage_name}.odb
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "repair route: $message; the report times on the placement estimate"
  estimate_parasitics -placement
  set basis "placement estimate (no global routes in this session)"
} else {
  set basis "global route estimate"
}
set ::clock_tree_built 1
read_constraints
report_stage $::env(OUT)/${stage_name}.rpt
set report [open $::env(OUT)/${stage_name}.rpt a]
puts $report "parasitics: $basis"
close $report
