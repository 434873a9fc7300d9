# Before the timing repair after placement: barred cells, and port buffers
# held

source [file join [file dirname [info script]] dont_use.tcl]

# Sign-off wants a buffer at every port. The setup repair's logic rebuild
# took the input buffers of cfg_table_base[19] and [21] into its new cones
# in the version partition, so the buffers at the ports are held. The scan
# ports are left free, because the chains are stitched again after the
# clock tree.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 992 "$held port buffers held through repair"
