set_thread_count $::env(THREADS)

foreach lef $::env(LEFS) { read_lef $lef }
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design tl_link
read_sdc $::env(SDC)

# outline, 3:1 with the long side east-west
set die_width 168.048
set die_height 60.48
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# window macros, upright at the two ends of the core and centred on its height
# Every macro pin is an M4 square on the macro's west edge, and MY turns it east. No
# signal can cross a macro on M2 to M5 east-west, so each end is crossed only by the port
# nets of its own edge, in the two bands above and below the macros. At the west the tag
# macro faces the port channel and the low data half stands back to back with it, facing
# the logic; at the east the high data half faces the logic with the link ports' channel
# behind it.
set block [ord::get_db_block]
set core_left $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set data_macros {}
set tag_macro ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend data_macros $inst }
    fakeram7_256x34 { set tag_macro $inst }
  }
}
if {[llength $data_macros] != 2 || $tag_macro eq ""} {
  error "expected two fakeram_256x64 and one fakeram7_256x34, found [llength $data_macros] and '$tag_macro'"
}
set data_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_macros]
lassign $data_macros data_high data_low

set data_width [ord::dbu_to_microns [[$data_low getMaster] getWidth]]
set tag_width [ord::dbu_to_microns [[$tag_macro getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$data_low getMaster] getHeight]]

# a multiple of 48 nm for the lower edges puts every macro pin on an M4 track
set macro_y [expr {round(($die_height - $macro_height) / 2 / 0.048) * 0.048}]

# each end channel keeps 16.2 um of rows outside the 1.08 um keep-out
set channel 17.28
set tag_x [expr {round(($core_left + $channel) / 0.048) * 0.048}]
set low_x [expr {$tag_x + $tag_width}]
set high_x [expr {round(($core_right - $channel - $data_width) / 0.048) * 0.048}]

foreach {macro orient x} [list $tag_macro R0 $tag_x $data_low MY $low_x $data_high R0 $high_x] {
  $macro setOrient $orient
  $macro setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $macro_y]
  $macro setPlacementStatus FIRM
}

# rows and taps
# No rows are made above or below the macros, which leaves both bands to the wires that
# cross the ends. The rows beside the macros are at least 14 um long, so that they get taps.
tapcell -distance 25 -halo_width_x 1.08 -halo_width_y 7.2 -row_min_width 14 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# pins
# Each edge lists its ports in data-flow order, north first, bit by bit from the most
# significant, spread evenly over the edge on M4 tracks. A port goes to the pattern that
# names it most closely, so that a new port joins its group, and a port that no pattern
# names stops the run.
proc literal_length {pattern} {
  return [string length [string map {* "" ? ""} $pattern]]
}

proc edge_ports {patterns} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pattern $patterns { dict set groups $pattern {} }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set best ""
    foreach pattern $patterns {
      if {[string match $pattern $name] &&
          ($best eq "" || [literal_length $pattern] > [literal_length $best])} {
        set best $pattern
      }
    }
    if {$best ne ""} {
      dict lappend groups $best $name
    }
  }
  set names {}
  dict for {pattern group} $groups {
    lappend names {*}[lsort -dictionary -decreasing $group]
  }
  return $names
}

proc spread_pins {edge names y_low y_high} {
  set block [ord::get_db_block]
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

set west_ports [edge_ports {
  ring_in_valid ring_in_sof ring_in_data* ring_out_valid ring_out_sof ring_out_data*
  ring_clk ring_rst_n scan_en scan_mode scan_in* scan_out*
  top_tx_next_seq* top_tx_valid top_tx_tag* top_tx_data* top_tx_* top_tx_credit
  clk rst_n
  top_port_up top_partition_up top_link_up top_link_failed top_window_empty top_*
  top_rx_head* top_rx_valid top_rx_seq* top_rx_data* top_rx_update* top_rx_* top_rx_credit
}]
set east_ports [edge_ports {
  lnk_tx_valid lnk_tx_kind* lnk_tx_lseq* lnk_tx_tag* lnk_tx_ack* lnk_tx_data* lnk_tx_crc*
  lnk_tx_* lnk_tx_credit
  lnk_port_up lnk_adapter_up lnk_*
  lnk_rx_credit
  lnk_rx_valid lnk_rx_kind* lnk_rx_lseq* lnk_rx_tag* lnk_rx_ack* lnk_rx_update* lnk_rx_data*
  lnk_rx_crc* lnk_rx_*
}]
set placed [concat $west_ports $east_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "no edge names port [$bterm getName]"
  }
}
spread_pins west $west_ports $margin $core_top
spread_pins east $east_ports $margin $core_top

# signal routing stays on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5

# scan flops
source $::env(SCAN_SWAP)

write_db $::env(OUT)/floorplan.odb
