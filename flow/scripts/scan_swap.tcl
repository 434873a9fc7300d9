# Swap every plain flip-flop for its scan twin

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# The kit's SDFH flops have only QN, like DFFHQN, so D, CLK and QN carry over
# and the chains invert between stages. scan_replace crashes on this kit, and
# swapMaster refuses masters with more pins, so each flop is made anew under
# its own name.
set scan_enable_port [$block findBTerm $::mie::scan_enable]
if {$scan_enable_port == "NULL"} {
  utl::error FLW 905 "No port $::mie::scan_enable"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net == "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $::mie::scan_enable]
  $scan_enable_port connect $scan_enable_net
}
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master == "NULL"} {
      utl::error FLW 901 "No scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
  } elseif {[[$inst getMaster] getType] == "CORE" && [[$inst getMaster] isSequential]
            && ![regexp {^(ICG|SDFH)} $master_name]} {
    lappend left_plain "[$inst getName] ($master_name)"
  }
}

utl::info FLW 903 "Swapped $swapped flops for scan flops"
if {[llength $left_plain] > 0} {
  foreach name [lrange $left_plain 0 19] {
    puts "  no scan twin: $name"
  }
  utl::error FLW 904 "[llength $left_plain] flops have no scan twin"
}

# Every flop was made anew, so the exceptions that named a flop's pins were
# dropped with the old one, and the lines for scan flops matched nothing in
# synthesis. The constraints are read again on the swapped netlist, before
# the floorplan writes them out for the later stages.
source $::env(MIE_SDC_FILE)
