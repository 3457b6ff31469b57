source [file join [file dirname [info script]] session.tcl]
# The edits run in two passes, each routed and extracted before the next reads it. This session
# times a new or reconnected pin with no wire (EST-0027), so the first pass (REPAIR_PASS = clock)
# makes the edits whose wires matter to timing: cells moved, port buffers, registers moved to
# another clock leaf, and the slew repair's buffers. The second (timing) then times those on
# their routed wires while it places macro clock buffers, sizes for setup and repairs hold. In
# one pass, the moved registers' new leaf and a slew buffer's 103 ps wire went unseen, and
# the hold buffers that followed took the tag macro's write data from +15 ps to -20.6 ps.
set pass $::env(REPAIR_PASS)
set from [dict get {clock route timing clock} $pass]
set stage_name [dict get {clock clock timing repair} $pass]
open_stage $from
set block [ord::get_db_block]

# timing of the routed database on its own extracted parasitics
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/$from.spef }
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/$from.spef }
report_stage $::env(OUT)/${stage_name}_before.rpt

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
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# cells that lie far from every cell they connect to are moved first (flow/repair_stranded.tcl)
source [file join [file dirname [info script]] repair_stranded.tcl]
set stranded {}
set unlocked [dict create]
if {$pass eq "clock" && $::env(REPAIR_STRANDED_DISTANCE) > 0} {
  foreach move [stranded_moves $block [ord::microns_to_dbu $::env(REPAIR_STRANDED_DISTANCE)]] {
    lassign $move mover x y
    set box [$mover getBBox]
    lappend stranded "[$mover getName] ([expr {([$box xMin] + [$box xMax]) / 2000.0}]\
      [expr {([$box yMin] + [$box yMax]) / 2000.0}] um)"
    $mover setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    dict set unlocked [$mover getName] 1
  }
}
puts "repair: [llength $stranded] stranded cells moved: [join $stranded {, }]"

# port buffers, port-register skew, and then useful skew at macros, which sees the registers'
# new leaves (flow/repair_clock.tcl); the cells that they add stay free for legalization
source [file join [file dirname [info script]] repair_clock.tcl]
if {$::env(REPAIR_BLOCK_CLOCK_BUFFER) ne "none" || $::env(REPAIR_FANOUT_SPLIT) > 0} {
  source [file join [file dirname [info script]] repair_top.tcl]
}
if {$pass eq "clock" && $::env(REPAIR_PORT_BUFFERS)} {
  foreach added [repair_port_buffers $block] { dict set unlocked $added 1 }
}
# a clock buffer at each partition clock pin, clock drivers sized for slew, and high-fanout nets
# on paths near a setup miss split, ahead of the port-register move, which reads the new arrivals
if {$pass eq "clock" && $::env(REPAIR_BLOCK_CLOCK_BUFFER) ne "none"} {
  foreach added [repair_block_clock_buffers $block $::env(REPAIR_BLOCK_CLOCK_BUFFER)] {
    dict set unlocked $added 1
  }
}
# Clock drivers are sized in the first pass only: the timing pass reads the port budgets, which
# count from a register near the mean arrival, before its edits, and a leaf it sized from BUFx12
# to BUFx24 moved that reference, so that its hold repair met +4.0 ps on its own estimate and the
# transmit FIFO's input registers missed by 11.9 ps once routed and timed again.
if {$pass eq "clock" && $::env(REPAIR_CLOCK_SLEW) > 0} {
  puts "repair: [repair_clock_slew_drivers $::env(REPAIR_CLOCK_SLEW) 3] clock drivers sized up for slew"
}
if {$pass eq "clock" && $::env(REPAIR_FANOUT_SPLIT) > 0} {
  foreach added [repair_split_fanout $block $::env(REPAIR_SPLIT_MARGIN) $::env(REPAIR_FANOUT_SPLIT) 20] {
    dict set unlocked $added 1
  }
}
if {$pass eq "clock" && $::env(REPAIR_PORT_SKEW) > 0} {
  puts "repair: [repair_port_skew $block clk $::env(REPAIR_PORT_SKEW) $::env(REPAIR_PORT_SKEW_DISTANCE)] port registers moved to another leaf"
}
if {$pass eq "timing" && $::env(REPAIR_MACRO_SKEW) > 0} {
  foreach added [repair_macro_skew $block $::env(CTS_LEAF_MACROS) $::env(REPAIR_SETUP_MARGIN) \
                  $::env(REPAIR_MACRO_SKEW)] {
    dict set unlocked $added 1
  }
}

# moved cells stay free for legalization, since the box edge can lie on a partition or off the rows
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $unlocked [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Clock buffers farther than REPAIR_CLOCK_BUFFER_DISTANCE um from the mean of their loads are
# moved there (none when it is 0; flow/session.tcl). The tree stage does the same on the
# unrouted tree, which is where the partition now takes it.
if {$pass eq "clock"} {
  puts "repair: [move_clock_buffers $::env(REPAIR_CLOCK_BUFFER_DISTANCE)] clock buffers moved to their loads"
}

# Nets that the pass makes or changes are timed on their estimated wires, the others on their
# extracted ones. With the routed parasitics alone this session times a new net with no wire
# (EST-0027): at commit c7e793b the top's first pass put a BUFx24 ahead of 100 loads, which
# read under the slew limit here and 358.7 ps at FF once routed. The placement estimate also
# makes the repairs below estimate each net that they make or change. It is made again after
# the edits of the slew sizing, since timing repair stops on nets that an edit outside it left
# without parasitics (EST-0104, at the top's timing pass of the flow of commit 909f521).
proc estimate_changed_nets {block before cells spef} {
  estimate_parasitics -placement
  foreach corner {SS FF} { read_spef -corner $corner $spef }
  set estimated 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$changed} {
        break
      }
      set inst [$iterm getInst]
      set changed [expr {![dict exists $cells [$inst getName]] ||
                         [lindex [dict get $cells [$inst getName]] 1] ne [$inst getLocation]}]
    }
    if {$changed} {
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "repair: net $name is not in the timing graph"
      }
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  return $estimated
}

set spef $::env(OUT)/$from.spef
puts "repair: [estimate_changed_nets $block $before $cells $spef] new or changed nets on estimated wires"

# Slew repair in the first pass, sizing for slew, setup and hold repair in the second. The
# electrical repair does not check again a net that it has just made, and at the top a BUFx24
# that it put ahead of 100 loads read 351 ps on its estimated wire, so it runs again until a
# round adds and resizes nothing.
proc design_shape {block} {
  set masters {}
  foreach inst [$block getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
  return [list [llength $masters] [lsort $masters]]
}

global_route -start_incremental
if {$pass eq "clock"} {
  set rounds 0
  while {$rounds < 4} {
    incr rounds
    set shape [design_shape $block]
    repair_design -slew_margin 10 -cap_margin 10
    if {[design_shape $block] eq $shape} {
      break
    }
  }
  puts "repair: electrical repair in $rounds rounds"
}
puts "repair: [repair_size_slew_drivers $::env(REPAIR_SLEW_TARGET) 3] drivers sized up for slew"
puts "repair: [estimate_changed_nets $block $before $cells $spef] new or changed nets on estimated wires"
# Setup is repaired by sizing and pin swaps only. This session reads the routed parasitics for the
# nets that exist and times a new net with no wire (EST-0027), so a clone or buffer looked free:
# on the partition one clone drove a wire of 179 ps and broke the slew limit. Hold repair keeps
# the same setup margin on the paths that it slows.
if {$pass eq "timing"} {
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN) \
    -verbose
  if {$::env(REPAIR_MACRO_HOLD) > 0} {
    set added [repair_macro_hold $block $::env(CTS_LEAF_MACROS) $::env(REPAIR_MACRO_HOLD) \
                 $::env(REPAIR_SETUP_MARGIN) 1]
    puts "repair: [llength $added] buffers ahead of macro inputs for hold"
  }
}

# New cells that lie within REPAIR_EDGE_CLEAR um of the die's east or west edge move to that
# distance from it before legalization (0: none). The hold repair puts its buffers beside the
# registers of the link pins, which the placer had packed against the east edge: in the
# partition's timing pass at commit c622a79 (441 hold buffers) the 2 um columns of the last 7 um
# of the east channel held 0.9 to 1.1 of their row area in cells from 15 to 40 um up, while the
# channel's west half held 0.5 to 0.6. The routes after the timing passes of commits 7fb03a6 and
# d8789a6 stopped falling at 1,199 and 1,726 violations, nearly all between 160 and 166 um.
if {$pass eq "timing" && $::env(REPAIR_EDGE_CLEAR) > 0} {
  set die [$block getDieArea]
  set clear [ord::microns_to_dbu $::env(REPAIR_EDGE_CLEAR)]
  set cleared 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inward [expr {min(max($x, [$die xMin] + $clear), [$die xMax] - $clear - $width)}]
    if {$inward != $x} {
      $inst setLocation $inward $y
      incr cleared
    }
  }
  puts "repair: $cleared new cells moved to $::env(REPAIR_EDGE_CLEAR) um from the east and west edges"
}

# resized cells are freed, so that legalization moves only them and the new ones
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $cells [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net whose pins changed, or whose cells changed or moved, is routed again
# A new cell can take the access points of its neighbours' pins, which stopped the router on
# nets that the repair had not touched (DRT-1231). With REPAIR_REROUTE = neighbours, the nets of
# every cell in the same or an adjacent row within 1 um of a changed cell are routed again too;
# with changed, only the changed nets, and the route is run again for the pins that it names.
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
  if {$::env(REPAIR_REROUTE) ne "neighbours"} { continue }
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
puts "repair: [llength $moved] new, resized or moved cells, [dict size $neighbours] with their neighbours"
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
puts "repair: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(OUT)/${stage_name}_congestion.drc

# The incremental router routes a dirty net again only when a pin of it has moved to another
# gcell since the session began. A net made before the session by the edits above, whose cells
# legalization then kept in their gcells, so got no guides, and the detailed router, which counts
# no violation for a net it was not given, left it without a wire: four of the top's fanout
# splits (numbers 1, 4, 10 and 17) in the first pass at commit 5da29d3, found open by sign-off.
# Each such net is made again inside a second session, which routes it from scratch, and the
# stage stops if a signal net is still without guides (flow/net_routes.tcl).
source [file join [file dirname [info script]] net_routes.tcl]
set bare [nets_without $block guides]
if {[llength $bare]} {
  puts "repair: [llength $bare] nets without guides, made again: [join $bare {, }]"
  global_route -start_incremental
  foreach name $bare {
    remake_net $block $name
  }
  global_route -end_incremental
  set bare [nets_without $block guides]
  if {[llength $bare]} {
    error "repair: [llength $bare] signal nets without guides: [join $bare {, }]"
  }
}

# every signal wire may instead be taken out and routed again from the kept guides
if {$::env(REPAIR_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "repair: every signal net to route again"
}

# the detailed route runs in sessions of its own (flow/repair_route.tcl)
write_db $::env(OUT)/${stage_name}_edit.odb
