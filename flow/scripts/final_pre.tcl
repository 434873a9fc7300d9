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
