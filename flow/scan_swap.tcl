set block [ord::get_db_block]
set db [ord::get_db]

# every flop gets its SDFH twin, with SE on scan_en and SI on its own QN until
# the chains are stitched after placement. Registers with an asynchronous
# clear (reset synchronizers) have no scan twin and stay off the chains.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]} {
    continue
  }
  if {[regexp {^(ICG|DFFASRHQN|SDFH)} $name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size flavour]} {
    error "scan_swap: [$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: SDFHx${size}_ASAP7_75t_$flavour is not loaded"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect [dict get $nets QN]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
puts "scan_swap: $swapped flops swapped to SDFH, $kept sequential cells kept"
