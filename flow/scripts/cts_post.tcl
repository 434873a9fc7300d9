# After the clock tree: SRAM clock pins on the register tree, port budgets
# against the tree, then setup and hold repair

set block [ord::get_db_block]

# Each SRAM's clock pin joins the leaf net of the register nearest to it.
foreach entry $::mie_sram_clocks {
  lassign $entry name root_net
  set sram [$block findInst $name]
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best_net "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set register_clock [$inst findITerm CLK]
    if {$register_clock == "NULL" || [$register_clock getNet] == "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$best_net == "NULL" || $distance < $best_distance} {
      set best_net [$register_clock getNet]
      set best_distance $distance
    }
  }
  $clock_pin connect $best_net
  utl::info FLW 962 "$name clock pin on [$best_net getName],\
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}] um from its register"
}

# Port budgets count from the tree's mean arrival once it is built, so the
# SDC is read again (see the Constraints document).
set ::clock_tree_built 1
source $::env(MIE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
