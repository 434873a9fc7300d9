# ECO of the routed slice: the patch of eco/slice_patch.py on the base database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc

namespace eval ::eco {}
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_line {text} {
  puts $text
  puts $::eco::report $text
}
set ::eco::report [open $::env(ECO_REPORT) w]

# Every net whose pins change is routed again.
set ::eco::touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco::touched [$net getName] 1
  }
}

# The spare clusters' tie nets are dont_touch, and stay so once a pin is off.
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  touch $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "[$inst getName] has no pin $pin"
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 962 "No net $net_name for [$inst getName]/$pin"
  }
  detach $iterm
  $iterm connect $net
  touch $net
}

# A spare keeps its place; its signal pins come off the tie and the clock.
proc take_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "No spare $name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      detach $iterm
    }
  }
  return $inst
}

proc new_inst {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "No cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  set ::eco::target($name) [$inst getLocation]
  return $inst
}

# start: places of every cell but fill, to count what moves
set start_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
}

global_route -start_incremental

# nets and gates
foreach name $::eco::nets {
  odb::dbNet_create $block $name
}
set placed {}
set added 0
set spares_used {}
foreach cell $::eco::cells {
  lassign $cell name master_name x y spare pins
  if {$spare ne "-"} {
    set inst [take_spare $spare]
    lappend spares_used $spare
  } else {
    set inst [new_inst $name $master_name $x $y]
    lappend placed $inst
    incr added
  }
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
}

# Each register sits beside its anchor, a register of the same clock gate,
# and takes the anchor's clock leaf and scan enable. In the chain it goes
# after the anchor, or before it where only that keeps both of its hops on
# the leaf: a hop between leaves carries their skew into its hold check.
proc through_buffers {iterm} {
  # the scan input or port that an input pin leads to, through buffers and
  # inverters that drive nothing else
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return "port"
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      return "NULL"
    }
    set iterm [lindex $loads 0]
  }
  return "NULL"
}

proc chain_hop {net} {
  # the load that carries the chain on from a flop's output, and the flop
  # (or port) at its end
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
      set next [through_buffers $iterm]
      if {$next ne "NULL"} {
        return [list $iterm $next]
      }
    }
  }
  if {[llength [$net getBTerms]] == 1} {
    return [list "NULL" port]
  }
  return {}
}

proc chain_feeder {inst} {
  # the flop whose output reaches a scan input, through buffers and inverters
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set feeder "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set feeder [$iterm getInst]
      }
    }
    if {$feeder eq "NULL"} {
      return "NULL"
    }
    if {[string match SDFH* [[$feeder getMaster] getName]]} {
      return $feeder
    }
    if {![regexp {^(BUF|INV)} [[$feeder getMaster] getName]]} {
      return "NULL"
    }
    set net [[$feeder findITerm A] getNet]
  }
  return "NULL"
}

proc same_leaf {first second} {
  expr {$second ni {"NULL" port} && [[$first findITerm CLK] getNet] eq [[$second findITerm CLK] getNet]}
}

set spare_registers {}
set hops_off_leaf 0
# The database keeps the brackets of register names escaped, as the netlist
# reader left them, so a new register takes the same form. Unescaped, its
# name read back from DEF no longer matched the extracted parasitics (80
# nets without them in sign-off).
proc register_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

foreach register $::eco::registers {
  lassign $register name master_name x y spare anchor_name data output
  set name [register_name $name]
  set anchor [$block findInst $anchor_name]
  if {$anchor eq "NULL"} {
    utl::error FLW 965 "No anchor $anchor_name for $name"
  }
  if {$spare ne "-"} {
    set inst [take_spare $spare]
    $inst rename $name
    lappend spares_used $spare
    lappend spare_registers $spare
  } else {
    set anchor_box [$anchor getBBox]
    set inst [new_inst $name $master_name [expr {double([$anchor_box xCenter]) / $dbu}] \
      [expr {double([$anchor_box yCenter]) / $dbu}]]
    lappend placed $inst
    incr added
  }
  connect $inst D $data
  connect $inst QN $output
  connect $inst CLK [[[$anchor findITerm CLK] getNet] getName]
  connect $inst SE [[[$anchor findITerm SE] getNet] getName]

  set anchor_output [[$anchor findITerm QN] getNet]
  set hop [chain_hop $anchor_output]
  if {$hop eq {}} {
    utl::error FLW 966 "No scan hop after $anchor_name"
  }
  lassign $hop hop_iterm next
  set feeder [chain_feeder $anchor]
  if {![same_leaf $anchor $next] && [same_leaf $anchor $feeder]} {
    set old_input [[$anchor findITerm SI] getNet]
    connect $anchor SI $output
    connect $inst SI [$old_input getName]
  } else {
    if {$hop_iterm ne "NULL"} {
      connect [$hop_iterm getInst] [[$hop_iterm getMTerm] getName] $output
    } else {
      set port [lindex [$anchor_output getBTerms] 0]
      $port disconnect
      $port connect [$block findNet $output]
      touch $anchor_output
    }
    connect $inst SI [$anchor_output getName]
    if {![same_leaf $anchor $next]} {
      incr hops_off_leaf
    }
  }
}

# the finish compare
foreach edit $::eco::edits {
  lassign $edit name pin net
  connect [$block findInst $name] $pin $net
}
global_connect

# The new flops get the scan constraints of the functional mode.
source [file join [file dirname $::env(MIE_SDC_FILE)] scan_func.sdc]

# Placement: fill is cleared around each new cell, every other cell is held,
# and the legalizer places the new ones.
set clear_x [expr {round(3.0 * $dbu)}]
set clear_y [expr {round(0.6 * $dbu)}]
set windows {}
foreach inst $placed {
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $clear_x}] [expr {[$box yMin] - $clear_y}] \
    [expr {[$box xMax] + $clear_x}] [expr {[$box yMax] + $clear_y}]]
}
set cleared 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $placed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement

# cells moved, by their start places
set moved {}
dict for {name start} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[lsearch -exact $spare_registers $name] < 0} {
      utl::error FLW 967 "Cell $name was lost"
    }
    continue
  }
  if {[$inst getLocation] ne [lindex $start 0]} {
    lappend moved $name
  }
}
set largest 0.0
foreach inst $placed {
  lassign $::eco::target([$inst getName]) x y
  lassign [$inst getLocation] legal_x legal_y
  set largest [expr {max($largest, (abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu))}]
}
report_line "cells added: $added"
report_line [format "largest legalization step of a new cell: %.2f um" $largest]
report_line "cells moved: [llength $moved]"
foreach name $moved {
  report_line "  moved: $name"
}
report_line "spares used: [llength $spares_used] ([join $spares_used {, }])"
report_line "new scan hops between clock leaves: $hops_off_leaf"
report_line "fill cleared and laid again: $cleared"

# routing of the touched nets
set rerouted 0
dict for {name flag} $::eco::touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
report_line "nets routed again: $rerouted"
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set markers [file size $::env(REPORTS_DIR)/eco_route_drc.rpt]
report_line "router markers left: [expr {$markers > 0 ? "see eco_route_drc.rpt" : 0}]"
if {$markers > 0} {
  close $::eco::report
  utl::error FLW 969 "The router left markers, listed in eco_route_drc.rpt"
}

# Extraction drops the router's patches, so the database is written first.
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# timing on extracted wires, each corner from its own reading
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_eco.spef
}
# The base meets timing everywhere, so any miss here is the ECO's, and no
# repair is made blindly: the stage stops.
set missed 0
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  report_line [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set missed 1
  }
}
set new_registers [get_cells [lmap register $::eco::registers {register_name [lindex $register 0]}]]
set new_ends [get_pins -of_objects $new_registers -filter "name == D || name == SI"]
report_checks -path_delay max -corner slow -to $new_ends -format end -group_path_count 50 > $::env(REPORTS_DIR)/eco_setup.rpt
report_checks -path_delay min -corner fast -to $new_ends -format end -group_path_count 50 > $::env(REPORTS_DIR)/eco_hold.rpt
report_checks -path_delay min -corner fast -from $new_registers -format end -group_path_count 50 \
  -endpoint_path_count 1 >> $::env(REPORTS_DIR)/eco_hold.rpt
close $::eco::report
if {$missed} {
  utl::error FLW 968 "Timing missed after the ECO"
}
