source [file join [file dirname [info script]] session.tcl]
open_stage grt

if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}

# detailed route within the level's routing layers, which the session has set
detailed_route -output_drc $::env(OUT)/route_drc.rpt -output_maze $::env(OUT)/route_maze.log \
  -droute_end_iter 64 -verbose 1

# the router's own count of what is left
set violations 0
if {[file exists $::env(OUT)/route_drc.rpt]} {
  set report [open $::env(OUT)/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "route: $violations violations left"

report_design_area
write_db $::env(OUT)/route.odb
