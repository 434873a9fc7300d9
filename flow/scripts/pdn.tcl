# Power grid of every level

source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
proc masters_of {block kind} {
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $kind [$master getName]]} {
      lappend names [$master getName]
    }
  }
  lsort -unique $names
}

# standard cells, with the supply pins on the level's top supply layer
set pin_layer [expr {$::mie::grid_style == "top" ? "M9" : "M6"}]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::mie::strap_pitch(M5) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::mie::strap_pitch(M6) -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Above M6 the default via arrays break the V6 and V8 spacing rules, so the
# cuts get an explicit pitch. M8 and M9 straps as long as the die need 1 um
# of spacing by the spacing table.
if {$::mie::grid_style == "top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 \
    -pitch $::mie::strap_pitch(M7) -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 \
    -pitch $::mie::strap_pitch(M8) -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 \
    -pitch $::mie::strap_pitch(M9) -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAMs: their supply pins run east-west on M4, so dense M5 straps cross
# them and join the M6 straps above.
set srams [masters_of $block fakeram*]
if {[llength $srams] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Hardened partitions: their M6 pins meet M7 straps of the top over them,
# which leaves the rest of M7 free for the crossbar bus.
set partitions [masters_of $block mie_*]
if {[llength $partitions] > 0} {
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions \
    -halo {0 0 0 0}
  add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 \
    -pitch $::mie::strap_pitch(M7) -offset 1.0
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partition -layers {M7 M8}
}
