# The swaps of the closing stage (flow/close.tcl, close_swaps.txt: instance and new master a
# line) made on the repair database as routed, whose router patches the closing stage's extraction
# dropped from its own copy. A master of the same outline and pins changes no wire.
read_db $::env(OUT)/repair.odb
set block [ord::get_db_block]
set list [open $::env(OUT)/close_swaps.txt]
set swapped 0
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "close apply: no instance $name or master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "close apply: $name could not take $master_name"
  }
  incr swapped
}
close $list
puts "close apply: $swapped swaps made on the repair database"
write_db $::env(OUT)/close.odb
