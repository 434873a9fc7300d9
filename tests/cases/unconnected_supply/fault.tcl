# Cut one scan flop of the slice off VDD

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

set victim "NULL"
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set victim $inst
    break
  }
}
[$victim findITerm VDD] disconnect
puts "VDD of [$victim getName] left open"

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
