# Gate netlist of a placed or routed database, for the scan simulation

foreach name {CHECKS_DATABASE CHECKS_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECKS_DATABASE)]} {
  puts "FAIL: no database $::env(CHECKS_DATABASE)"
  exit 1
}

read_db $::env(CHECKS_DATABASE)
write_verilog $::env(CHECKS_NETLIST)
