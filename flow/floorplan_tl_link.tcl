set_thread_count $::env(THREADS)

foreach lef $::env(LEFS) { read_lef $lef }
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design tl_link
read_sdc $::env(SDC)

# outline, 3:1 with the long side east-west
set die_width 168.048
set die_height 56.16
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# window macros along the north edge, pins facing south
# R90 turns the pin edge south with the write pins west and the read pins east; both lower
# left corners sit 24 nm past a multiple of 48 nm, so that every pin lies on an M5 track.
set block [ord::get_db_block]
set core_top [expr {$die_height - $margin}]
set data_macro ""
set tag_macro ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set data_macro $inst }
    fakeram7_256x34 { set tag_macro $inst }
  }
}
if {$data_macro eq "" || $tag_macro eq ""} {
  error "window macros not found in the netlist"
}

set data_width [ord::dbu_to_microns [[$data_macro getMaster] getHeight]]
set data_height [ord::dbu_to_microns [[$data_macro getMaster] getWidth]]
set tag_width [ord::dbu_to_microns [[$tag_macro getMaster] getHeight]]
set tag_height [ord::dbu_to_microns [[$tag_macro getMaster] getWidth]]
set data_x 21.0
set data_y [expr {floor(($core_top - $data_height) / 0.048) * 0.048}]
set tag_x [expr {$data_x + $data_width}]
set tag_y [expr {floor(($core_top - $tag_height) / 0.048) * 0.048}]
foreach {macro x y} [list $data_macro $data_x $data_y $tag_macro $tag_x $tag_y] {
  $macro setOrient R90
  $macro setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $macro setPlacementStatus FIRM
}

# rows and taps
# the rows west and east of the macros are kept at least 14 um long, so that they get taps
tapcell -distance 25 -halo_width_x 1.08 -halo_width_y 2.16 -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# pins
# each edge lists its ports in data-flow order, north first, bit by bit from the most
# significant, spread evenly over the edge on M4 tracks
proc spread_pins {edge patterns y_low y_high} {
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
  set tracks [expr {int(($y_high - $y_low) / 0.048)}]
  set step [expr {$tracks / [llength $names]}]
  if {$step < 2} {
    error "[llength $names] pins do not fit between $y_low and $y_high"
  }
  set first [expr {int(ceil(($y_high - 0.012) / 0.048))}]
  set x [expr {$edge eq "west" ? 0.096 : [ord::dbu_to_microns [[$block getDieArea] xMax]] - 0.096}]
  set index 0
  foreach name $names {
    set y [expr {0.012 + ($first - $index * $step) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    incr index
  }
}

spread_pins west {
  ring_in_valid ring_in_sof ring_in_data* ring_out_valid ring_out_sof ring_out_data*
  ring_clk ring_rst_n scan_en scan_mode scan_in* scan_out*
  top_tx_next_seq* top_tx_valid top_tx_tag* top_tx_data* top_tx_credit
  clk rst_n
  top_link_up top_link_failed top_window_empty top_rx_head*
  top_rx_valid top_rx_seq* top_rx_data* top_rx_update* top_rx_credit
} $margin $core_top

spread_pins east {
  lnk_tx_valid lnk_tx_kind* lnk_tx_lseq* lnk_tx_tag* lnk_tx_ack* lnk_tx_data* lnk_tx_crc*
  lnk_tx_credit
  lnk_rx_credit
  lnk_rx_valid lnk_rx_kind* lnk_rx_lseq* lnk_rx_tag* lnk_rx_ack* lnk_rx_update* lnk_rx_data*
  lnk_rx_crc*
} $margin $core_top

# signal routing stays on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5

# scan flops
source $::env(SCAN_SWAP)

write_db $::env(OUT)/floorplan.odb
