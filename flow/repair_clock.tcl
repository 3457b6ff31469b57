# Clock and port edits of the repair stage (flow/repair.tcl), made on the routed database before its
# repair. Each returns the names of the cells that it added, which stay free for legalization.

# the first cell up a clock net that is not a buffer or inverter (a clock gate, or the port)
proc repair_clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# An input port whose net meets a cell other than a buffer, or an output port driven by
# anything but a buffer, gets a BUFx4 at the port, as the placement stage gives each port. The
# tree stage's restitch of the chains once left scan_in ports on their first register's SI.
proc repair_port_buffers {block} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set buffered 1
    foreach iterm $iterms {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    if {[$bterm getIoType] ni {INPUT OUTPUT}} {
      error "repair: port [$bterm getName] has no buffer and is neither input nor output"
    }
    set name "repair_port_[llength $added]"
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    $inner setSigType SIGNAL
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "repair: port [$bterm getName] buffered by $name"
    lappend added $name
  }
  return $added
}

# Useful skew at a macro (slacks and margin in ps, the constraints' unit): a macro on the register tree whose inputs miss setup at SS by more
# than the margin, while the paths from its outputs keep twice that much, gets clock buffers
# ahead of its clock pin, one at a time while both hold, up to limit. The partition's tag macro
# joined a leaf that arrives about 50 ps before the transmit FIFO's read pointer, whose path
# through the read multiplexer and the tag's check bits missed by 58.6 ps on the routed database,
# while the macro's outputs had 469 ps. The hold repair that follows mends its inputs at FF.
proc repair_pin_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc repair_macro_skew {block masters margin limit} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added {}
  foreach inst [$block getInsts] {
    if {[lsearch -glob $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set name [$inst getName]
    set clock_pins [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    if {[llength $clock_pins] != 1} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    set clock_iterm [$inst findITerm [get_property [lindex $clock_pins 0] lib_pin_name]]
    lassign [$clock_iterm getAvgXY] found x y
    set count 0
    while {$count < $limit} {
      set in [repair_pin_slack $inputs]
      set out [repair_pin_slack $outputs]
      if {$in >= $margin || $out < 2 * $margin - $in} {
        break
      }
      set buffer_name "repair_macro_clock_[llength $added]"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block "${buffer_name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_iterm getNet]
      [$buffer findITerm Y] connect $net
      $clock_iterm disconnect
      $clock_iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # a buffer that does not raise the inputs' slack is taken out again: their worst path
      # then starts at the same clock, through the macro's own outputs
      if {[repair_pin_slack $inputs] < $in + 1.0} {
        $clock_iterm disconnect
        $clock_iterm connect [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        puts [format "repair: %s inputs %.1f ps do not follow its clock; no clock buffer" $name $in]
        break
      }
      lappend added $buffer_name
      incr count
      puts [format "repair: %s inputs %.1f ps, outputs %.1f ps: clock buffer %s" $name \
        $in $out $buffer_name]
    }
    if {$count} {
      puts [format "repair: %s inputs %.1f ps, outputs %.1f ps after %d clock buffers" $name \
        [repair_pin_slack $inputs] [repair_pin_slack $outputs] $count]
    }
  }
  return $added
}

# registers that a port reaches through logic, or that reach a port (odb instances as keys);
# direction forward follows inputs to outputs from the input ports, backward the reverse. The
# scan enable and scan inputs count as ports too, so every scan register is in the set on the
# partition (4,259 registers, where sign-off's port check names 792), and the move below takes
# any register so far from the mean.
proc repair_port_walk {nets direction foundVar} {
  upvar $foundVar found
  set seen [dict create]
  set from [expr {$direction eq "forward" ? "isInputSignal" : "isOutputSignal"}]
  set to [expr {$direction eq "forward" ? "isOutputSignal" : "isInputSignal"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm $from]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set found $inst 1
        continue
      }
      if {[dict exists $seen $inst] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      dict set seen $inst 1
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other $to] && $next ne "NULL" && [$next getSigType] ni {POWER GROUND CLOCK}} {
          lappend nets $next
        }
      }
    }
  }
}

proc repair_port_registers {block} {
  set found [dict create]
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      lappend outputs $net
    }
  }
  repair_port_walk $inputs forward found
  repair_port_walk $outputs backward found
  return $found
}

# Port-register skew: a register on a port path whose clock arrives farther than limit ps from
# the clock's mean at any corner moves to the nearest leaf of the same gate (or the ungated
# tree) whose registers arrive within half the limit at every corner, if its driver is within
# reach um. The partition's u_tx_fifo.in_data[55] hung on a leaf 57 ps after the mean at SS,
# against sign-off's 45.5 ps.
proc repair_port_skew {block clock limit reach} {
  lassign [::clock_arrival::measure $clock] name register_pins means
  if {![dict size $means]} {
    error "repair: $clock has no propagated arrival"
  }
  set limit [expr {$limit * 1e-12}]
  set ports [repair_port_registers $block]
  # each leaf's registers, their mean offset at each corner, and its gate
  set leaves [dict create]
  set offsets [dict create]
  dict for {pin corners} $register_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set worst 0
    dict for {corner time} $corners {
      set off [expr {$time - [dict get $means $corner]}]
      dict lappend offsets [$net getName] $corner $off
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    dict lappend leaves [$net getName] [list $iterm $worst [dict exists $ports [$iterm getInst]]]
  }
  set good {}
  dict for {leaf items} $leaves {
    set sums [dict create]
    foreach {corner off} [dict get $offsets $leaf] {
      dict lappend sums $corner $off
    }
    set fits 1
    dict for {corner values} $sums {
      if {abs([tcl::mathop::+ {*}$values] / [llength $values]) > $limit / 2} {
        set fits 0
      }
    }
    set net [$block findNet $leaf]
    set driver [$net getFirstOutput]
    if {$fits && $driver ne "NULL"} {
      lassign [$driver getAvgXY] found x y
      lappend good [list $net [repair_clock_root $net] $x $y]
    }
  }

  set moved 0
  dict for {leaf items} $leaves {
    foreach item $items {
      lassign $item iterm worst on_port
      if {!$on_port || abs($worst) <= $limit} {
        continue
      }
      set net [$iterm getNet]
      set root [repair_clock_root $net]
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach candidate $good {
        lassign $candidate other other_root cx cy
        if {$other_root ne $root || $other eq $net} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {[ord::dbu_to_microns $distance] > $reach} {
          continue
        }
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $other $distance]
        }
      }
      set cell [[$iterm getInst] getName]
      if {$best eq ""} {
        puts [format "repair: %s at %.1f ps from the mean has no leaf within %s um to join" $cell \
          [expr {$worst * 1e12}] $reach]
        continue
      }
      lassign $best other distance
      $iterm disconnect
      $iterm connect $other
      incr moved
      puts [format "repair: %s at %.1f ps from the mean moved from %s to %s, %.1f um away" $cell \
        [expr {$worst * 1e12}] [$net getName] [$other getName] [ord::dbu_to_microns $distance]]
    }
  }
  # A leaf whose every register moved is taken out with its buffer. On the top of commit 909f521
  # all eight registers of clknet_leaf_413_clk_regs moved, and the route of its lone driver pin
  # stopped on DRT-0222.
  dict for {leaf items} $leaves {
    set net [$block findNet $leaf]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    puts "repair: $leaf has no register left, [$buffer getName] removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return $moved
}

# Slew misses that repair_design leaves: this session times a net with no wire unless the routed
# parasitics have it (EST-0027), so repair_design does not see a miss that the routed wire alone
# makes. The partition's first run kept an INVx1 on five loads up to 97 um away at 330 ps. Each
# net with a load pin over target ps (SS) has its driver sized up to the next stronger cell of its
# family, for up to rounds rounds; sizing keeps the nets and their parasitics. The target lies
# under the 320 ps limit, since the nets are routed again after the pass: on the top, an INVx2
# driving a partition 175 um away read under the limit here and 326 ps once routed again.
proc repair_slew_violators {target} {
  set iterms {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $target} {
        set iterm [lindex [sta::sta_to_db_pin $pin] 0]
        if {$iterm ne "NULL" && $iterm ne ""} {
          lappend iterms $iterm
        }
        break
      }
    }
  }
  return $iterms
}

proc repair_stronger_master {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> family strength fast flavour]} {
    return ""
  }
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^(.+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$other getName] -> other_family other_strength \
              other_fast other_flavour]} {
        continue
      }
      if {$other_family ne $family || $other_flavour ne $flavour || $other_strength <= $strength} {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$other getName]]} {
          set banned 1
        }
      }
      if {!$banned && ($best eq "" || $other_strength < $best_strength)} {
        set best $other
        set best_strength $other_strength
      }
    }
  }
  return $best
}

# A slew driver that has no stronger cell gives half of its loads to a BUFx12 on its own net: the
# half farther from it along the longer side of the loads' box, with the buffer at the half's
# centre. A driver of fewer than four loads gets the BUFx12 halfway along the wire to them. A copy
# of the driver on its input net served worse: on the trial top of the flow of commit 909f521 the
# copy of wire10628 doubled the load of the scan_mode port buffer, whose net read 508.8 ps once
# routed.
proc repair_split_slew_loads {block inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend loads [list $x $y $load]
    }
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set repeater [expr {[llength $loads] < 4}]
  if {$repeater} {
    set near {}
    set far $loads
  } else {
    set half [expr {[llength $loads] / 2}]
    set near [lrange $loads 0 [expr {$half - 1}]]
    set far [lrange $loads $half end]
    set origin [lindex [$inst getLocation] $axis]
    set near_centre [expr {([lindex $near 0 $axis] + [lindex $near end $axis]) / 2}]
    set far_centre [expr {([lindex $far 0 $axis] + [lindex $far end $axis]) / 2}]
    if {abs($near_centre - $origin) > abs($far_centre - $origin)} {
      lassign [list $near $far] far near
    }
  }

  set index 0
  while {[$block findInst "repair_slew_split_$index"] ne "NULL"} {
    incr index
  }
  set name "repair_slew_split_$index"
  set second [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  [$second findITerm A] connect $net
  set inner [odb::dbNet_create $block "${name}_net"]
  $inner setSigType SIGNAL
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $inner
    incr sum_x $x
    incr sum_y $y
  }
  [$second findITerm Y] connect $inner
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  if {$repeater} {
    lassign [$output getAvgXY] found driver_x driver_y
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
  }
  $second setLocation $x $y
  $second setPlacementStatus PLACED
  foreach changed [list $net $inner] {
    est::estimate_parasitic_net [sta::find_net [$changed getName]]
  }
  puts [format "repair: slew driver %s keeps %d loads; %d behind %s" [$inst getName] [llength $near] \
    [llength $far] $name]
  return $name
}

proc repair_size_slew_drivers {target rounds} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    foreach iterm [repair_slew_violators $target] {
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    set strongest [dict filter $drivers script {name inst} {
      expr {[repair_stronger_master [$inst getMaster]] eq ""}
    }]
    set changed [repair_size_up $drivers "slew driver"]
    dict for {name inst} $strongest {
      if {[repair_split_slew_loads $block $inst] ne ""} {
        incr changed
      }
    }
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  return $sized
}

# each cell of drivers (name: odb instance) to the next stronger cell of its family; returns the
# count sized
proc repair_size_up {drivers kind} {
  set changed 0
  dict for {name inst} $drivers {
    set stronger [repair_stronger_master [$inst getMaster]]
    if {$stronger eq ""} {
      puts "repair: $kind $name ([[$inst getMaster] getName]) has no stronger cell"
      continue
    }
    puts "repair: $kind $name [[$inst getMaster] getName] to [$stronger getName]"
    replace_cell [get_cells $name] [$stronger getName]
    incr changed
  }
  return $changed
}

# a new buffer (master, named name) between the net of loads (iterms of one net) and those loads,
# on a net of its own of sigtype; returns the buffer, which is left for the caller to place
proc repair_buffer_loads {block master name loads sigtype} {
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  $inner setSigType $sigtype
  [$buffer findITerm A] connect [[lindex $loads 0] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm Y] connect $inner
  return $buffer
}

# a new cell beside a pin of inst, outside inst when the pin lies on its edge; legalization then
# takes it to the nearest free site
proc repair_place_beside {cell inst iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set width [[$cell getMaster] getWidth]
  if {$x <= [$box xMin]} {
    set x [expr {[$box xMin] - $width - [ord::microns_to_dbu 1.0]}]
  } elseif {$x >= [$box xMax]} {
    set x [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Clock nets whose slowest clock pin exceeds limit ps at SS have their driver sized up, one
# step a round, for up to rounds rounds. The specification holds clock pins to 60 ps at TT, where
# this session does not time: the top's worst leaf read 82.3 ps at SS and 65.2 ps at TT, the
# partition's 70.4 and 61.4 ps, and that partition leaf read under 64 ps on the timing pass's
# input and 70.4 ps once routed again.
proc repair_clock_slew_drivers {limit rounds} {
  set block [ord::get_db_block]
  set sized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    set worst [dict create]
    foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $limit} {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set name [[$driver getInst] getName]
        dict set drivers $name [$driver getInst]
        if {![dict exists $worst $name] || [lindex [dict get $worst $name] 1] < $slew} {
          dict set worst $name [list [get_full_name $pin] $slew]
        }
      }
    }
    dict for {name pin_slew} $worst {
      puts [format "repair: clock driver %s: %s at %.1f ps" $name {*}$pin_slew]
    }
    set changed [repair_size_up $drivers "clock driver"]
    incr sized $changed
    if {!$changed} {
      break
    }
  }
  return $sized
}

# A macro input that keeps less than margin ps of hold at FF after the hold repair gets a BUFx2
# ahead of the pin, up to limit a pin (one in the flow), while its setup slack stays 20 ps over
# the setup margin. The route after the pass took about 4.4 ps from the partition's tag macro write data, which the
# repair had left at its 4 ps margin (-0.4 ps at sign-off), and flat timing reads hold inside a
# partition up to 6 ps worse than alone; a margin for every endpoint gave 393 buffers whose
# route did not converge.
proc repair_macro_hold {block masters margin setup_margin limit} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins $pin_name]
      if {[get_property $pin is_register_clock]} {
        continue
      }
      for {set count 0} {$count < $limit} {incr count} {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $hold >= $margin || $setup eq "" || $setup < $setup_margin + 20} {
          break
        }
        set buffer_name "repair_macro_hold_[llength $added]"
        set buffer [repair_buffer_loads $block $master $buffer_name [list $iterm] SIGNAL]
        repair_place_beside $buffer $inst $iterm
        puts [format "repair: %s hold %.1f ps, setup %.1f ps: %s" $pin_name $hold $setup $buffer_name]
        lappend added $buffer_name
      }
    }
  }
  return $added
}
