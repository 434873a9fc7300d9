# Before the clock tree: clock wire values and the SRAMs' clock pins

# Clock nets are routed on M5, which has about a third of the resistance of
# the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The tree builder puts SRAMs on a macro tree of their own, balanced apart
# from the registers, so their clock pins come off the tree here and are
# hung on the register tree afterwards (cts_post.tcl).
set ::mie_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net == "NULL"} {
    continue
  }
  lappend ::mie_sram_clocks [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
utl::info FLW 961 "[llength $::mie_sram_clocks] SRAM clock pins held off the tree"
