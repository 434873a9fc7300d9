# Stitch the scan chains by location after the first global placement

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a flop: follow its clock pin back through buffers, inverters
# and clock gates to a port or to the first other driver.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 911 "No scan port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# sort the scan flops into chains by clock root
set members [dict create]
set unassigned {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set chain -1
  for {set index 0} {$index < [llength $::mie::scan_chains]} {incr index} {
    foreach pattern [lindex $::mie::scan_chains $index 2] {
      if {[string match $pattern $root]} {
        set chain $index
        break
      }
    }
    if {$chain >= 0} {
      break
    }
  }
  if {$chain < 0} {
    lappend unassigned "[$inst getName] (clock from '$root')"
    continue
  }
  dict lappend members $chain $inst
}
if {[llength $unassigned] > 0} {
  foreach line [lrange $unassigned 0 19] {
    puts "  no chain: $line"
  }
  utl::error FLW 912 "[llength $unassigned] scan flops belong to no chain"
}

# Order each chain over bands 5.4 um high, counted from the scan ports: on
# each side of the ports out through every other band and back through the
# rest, each band crossed in turn. Every hop is then short, and the chain
# ends near its scan output as well as it starts near its scan input.
set band_height [expr {round(5.4 * $dbu)}]
for {set index 0} {$index < [llength $::mie::scan_chains]} {incr index} {
  lassign [lindex $::mie::scan_chains $index] in_name out_name
  if {![dict exists $members $index]} {
    utl::error FLW 913 "Chain $in_name to $out_name has no flops"
  }
  lassign [[$block findBTerm $in_name] getFirstPinLocation] found port_x port_y
  set bands {}
  foreach inst [dict get $members $index] {
    lassign [flop_center $inst] x y
    dict lappend bands [expr {($y - $port_y) / $band_height}] [list [expr {abs($x - $port_x)}] $inst]
  }
  set used [lsort -integer [dict keys $bands]]
  set sequence {}
  foreach band $used {
    if {$band >= 0 && $band % 2 == 0} {
      lappend sequence $band
    }
  }
  foreach band [lreverse $used] {
    if {$band >= 0 && $band % 2 == 1} {
      lappend sequence $band
    }
  }
  foreach band [lreverse $used] {
    if {$band < 0 && (-$band) % 2 == 1} {
      lappend sequence $band
    }
  }
  foreach band $used {
    if {$band < 0 && (-$band) % 2 == 0} {
      lappend sequence $band
    }
  }
  set order {}
  set count [llength $sequence]
  for {set position 0} {$position < $count} {incr position} {
    set toward_ports [expr {($count - 1 - $position) % 2 == 0}]
    set sorted [lsort -real -index 0 [dict get $bands [lindex $sequence $position]]]
    if {$toward_ports} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [lindex $item 1]
    }
  }

  # A chain must not end on a synchronizer's first stage, which would then
  # drive the scan output: move such a flop to the front.
  for {set turns 0} {$turns < [llength $order] &&
                     [string match $::mie::sync_first_stage [[lindex $order end] getName]]} {incr turns} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # wire scan input, flop to flop, and scan output
  set previous_net [port_net $block $in_name]
  set count 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net == "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous_net
    }
    incr count
  }

  # The scan output port is tied low in the netlist: drop the tie and hang
  # the port on the last flop's output.
  set out_port [$block findBTerm $out_name]
  set old_net [$out_port getNet]
  if {$old_net != "NULL"} {
    $out_port disconnect
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous_net
  utl::info FLW 914 "Chain $in_name to $out_name: $count flops"
}

# No net may keep a port's name without the port on it: a netlist written
# from the DEF would join the two. Synthesis named the slice's constant net
# after the tied scan output, with unused SRAM address bits on it, and once
# the port moved to the chain, sign-off's netlist had the tie fighting the
# last flop on scan_out, and the chain driving the SRAM's address.
foreach bterm [$block getBTerms] {
  set namesake [$block findNet [$bterm getName]]
  if {$namesake != "NULL" && $namesake != [$bterm getNet]} {
    set new_name "[string map {[ _ ] {}} [$bterm getName]]_inner"
    $namesake rename $new_name
    utl::info FLW 917 "Net [$bterm getName], not the port's own, renamed $new_name"
  }
}
