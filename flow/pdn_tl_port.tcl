set_thread_count $::env(THREADS)

read_db $::env(OUT)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid of the top's own rows: rails on M1 and M2, M5 and M6 straps as in the partition
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# mesh over the whole die: M7 straps share the layer with signals, M8 and M9 carry power only
# M9 straps stand 8 um apart for each net, so that every 16 um bump pad covers two of them
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.4 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the kit's V6 and V8 spacing, so their cuts are pitched apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name link -voltage_domains CORE -macro -cells tl_link -grid_over_boundary
add_pdn_connect -grid link -layers {M6 M7} -cut_pitch {0.078 0.078}

# reorder banks: M4 rails run east-west, so M5 straps over them take the rails to the M6 straps
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# every supply pin on its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# bump feed points for the static drop
# each rail has C4 bumps 50 um apart, the ground grid offset by 25 um in both directions; a
# bump feeds the grid through every M9 strap of its net under its 16 um pad, given as points
# 4 um apart along each strap
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set sources [open $::env(OUT)/power_sources.toml w]
puts $sources "# written by flow/pdn_tl_port.tcl: points on the M9 straps under each bump pad"
puts $sources "\[power\]"
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict set straps [expr {([$wire xMin] + [$wire xMax]) / 2}] 1
    }
  }
  set points {}
  for {set x $offset} {$x + 8.0 <= $die_width} {set x [expr {$x + 50.0}]} {
    for {set y $offset} {$y + 8.0 <= $die_height} {set y [expr {$y + 50.0}]} {
      set covered 0
      foreach middle [lsort -integer [dict keys $straps]] {
        set middle [ord::dbu_to_microns $middle]
        if {$middle < $x - 8.0 || $middle > $x + 8.0} {
          continue
        }
        incr covered
        foreach step {-6.0 -2.0 2.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $middle [expr {$y + $step}]]
        }
      }
      if {$covered < 2} {
        error "the $net bump at $x $y covers $covered M9 straps"
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $sources

write_db $::env(OUT)/pdn.odb
