# Macros and placement fences from the level's plan

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Macro corners go on the site grid in x, and in y on a multiple of both the
# row height and the M4 pitch, so that rows and the M4 pins stay on track.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set y_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
proc snap {value origin step direction} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction == "up" ? ceil($steps) : floor($steps)}]
  expr {$origin + int($steps) * $step}
}

# Each macro is found by name and set at gaps from the named core edges. Its
# keep-out is the rows that tapcell later cuts within MACRO_ROWS_HALO_X and
# _Y of it.
foreach entry $::mie::macros {
  lassign $entry pattern orientation anchors
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 921 "Macro pattern $pattern matches [llength $matches] macros"
  }
  set inst [lindex $matches 0]
  set master [$inst getMaster]
  if {[string match *90* $orientation]} {
    set width [$master getHeight]
    set height [$master getWidth]
  } else {
    set width [$master getWidth]
    set height [$master getHeight]
  }
  set x [$core xMin]
  set y [snap [$core yMin] 0 $y_step up]
  dict for {edge gap} $anchors {
    set gap [expr {round($gap * $dbu)}]
    switch $edge {
      west  { set x [snap [expr {[$core xMin] + $gap}] [$core xMin] $site_width up] }
      east  { set x [snap [expr {[$core xMax] - $gap - $width}] [$core xMin] $site_width down] }
      south { set y [snap [expr {[$core yMin] + $gap}] 0 $y_step up] }
      north { set y [snap [expr {[$core yMax] - $gap - $height}] 0 $y_step down] }
      default { utl::error FLW 922 "Unknown edge $edge for $pattern" }
    }
  }
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED

  # Room for hold buffers on the SRAM's inputs: a strip beside its pins,
  # past the keep-out, that global placement fills only to the planned
  # density. The blockage is soft, so that the tap and end cells in it stay
  # legal and later repairs may place buffers there.
  set box [$inst getBBox]
  if {[string match fakeram* [$master getName]] && [info exists ::mie::hold_room]} {
    lassign $::mie::hold_room room_width room_density
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set room_width [expr {round($room_width * $dbu)}]
    if {$orientation == "R0"} {
      set x2 [expr {[$box xMin] - $halo}]
      set x1 [expr {max([$core xMin], $x2 - $room_width)}]
    } else {
      set x1 [expr {[$box xMax] + $halo}]
      set x2 [expr {min([$core xMax], $x1 + $room_width)}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setMaxDensity $room_density
    $blockage setSoft
  }
  utl::info FLW 923 "Placed [$inst getName] at\
    ([expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}]) $orientation"
}

# Fences keep groups of cells inside a box. The placer also keeps every other
# cell out of a fence, inclusive or not, so a fence must leave enough rows
# outside for the logic that carries no name. Names are matched without the
# backslashes that escape their brackets in the database.
foreach entry $::mie::fences {
  lassign $entry name type box patterns
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set plain_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 924 "Fence $name holds no cells"
  }
  utl::info FLW 925 "Fence $name holds $count cells"
}
