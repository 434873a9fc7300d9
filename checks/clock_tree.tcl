# Clock insertion delay of one level at each corner, after the clock tree

proc fail {text} {
  puts "FAIL: $::level: $text"
  exit 1
}

set level [expr {[info exists ::env(CHECKS_LEVEL)] ? $::env(CHECKS_LEVEL) : "level"}]
foreach name {CHECKS_DATABASE CHECKS_SDC CHECKS_SLOW_LIBS CHECKS_FAST_LIBS CHECKS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(CHECKS_DATABASE) $::env(CHECKS_SDC) $::env(CHECKS_SLOW_LIBS) $::env(CHECKS_FAST_LIBS) $::env(CHECKS_SPEF)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# corners
define_corners slow fast
foreach path $::env(CHECKS_SLOW_LIBS) {
  read_liberty -corner slow $path
}
foreach path $::env(CHECKS_FAST_LIBS) {
  read_liberty -corner fast $path
}
read_db $::env(CHECKS_DATABASE)

# The tree builder names its buffers clkbuf_*, and placement leaves every
# clock port driving its registers directly, so a database without those
# buffers has no tree to measure.
set tree_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  fail "no clock tree in [file tail $::env(CHECKS_DATABASE)]"
}

# The SDC adds the reference pins of the port budgets once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics, one file per corner as sign-off reads them. Insertion
# delay is the tree's own, so the SDC's 5% derates are taken off again.
foreach corner {slow fast} path $::env(CHECKS_SPEF) {
  if {$path == ""} {
    fail "no parasitics for the $corner corner"
  }
  read_spef -corner $corner $path
}
unset_timing_derate

# Targets come per clock as NAME=PS; a clock without one fails.
set targets [dict create]
if {[info exists ::env(CHECKS_LATENCY_TARGETS)]} {
  foreach item $::env(CHECKS_LATENCY_TARGETS) {
    lassign [split $item =] clock_name limit
    dict set targets $clock_name $limit
  }
}

set failures 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[llength [all_registers -clock $clock_name -clock_pins]] == 0} {
    continue
  }
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_clock_latency -corner $corner -clock $clock_name
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> shortest longest]} {
      puts "FAIL: $level: $clock_name at $corner: no latency in the report"
      incr failures
      continue
    }
    # worst launch and capture pair, clock gates included, without the
    # uncertainty that the report adds
    sta::redirect_string_begin
    report_clock_skew -setup -corner $corner -clock $clock_name
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*([-0-9.]+)\s+source latency} $text -> source]
        || ![regexp -line {^\s*([-0-9.]+)\s+target latency} $text -> target]} {
      puts $text
      puts "FAIL: $level: $clock_name at $corner: no skew in the report"
      incr failures
      continue
    }
    set crpr 0.0
    regexp -line {^\s*([-0-9.]+)\s+CRPR} $text -> crpr
    set skew [expr {$source + $target + $crpr}]
    set figures [format "insertion delay %.1f to %.1f ps, skew %.1f ps" $shortest $longest $skew]
    if {![dict exists $targets $clock_name]} {
      puts "FAIL: $level: $clock_name at $corner: $figures, and no target is stated"
      incr failures
    } elseif {$longest > [dict get $targets $clock_name]} {
      puts "FAIL: $level: $clock_name at $corner: $figures, target [dict get $targets $clock_name] ps"
      incr failures
    } else {
      puts "PASS: $level: $clock_name at $corner: $figures, target [dict get $targets $clock_name] ps"
    }
  }
}
exit [expr {$failures > 0}]
