# Clock gates of port registers, fed from higher up the tree
#
# An input port may change at the mean clock arrival of the level's
# registers (-min 0 at the reference pin), so a register that captures it
# must see the clock before that mean by its hold time, the hold
# uncertainty, the derates and the flow's margin, or hold repair pads each
# input bit. The tree builder hangs gated registers below their gate, which
# it places at the leaf level, so they see the clock about as late as the
# other registers or later. Each group in the plan is moved up the tree so
# that the mean arrival of its registers comes the plan's lead before the
# mean of all the clock's registers (see the Floorplan document, Clock
# plan). Arrivals are read at the slow corner, as the tree builder balances.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]


proc early_gates_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc early_gates_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# clock pins of the registers below a net, through clock buffers and inverters
proc early_gates_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend further [$output getNet]
            }
          }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] == "CLK"} {
          lappend found $iterm
        }
      }
    }
    set nets $further
  }
  return $found
}

proc early_gates_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# mean arrival of a group's registers and of all the clock's registers
proc early_gates_means {clock_name registers} {
  set all {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[get_name $pin] == "CLK"} {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  set own {}
  foreach iterm $registers {
    lappend own [early_gates_arrival $iterm]
  }
  list [early_gates_mean $own] [early_gates_mean $all]
}

# the nets above a net in its tree, nearest first, through buffers and
# inverters
proc early_gates_ancestors {net} {
  set found {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [early_gates_driver $net]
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
    lappend found $input_net
    set net $input_net
  }
  return $found
}

proc early_gates_find_buffer {prefix} {
  set block [ord::get_db_block]
  set found [$block findInst $prefix]
  if {$found != "NULL"} {
    return $found
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      set found $inst
    }
  }
  return $found
}

# Each group (gates, or registers that take a port without a gate) gets
# one clock buffer of its own at the members' centre, on the nearest net
# above them in the tree from which the group's registers reach the lead.
# Where that net gives more than the lead, delay buffers in series take
# back the excess. Each new delay buffer is tried from the slowest size to
# the fastest: at the slow corner a BUFx2 took 30 ps of a 55 ps lead, past
# a plan of 25 ps, so the lead had stayed at 55 ps and sign-off read 50.8
# ps of port skew against 50 (run top-hold-18). A buffer for each gate
# loaded its branch once for each gate, and slowed every register below
# that branch. The lead counts from
# the mean arrival of all the clock's registers, the moved ones included,
# as the SDC's reference does.
set early_gate_buffer BUFx12f_ASAP7_75t_R
set early_gate_delays {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

set group_index 0
foreach entry $::mie::early_clock_gates {
  lassign $entry clock_name lead members
  set clock_pins {}
  set registers {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pattern $members {
    set insts {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
      }
    }
    if {[llength $insts] == 0} {
      utl::error FLW 981 "Early clock group member $pattern not found"
    }
    foreach inst $insts {
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        set own [early_gates_registers [[$inst findITerm GCLK] getNet]]
      } elseif {[$master isSequential]} {
        set own [list [$inst findITerm CLK]]
      } else {
        utl::error FLW 982 "Early clock group member [$inst getName] is neither a clock gate nor a register"
      }
      lappend clock_pins [$inst findITerm CLK]
      lappend registers {*}$own
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + double($x) / $units}]
      set sum_y [expr {$sum_y + double($y) / $units}]
    }
  }
  set count [llength $clock_pins]
  set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lassign [early_gates_means $clock_name $registers] before_own before_all
  if {$before_all - $before_own >= $lead} {
    utl::info FLW 983 [format "%s: registers already %.0f ps before the mean, left on the tree" \
      $members [expr {$before_all - $before_own}]]
    continue
  }

  # One buffer drives the group's clock pins from their first member's net,
  # and then climbs that net's ancestors until the lead is reached.
  set start_net [[lindex $clock_pins 0] getNet]
  set pins {}
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $start_net
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  incr group_index
  insert_buffer -buffer_cell $early_gate_buffer -load_pins $pins -location $centre \
    -buffer_name early_gate_buffer_$group_index -net_name early_gate_net_$group_index
  set buffer [early_gates_find_buffer early_gate_buffer_$group_index]
  set buffer_input [$buffer findITerm A]
  set chosen $start_net
  set reached 0
  foreach net [early_gates_ancestors $start_net] {
    $buffer_input disconnect
    $buffer_input connect $net
    set chosen $net
    estimate_parasitics -placement
    lassign [early_gates_means $clock_name $registers] own all
    if {$all - $own >= $lead} {
      set reached 1
      break
    }
  }
  set delays 0
  while {$reached && $delays < 8} {
    insert_buffer -buffer_cell [lindex $early_gate_delays 0] -load_pins [get_pins "[$buffer getName]/A"] \
      -location $centre -buffer_name early_gate_delay_${group_index}_$delays \
      -net_name early_gate_delay_net_${group_index}_$delays
    set delay [early_gates_find_buffer early_gate_delay_${group_index}_$delays]
    estimate_parasitics -placement
    lassign [early_gates_means $clock_name $registers] own all
    foreach cell [lrange $early_gate_delays 1 end] {
      if {$all - $own >= $lead} {
        break
      }
      $delay swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      lassign [early_gates_means $clock_name $registers] own all
    }
    if {$all - $own < $lead} {
      # take the last delay buffer out again by hand
      set delay_input [[$delay findITerm A] getNet]
      set delay_output [[$delay findITerm Y] getNet]
      $buffer_input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_output
      $buffer_input connect $delay_input
      estimate_parasitics -placement
      break
    }
    incr delays
  }
  lassign [early_gates_means $clock_name $registers] own all
  utl::info FLW 985 [format "%s: %d registers at %.0f ps against a mean of %.0f for %s; clocked from %s through %d delay buffers, now at %.0f ps against %.0f%s" \
    $members [llength $registers] $before_own $before_all $clock_name [$chosen getName] $delays $own $all \
    [expr {$reached ? "" : ", short of the lead"}]]
}
