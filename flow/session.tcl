set_thread_count $::env(THREADS)

# a database at both corners: setup at SS, hold at FF
proc open_stage {stage} {
  define_corners SS FF
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach lib $::env(LIBS_$corner) { read_liberty -corner $corner $lib }
  }
  read_db $::env(OUT)/$stage.odb

  # the platform's clock wire estimate is 51 ohm/um, and the tree is estimated and routed on
  # the upper layers, M5 at 19
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

  # new cells are lvt, so that repair does not raise the slvt share
  set_dont_use [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
}

# names of the block's instances, to tell the cells that a repair adds
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# cells added since the names were taken placed again before legalization
# Repair puts a new buffer beside the pin that it drives from, and at the partition the
# hold buffers of the link port registers crowded the cells of the port channel's edge.
# Global placement of the new cells alone, every other cell held, moves them to where the
# rows stay below NEW_CELL_SPREAD (0: left where repair put them).
proc spread_new_cells {before} {
  if {$::env(NEW_CELL_SPREAD) <= 0} {
    return
  }
  set held {}
  set spread 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr spread
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {$spread > 0} {
    global_placement -skip_initial_place -density $::env(NEW_CELL_SPREAD) -pad_left 1 -pad_right 1
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "spread: $spread new cells placed again to a density of $::env(NEW_CELL_SPREAD)"
}

# constraints, every object named must exist
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(SDC)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    error "a constraint in $::env(SDC) matches nothing"
  }
}

# worst slack and total negative slack of setup and hold over both corners, and the electrical misses
proc report_stage {report} {
  utl::redirectFileBegin $report
  report_design_area
  foreach side {max min} {
    report_worst_slack -$side -digits 1
    report_tns -$side -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay max -corner SS -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner FF -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -corner SS -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -corner FF -fields {slew capacitance fanout} -digits 1
  utl::redirectFileEnd
}

# the router's own count of the markers that it left, from its report; the router writes
# none when it left none, which is said as such rather than counted
proc router_violations {report} {
  if {![file exists $report]} {
    return "no marker report, so no"
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type} [read $file]]
  close $file
  return $violations
}

# Clock buffers farther than limit um from the mean of their loads are moved to it (none when
# limit is 0), deepest first, so that each parent follows its moved children; returns the count.
# The tree builder put the branch points of the partition's transmit FIFO entries, whose
# registers lie on both sides of the tag and low window macros, over those macros, and
# legalization pushed them out to the far side, so that leaf buffers sat 35 to 60 um from
# registers whose leaf wires then reached 118 ps of slew at TT.
proc clock_buffer_depth {inst} {
  set depth 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set child [$iterm getInst]
    if {$child ne $inst && [string match clkbuf_* [$child getName]] && [$iterm isInputSignal]} {
      set depth [expr {max($depth, [clock_buffer_depth $child] + 1)}]
    }
  }
  return $depth
}

proc move_clock_buffers {limit} {
  if {$limit <= 0} {
    return 0
  }
  set clock_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend clock_buffers [list [clock_buffer_depth $inst] $inst]
    }
  }
  set far_limit [ord::microns_to_dbu $limit]
  set moved 0
  foreach entry [lsort -integer -index 0 $clock_buffers] {
    set inst [lindex $entry 1]
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found bx by
    set sx 0
    set sy 0
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr loads
    }
    if {$loads == 0} {
      continue
    }
    set cx [expr {$sx / $loads}]
    set cy [expr {$sy / $loads}]
    if {abs($cx - $bx) + abs($cy - $by) <= $far_limit} {
      continue
    }
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
    incr moved
  }
  return $moved
}
