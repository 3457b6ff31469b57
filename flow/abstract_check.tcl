# The top's final stage starts by comparing the partition abstract that its database holds with
# the partition's current one (ABSTRACT_CHECK, one LEF a partition). The partition's abstract
# bloats each occupied layer to the extents of the layout's shapes, so the repair stage on the
# partition can move them (its repair stage with the clock and port edits moved the bottom edge up
# by 0.054 um and the top edge up by 0.048 um). A top routed against the earlier abstract then
# disagrees with the LEF that sign-off reads, and the stage stops, saying whether every new
# obstruction lies inside an earlier one, before the top is filled and streamed.

proc abstract_shapes {boxes} {
  lsort -unique [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc abstract_view {master} {
  set view [dict create size [list [$master getWidth] [$master getHeight]]]
  foreach box [$master getObstructions] {
    if {![$box isVia]} {
      dict lappend view obstructions [lindex [abstract_shapes [list $box]] 0]
    }
  }
  foreach term [$master getMTerms] {
    set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
    dict set view "pin [$term getName]" [list [$term getIoType] [abstract_shapes $boxes]]
  }
  return $view
}

# stops unless the database's master agrees with the abstract in lef
proc abstract_compare {lef} {
  if {![regexp {MACRO\s+(\S+)} [read [set file [open $lef]]] -> name]} {
    close $file
    error "abstract: $lef names no MACRO"
  }
  close $file
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "abstract: the database has no master $name"
  }
  # a run-time copy of the abstract under another name, beside the database's master
  set copy $::env(OUT)/abstract_given_$name.lef
  set in [open $lef]
  set text [read $in]
  close $in
  regsub -all "(MACRO|END)(\\s+)$name\\M" $text "\\1\\2${name}_given" text
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  read_lef -library $copy
  set given [[ord::get_db] findMaster ${name}_given]

  set placed [abstract_view $master]
  set new [abstract_view $given]
  if {$placed eq $new} {
    puts "abstract: $name agrees with $lef"
    return
  }
  set placed_keys [lsearch -all -inline -not -exact [lsort [dict keys $placed]] obstructions]
  set new_keys [lsearch -all -inline -not -exact [lsort [dict keys $new]] obstructions]
  if {$placed_keys ne $new_keys} {
    error "abstract: $name and $lef have different pins; the top must be built again on it"
  }
  foreach key $new_keys {
    if {[dict get $placed $key] ne [dict get $new $key]} {
      error "abstract: $name differs from $lef in $key; the top must be built again on it"
    }
  }
  set outside {}
  foreach box [dict get $new obstructions] {
    lassign $box layer x1 y1 x2 y2
    set inside 0
    foreach old [dict get $placed obstructions] {
      lassign $old old_layer ox1 oy1 ox2 oy2
      if {$old_layer eq $layer && $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside $box
    }
  }
  if {[llength $outside]} {
    error "abstract: $name differs from $lef in its obstructions, [llength $outside] of them outside\
      the earlier ones (first [lindex $outside 0]); the top must be built again on it"
  }
  error "abstract: $name differs from $lef in its obstructions, each inside an earlier one; the\
    top's database must take the new abstract before it is signed off"
}

set_thread_count $::env(THREADS)
read_db $::env(OUT)/$::env(FINAL_FROM).odb
foreach lef $::env(ABSTRACT_CHECK) {
  abstract_compare $lef
}
