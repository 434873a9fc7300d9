# After the clock tree: port budgets against the tree, SRAM clock pins on
# the register tree, scan chains in leaf order, then setup and hold repair

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]
set block [ord::get_db_block]

# Port budgets count from the tree's mean arrival once it is built, so the
# SDC is read again (see the Constraints document).
set ::clock_tree_built 1
source $::env(MIE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the tree below a net, through buffers only, so that a clock gate
# or an inverter on the way leaves a branch out.
proc buffered_nets {net} {
  set result {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      lappend result [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  return $result
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_property [get_ports [$bterm getName]] arrival_max_rise]
  }
  return 0.0
}

# Each SRAM's clock pin joins the tree at or above the flop nearest to it,
# among those on the SRAM's own clock net, gated or not: on the net of the
# flop's branch whose arrival is nearest to the plan's lead before the
# flop's leaf (see the Floorplan document, Clocks).
set sram_lead [expr {[info exists ::mie::sram_clock_lead] ? $::mie::sram_clock_lead : 0.0}]
# the buffer that drives each SRAM clock pin, and its delay at the slow corner
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_buffer_delay 40.0
foreach entry $::mie_sram_clocks {
  lassign $entry name root_net
  set leaves [dict create]
  foreach leaf [buffered_nets [$block findNet $root_net]] {
    dict set leaves $leaf 1
  }
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set leaf_net "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    set register_clock [$inst findITerm CLK]
    if {$register_clock == "NULL" || [$register_clock getNet] == "NULL" ||
        ![dict exists $leaves [[$register_clock getNet] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$leaf_net == "NULL" || $distance < $best_distance} {
      set leaf_net [$register_clock getNet]
      set best_distance $distance
    }
  }
  if {$leaf_net == "NULL"} {
    utl::error FLW 963 "No register on $root_net for the clock pin of $name"
  }

  set leaf_arrival [net_arrival $leaf_net]
  set target [expr {$leaf_arrival - $sram_lead - $sram_buffer_delay}]
  set best_net $leaf_net
  set best_arrival $leaf_arrival
  set net $leaf_net
  while {[$net getName] != $root_net} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set arrival [net_arrival $net]
    if {abs($arrival - $target) < abs($best_arrival - $target)} {
      set best_net $net
      set best_arrival $arrival
    }
  }
  # The pin hangs on a buffer of its own: straight on a branch net, its load
  # slowed every leaf below that net by about 70 ps at the slow corner, and
  # the registers on those leaves included port registers (port skew).
  $clock_pin connect $best_net
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins "$name/clk"] \
    -location [list [expr {double($pin_x) / $units - 2.0}] [expr {double($pin_y) / $units}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  estimate_parasitics -placement
  set sram_arrival [get_property [get_pins "$name/clk"] arrival_max_rise]
  utl::info FLW 962 [format "%s clock pin (%s) by a buffer on %s at %.0f ps, pin at %.0f ps, leaf %s at %.0f ps, %.1f um from its register" \
    $name $root_net [$best_net getName] $best_arrival $sram_arrival [$leaf_net getName] $leaf_arrival \
    [expr {double($best_distance) / $units}]]
}

# Scan chains follow the leaves, so that few hops cross between two of them.
source [file join [file dirname [info script]] scan_leaf_order.tcl]
estimate_parasitics -placement

# Generated clocks are balanced by hand where the plan lists their sources,
# and the port budgets then take the new mean arrivals.
if {[info exists ::mie::clock_sources]} {
  source [file join [file dirname [info script]] clock_sources.tcl]
  source $::env(MIE_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The scan enable reaches every scan flop and every partition. Repair leaves
# it alone while the SDC holds it constant, so where the plan asks, its tree
# is repaired for slew here (tools/case_ports.tcl).
if {[info exists ::mie::repair_case_ports] && $::mie::repair_case_ports} {
  source [file join [file dirname [info script]] .. .. tools case_ports.tcl]
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
