# ----------------------------------------------------------------------------
# clock_report.tcl  Clock insertion, skew and slew at one corner and mode
# ----------------------------------------------------------------------------

# One session reads one corner (CORNERS and CLOCK_CORNER alike) and one mode.
# Arrivals are taken without on-chip variation, as the tree was built.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set root   [file normalize [file join [file dirname [info script]] ..]]
set sdc_stem [file join $root [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/askim"}]]

# ============================================================================
# Limits
# ============================================================================

# Core clock, from its pad to every register and SRAM clock pin
set core_insertion_ns  3.5
set core_skew_ns       0.6

# ADC capture registers, each edge on its own, from the adc_dclk pad's core
# pin. The pad's own rise and fall delays belong to the port timing, as
# they do on the data pads. The limit leaves 0.59 ns of hold at the ports
# and lets the rising edge stay within 0.6 ns of the domain's mean arrival.
set adc_insertion_ns   1.45
set adc_spread_ns      0.3

# Insertion limits bind at the slow corner, skew and spread at every corner.
set slow_corner        slow

# ============================================================================
# Design and constraints
# ============================================================================

read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc ${sdc_stem}_$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# CLOCK_SPEF_DIR names the folder of sign-off's parasitics, one SPEF for each
# corner whose name starts with the corner's (max RC at slow, min RC at
# fast). CLOCK_SPEF names one file for every corner. Without either the
# session extracts or estimates its own, with nominal RC.
set spef ""
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set found [glob -nocomplain -directory $::env(CLOCK_SPEF_DIR) ${corner}_*.spef]
  if {[llength $found] != 1} {
    puts "MISS $mode $corner: [llength $found] parasitics files for $corner in $::env(CLOCK_SPEF_DIR), not one"
    exit 1
  }
  set spef [lindex $found 0]
} elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "[file tail $spef]"
} elseif {$routed} {
  extract_parasitics -for_timing \
    -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
# Sign-off's own parasitics of the pad port nets stand as they are. The
# layout tool's extraction prices the bond pads as wire, so with its
# parasitics those nets are read as sign-off reads them.
if {![info exists ::env(CLOCK_SPEF_DIR)] || $::env(CLOCK_SPEF_DIR) eq ""} {
  pad_net_parasitics [file dirname $::env(CLOCK_DB)]/pad_nets_${corner}_$mode.spef
}

# Net names that a SPEF file gives parasitics, without their escapes
proc spef_net_names {file} {
  set channel [open $file]
  set names {}
  array set map {}
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]} {
      set map($index) $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
      if {[regexp {^\*([0-9]+)$} $name -> index] && [info exists map($index)]} {
        set name $map($index)
      }
      lappend names [string map {\\ {}} $name]
    }
  }
  close $channel
  return $names
}

# ============================================================================
# Measurement
# ============================================================================

set misses 0
set unread 0

proc miss {text} {
  global misses corner mode
  puts "MISS $mode $corner: $text"
  incr misses
}

# Insertion of each clock pin at its active edge, counted from the pad's
# own pin, so the board driver's delay into the pad stays out. A register
# behind an odd number of inversions starts from the falling source edge.
proc pin_insertions {pins start_rise start_fall inverted} {
  global unread
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      puts "clock pin without an arrival: [get_full_name $pin]"
      incr unread
      continue
    }
    lappend values [expr {$arrival - ($inverted ? $start_fall : $start_rise)}]
  }
  return $values
}

# Arrival at the pad pin behind a clock's source port, or at the pad's
# core pin
proc pad_arrival {clock property {side input}} {
  set port [lindex [get_property $clock sources] 0]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"] {
    set pad [get_cells -of_objects $pin]
    if {[get_lib_cells -quiet -of_objects $pad] eq ""} {
      continue
    }
    if {$side eq "input"} {
      return [get_property $pin $property]
    }
    return [get_property [get_pins -of_objects $pad -filter "direction==output"] $property]
  }
  error "no pad behind [get_full_name $port]"
}

proc summary {values} {
  set count [llength $values]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $low $high $mean]
}

# all_registers looks through the test muxes whatever the case analysis,
# so each pin is kept only if the clock reaches it in this mode. Lockup
# latches are level-sensitive and have no insertion of their own here.
proc clock_pins {clock edge} {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# ---------------------------------------------------------------- each clock
set counted_pins 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise_pins [clock_pins $clock rise]
  set fall_pins [clock_pins $clock fall]
  if {[llength $rise_pins] + [llength $fall_pins] > 0} {
    set start_rise [pad_arrival $clock arrival_max_rise]
    set start_fall [pad_arrival $clock arrival_max_fall]
  }
  set values [concat \
    [pin_insertions $rise_pins $start_rise $start_fall 0] \
    [pin_insertions $fall_pins $start_rise $start_fall 1]]
  incr counted_pins [expr {[llength $rise_pins] + [llength $fall_pins]}]

  if {[llength $values] == 0} {
    # A forwarded clock has no registers: its arrival at the port is shown.
    set arrival [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
    puts [format "clock %-8s %-4s %-4s port arrival %6.3f ns" $name $mode $corner $arrival]
    continue
  }

  lassign [summary $values] count low high mean
  puts [format "clock %-8s %-4s %-4s sinks %5d  insertion %6.3f to %6.3f ns  skew %6.3f ns" \
    $name $mode $corner $count $low $high [expr {$high - $low}]]

  if {$name eq "clk_core" && $mode ne "scan"} {
    if {$corner eq $slow_corner && $high > $core_insertion_ns} {
      miss [format "clk_core insertion %.3f ns over %.1f" $high $core_insertion_ns]
    }
    if {$high - $low > $core_skew_ns} {
      miss [format "clk_core skew %.3f ns over %.1f" [expr {$high - $low}] $core_skew_ns]
    }
  }
}

# ---------------------------------------------------------------- ADC capture
# Capture registers are the first registers behind the adc_data pads, by
# their data pin, since the scan inputs also reach chain heads.
if {$mode ne "scan"} {
  set capture_cells {}
  foreach pin [get_fanout -from [get_ports adc_data*] -endpoints_only] {
    if {[get_property $pin name] eq "D"} {
      lappend capture_cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set clock [get_clocks adc_dclk]
  set start_rise [pad_arrival $clock arrival_max_rise output]
  set start_fall [pad_arrival $clock arrival_max_fall output]
  puts [format "clock adc_dclk pad %-4s %-4s rise %6.3f ns  fall %6.3f ns" $mode $corner \
    [expr {$start_rise - [pad_arrival $clock arrival_max_rise]}] \
    [expr {$start_fall - [pad_arrival $clock arrival_max_fall]}]]
  foreach edge {rise fall} inverted {0 1} {
    set pins {}
    foreach pin [clock_pins $clock $edge] {
      if {[lsearch -exact $capture_cells [get_full_name [get_cells -of_objects $pin]]] >= 0} {
        lappend pins $pin
      }
    }
    set values [pin_insertions $pins $start_rise $start_fall $inverted]
    if {[llength $values] == 0} {
      puts "adc capture registers on the $edge edge: none found"
      incr unread
      continue
    }
    lassign [summary $values] count low high mean
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "clock adc_capture_%s %-4s %-4s sinks %3d  insertion %6.3f to %6.3f ns  mean %6.3f  spread %6.3f ns" \
      $edge $mode $corner $count $low $high $mean $spread]
    if {$corner eq $slow_corner && $high > $adc_insertion_ns} {
      miss [format "adc capture (%s) insertion %.3f ns over %.2f" $edge $high $adc_insertion_ns]
    }
    if {$spread > $adc_spread_ns} {
      miss [format "adc capture (%s) %.3f ns from the mean, over %.1f" $edge $spread $adc_spread_ns]
    }
  }
}

# ---------------------------------------------------------------- every pin read
# Spare flip-flops have their clock pins tied and take no clock.
set all_pins {}
set spare_pins 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
    incr spare_pins
  } else {
    lappend all_pins $pin
  }
}
if {$spare_pins > 0} {
  puts "clock pins of spare flip-flops left out: $spare_pins"
}
if {$counted_pins < [llength $all_pins]} {
  set missing {}
  foreach pin $all_pins {
    if {[get_property $pin clocks] eq ""} {
      lappend missing [get_full_name $pin]
    }
  }
  puts "clock pins without a clock: [llength $missing] of [llength $all_pins], such as [lrange $missing 0 2]"
  incr unread
}

# ============================================================================
# Clock slew
# ============================================================================

# The clock network is every pin from the clock pads' core side through
# buffers, inverters, gates and muxes down to the register and SRAM clock
# pins. The pad's own input carries the board's edge and is left out.
proc clock_network_pins {} {
  set found {}
  set pending {}
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    if {[get_property $port direction] ne "input"} {
      continue
    }
    foreach pad [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port]]] {
      foreach output [get_pins -quiet -of_objects $pad -filter "direction==output"] {
        lappend found $output
        lappend pending $output
      }
    }
  }
  array set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set key [get_full_name $load]
      if {[info exists seen($key)]} {
        continue
      }
      set seen($key) 1
      lappend found $load
      set cell [get_cells -of_objects $load]
      set master [get_lib_cells -quiet -of_objects $cell]
      if {$master eq "" || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)_} [get_name $master]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        lappend found $output
        lappend pending $output
      }
    }
  }
  return $found
}

# The SDC's own limit on clock-path slew, where it sets one
set slew_limit ""
set files [list ${sdc_stem}_$mode.sdc]
while {[llength $files] > 0} {
  set files [lassign $files file]
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {whole value} [regexp -all -inline {set_max_transition\s+([0-9.]+)\s[^\n]*-clock_path} $text] {
    set slew_limit $value
  }
  foreach {whole value} [regexp -all -inline {set_max_transition\s+-clock_path\s+([0-9.]+)} $text] {
    set slew_limit $value
  }
  foreach {whole included} [regexp -all -inline {source\s+\[file join [^\n]*\]\s+(\S+)\]} $text] {
    lappend files [file join [file dirname $file] $included]
  }
}

set worst_slew 0.0
set worst_pin ""
set over 0
set network [clock_network_pins]
foreach pin $network {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }
}
puts [format "clock slew %-4s %-4s %d pins  worst %6.3f ns at %s  limit %s" \
  $mode $corner [llength $network] $worst_slew $worst_pin \
  [expr {$slew_limit eq "" ? "none in the SDC" : "$slew_limit ns"}]]
if {$over > 0} {
  miss "$over clock pin slews over $slew_limit ns"
}

# ============================================================================
# Parasitics of the clock network
# ============================================================================

# Every net of the clock network must have parasitics in the file read, or
# the timer would take it as a wire of no length.
if {$spef ne ""} {
  array set annotated {}
  foreach name [spef_net_names $spef] {
    set annotated($name) 1
  }
  set clock_nets {}
  foreach pin $network {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend clock_nets [string map {\\ {}} [get_full_name $net]]
    }
  }
  set clock_nets [lsort -unique $clock_nets]
  set bare {}
  foreach name $clock_nets {
    if {![info exists annotated($name)]} {
      lappend bare $name
    }
  }
  puts [format "clock parasitics %-4s %-4s %d clock nets, %d without parasitics in %s" \
    $mode $corner [llength $clock_nets] [llength $bare] [file tail $spef]]
  if {[llength $bare] > 0} {
    miss "[llength $bare] clock nets without parasitics, such as [lrange $bare 0 2]"
  }
}

# ============================================================================
# Result
# ============================================================================

puts "clock report $mode $corner: $parasitics parasitics, $misses misses, $unread unread"
if {$misses > 0 || $unread > 0} {
  exit 1
}
