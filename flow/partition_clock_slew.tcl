# Slew of the top's clocks at the partitions' clock pins, at the typical corner.
# Sign-off's clock slew item counts the registers' clock pins; a partition's clock pin is a
# pin of its timing view, so the slew that the top hands each partition is not counted there,
# and the partition's own sign-off assumes its constraints' driving cell. This check holds each
# partition clock pin to the specification's clock-pin slew limit at typical (60 ps in ASAP7).
# Inputs (environment): LIBS, NETLIST, SPEF, SDC, LIMIT (ps), CLOCK_PINS (pin names of the
# partition view that take a clock).

proc fail {message} {
  puts "FAIL partition clock slew: $message"
  exit 1
}

foreach name {LIBS NETLIST SPEF SDC LIMIT CLOCK_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
}

suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tl_port
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set partitions [get_cells * -filter "ref_name == tl_link"]
if {[llength $partitions] == 0} {
  fail "no partition in $::env(NETLIST)"
}
set over 0
set checked 0
foreach cell $partitions {
  foreach port $::env(CLOCK_PINS) {
    set name "[get_full_name $cell]/$port"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "$name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || $slew < 0} {
      fail "no slew at $name"
    }
    set verdict [expr {$slew > $::env(LIMIT) ? "over" : "ok"}]
    puts [format "%-20s %6.1f ps  %s  driven by %s (%s)" $name $slew $verdict \
      [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]]
    incr checked
    if {$slew > $::env(LIMIT)} {
      incr over
    }
  }
}
if {$over > 0} {
  puts "FAIL partition clock slew: $over of $checked partition clock pins over $::env(LIMIT) ps"
  exit 1
}
puts "pass partition clock slew: $checked partition clock pins at most $::env(LIMIT) ps"
exit 0
