# Spare gates and flops for functional ECOs, from the level's plan

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {db name} {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 951 "No cell $name for the spares"
  }
  return $master
}

# A cluster stands at the centre of the cells that its patterns name, as
# global placement left them, and detailed placement makes it legal.
foreach cluster $::mie::spares {
  lassign $cluster prefix patterns cells
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set plain_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain_name]} {
        set x_sum [expr {$x_sum + [[$inst getBBox] xCenter]}]
        set y_sum [expr {$y_sum + [[$inst getBBox] yCenter]}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 952 "Spares $prefix: no cell matches $patterns"
  }
  set center_x [expr {round($x_sum / $count)}]
  set center_y [expr {round($y_sum / $count)}]

  # one tie cell holds every input of the cluster low
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  set tie [odb::dbInst_create $block [master_of $db TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $center_x $center_y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  # Cells go in a block of columns 3 um apart around the centre.
  set clock_net [[$block findBTerm $::mie::spare_clock] getNet]
  set index 0
  foreach {master_name number} $cells {
    set master [master_of $db $master_name]
    for {set copy 0} {$copy < $number} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT"} {
          continue
        }
        if {[$mterm getName] == "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      set column [expr {$index % 6 - 3}]
      set row [expr {$index / 6 - 2}]
      $inst setLocation [expr {$center_x + $column * round(3.0 * $dbu)}] \
        [expr {$center_y + $row * [$master getHeight]}]
      $inst setPlacementStatus PLACED

      # Spare flops stay free, because the tree builder refuses a clock sink
      # that is dont_touch. They stay off the scan chains until used.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr index
    }
  }
  $tie_net setDoNotTouch 1
  utl::info FLW 953 "Spares $prefix: $index cells at\
    ([expr {double($center_x) / $dbu}], [expr {double($center_y) / $dbu}])"
}

# the new cells join the supply nets like every other cell
global_connect
