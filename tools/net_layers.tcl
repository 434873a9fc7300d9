# Routing layers of the long bus nets from the level's plan

source [file join [file dirname [info script]] .. flow $::env(DESIGN_NAME) plan.tcl]

set block [ord::get_db_block]

# Nets of a port, or of a block's pin, and of the buffers and inverters
# between it and the first other cell, on either side. Buffers that repair
# adds later take over the layers of the net that they split.
proc port_nets {net output} {
  set nets {}
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    lappend nets $net
    set next "NULL"
    set cells {}
    foreach iterm [$net getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] != 1} {
      break
    }
    set inst [lindex $cells 0]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {$output ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $nets
}

# A pattern with a slash names pins of blocks (instance/pin), any other
# names ports.
foreach entry $::mie::net_layers {
  lassign $entry layers patterns
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getNet] != "NULL"} {
        foreach net [port_nets [$bterm getNet] [expr {[$bterm getIoType] == "OUTPUT"}]] {
          lappend names [$net getName]
        }
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach pattern $patterns {
        if {[string first / $pattern] >= 0 && [string match $pattern $pin_name] && [$iterm getNet] != "NULL"} {
          foreach net [port_nets [$iterm getNet] [$iterm isInputSignal]] {
            lappend names [$net getName]
          }
          break
        }
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 941 "Net layers $layers: no port matches $patterns"
  }
  set_net_routing -layers $layers [get_nets [lsort -unique $names]]
  utl::info FLW 942 "[llength [lsort -unique $names]] nets of $patterns kept to $layers"
}
