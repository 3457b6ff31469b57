set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {block net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$inst getName], a $master"
    }
  }
  error "scan_stitch: no clock port within 16 cells of [$net getName]"
}

# the tie cell and buffers that hold a net constant, or nothing if it is driven otherwise
proc scan_tie_cells {net} {
  set cells {}
  while {1} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads != min([llength $cells], 1)} {
      return {}
    }
    set inst [lindex $drivers 0]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match TIE* $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
}

# own chains: scan_in bits that drive nothing yet and scan_out bits held
# constant; the others pass through to partitions
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {[llength [$in_net getITerms]] == 0 && [llength [scan_tie_cells $out_net]] > 0} {
    lappend chains $index
  }
}
if {[llength $chains] < 2 || [lindex $chains end] != [llength $chains] - 1} {
  error "scan_stitch: own chains must be scan_in\[0\] to scan_in\[N\], found $chains"
}
set ring_chain [lindex $chains end]
set core_chains [lrange $chains 0 end-1]

# scan flops by clock domain; a synchronizer's first stage travels with its
# second stage, so that no chain ends on it and it feeds only its own stage
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [scan_clock_root $block [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} {
    error "scan_stitch: [$inst getName] is clocked from $domain"
  }
  dict lappend flops $domain $inst
}

# units of one flop, or a synchronizer's two stages, at the second's place
proc scan_units {block insts} {
  set paired {}
  foreach inst $insts {
    if {[regexp {^(.*\.)stage1((?:\\?\[)\d+(?:\\?\]))?$} [$inst getName] -> prefix bit]} {
      set second [$block findInst "${prefix}stage2$bit"]
      if {$second ne "NULL"} {
        dict set paired [$second getName] $inst
      }
    }
  }
  set units {}
  set firsts [dict values $paired]
  foreach inst $insts {
    if {$inst in $firsts} {
      continue
    }
    set members [list $inst]
    if {[dict exists $paired [$inst getName]]} {
      set members [list [dict get $paired [$inst getName]] $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $members]
  }
  return $units
}

# pins on the west or east edge give bands stacked north to south, each chain
# running out from the edge and back; on the north or south edge the same on its side
set die [$block getDieArea]
set pin [[$block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set to_west [expr {$pin_x - [$die xMin]}]
set to_east [expr {[$die xMax] - $pin_x}]
set to_south [expr {$pin_y - [$die yMin]}]
set to_north [expr {[$die yMax] - $pin_y}]
set nearest [lindex [lsort -integer -index 1 [list [list west $to_west] [list east $to_east] [list south $to_south] [list north $to_north]]] 0 0]
switch $nearest {
  west  { set across 1; set along 0; set outward increasing }
  east  { set across 1; set along 0; set outward decreasing }
  south { set across 0; set along 1; set outward increasing }
  north { set across 0; set along 1; set outward decreasing }
}

# one chain as a list of flops: out along one half of the band and back along the other
proc scan_order {units across along outward} {
  set units [lsort -integer -index $across $units]
  set half [expr {[llength $units] / 2}]
  set out [lsort -integer -$outward -index $along [lrange $units 0 [expr {$half - 1}]]]
  set back_order [expr {$outward eq "increasing" ? "decreasing" : "increasing"}]
  set back [lsort -integer -$back_order -index $along [lrange $units $half end]]
  set order {}
  foreach unit [concat $out $back] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# core bands by flop count, matched to the chains' pins in the same order
set units [lsort -integer -index $across [scan_units $block [dict get $flops clk]]]
set total [llength [dict get $flops clk]]
set count [llength $core_chains]
set pin_order [lsort -integer -index 1 [lmap index $core_chains {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  list $index [expr {$across ? [$box yMin] : [$box xMin]}]
}]]
set band_units {}
set band 0
set filled 0
foreach unit $units {
  if {$filled >= ($band + 1) * $total / double($count) && $band < $count - 1} {
    incr band
  }
  dict lappend band_units $band $unit
  incr filled [llength [lindex $unit 2]]
}
set orders {}
for {set band 0} {$band < $count} {incr band} {
  set index [lindex $pin_order $band 0]
  dict set orders $index [scan_order [dict get $band_units $band] $across $along $outward]
}
dict set orders $ring_chain [scan_order [scan_units $block [dict get $flops ring_clk]] $across $along $outward]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# scan_out. SDFH has only QN, so every stage inverts, and a chain of odd
# length ends in an inverter to give scan_out the value shifted in.
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set scan_en [[$block findBTerm scan_en] getNet]
foreach index $chains {
  set order [dict get $orders $index]
  if {[llength $order] == 0} {
    error "scan_stitch: chain $index has no flop"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      [$inst findITerm SE] connect $scan_en
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach cell [scan_tie_cells $out_net] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && $net ne $out_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $cell
  }
  set length [llength $order]
  set end_master [expr {$length % 2 ? $inverter : $buffer}]
  set end [odb::dbInst_create $block $end_master "scan_out_driver_$index"]
  [$end findITerm A] connect $previous
  [$end findITerm Y] connect $out_net
  $end setLocation {*}[[lindex $order end] getLocation]
  $end setPlacementStatus PLACED

  set domain [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
  puts "scan_stitch: chain $index $domain $length flops, [$end_master getName] at scan_out, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
