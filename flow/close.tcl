# Closing stage: threshold-voltage swaps on the routed, extracted database.
#
# The repair stage sizes for setup with lvt cells only (flow/session.tcl), and each of its
# passes routes the changed nets again, so that its last figure comes from an estimate. An lvt
# cell and its slvt twin have the same outline and pins, and differ only in the implant layers,
# so a swap between them changes no wire: the parasitics extracted here stay exact, and the
# slack that this stage reads is the routed one. A cell on a path with less than
# CLOSE_SETUP_MARGIN ps of setup slack at SS goes to slvt, round by round, and so does the
# driver of a pin over CLOSE_SLEW_TARGET ps of slew; a swap is taken back when a hold path
# through the cell then has less than CLOSE_HOLD_MARGIN ps at FF. Registers,
# clock gates and clock-network cells are never swapped, so that clock arrivals and the port
# budgets that count from them stay as the repair stage left them.
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] repair_clock.tcl]
open_stage repair

# extracted parasitics, read for each corner, as in the final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/close.spef
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/close.spef }
set ::clock_tree_built 1
read_constraints
foreach corner {SS FF} { read_spef -corner $corner $::env(OUT)/close.spef }
report_stage $::env(OUT)/close_before.rpt

# the slvt twin of an instance's lvt master, or "" where the instance must stay as it is
proc close_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base] || [string match clkbuf* [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set twin ${base}_ASAP7_75t_SL
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# the least hold slack at FF over an instance's pins, in ps
proc close_hold_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# the worst slack of one side, in ps
proc close_worst {side corner} {
  set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path_end slack]]
}

# a candidate for the swap (name: {instance lvt slvt}), unless seen or kept back before
proc close_candidate {candidatesVar kept_back inst} {
  upvar $candidatesVar candidates
  set name [$inst getName]
  if {[dict exists $candidates $name] || [dict exists $kept_back $name]} {
    return
  }
  set twin [close_twin $inst]
  if {$twin ne ""} {
    dict set candidates $name [list $inst [[$inst getMaster] getName] $twin]
  }
}

# each instance's master before the swaps, to list those that changed
set initial [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set initial [$inst getName] [[$inst getMaster] getName]
}

set margin $::env(CLOSE_SETUP_MARGIN)
set hold_margin $::env(CLOSE_HOLD_MARGIN)
set swapped 0
set kept_back [dict create]
for {set round 1} {$round <= $::env(CLOSE_ROUNDS)} {incr round} {
  # the instances of every path under the margin, read before any swap
  set candidates [dict create]
  set endpoints 0
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    incr endpoints
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      close_candidate candidates $kept_back [$iterm getInst]
    }
  }
  set slew_pins 0
  foreach iterm [repair_slew_violators $::env(CLOSE_SLEW_TARGET)] {
    set driver [[$iterm getNet] getFirstOutput]
    incr slew_pins
    if {$driver ne "NULL"} {
      close_candidate candidates $kept_back [$driver getInst]
    }
  }
  puts [format "close: round %d, %d endpoints under %s ps, %d pins over %s ps of slew, %d cells to swap" \
    $round $endpoints $margin $slew_pins $::env(CLOSE_SLEW_TARGET) [dict size $candidates]]
  if {![dict size $candidates]} {
    break
  }
  dict for {name entry} $candidates {
    lassign $entry inst lvt twin
    replace_cell [get_cells $name] $twin
  }
  # a swap that leaves a hold path through the cell under the hold margin is taken back
  set back 0
  dict for {name entry} $candidates {
    lassign $entry inst lvt twin
    set hold [close_hold_slack $inst]
    if {$hold ne "" && $hold < $hold_margin} {
      replace_cell [get_cells $name] $lvt
      dict set kept_back $name 1
      puts [format "close: %s kept %s, hold %.1f ps as %s" $name $lvt $hold $twin]
      incr back
    }
  }
  incr swapped [expr {[dict size $candidates] - $back}]
  puts [format "close: round %d swapped %d, took back %d; worst setup %s ps at SS, worst hold %s ps at FF" \
    $round [expr {[dict size $candidates] - $back}] $back [close_worst max SS] [close_worst min FF]]
}
puts "close: $swapped cells swapped to slvt, [dict size $kept_back] kept lvt for hold"

set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "close: %d of %d core cells slvt (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Extraction drops the router's patches from the database in memory, so this session writes no
# database: the swaps go to a list, which flow/close_apply.tcl makes on the repair database as
# routed. A close.odb written here lost the patches, and sign-off of the top then read 18,176
# minimum-area markers on M2 and wires missing from the GDS.
set list [open $::env(OUT)/close_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $initial [$inst getName]] &&
      [[$inst getMaster] getName] ne [dict get $initial [$inst getName]]} {
    puts $list "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $list
report_stage $::env(OUT)/close.rpt
