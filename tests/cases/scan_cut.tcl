read_db $env(DATABASE)
set block [ord::get_db_block]

# walk the chain from its scan_in to the register at POSITION
set net [[$block findBTerm "scan_in\[$env(CHAIN)\]"] getNet]
set count 0
while {$count < $env(POSITION)} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set register $inst
      set next [[$inst findITerm QN] getNet]
      incr count
    } elseif {$next eq "" && [string match BUF* $master]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    error "scan_cut: chain $env(CHAIN) ends at [$net getName] after $count registers"
  }
  set net $next
}

# cut the chain there: SI from the register's own QN, as before stitching
[$register findITerm SI] disconnect
[$register findITerm SI] connect [[$register findITerm QN] getNet]
puts "scan_cut: SI of [$register getName], register $count of chain $env(CHAIN), tied to its own QN"
write_db $env(OUT)
