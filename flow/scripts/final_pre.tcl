# Before the final database: the SRAMs' hold-room blockages go

# They only kept room for the hold buffers of the tree and global route.
# Left in, they make every filler cell inside them read as out of its row
# in a fresh session.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::info FLW 981 "Removed $removed placement blockages"

# The platform gives M8 and M9 no resistance, and the power grid analysis
# of the final report stops on that at the top. These are the extraction
# rules' values in ohm per square.
foreach {layer_name resistance} {M8 8.4e-3 M9 8.9e-3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer != "NULL" && [$layer getResistance] == 0} {
    set_layer_rc -layer $layer_name -resistance $resistance
  }
}
