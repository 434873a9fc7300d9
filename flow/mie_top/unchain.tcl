# Repeater chains of the crossbar taken out before the setup repair after
# the clock tree
#
# The placement's timing repair strung two to four inverters or buffers on
# each crossbar hop, 140 to 160 um of M7 over a partition, which at sign-off
# had 295 ps of setup slack with four of them (u_xbar_stage1.data_out[100] to
# stage 2, slow corner, run top-hold-11), and the crossbar's repair cells
# took 3.1 mW of the top's own 12.1 mW (run top-hold-11). Each chain of repair
# cells with one load each, between a crossbar register or crossbar port
# buffer and the next, is taken out (an even number of inverters, so that
# the logic stays), and the setup repair that follows puts back only what
# a hop needs.

set block [ord::get_db_block]

proc unchain_is_repair {inst} {
  expr {[regexp {^(rebuffer|split)\d} [$inst getName]] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]}
}
proc unchain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
# a crossbar register, or the port buffer of an xb_ port
proc unchain_crossbar {inst} {
  if {[regexp {^u_xbar_stage[12]\.} [$inst getName]]} {
    return 1
  }
  if {![regexp {^(input|output)\d} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match xb_* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

set removed 0
set chains 0
set names {}
foreach inst [$block getInsts] {
  lappend names [$inst getName]
}
foreach name $names {
  # cells of chains already taken out are gone
  set start [$block findInst $name]
  if {$start == "NULL" || [unchain_is_repair $start]} {
    continue
  }
  set net [unchain_output $start]
  if {$net == "NULL"} {
    continue
  }
  # follow single loads through repair cells
  set chain {}
  set current $net
  while {1} {
    set loads {}
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$current getBTerms]] != 0} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {![unchain_is_repair $next]} {
      break
    }
    lappend chain $next
    set current [unchain_output $next]
    if {$current == "NULL"} {
      break
    }
  }
  # keep the logic: drop an even number of inverters, the last one stays
  set inverters 0
  foreach inst $chain {
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inverters
    }
  }
  if {$inverters % 2 == 1} {
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      if {[string match INV* [[[lindex $chain $i] getMaster] getName]]} {
        set chain [lrange $chain 0 [expr {$i - 1}]]
        break
      }
    }
  }
  if {[llength $chain] == 0} {
    continue
  }
  # the loads of the chain's last net move to the start's net, where the
  # chain starts or ends at the crossbar
  set last_net [unchain_output [lindex $chain end]]
  set moved {}
  set crossbar [unchain_crossbar $start]
  foreach iterm [$last_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
      if {[unchain_crossbar [$iterm getInst]]} {
        set crossbar 1
      }
    }
  }
  if {!$crossbar} {
    continue
  }
  set ports [$last_net getBTerms]
  if {[llength $ports] != 0} {
    continue
  }
  # port buffers are held against repair (port_buffers.tcl), and are
  # released for the reconnection only
  set held {}
  foreach iterm $moved {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
    $iterm disconnect
  }
  foreach inst $chain {
    set output [unchain_output $inst]
    odb::dbInst_destroy $inst
    if {$output != "NULL" && $output != $net} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  foreach iterm $moved {
    $iterm connect $net
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr chains
}
utl::info FLW 997 "$removed repair cells taken out of $chains crossbar chains"
