# Move the slice's SRAM half a site east and 6 um further, across the east
# edge of the core

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macro [$block findInst u_store.u_sram.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + round(6.027 * $dbu)}] $y
$macro setPlacementStatus FIRM
puts "u_store.u_sram.u_macro moved to [expr {double([lindex [$macro getLocation] 0]) / $dbu}]"

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
