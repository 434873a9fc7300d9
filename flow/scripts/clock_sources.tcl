# Registers that make a generated clock, moved up the tree so that the
# generated clock's registers meet the reference clock's registers

set block [ord::get_db_block]
set db [ord::get_db]

proc register_latencies {clock_name} {
  set values {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[get_name $pin] == "CLK"} {
      lappend values [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $values]
}
proc median {values} {
  lindex $values [expr {[llength $values] / 2}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the buffer that drives each moved clock pin, and its delay at the slow corner
set source_buffer BUFx6f_ASAP7_75t_R
set source_buffer_delay 25.0

foreach entry $::mie::clock_sources {
  lassign $entry pattern generated reference
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 1} {
    utl::error FLW 971 "Clock source $pattern matches [llength $flops] registers"
  }
  set flop [lindex $flops 0]

  # The divider's feedback inverter also drives the clock mux, tens of um
  # away, and a small inverter there made 260 ps of the register clock's
  # latency. Repair never sizes cells on a clock path, so it is done here.
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] &&
        [regexp {^(INV|BUF)x[0-9p]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> kind vt]} {
      set master [$db findMaster ${kind}x3_ASAP7_75t_$vt]
      if {$master == "NULL"} {
        set master [$db findMaster ${kind}x4_ASAP7_75t_$vt]
      }
      utl::info FLW 972 "[$inst getName] [[$inst getMaster] getName] becomes [$master getName]"
      $inst swapMaster $master
    }
  }
  estimate_parasitics -placement

  # Move the register's clock pin to the ancestor net of its leaf whose
  # arrival best makes up the difference of the two clocks' medians.
  set shift [expr {[median [register_latencies $generated]] - [median [register_latencies $reference]]}]
  set clock_pin [$flop findITerm CLK]
  set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
  set target [expr {$arrival - $shift - $source_buffer_delay}]
  set best_net [$clock_pin getNet]
  set best_arrival $arrival
  set net $best_net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input_net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net == "NULL"} {
      break
    }
    set input_driver [driver_of $input_net]
    if {$input_driver == "NULL"} {
      break
    }
    set net_arrival [get_property [get_pins "[[$input_driver getInst] getName]/[[$input_driver getMTerm] getName]"] \
      arrival_max_rise]
    if {abs($net_arrival - $target) < abs($best_arrival - $target)} {
      set best_net $input_net
      set best_arrival $net_arrival
    }
    set net $input_net
  }
  $clock_pin disconnect
  $clock_pin connect $best_net

  # On its own the pin hung at the end of a long wire from that net, and the
  # first routed top had 180 ps of slew there at the typical corner, against
  # 60 ps. A buffer beside the register drives it.
  lassign [$flop getLocation] flop_x flop_y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $source_buffer -load_pins [get_pins "[$flop getName]/CLK"] \
    -location [list [expr {double($flop_x) / $units}] [expr {double($flop_y) / $units}]] \
    -buffer_name clock_source_buffer -net_name clock_source_net

  # The register's output is now a clock source, and repair pads no clock
  # net, so its scan successor is fed through a buffer of its own, which
  # hold repair can then pad.
  set output_net [[$flop findITerm QN] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "SI"} {
      continue
    }
    set successor [$iterm getInst]
    set name "[$flop getName]_scan"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    set scan_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm Y] connect $scan_net
    $iterm disconnect
    $iterm connect $scan_net
    lassign [$successor getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 974 "[$successor getName]/SI fed from [$flop getName] through [$buffer getName]"
  }
  global_connect
  utl::info FLW 973 [format "%s: %s %.0f ps late against %s, clock pin moved from %.0f ps to %s at %.0f ps" \
    [$flop getName] $generated $shift $reference $arrival [$best_net getName] $best_arrival]
  estimate_parasitics -placement
}
