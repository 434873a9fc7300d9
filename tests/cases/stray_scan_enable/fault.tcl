# Drive the SE pin of one scan flop of the slice from its own D net

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

set victim "NULL"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set victim $inst
    break
  }
}
set scan_enable [$victim findITerm SE]
set data_net [[$victim findITerm D] getNet]
$scan_enable disconnect
$scan_enable connect $data_net
puts "SE of [$victim getName] now on [$data_net getName]"

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
