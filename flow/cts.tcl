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

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage $::env(OUT)/cts_before_repair.rpt

# setup and hold repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage $::env(OUT)/cts.rpt

write_db $::env(OUT)/cts.odb
