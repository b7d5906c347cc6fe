# ----------------------------------------------------------------------------
# tree_report.tcl  Clock gate placement and reset distribution
# ----------------------------------------------------------------------------

# One session at one corner (CORNERS and TREE_CORNER alike), func mode.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set corner $::env(TREE_CORNER)
set root   [file normalize [file join [file dirname [info script]] ..]]
set sdc_stem [file join $root [expr {[info exists ::env(SDC_STEM)] ? $::env(SDC_STEM) : "constraints/askim"}]]

read_db $::env(TREE_DB)
set block [ord::get_db_block]
set unread 0

proc unread {text} {
  global unread
  puts "UNREAD $text"
  incr unread
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# ============================================================================
# Clock trees
# ============================================================================

# Each tree node is a buffer, inverter, gate or mux. A buffer is above the
# gates when any gate hangs below it, even if a gate also sits above it,
# below them when it only feeds the registers of a gate, and ungated when
# no gate stops it.
proc clock_kind {master} {
  if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
    return gate
  }
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    return buffer
  }
  return ""
}

# Returns 1 if a gate lies below the net. Fills tree_buffers(name) with
# above, below or ungated, and tree_gates with every gate passed.
proc walk_clock {net gated} {
  global tree_buffers tree_gates walked
  set has_gate 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [clock_kind [master_name $inst]]
    if {$kind eq "" || [info exists walked([$inst getName])]} {
      continue
    }
    set walked([$inst getName]) 1
    set out [driven_net $inst]
    if {$kind eq "gate"} {
      lappend tree_gates $inst
      set has_gate 1
      if {$out ne ""} {
        walk_clock $out 1
      }
      continue
    }
    set below 0
    if {$out ne ""} {
      set below [walk_clock $out $gated]
    }
    if {$below} {
      set tree_buffers([$inst getName]) above
      set has_gate 1
    } elseif {$gated} {
      set tree_buffers([$inst getName]) below
    } else {
      set tree_buffers([$inst getName]) ungated
    }
  }
  return $has_gate
}

proc pad_net {port} {
  global block
  foreach inst [$block getInsts] {
    if {[master_name $inst] ne "sg13g2_IOPadIn"} {
      continue
    }
    if {[[[$inst findITerm pad] getNet] getName] eq $port} {
      return [[$inst findITerm p2c] getNet]
    }
  }
  return ""
}

# The ADC and ring trees start at their test muxes, the core tree at its pad.
# The core tree's walk stops at the muxes, so each buffer counts once.
set tree_roots {}
set core_net [pad_net clk_core]
if {$core_net eq ""} {
  unread "no clk_core pad"
} else {
  lappend tree_roots clk_core $core_net
}
foreach {name pattern} {adc_dclk *u_adc_mux* ring_clk *u_ring_mux*} {
  set mux ""
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_mux2_* [master_name $inst]]} {
      set mux $inst
    }
  }
  if {$mux eq ""} {
    unread "no test mux for $name"
    continue
  }
  lappend tree_roots $name [driven_net $mux]
}

foreach {name net} $tree_roots {
  array unset tree_buffers
  array unset walked
  set tree_gates {}
  walk_clock $net 0
  set counts [dict create above 0 below 0 ungated 0]
  foreach {buffer place} [array get tree_buffers] {
    dict incr counts $place
  }

  # Distance from each gate to the mean of the pins that it clocks
  set far 0.0
  foreach gate $tree_gates {
    set out [driven_net $gate]
    if {$out eq ""} {
      continue
    }
    set box [[$gate findITerm GCLK] getBBox]
    set gx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set gy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set pending [list $out]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[clock_kind [master_name $inst]] eq "buffer"} {
          set next [driven_net $inst]
          if {$next ne ""} {
            lappend pending $next
          }
          continue
        }
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count > 0} {
      set distance [expr {(abs($sum_x / $count - $gx) + abs($sum_y / $count - $gy)) / [$block getDbUnitsPerMicron]}]
      set far [expr {max($far, $distance)}]
    }
  }

  puts [format "tree %-8s gates %3d  buffers above gates %4d  below gates %4d  ungated %4d  farthest gate %6.1f um from its sinks" \
    $name [llength $tree_gates] [dict get $counts above] [dict get $counts below] [dict get $counts ungated] $far]
}

# ============================================================================
# Reset distribution
# ============================================================================

# Each synchronizer ends in its test bypass mux. The walk follows buffers,
# inverters and delay cells and stops at any other cell.
proc reset_kind {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

proc walk_reset {net level} {
  global reset_buffers reset_depth reset_sinks reset_logic
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[reset_kind [master_name $inst]]} {
      incr reset_buffers
      set reset_depth [expr {max($reset_depth, $level + 1)}]
      set out [driven_net $inst]
      if {$out ne ""} {
        walk_reset $out [expr {$level + 1}]
      }
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend reset_sinks "[$inst getName]/RESET_B"
    } else {
      incr reset_logic
    }
  }
}

# ---------------------------------------------------------------- timing
read_sdc ${sdc_stem}_func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics estimated
}
pad_net_parasitics [file dirname $::env(TREE_DB)]/pad_nets_tree_$corner.spef

set sources {}
foreach inst [$block getInsts] {
  if {[string match *u_bypass* [$inst getName]] && [string match sg13g2_mux2_* [master_name $inst]]} {
    lappend sources $inst
  }
}
if {[llength $sources] == 0} {
  unread "no reset synchronizer found"
}

foreach source [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sources] {
  set reset_buffers 0
  set reset_depth 0
  set reset_sinks {}
  set reset_logic 0
  set out [driven_net $source]
  walk_reset $out 0

  # Release arrivals, counted from the synchronizer's output pin
  set start [get_property [get_pins [$source getName]/X] arrival_max_rise]
  set arrivals {}
  foreach pin $reset_sinks {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      unread "no arrival at $pin"
      continue
    }
    lappend arrivals [expr {$arrival - $start}]
  }
  set name [regsub {\.u_bypass.*} [$source getName] {}]
  if {[llength $arrivals] == 0} {
    puts [format "reset %-40s sinks %5d  logic %3d  buffers %4d  depth %2d" \
      $name 0 $reset_logic $reset_buffers $reset_depth]
    continue
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "reset %-40s sinks %5d  logic %3d  buffers %4d  depth %2d  arrival %6.3f to %6.3f ns  skew %6.3f ns" \
    $name [llength $reset_sinks] $reset_logic $reset_buffers $reset_depth $low $high [expr {$high - $low}]]
}

puts "tree report $corner: $parasitics parasitics, $unread unread"
if {$unread > 0} {
  exit 1
}
