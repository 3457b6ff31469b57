# Edits that only the top's repair stage makes, in its first pass (flow/repair.tcl), beside those of
# flow/repair_clock.tcl. Only the top's stages digest this file (flow/pnr_tl_port.mk).

# A partition's clock pin gets a clock buffer of its own beside it (master), so that the slew
# at the pin no longer rides on the top's leaf wires. The tree builder hung u_link0/clk and
# u_link2/clk, 142 um apart, on one BUFx8 leaf with 67 fF of wire: 188 and 179 ps of slew at TT
# against the specification's 60 ps for clock pins, where the partition's own sign-off assumes
# its constraints' driving cell. Every partition clock pin gets one, so that each partition's
# clock moves by about the same buffer delay, which the timing pass then times.
proc repair_block_clock_buffers {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] ||
        [lsearch -exact $::env(CTS_LEAF_MACROS) [[$inst getMaster] getName]] >= 0} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set name "repair_block_clock_[llength $added]"
      set buffer [repair_buffer_loads $block $master $name [list $iterm] CLOCK]
      repair_place_beside $buffer $inst $iterm
      puts "repair: [$inst getName]/[[$iterm getMTerm] getName] buffered by $name ([$master getName])"
      lappend added $name
    }
  }
  return $added
}

# A net on a path with less than margin ps of setup slack, driven by a register or gate (not a
# buffer or inverter, which are a split already) with at least min_fanout loads, keeps on the
# driver its loads that have less than margin + 40 ps of slack, and the others move behind a
# buffer beside the driver (BUFx4, or BUFx8 for more than 12 loads); 40 ps covers the new
# buffer's delay and wire, which this session times without the wire. Where every load is
# critical and the driver has no stronger cell (a scan register: SDF* is not used) and drives
# over 150 ps of slew, one buffer beside it takes all the loads, which leaves the driver only the
# buffer's input: the top's credit table missed setup by 10.6 ps from an SDFHx1 with 16 loads
# at 196 ps of slew, which the sizing-only timing pass could not mend. In the first pass, so
# that the split nets are routed before the timing pass times them.
proc repair_split_fanout {block margin min_fanout limit} {
  set added {}
  # the drivers are taken from the paths before any edit, since a path found before an edit
  # can't be read after it
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [lindex [sta::sta_to_db_pin $pin] 0]
      }
    }
  }
  set seen [dict create]
  foreach iterm $drivers {
    if {[llength $added] >= $limit} {
      break
    }
    if {$iterm eq "NULL" || $iterm eq "" || [dict exists $seen $iterm]} {
      continue
    }
    dict set seen $iterm 1
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] < $min_fanout || [llength [$net getBTerms]]} {
      continue
    }
    set critical {}
    set others {}
    foreach load $loads {
      set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set slack [get_property $load_pin slack_max]
      if {$slack eq "" || $slack < $margin + 40} {
        lappend critical $load
      } else {
        lappend others $load
      }
    }
    if {![llength $others] && [repair_stronger_master [[$iterm getInst] getMaster]] eq "" &&
        [get_property [get_pins $name] slew_max_rise] > 150} {
      set others $critical
      set critical {}
    } elseif {![llength $critical] || [llength $others] < 2} {
      puts [format "repair: %s has %d loads, %d of them under the margin: not split" $name \
        [llength $loads] [llength $critical]]
      continue
    }
    set buffer_name "repair_split_[llength $added]"
    set master [[ord::get_db] findMaster \
      [expr {[llength $others] > 12 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]]
    set buffer [repair_buffer_loads $block $master $buffer_name $others SIGNAL]
    set location [[$iterm getInst] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    puts [format "repair: %s keeps %d of %d loads; %d behind %s" $name [llength $critical] \
      [llength $loads] [llength $others] $buffer_name]
    lappend added $buffer_name
  }
  return $added
}
