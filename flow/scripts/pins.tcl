# Pin sides and order from the level's plan, as constraints for place_pins

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Ports matching one pattern, bus bits in ascending order
proc ports_in_order {block pattern} {
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  lmap item [lsort -dictionary -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set placed_names {}
foreach entry $::mie::pin_groups {
  lassign $entry edge start end patterns
  set names {}
  foreach pattern $patterns {
    foreach name [ports_in_order $block $pattern] {
      if {[lsearch -exact $placed_names $name] < 0 && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 931 "Pin group $patterns on the $edge edge matches no port"
  }
  lappend placed_names {*}$names

  if {$edge == "left" || $edge == "right"} {
    set low [$die yMin]
    set length [$die dy]
  } else {
    set low [$die xMin]
    set length [$die dx]
  }
  set from [expr {($low + $start * $length) / $dbu}]
  set to [expr {($low + $end * $length) / $dbu}]
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names

  # A group must fit on one layer, so wide buses go in ordered pieces of 64
  # that may land on different pin layers.
  for {set first 0} {$first < [llength $names]} {incr first 64} {
    set_io_pin_constraint -group -order -pin_names [lrange $names $first [expr {$first + 63}]]
  }
  utl::info FLW 932 "[llength $names] pins on the $edge edge, $from to $to um"
}

set unplanned {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_names [$bterm getName]] < 0 && [$bterm getSigType] == "SIGNAL"} {
    lappend unplanned [$bterm getName]
  }
}
if {[llength $unplanned] > 0} {
  utl::error FLW 933 "Ports without a planned side: [lrange $unplanned 0 9]"
}
