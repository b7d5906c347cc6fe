# ----------------------------------------------------------------------------
# sdc_periods.tcl  Core period and crossing bound of each level's constraints
# ----------------------------------------------------------------------------

# Arguments are pairs of a constraint file and its expected core period and
# bound, read in that order in one interpreter, as a timer session that
# loads several levels would read them. SDC commands other than the two
# measured are stubbed.

set clock_period ""
set bounds {}

proc create_clock {args} {
  global clock_period
  set options [dict create {*}[lrange $args 0 end-1]]
  if {[dict get $options -name] eq "clk_core"} {
    set clock_period [dict get $options -period]
  }
}

proc set_max_delay {value args} {
  global bounds
  lappend bounds $value
}

proc get_ports {args} { return $args }
proc get_clocks {args} { return $args }
proc get_pins {args} { return $args }
proc get_cells {args} { return $args }
proc all_clocks {} { return {} }

proc unknown {args} { return "" }

set failed 0
foreach {file period bound} $argv {
  set clock_period ""
  set bounds {}
  source $file
  set distinct [lsort -unique $bounds]
  set verdict [expr {$clock_period == $period && [llength $distinct] == 1 && $distinct == $bound ? "PASS" : "FAIL"}]
  puts [format "sdc_periods  %-36s clk_core %-6s bound %-10s expected %s %s  %s" \
    [file tail $file] $clock_period [join $distinct ,] $period $bound $verdict]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed
