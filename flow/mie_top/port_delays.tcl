# One delay cell on the stem of each input bit that the plan lists
#
# An input may change at the mean clock arrival of the top's registers
# (-min 0), and the registers that capture the controller port's request,
# with the dealer's that take their data, are half of core_clk's registers,
# so the mean follows them wherever the tree puts them (see the Floorplan
# document, Clock plan). Each such input bit therefore needs the derates'
# spread, the hold uncertainty, the hold time and the margin in delay,
# about 40 ps at the fast corner. Hold repair gave it on each branch of the
# bit, after the port buffer's fan-out to the skid register and to the head
# register's multiplexer: 900 cells for 370 bits (run top-hold-10). Here one
# delay cell goes on the stem, between the port buffer and its loads, and
# repair adds only what a branch still lacks. The cells count as hold
# repair in the census.

set block [ord::get_db_block]
lassign $::mie::port_delays cell patterns
set inserted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "INPUT"} {
    continue
  }
  set listed 0
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  # the port buffer, which sign-off wants at every port, drives the stem
  set stem "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set stem [$output getNet]
        }
      }
    }
  }
  if {$stem == "NULL"} {
    utl::error FLW 995 "Input [$bterm getName] has no port buffer"
  }
  set loads {}
  foreach iterm [$stem getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name hold_port -net_name hold_port_net
  incr inserted
}
utl::info FLW 996 "$inserted delay cells on the stems of listed inputs"
