proc fail {message} {
  puts "FAIL flat timing $::env(CORNER): $message"
  exit 1
}

# run a command and fail on any warning or error it prints
proc clean {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $args} error]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    fail "$what: $error"
  }
  if {[regexp -line {^(Warning|Error).*$} $output line]} {
    fail "$what: $line"
  }
}

foreach name {CORNER CHECKS LIBS TOP_NETLIST LINK_NETLIST TOP_SPEF LINK_SPEF SDC PROPAGATED OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
foreach path [concat $::env(LIBS) $::env(TOP_NETLIST) $::env(LINK_NETLIST) $::env(TOP_SPEF) \
    $::env(LINK_SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
}

# both levels as gates
# the kit's libraries warn of timing groups on output pins, which the platform also hides
suppress_msg 1212
foreach lib $::env(LIBS) {
  clean "read_liberty $lib" read_liberty $lib
}
clean "read_verilog" read_verilog $::env(LINK_NETLIST)
clean "read_verilog" read_verilog $::env(TOP_NETLIST)
clean "link_design" link_design tl_port

set links [lsort [lmap cell [get_cells * -filter "ref_name == tl_link"] { get_full_name $cell }]]
if {[llength $links] != 4} {
  fail "expected 4 partitions, found [llength $links]"
}

# parasitics of the top, then of each partition copy
# The top's are read first and each file once, because the partitions' then complete the nets
# that cross their pins. In the other order those nets lose the top's part, and a second read
# adds a partition's part again.
clean "read_spef tl_port" read_spef $::env(TOP_SPEF)
foreach link $links {
  clean "read_spef $link" read_spef -path $link $::env(LINK_SPEF)
}

# constraints of the top
# The constraints count the port budgets from the register nearest the mean clock arrival
# (at_mean_arrival), which here would take the mean over the partitions' registers too, about
# 100 ps ahead of the top's own on the routed levels. The budgets are the top's, so its
# constraints are read with the reference taken among the top's own registers instead.
proc top_mean_arrival {clock} {
  if {!$::env(PROPAGATED)} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set pins {}
  foreach pin [get_pins -quiet [all_registers -rise_clock $clock -clock_pins]] {
    set name [get_full_name $pin]
    if {[lsearch -exact $::links [lindex [split $name /] 0]] >= 0} { continue }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at $name"
    }
    lappend pins [list $name [expr {($late + $early) / 2.0}]]
  }
  if {[llength $pins] == 0} {
    fail "no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap pin $pins {
    list [expr {abs([lindex $pin 1] - $mean)}] [lindex $pin 0] }]] 0 1]
  puts [format "reference %s: %s, mean arrival of %d top registers %.1f" $clock $nearest \
    [llength $pins] $mean]
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}
set ::links $links
set ::clock_tree_built $::env(PROPAGATED)
set sdc_file [open $::env(SDC)]
set sdc [read $sdc_file]
close $sdc_file
set calls [regsub -all {\[at_mean_arrival } $sdc {[top_mean_arrival } sdc]
if {$calls == 0} {
  fail "$::env(SDC) has no at_mean_arrival"
}
set flat_sdc [file join $::env(OUT) constraints_$::env(CORNER).sdc]
set sdc_file [open $flat_sdc w]
puts -nonewline $sdc_file $sdc
close $sdc_file
clean "read_sdc" read_sdc $flat_sdc
# the partitions' window macros have a typical view only, so their delays get the
# same 10% derate as in the partition's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# every loaded net annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set output [sta::redirect_string_end]
puts -nonewline $output
if {![regexp {Found (\d+) unannotated drivers} $output -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $output -> partial]} {
  fail "no parasitic annotation report"
}

# a driver without parasitics passes only if its net has nothing but the driver on it
regexp {unannotated drivers\.\n(.*)Found \d+ partially} $output -> block
set listed {}
foreach line [split $block "\n"] {
  if {[string trim $line] ne ""} {
    lappend listed [string trim $line]
  }
}
set loaded {}
foreach name $listed {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set others [expr {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver]]] - 1}]
  } elseif {[get_ports -quiet $name] ne ""} {
    set others [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } else {
    fail "unannotated driver $name not found"
  }
  if {$others > 0} {
    lappend loaded $name
  }
}
if {[llength $listed] != $unannotated || [llength $loaded] > 0 || $partial > 0} {
  fail "[llength $loaded] loaded drivers unannotated ([join [lrange $loaded 0 4] {, }]), $partial partially"
}

# slack
set failed 0
foreach check $::env(CHECKS) {
  set side [dict get {setup max hold min} $check]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  report_checks -path_delay $side -group_path_count 10 -format end -digits 1
  report_checks -path_delay $side -fields {slew capacitance fanout} -digits 1
  set verdict [expr {$worst < 0 ? "FAIL" : "pass"}]
  puts [format "%s flat %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
    $verdict $check $::env(CORNER) $worst $total]
  if {$worst < 0} {
    set failed 1
  }
}
exit $failed
