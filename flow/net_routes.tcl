# Signal nets of two or more pins that have no global-route guides, or no wire. The repair stage
# stops on either (flow/repair.tcl, flow/repair_route.tcl): the router counts no violation for a net
# that it was never given, and sign-off then finds it open.
proc nets_without {block what} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {$what eq "guides" ? ![llength [$net getGuides]] : [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A net made again, under its name and signal type, with the same pins: made inside an
# incremental global-route session, it is routed there from scratch.
proc remake_net {block name} {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]]} {
    error "net $name has a port and is not made again"
  }
  set sigtype [$net getSigType]
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $sigtype
  foreach iterm $iterms {
    $iterm connect $net
  }
}
