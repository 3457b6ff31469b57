set_thread_count $::env(THREADS)

foreach lef $::env(LEFS) { read_lef $lef }
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design tl_port

utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {not found|no valid objects} $sdc_messages]} {
  error "a constraint in $::env(SDC) matches nothing"
}

# macros by master, in name order
set block [ord::get_db_block]
set links {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    tl_link { lappend links [$inst getName] }
    fakeregfile_128x64 { lappend banks [$inst getName] }
  }
}
set links [lsort -dictionary $links]
set banks [lsort -dictionary $banks]
if {[llength $links] != 4 || [llength $banks] != 8} {
  error "expected 4 partitions and 8 register files, found [llength $links] and [llength $banks]"
}
set link_master [[ord::get_db] findMaster tl_link]
set link_width [ord::dbu_to_microns [$link_master getWidth]]
set link_height [ord::dbu_to_microns [$link_master getHeight]]

# outline
# the partitions stand in link order down the east side, with plain channels between them, a
# strip of rows east of them for the port buffers and one north of them for ring and scan
set margin 1.08
set channel 10.8
set east_strip 5.4
set north_strip 5.4
set die_height [expr {2 * $margin + 4 * $link_height + 3 * $channel + $north_strip + 1.08}]
set die_width [expr {ceil($die_height / 1.1 / 0.432) * 0.432}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions, link 0 at the north
set link_x [expr {$die_width - $margin - $east_strip - $link_width}]
set link_y [expr {$margin + 1.08}]
foreach name [lreverse $links] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $link_x] [ord::microns_to_dbu $link_y]
  $inst setPlacementStatus FIRM
  set link_y [expr {$link_y + $link_height + $channel}]
}

# reorder banks in two facing columns across the reorder logic, halves of one bank side by side
# the west column is mirrored so that its pins face east
# The columns block M1 to M4, so they stand at the south end beside the receive pins and leave the
# north half, where the transmit path runs from the west edge to the spray by the partitions, free
# for east-west wires on every layer.
set bank_master [[ord::get_db] findMaster fakeregfile_128x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set column_x [list 16.2 [expr {16.2 + $bank_width + 17.28}]]
set bank_y [expr {ceil(($margin + 0.54) / 0.048) * 0.048}]
foreach name $banks {
  if {![regexp {bank\\?\[(\d+)\\?\].*half\\?\[(\d+)} $name -> row half]} {
    error "register file $name names no bank and half"
  }
  set inst [$block findInst $name]
  set y [expr {$bank_y + (3 - $row) * ($bank_height + 0.48)}]
  $inst setOrient [expr {$half == 0 ? "MY" : "R0"}]
  $inst setLocation [ord::microns_to_dbu [lindex $column_x $half]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# plain channels
# the rows at the height of a channel end at the partitions' west edge, so that the top's logic
# stays in the west strip, from which a channel or the east strip is reached only over wires
set channel_low [expr {$margin + 1.08 + $link_height}]
set row_end [ord::microns_to_dbu [expr {$link_x - 0.54}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
for {set index 0} {$index < 3} {incr index} {
  set low [ord::microns_to_dbu $channel_low]
  set high [ord::microns_to_dbu [expr {$channel_low + $channel}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set sites [expr {($row_end - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
  set channel_low [expr {$channel_low + $link_height + $channel}]
}

# rows and taps
# the strip east of the partitions keeps its short rows, because each row segment starts and
# ends with a tap cell on this platform, so the port buffers there sit within 5 um of a tap
tapcell -distance 25 -halo_width_x 0.54 -halo_width_y 0.54 -row_min_width 4 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# pins
# fabric ports on the west edge, transmit north of clk and rst_n and receive south; ring and
# scan on the north edge over the west strip, where the ring node and the partitions' ring and
# scan pins are; each list is spread in order from the north or the west, bit by bit from the
# most significant
proc spread_pins {edge patterns low high} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {$group eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary -decreasing $group]
  }
  set tracks [expr {int(($high - $low) / 0.048)}]
  set step [expr {$tracks / [llength $names]}]
  if {$step < 2} {
    error "[llength $names] pins do not fit between $low and $high"
  }
  set die [$block getDieArea]
  set index 0
  foreach name $names {
    if {$edge eq "north"} {
      set x [expr {0.012 + (int(ceil(($low - 0.012) / 0.048)) + $index * $step) * 0.048}]
      set y [expr {[ord::dbu_to_microns [$die yMax]] - 0.096}]
      place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
        -force_to_die_boundary
    } else {
      set x [expr {$edge eq "west" ? 0.096 : [ord::dbu_to_microns [$die xMax]] - 0.096}]
      set y [expr {0.012 + (int(floor(($high - 0.012) / 0.048)) - $index * $step) * 0.048}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
        -force_to_die_boundary
    }
    incr index
  }
}

set core_top [expr {$die_height - $margin}]
spread_pins west {
  fab_tx_valid fab_tx_ready fab_tx_dest* fab_tx_keep* fab_tx_data*
  clk rst_n
  fab_rx_valid fab_rx_ready fab_rx_keep* fab_rx_data*
} $margin $core_top
spread_pins north {
  ring_in_valid ring_in_sof ring_in_data* ring_clk ring_rst_n
  ring_out_valid ring_out_sof ring_out_data*
  scan_en scan_mode scan_in* scan_out*
} $margin [expr {$link_x - 0.54}]

# link pins level with the partition's own pins, so that each crosses the strip straight
foreach name $links {
  regexp {(\d+)$} $name -> link
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match lnk_* $pin_name]} {
      continue
    }
    set box [$iterm getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name "lnk${link}_[string range $pin_name 4 end]" -layer M4 \
      -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
  }
}

# scan flops
source $::env(SCAN_SWAP)

write_db $::env(OUT)/floorplan.odb
