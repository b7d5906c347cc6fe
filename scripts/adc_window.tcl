# ----------------------------------------------------------------------------
# adc_window.tcl  Port slack of the adc_data bits on each capture edge
# ----------------------------------------------------------------------------

# One session at one corner (CORNERS and WINDOW_CORNER alike), func mode,
# with the SPEF file WINDOW_SPEF. Every endpoint behind an adc_data port
# (capture registers and their gate enables) is timed by its worst path from
# a port, setup and hold, and sorted to the rising or the falling edge by
# its register half. Each edge must keep WINDOW_LIMIT ns on both checks.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set corner $::env(WINDOW_CORNER)
set limit  $::env(WINDOW_LIMIT)
set root   [file normalize [file join [file dirname [info script]] ..]]
set sdc_stem [file join $root [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/askim"}]]

read_db $::env(WINDOW_DB)
set ::clock_tree_built 1
read_sdc ${sdc_stem}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(WINDOW_SPEF)

set misses 0
foreach kind {max min} check {setup hold} {
  array unset worst
  array unset where
  set count 0
  foreach path [find_timing_paths -from [get_ports adc_data*] -path_delay $kind \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![string match *u_adc_capture* $pin]} {
      continue
    }
    set edge [expr {[regexp {low_(half|gate)} $pin] ? "fall" : "rise"}]
    set slack [get_property $path slack]
    if {![info exists worst($edge)] || $slack < $worst($edge)} {
      set worst($edge) $slack
      set where($edge) $pin
    }
    incr count
  }
  foreach edge {rise fall} {
    if {![info exists worst($edge)]} {
      puts "MISS window $corner $check $edge: no path from an adc_data port"
      incr misses
      continue
    }
    puts [format "window %-4s %-5s %-4s %6.3f ns at %s" $corner $check $edge $worst($edge) $where($edge)]
    if {$worst($edge) < $limit} {
      puts [format "MISS window %s %s %s: %.3f ns under %.2f" $corner $check $edge $worst($edge) $limit]
      incr misses
    }
  }
  puts "window $corner $check: $count endpoints"
}
puts "window $corner: $misses misses"
if {$misses > 0} {
  exit 1
}
