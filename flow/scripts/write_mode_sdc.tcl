# Stand-alone SDC of one mode for the hand-off, from the final database

foreach name {MODE_SDC OUTPUT_SDC} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    utl::error FLW 981 "$name is not set"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# The port budgets count from the clock's mean arrival at the port
# registers, which the SDC's helper picks as a reference pin once the tree
# is built. write_sdc then gives plain commands with that pin, so the file
# needs nothing beside the netlist.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(OUTPUT_SDC)

utl::info FLW 983 "[file tail $::env(OUTPUT_SDC)] written from [file tail $::env(MODE_SDC)]"
