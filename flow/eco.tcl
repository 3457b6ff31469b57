source [file join [file dirname [info script]] session.tcl]
open_stage route
set block [ord::get_db_block]

# timing of the routed database on its own extracted parasitics
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/route.spef }
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/route.spef }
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
set cells [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# slew, setup and hold repair
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# resized cells are freed, so that legalization moves only them and the new ones
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net whose pins changed, or whose cells changed or moved, is routed again
# A new cell can take the access points of its neighbours' pins, which stopped the router on
# nets that the repair had not touched (DRT-1231), so the nets of every cell in the same or an
# adjacent row within 1 um of a changed cell are routed again too.
proc cell_bin {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / [ord::microns_to_dbu 1.0]}] [expr {$y / [ord::microns_to_dbu 0.27]}]]
}

set bins [dict create]
set moved {}
foreach inst [$block getInsts] {
  dict lappend bins [cell_bin $inst] $inst
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend moved $inst
  }
}
set neighbours [dict create]
foreach inst $moved {
  dict set neighbours [$inst getName] $inst
  lassign [cell_bin $inst] column row
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $bins $key]} {
        foreach other [dict get $bins $key] { dict set neighbours [$other getName] $other }
      }
    }
  }
}
set touched [dict create]
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco: [llength $moved] new, resized or moved cells, [dict size $neighbours] with their neighbours"
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net] &&
      ![dict exists $touched $name]} {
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

# every signal wire may instead be taken out and routed again from the kept guides
if {$::env(ECO_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: every signal net to route again"
}

detailed_route -output_drc $::env(OUT)/eco_drc.rpt -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists $::env(OUT)/eco_drc.rpt]} {
  set report [open $::env(OUT)/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations violations left"

estimate_parasitics -global_routing
report_stage $::env(OUT)/eco.rpt

write_db $::env(OUT)/eco.odb
