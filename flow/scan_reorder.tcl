# scan chains from whole clock leaves
# A scan link between registers of two leaves is a hold path with the skew between them, so
# after the tree the registers of the clk chains are stitched again leaf by leaf. The leaves
# are taken in the order of a walk down the tree, so that neighbouring leaves share the most
# buffers, and the list is cut into the chains at their stitched lengths. Lengths, ends and the
# ring_clk chain stay, so the stitch log still describes every chain.
set block [ord::get_db_block]

# the SI pin, or the scan_out driver's input, that a net reaches directly or through
# the buffers that electrical repair put on a long scan link
proc reorder_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_driver_* [$inst getName]]} {
          return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return ""
}

proc reorder_walk {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set si [reorder_scan_input $net]

  # the port buffer ahead of the first register
  if {$si eq ""} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        set si [reorder_scan_input $net]
      }
    }
  }
  if {$si eq ""} {
    error "scan_reorder: chain $index has no register at its scan_in"
  }

  # the new first register takes the net at the old one's SI, so that the port buffer and any
  # buffer after it stay in use; from the port's own net, the port buffer was left idle and removed
  set head [$si getNet]
  set order {}
  while {[[$si getMTerm] getName] eq "SI"} {
    set inst [$si getInst]
    lappend order $inst
    set si [reorder_scan_input [[$inst findITerm QN] getNet]]
    if {$si eq ""} {
      error "scan_reorder: chain $index stops at [$inst getName]"
    }
  }
  if {[$si getInst] ne [$block findInst "scan_out_driver_$index"]} {
    error "scan_reorder: chain $index does not end at scan_out_driver_$index"
  }
  return [list $head $order]
}

proc reorder_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# items as {x y payload}, visited from the cursor, always to the nearest one left
proc reorder_nearest {items cursor_name} {
  upvar $cursor_name cursor
  set order {}
  while {[llength $items]} {
    lassign $cursor cx cy
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 2]
    set cursor [lrange $item 0 1]
  }
  return $order
}

# distance of a point from the die edge that holds the chain's scan_out pin
proc reorder_edge_distance {die point index} {
  set pin [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getBBox]
  lassign $point x y
  set edges [list \
    [list [expr {[$pin xMin] - [$die xMin]}] [expr {$x - [$die xMin]}]] \
    [list [expr {[$die xMax] - [$pin xMax]}] [expr {[$die xMax] - $x}]] \
    [list [expr {[$pin yMin] - [$die yMin]}] [expr {$y - [$die yMin]}]] \
    [list [expr {[$die yMax] - [$pin yMax]}] [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 0 $edges] 0 1]
}

# own chains: those with a scan_out driver; the last is the ring_clk chain
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  if {[$block findInst "scan_out_driver_$index"] ne "NULL"} {
    lappend chains $index
  }
}
set core_chains [lrange $chains 0 end-1]

# units of one register, or a synchronizer's first stage with the second stage behind it,
# filed under the leaf net that clocks the unit's last register
set heads [dict create]
set lengths [dict create]
set leaf_units [dict create]
set chained 0
foreach index $core_chains {
  lassign [reorder_walk $block $index] head order
  dict set heads $index $head
  dict set lengths $index [llength $order]
  set unit {}
  foreach inst $order {
    lappend unit $inst
    if {[regexp {\.stage1((\\?\[)\d+(\\?\]))?$} [$inst getName]]} {
      continue
    }
    dict lappend leaf_units [[[$inst findITerm CLK] getNet] getName] $unit
    set unit {}
  }
  if {$unit ne ""} {
    error "scan_reorder: chain $index ends on a synchronizer's first stage"
  }
  incr chained [llength $order]
}

# leaves in the order of a walk down the clk tree, each branch's children taken nearest first
set pin [[$block findBTerm "scan_in\[[lindex $core_chains 0]\]"] getBBox]
set cursor [list [$pin xMin] [$pin yMin]]
set leaves {}
set stack [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  if {[dict exists $leaf_units [$net getName]]} {
    lappend leaves [$net getName]
    set members [dict get $leaf_units [$net getName]]
    set last [lindex $members end end]
    set cursor [reorder_centre $last]
  }
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [concat [reorder_centre $inst] [list [$output getNet]]]
      }
    }
  }
  # the nearest child goes on the stack last, so that it is walked first
  set from $cursor
  set stack [concat $stack [lreverse [reorder_nearest $children from]]]
}
foreach name [dict keys $leaf_units] {
  if {$name ni $leaves} {
    error "scan_reorder: leaf net $name is not reached from clk"
  }
}

# every leaf's units in a path from where the previous leaf ended
set units {}
set cursor [list [$pin xMin] [$pin yMin]]
foreach name $leaves {
  set items {}
  foreach unit [dict get $leaf_units $name] {
    lappend items [concat [reorder_centre [lindex $unit end]] [list $unit]]
  }
  foreach unit [reorder_nearest $items cursor] {
    lappend units [list $name $unit]
  }
}

# cut into the chains in the order of their pins along the edge, each at its own length
# A synchronizer pair that would cross a cut gives its place to the next single register.
set pin_order [lsort -integer -index 1 [lmap index $core_chains {
  list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]
}]]
set die [$block getDieArea]
set cut [dict create]
foreach entry $pin_order {
  set index [lindex $entry 0]
  set length [dict get $lengths $index]
  set taken {}
  set count 0
  while {$count < $length} {
    if {![llength $units]} {
      error "scan_reorder: no register left for chain $index"
    }
    set position 0
    if {[llength [lindex $units 0 1]] > $length - $count} {
      set position -1
      for {set probe 1} {$probe < [llength $units]} {incr probe} {
        if {[llength [lindex $units $probe 1]] == 1} {
          set position $probe
          break
        }
      }
      if {$position < 0} {
        error "scan_reorder: chain $index cannot end on a whole unit"
      }
    }
    lappend taken [lindex $units $position]
    set units [lreplace $units $position $position]
    incr count [llength [lindex $taken end 1]]
  }

  # the chain ends at whichever of its two ends lies nearer the edge of its scan_out pin
  set first [reorder_edge_distance $die [reorder_centre [lindex $taken 0 1 0]] $index]
  set last [reorder_edge_distance $die [reorder_centre [lindex $taken end 1 end]] $index]
  if {$first < $last} {
    set taken [lreverse $taken]
  }
  dict set cut $index $taken
}
if {[llength $units]} {
  error "scan_reorder: [llength $units] units left over"
}

# far ends brought to the pin
# The walk ends wherever the tree's last branch lies, and a chain cut wholly from registers
# beyond a macro ends there, with only part of a cycle for the path from its last register to
# a scan_out pin on the far edge. A chain whose last register lies more than
# SCAN_TAIL_DISTANCE um from its scan_out pin (0: no limit) trades its last unit for the unit of
# the same size nearest that pin that ends no chain; the far register then sits between two
# registers of a whole-cycle scan link, and two links cross the die instead of the port path.
set limit [ord::microns_to_dbu [expr {[info exists ::env(SCAN_TAIL_DISTANCE)] ? $::env(SCAN_TAIL_DISTANCE) : 0}]]
if {$limit > 0} {
  foreach entry $pin_order {
    set index [lindex $entry 0]
    set pin [[$block findBTerm "scan_out\[$index\]"] getBBox]
    set taken [dict get $cut $index]
    set tail [lindex $taken end]
    lassign [reorder_centre [lindex $tail 1 end]] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$distance <= $limit} {
      continue
    }
    set best ""
    dict for {other list} $cut {
      for {set position 1} {$position < [llength $list] - 1} {incr position} {
        set unit [lindex $list $position 1]
        if {[llength $unit] != [llength [lindex $tail 1]]} {
          continue
        }
        lassign [reorder_centre [lindex $unit end]] ux uy
        set near [expr {abs($ux - [$pin xMin]) + abs($uy - [$pin yMin])}]
        if {$best eq "" || $near < [lindex $best 0]} {
          set best [list $near $other $position]
        }
      }
    }
    if {$best eq "" || [lindex $best 0] >= $distance} {
      continue
    }
    lassign $best near other position
    set item [lindex [dict get $cut $other] $position]
    dict set cut $other [lreplace [dict get $cut $other] $position $position $tail]
    set taken [dict get $cut $index]
    dict set cut $index [lreplace $taken end end $item]
    puts [format "scan_reorder: chain %d ends at %s, %.1f um from its pin, for %s at %.1f um, which goes to chain %d" \
      $index [[lindex $item 1 end] getName] [ord::dbu_to_microns $near] [[lindex $tail 1 end] getName] \
      [ord::dbu_to_microns $distance] $other]
  }
}

# stitch
foreach entry $pin_order {
  set index [lindex $entry 0]
  set length [dict get $lengths $index]
  set taken [dict get $cut $index]
  set previous [dict get $heads $index]
  set clock_nets 0
  set leaf ""
  foreach item $taken {
    lassign $item name unit
    if {$name ne $leaf} {
      incr clock_nets
      set leaf $name
    }
    foreach inst $unit {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
  }
  set end [$block findInst "scan_out_driver_$index"]
  [$end findITerm A] disconnect
  [$end findITerm A] connect $previous
  $end setLocation {*}[[lindex $taken end 1 end] getLocation]
  puts "scan_reorder: chain $index $length registers on $clock_nets clock nets"
}

# repair buffers of the old links that now drive nothing
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr buffers
    set removed 1
  }
}
puts "scan_reorder: [llength $core_chains] clk chains stitched from [llength $leaves] leaves, $buffers idle buffers removed"
