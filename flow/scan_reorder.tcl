# scan chains in clock leaf order
# A chain stitched by location before the tree passes between leaves of different branches,
# and each such link is a hold path with the skew between them (84 ps between gated and free
# branches at the top). After the tree each chain is walked from its scan_in bit and stitched
# again with its registers grouped by the net that clocks them, the groups in the order in
# which the chain first reaches them and the registers of a group in their old order. Members,
# length and ends stay, so the stitch log still describes every chain.
set block [ord::get_db_block]

# the SI pin, or the scan_out driver's input, that a net reaches directly or through
# the buffers that electrical repair put on a long scan link
proc reorder_scan_input {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_driver_* [$inst getName]]} {
          return $iterm
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $following
  }
  return ""
}

proc reorder_walk {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set si [reorder_scan_input $net]

  # the port buffer ahead of the first register
  if {$si eq ""} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        set si [reorder_scan_input $net]
      }
    }
  }
  if {$si eq ""} {
    error "scan_reorder: chain $index has no register at its scan_in"
  }

  set head $net
  set order {}
  while {[[$si getMTerm] getName] eq "SI"} {
    set inst [$si getInst]
    lappend order $inst
    set si [reorder_scan_input [[$inst findITerm QN] getNet]]
    if {$si eq ""} {
      error "scan_reorder: chain $index stops at [$inst getName]"
    }
  }
  if {[$si getInst] ne [$block findInst "scan_out_driver_$index"]} {
    error "scan_reorder: chain $index does not end at scan_out_driver_$index"
  }
  return [list $head $order]
}

set reordered 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  if {[$block findInst "scan_out_driver_$index"] eq "NULL"} {
    continue
  }
  lassign [reorder_walk $block $index] head order

  # a synchronizer's first stage stays just ahead of its second
  set groups [dict create]
  set unit {}
  foreach inst $order {
    lappend unit $inst
    if {[regexp {\.stage1((\\?\[)\d+(\\?\]))?$} [$inst getName]]} {
      continue
    }
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] {*}$unit
    set unit {}
  }
  if {$unit ne ""} {
    error "scan_reorder: chain $index ends on a synchronizer's first stage"
  }

  set previous $head
  set clock_nets 0
  foreach {clock members} $groups {
    foreach inst $members {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr clock_nets
  }
  set end [$block findInst "scan_out_driver_$index"]
  [$end findITerm A] disconnect
  [$end findITerm A] connect $previous
  $end setLocation {*}[[lindex [dict get $groups $clock] end] getLocation]
  incr reordered
  puts "scan_reorder: chain $index [llength $order] registers on $clock_nets clock nets"
}

# repair buffers of the old links that now drive nothing
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr buffers
    set removed 1
  }
}
puts "scan_reorder: $reordered chains stitched again, $buffers idle buffers removed"
