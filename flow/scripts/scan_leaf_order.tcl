# Stitch each scan chain again in the order of the clock tree's leaves

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A hop between flops on two leaves carries the skew between them into its
# hold check, and hold repair pads it. With the flops of one leaf next to
# each other in the chain, a leaf costs at most one such hop.

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Next chain flop on a net, through the buffers and pairs of inverters that
# repair put on it: a scan input counts only behind an even number of
# inverters.
proc next_flop {net} {
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach item $nets {
      lassign $item net inversions
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] == "SI" && [string match SDFH* $master_name] &&
            ![string match spare_* [$inst getName]] && $inversions % 2 == 0} {
          return [list $inst $net]
        }
        if {[regexp {^(BUF|INV)} $master_name] && [output_net $inst] != "NULL"} {
          lappend further [list [output_net $inst] [expr {$inversions + [string match INV* $master_name]}]]
        }
      }
    }
    set nets $further
  }
  return {}
}

# The scan output's own path: buffers and inverters back from the port, as
# long as each drives nothing else. The new last flop takes over the most
# distant one behind an even number of inverters, or the port itself. A
# cell that also feeds logic never moves.
proc scan_tail {port} {
  set path {}
  set inversions 0
  set net [$port getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    if {[llength [loads_of $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input == "NULL"} {
      break
    }
    incr inversions [string match INV* [[$driver getMaster] getName]]
    lappend path [list $input $inversions]
    set net [$input getNet]
  }
  foreach item [lreverse $path] {
    if {[lindex $item 1] % 2 == 0} {
      return [lindex $item 0]
    }
  }
  return $port
}

# the flop whose output reaches a net through buffers and inverters
proc scan_flop_of {net} {
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return "NULL"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return "NULL"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

proc flop_center {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

set band_height [expr {round(5.4 * $dbu)}]
set old_nets {}
set chain_index 0
foreach chain $::mie::scan_chains {
  lassign $chain in_name out_name
  incr chain_index

  # the chain as stitched, from the net of its first scan input
  set flops {}
  set found [next_flop [[$block findBTerm $in_name] getNet]]
  if {$found == {}} {
    utl::error FLW 917 "Chain $in_name to $out_name: no first flop"
  }
  set head_net [lindex $found 1]
  while {$found != {}} {
    set inst [lindex $found 0]
    lappend flops $inst
    set found [next_flop [[$inst findITerm QN] getNet]]
  }

  # The scan output's own path moves to the new last flop.
  set out_port [$block findBTerm $out_name]
  if {[scan_flop_of [$out_port getNet]] != [lindex $flops end]} {
    utl::error FLW 918 "Chain $in_name to $out_name: scan output not found after [llength $flops] flops"
  }
  set tail [scan_tail $out_port]

  # leaves, as units placed by their centres
  set units [dict create]
  foreach inst $flops {
    dict lappend units [[[$inst findITerm CLK] getNet] getName] $inst
  }
  lassign [$out_port getFirstPinLocation] found port_x port_y
  set bands {}
  dict for {leaf members} $units {
    set x_sum 0
    set y_sum 0
    foreach inst $members {
      lassign [flop_center $inst] x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $members]}]
    set y [expr {$y_sum / [llength $members]}]
    dict lappend bands [expr {($y - $port_y) / $band_height}] [list [expr {abs($x - $port_x)}] $members]
  }

  # Bands as at the first stitch: out from the ports through every other
  # band and back through the rest, on each side of the ports.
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
      set members {}
      foreach inst [lindex $item 1] {
        lassign [flop_center $inst] x y
        lappend members [list [expr {abs($x - $port_x)}] $inst]
      }
      set members [lsort -real -index 0 $members]
      if {$toward_ports} {
        set members [lreverse $members]
      }
      foreach member $members {
        lappend order [lindex $member 1]
      }
    }
  }

  # A chain must not end on a synchronizer's first stage.
  for {set turns 0} {$turns < [llength $order] &&
                     [string match $::mie::sync_first_stage [[lindex $order end] getName]]} {incr turns} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # rewire
  set previous_net $head_net
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  if {$tail == $out_port} {
    # The first stitch hung the port on a flop after the ports had their
    # buffers, so the scan output gets its buffer here.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_output_buffer_$chain_index]
    set port_net [odb::dbNet_create $block scan_output_net_$chain_index]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    lassign [$out_port getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous_net $port_net
  }
  $tail connect $previous_net
  utl::info FLW 915 "Chain $in_name to $out_name: [llength $order] flops over [dict size $units] clock leaves"
}

# Buffers and inverters that drove only scan inputs of the old order now
# drive nothing.
set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets] > 0} {
  set upstream {}
  foreach net $nets {
    if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set nets [lsort -unique $upstream]
}
utl::info FLW 916 "Removed $removed buffers left without loads"
global_connect
