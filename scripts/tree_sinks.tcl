# ----------------------------------------------------------------------------
# tree_sinks.tcl  Where the core clock's insertion and skew come from
# ----------------------------------------------------------------------------

# One session at one corner (CORNERS and SINKS_CORNER alike), func mode,
# with the parasitics of SINKS_SPEF (estimated from placement without it). Each clk_core register and SRAM clock
# pin is traced back to the clock pad, stage by stage. Its insertion is
# split into the trunk (pad to the root net), the gate levels (root net to
# the output of the last clock gate above the pin) and the leaves (from
# there to the pin), and into cell and wire delay. SINKS_OUT receives one
# line for each pin; the log gets the earliest and latest pins and the
# split of the spread.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set corner $::env(SINKS_CORNER)
# Another clock may be named, with the pattern of the cell that ends its
# trunk (the core clock's last trunk buffer by default)
set clock_name [expr {[info exists ::env(SINKS_CLOCK)] ? $::env(SINKS_CLOCK) : "clk_core"}]
set root_pattern [expr {[info exists ::env(SINKS_ROOT)] ? $::env(SINKS_ROOT) : "clk_trunk_*"}]
set root   [file normalize [file join [file dirname [info script]] ..]]
set sdc_stem [file join $root [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/askim"}]]

read_db $::env(SINKS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc ${sdc_stem}_func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SINKS_SPEF)] && $::env(SINKS_SPEF) ne ""} {
  read_spef $::env(SINKS_SPEF)
} else {
  # A stage before routing: wires estimated from the placement
  estimate_parasitics -placement
}

set unread 0
proc unread {text} {
  global unread
  puts "UNREAD $text"
  incr unread
}

proc edge_arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The clock input of a cell on the path, with an arrival for this mode
proc clock_input {cell edge} {
  foreach name {A CLK A0 A1} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne "" && [edge_arrival $pin $edge] ne ""} {
      return $pin
    }
  }
  return ""
}

set clock [get_clocks $clock_name]
set pad_pin ""
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $clock_name]] -filter "direction==input"] {
  if {[get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]] ne ""} {
    set pad_pin $pin
  }
}
if {$pad_pin eq ""} {
  unread "no $clock_name pad"
  exit 1
}
set pad_cell [get_full_name [get_cells -of_objects $pad_pin]]
set start(rise) [edge_arrival $pad_pin rise]
set start(fall) [edge_arrival $pad_pin fall]

set lines {}
foreach edge {rise fall} {
  foreach sink [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
    if {[lsearch -exact [get_name [get_property $sink clocks]] $clock_name] < 0} {
      continue
    }
    set arrival [edge_arrival $sink rise]
    if {$arrival eq ""} {
      unread "no arrival at [get_full_name $sink]"
      continue
    }
    # Walk up: load pin, its driver, the driver's clock input, and so on
    # Registers are clocked on their pin's rising edge; those of the clock's
    # falling edge lie behind an odd number of inversions.
    set pin $sink
    set at_edge rise
    set depth 0
    set wire 0.0
    set cell_delay 0.0
    set root_at ""
    set gate_at ""
    set last_gate ""
    set stages {}
    while 1 {
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        unread "no single driver above [get_full_name $pin]"
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_name [get_lib_cells -of_objects $cell]]
      set name [get_full_name $cell]
      set out_arrival [edge_arrival $driver $at_edge]
      set pin_arrival [edge_arrival $pin $at_edge]
      set wire [expr {$wire + $pin_arrival - $out_arrival}]
      if {$name eq $pad_cell} {
        set cell_delay [expr {$cell_delay + $out_arrival - $start($at_edge)}]
        break
      }
      if {[string match sg13g2_inv_* $master]} {
        set above_edge [expr {$at_edge eq "rise" ? "fall" : "rise"}]
      } else {
        set above_edge $at_edge
      }
      set input [clock_input $cell $above_edge]
      if {$input eq ""} {
        unread "no clock input on $name above [get_full_name $sink]"
        break
      }
      set cell_delay [expr {$cell_delay + $out_arrival - [edge_arrival $input $above_edge]}]
      incr depth
      if {[regexp {gcp} $master] && $last_gate eq ""} {
        set last_gate $name
        set gate_at [expr {$out_arrival - $start($edge)}]
      }
      if {[string match $root_pattern $name] && $root_at eq ""} {
        set root_at [expr {$out_arrival - $start($edge)}]
      }
      lappend stages $master
      set pin $input
      set at_edge $above_edge
    }
    set insertion [expr {$arrival - $start($edge)}]
    if {$root_at eq ""} {
      set root_at 0.0
    }
    if {$gate_at eq ""} {
      set gate_at $root_at
      set last_gate -
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $sink]]]
    if {$inst eq "NULL"} {
      set x 0.0
      set y 0.0
    } else {
      lassign [$inst getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
    }
    lappend lines [list [get_full_name $sink] $edge $insertion $x $y $depth $last_gate \
      $root_at [expr {$gate_at - $root_at}] [expr {$insertion - $gate_at}] $wire $cell_delay \
      [join [lreverse $stages] ,]]
  }
}

set lines [lsort -real -index 2 $lines]
set channel [open $::env(SINKS_OUT) w]
puts $channel "pin\tedge\tinsertion_ns\tx_um\ty_um\tdepth\tlast_gate\ttrunk_ns\tgate_levels_ns\tleaves_ns\twire_ns\tcell_ns\tstages"
foreach line $lines {
  puts $channel [join $line \t]
}
close $channel

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc column {lines index} {
  return [lmap line $lines {lindex $line $index}]
}

set count [llength $lines]
puts [format "sinks $clock_name %s: %d pins, insertion %.3f to %.3f ns, skew %.3f ns" $corner $count \
  [lindex $lines 0 2] [lindex $lines end 2] [expr {[lindex $lines end 2] - [lindex $lines 0 2]}]]
foreach {label part} {earliest {0 19} latest {end-19 end}} {
  puts "sinks $label 20:"
  foreach line [lrange $lines {*}$part] {
    lassign $line pin edge insertion x y depth gate trunk levels leaves wire cells
    puts [format "sinks   %-58s %6.3f ns  at %7.1f %7.1f  depth %2d  gate %s" $pin $insertion $x $y $depth $gate]
  }
}
puts [format "sinks split of the mean insertion %.3f ns: trunk %.3f, gate levels %.3f, leaves %.3f; cells %.3f, wire %.3f" \
  [mean [column $lines 2]] [mean [column $lines 7]] [mean [column $lines 8]] [mean [column $lines 9]] \
  [mean [column $lines 11]] [mean [column $lines 10]]]

# The spread is the latest 20 pins against the earliest 20, part by part
set early [lrange $lines 0 19]
set late  [lrange $lines end-19 end]
set spread [expr {[mean [column $late 2]] - [mean [column $early 2]]}]
foreach {label index} {trunk 7 "gate levels" 8 leaves 9 wire 10 cells 11 depth 5} {
  set delta [expr {[mean [column $late $index]] - [mean [column $early $index]]}]
  if {$label eq "depth"} {
    puts [format "sinks spread %.3f ns (latest 20 against earliest 20): depth %+.2f stages" $spread $delta]
  } else {
    puts [format "sinks spread %.3f ns (latest 20 against earliest 20): %-11s %+.3f ns (%.0f%%)" \
      $spread $label $delta [expr {100.0 * $delta / $spread}]]
  }
}
# Over all pins: how much of the variance of insertion follows the depth
set depths [lsort -unique -integer [column $lines 5]]
foreach depth $depths {
  set group [lsearch -all -inline -index 5 $lines $depth]
  set values [column $group 2]
  puts [format "sinks depth %2d: %5d pins, insertion %.3f to %.3f ns, mean %.3f" $depth [llength $group] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
puts "sinks $corner: $unread unread"
if {$unread > 0} {
  exit 1
}
