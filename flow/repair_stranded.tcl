# Stranded cells, moved by the repair stage's first pass (flow/repair.tcl).
# The top's placement left two AND gates and their buffers in the strip east of the partitions,
# while every other cell they connect to lies in the west strip, so that their wires crossed the
# die twice (170 um each way) with no row on the way for a buffer. Each gate keeps the other in
# the box of the cells it connects to, so a rule that moves a cell into that box leaves both.
#
# A combinational cell is stranded when it lies farther than the limit from the region where the
# sum of its nets' half-perimeters is least: in each direction, between the two middle values of
# the low and high edges of the boxes of its nets, without the cell. A net is seen through the
# buffers of nets of at most eight pins (a net of more is not, and its buffers count as points).
# The cell goes to the nearest point of that region. Then each buffer that it was seen through
# goes to the nearest point of the box of all the cell's ends and its new place, when farther
# than the limit from it, so that the repeaters of a net that crosses the die stay in place.
# An earlier rule moved a cell into the box of the nets of at most eight pins alone, and moved an
# OR3 46 um away from the 16 loads of its input net, whose wire grew from 4.85 to 27.04 fF.

proc stranded_is_buffer {inst} {
  return [expr {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"}]
}

proc stranded_signal {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} &&
                [[$iterm getMTerm] getSigType] ne "CLOCK" &&
                ![string match clknet_* [$net getName]]}]
}

proc stranded_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ends of the net on a pin: points of cells and ports, seen through the buffers of nets of at
# most eight pins, which are collected in chain
proc stranded_ends {iterm endsVar chainVar} {
  upvar $endsVar ends $chainVar chain
  set net [$iterm getNet]
  set small [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 8}]
  foreach bterm [$net getBTerms] {
    lappend ends [list [stranded_center [$bterm getBBox]] {}]
  }
  foreach other [$net getITerms] {
    if {$other eq $iterm} { continue }
    set inst [$other getInst]
    if {$small && [stranded_is_buffer $inst]} {
      if {[dict exists $chain [$inst getName]]} { continue }
      dict set chain [$inst getName] $inst
      foreach through [$inst getITerms] {
        if {$through ne $other && [stranded_signal $through]} { stranded_ends $through ends chain }
      }
    } else {
      lassign [$other getAvgXY] ok x y
      lappend ends [list [list $x $y] [$inst getName]]
    }
  }
}

# the point of the interval [lo, hi] nearest to v
proc stranded_clamp {v lo hi} {
  return [expr {min(max($v, $lo), $hi)}]
}

# the two middle values of a list of even length
proc stranded_middle {values} {
  set values [lsort -integer $values]
  set half [expr {[llength $values] / 2}]
  return [list [lindex $values [expr {$half - 1}]] [lindex $values $half]]
}

# moves {inst x y} (centres in database units) of the stranded cells of the block and of the
# buffers they are seen through, all measured on the placement as it stands
proc stranded_moves {block limit} {
  set gates [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [stranded_is_buffer $inst] ||
        [$inst getPlacementStatus] ne "PLACED" || [$master isSequential] ||
        [string match ICG* [$master getName]]} { continue }
    set edges_x {}
    set edges_y {}
    set ends {}
    set chain [dict create]
    foreach iterm [$inst getITerms] {
      if {![stranded_signal $iterm]} { continue }
      set net_ends {}
      stranded_ends $iterm net_ends chain
      if {[llength $net_ends] == 0} { continue }
      set xs [lmap end $net_ends { lindex $end 0 0 }]
      set ys [lmap end $net_ends { lindex $end 0 1 }]
      lappend edges_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
      lappend edges_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
      lappend ends {*}$net_ends
    }
    if {[llength $ends] == 0} { continue }
    lassign [stranded_center [$inst getBBox]] cx cy
    lassign [stranded_middle $edges_x] x1 x2
    lassign [stranded_middle $edges_y] y1 y2
    set nx [stranded_clamp $cx $x1 $x2]
    set ny [stranded_clamp $cy $y1 $y2]
    if {abs($nx - $cx) + abs($ny - $cy) <= $limit} { continue }
    dict set gates [$inst getName] [list $inst $nx $ny $ends $chain]
  }
  # the buffers, once every stranded cell has its new place
  set moves {}
  set seen [dict create]
  dict for {name gate} $gates {
    lassign $gate inst nx ny ends chain
    lappend moves [list $inst $nx $ny]
    set xs [list $nx]
    set ys [list $ny]
    foreach end $ends {
      lassign $end point other
      if {[dict exists $gates $other]} {
        set point [lrange [dict get $gates $other] 1 2]
      }
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    dict for {buffer_name buffer} $chain {
      if {[$buffer getPlacementStatus] ne "PLACED" || [dict exists $seen $buffer_name]} { continue }
      lassign [stranded_center [$buffer getBBox]] bx by
      set tx [stranded_clamp $bx $x1 $x2]
      set ty [stranded_clamp $by $y1 $y2]
      if {abs($tx - $bx) + abs($ty - $by) <= $limit} { continue }
      dict set seen $buffer_name 1
      lappend moves [list $buffer $tx $ty]
    }
  }
  return $moves
}
