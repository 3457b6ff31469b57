# Long nets of two pins, split by buffers at global route (flow/global_route.tcl).
# Timing repair places buffers only at a net's Steiner points, and a net of one driver and one
# load has none between its ends, so such a wire keeps its whole delay however far it runs.
# Each signal net of two cell pins whose ends lie farther apart than limit um gets evenly spaced
# buffers on the straight line between them, as few as keep every piece within limit; the
# placement that follows legalizes them. Returns the number of buffers added.
proc split_long_nets {block limit master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "split_long_nets: no cell $master_name"
  }
  set unit [[$block getTech] getDbUnitsPerMicron]
  set added 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set load [lindex [lsearch -inline -all -not -exact $iterms $driver] 0]
    if {$load eq "" || ![$load isInputSignal]} {
      continue
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$load getAvgXY] found x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $unit}]
    if {$length <= $limit} {
      continue
    }
    set count [expr {int(ceil($length / $limit)) - 1}]
    $load disconnect
    set previous $net
    for {set index 1} {$index <= $count} {incr index} {
      set name "split_${added}"
      set buffer [odb::dbInst_create $block $master $name]
      set next [odb::dbNet_create $block "${name}_net"]
      $next setSigType SIGNAL
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $next
      set fraction [expr {double($index) / ($count + 1)}]
      $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $fraction)}] \
        [expr {int($y0 + ($y1 - $y0) * $fraction)}]
      $buffer setPlacementStatus PLACED
      set previous $next
      incr added
    }
    $load connect $previous
    incr nets
    puts [format "split_long_nets: %s, %.1f um from %s to %s, %d buffers" [$net getName] $length \
      [[$driver getInst] getName] [[$load getInst] getName] $count]
  }
  puts "split_long_nets: $nets nets over $limit um, $added buffers"
  return $added
}
