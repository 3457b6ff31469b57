source [file join [file dirname [info script]] session.tcl]
open_stage place
read_constraints
set block [ord::get_db_block]

# macros on the register tree
# The tree builder would give the macros a tree of their own, clocked well before the
# registers, which costs hold buffers on every macro output. Their clock pins are taken off
# the clock net here and joined to the nearest register leaf once the tree is built.
set held {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -glob $::env(CTS_LEAF_MACROS) $master] < 0} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend held $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "clock pins of [expr {[llength $held] / 2}] macros held off the tree"

# clock tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# clock buffers left far from their loads are moved to them before legalization (flow/session.tcl)
puts "clock tree: [move_clock_buffers $::env(CTS_CLOCK_BUFFER_DISTANCE)] clock buffers moved to their loads"

# each held macro joins the leaf net whose buffer is nearest, among those that clock registers
proc register_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set following {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isClocked]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master] && [regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        } elseif {[regexp {^(DFF|SDF)} $master]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set nets $following
  }
  return $leaves
}

foreach {iterm net} $held {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [register_leaves $net] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$net getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] on [$best getName], [ord::dbu_to_microns $best_distance] um away"
}

# scan neighbours on one clock net where the level asks for it
if {$::env(SCAN_REORDER) eq "1"} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# gated branches clocked early or late
# The tree builder balances a clock gate's branch against the free ones coarsely, and at the
# top it left a branch up to 65 ps ahead of the registers' mean arrival at SS. The gate of
# such a branch closes its enable that much sooner, which the egress gates behind fab_rx_ready
# cannot afford. Buffers ahead of the gate's clock pin bring the branch back to the mean.
# It also hung the egress output gates of lanes 1 and 3 below two delay buffers more than
# lane 0's, so that their port registers arrived 55 ps after the mean at SS against a port
# skew limit of 45.5 ps; such a gate takes its clock from ahead of those buffers.
if {[info exists ::env(CTS_GATE_BALANCE)] && $::env(CTS_GATE_BALANCE) ne ""} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name register_pins means
  set mean [expr {[dict get $means SS] * 1e12}]
  set latency {}
  dict for {pin corners} $register_pins {
    dict set latency [sta::get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]
  }

  proc gated_registers {net latency} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $latency $name]} {
        lappend found [dict get $latency $name]
      } elseif {[regexp {^(BUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[gated_registers [$output getNet] $latency]
          }
        }
      }
    }
    return $found
  }

  set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set step 23.0
  set inserted 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set arrivals [gated_registers [$output getNet] $latency]
    if {![llength $arrivals]} {
      continue
    }
    set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set clock_pin [$gate findITerm CLK]

    # a late branch climbs past the delay buffers that the tree builder put ahead of its gate
    if {$early < -$::env(CTS_GATE_BALANCE)} {
      set count [expr {int(round(-$early / $step))}]
      set skipped 0
      while {$skipped < $count} {
        set net [$clock_pin getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(delaybuf|gatedelay)_} [[$driver getInst] getName]]} {
          break
        }
        set buffer [$driver getInst]
        $clock_pin disconnect
        $clock_pin connect [[$buffer findITerm A] getNet]
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        }
        incr skipped
      }
      puts [format "%s branch of %d registers %.1f ps late, %d delay buffers skipped" \
        [$gate getName] [llength $arrivals] [expr {-$early}] $skipped]
      continue
    }
    if {$early <= $::env(CTS_GATE_BALANCE)} {
      continue
    }
    set count [expr {min(8, int(round($early / $step)))}]
    lassign [$clock_pin getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set source [$clock_pin getNet]
      set buffer [odb::dbInst_create $block $delay_master "gatedelay_$inserted"]
      set net [odb::dbNet_create $block "gatedelaynet_$inserted"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
    }
    puts [format "%s branch of %d registers %.1f ps early, %d buffers" [$gate getName] \
      [llength $arrivals] $early $count]
  }
  puts "clock gate branches: $inserted delay buffers"
  detailed_placement
}

# port budgets now count from the mean arrival of the built tree
# At the top the constraints are read after the estimate, as sign-off reads them after
# extraction, so that the register taken for the mean arrival is the one nearest it on
# these parasitics and not on bare pins.
set ::clock_tree_built 1
if {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS) eq "1"} {
  estimate_parasitics -placement
  read_constraints
} else {
  read_constraints
  estimate_parasitics -placement
}
report_stage $::env(OUT)/cts_before_repair.rpt

# setup and hold repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
set before_hold [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
spread_new_cells $before_hold

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage $::env(OUT)/cts.rpt

write_db $::env(OUT)/cts.odb
