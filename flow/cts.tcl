# ----------------------------------------------------------------------------
# cts.tcl  Clock trunk, clock trees and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(CTS_FROM)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Clock nets that reach no register pin (trunk and upper tree levels) take
# the two upper signal layers, which have the lowest resistance.
set clock_layers Metal4-Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer Metal5
set_max_fanout 8 [current_design]

# ============================================================================
# Clock network queries
# ============================================================================

proc pad_core_net {port} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} {
      continue
    }
    if {[[[$inst findITerm pad] getNet] getName] eq $port} {
      return [list $inst [[$inst findITerm p2c] getNet]]
    }
  }
  error "no input pad for $port"
}

proc is_clock_cell {master} {
  return [regexp {^sg13g2_(slgcp|lgcp|inv|buf|mux2)_} $master]
}

# Nets behind the gates, inverters and muxes of a clock network, the given
# net first. A mux is followed only from the pins named in `through`.
proc clock_nets_below {net {through {A0 A1 A CLK}}} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_cell [[$inst getMaster] getName]]} {
        continue
      }
      if {[lsearch -exact $through [[$iterm getMTerm] getName]] < 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {[lsearch -exact $found $next] < 0} {
            lappend found $next
            lappend pending $next
          }
        }
      }
    }
  }
  return $found
}

proc sink_centroid {nets} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {dfrbp|dll} [$master getName]])} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count]
}

proc iterm_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc move_near {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- sources and muxes
lassign [pad_core_net clk_core] core_pad core_net
lassign [pad_core_net adc_dclk] adc_pad adc_net
lassign [pad_core_net ring_clk] ring_pad ring_net

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] has [llength $loads] loads, not one"
  }
  return [lindex $loads 0]
}

# The test muxes are the only loads of the ADC and ring clock pads.
set adc_mux  [single_load $adc_net]
set ring_mux [single_load $ring_net]
set adc_clock_net  [[$adc_mux findITerm X] getNet]
set ring_clock_net [[$ring_mux findITerm X] getNet]

# Unit gates hang on the free-running core net itself.
set unit_gates {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *slgcp* [[$inst getMaster] getName]]} {
    lappend unit_gates $inst
  }
}
puts "clock: [llength $unit_gates] unit gates on [$core_net getName]"

# ============================================================================
# Test muxes
# ============================================================================

# Each mux sits right inside the core in front of its clock pad, so the pad
# drives a short wire and the mux output is the root of that domain's tree.
proc place_at_pad {mux pad} {
  global core_x0 core_y0 core_size
  lassign [iterm_center [$pad findITerm p2c]] x y
  set inset 12.0
  set x [expr {min(max($x, $core_x0 + $inset), $core_x0 + $core_size - $inset)}]
  set y [expr {min(max($y, $core_y0 + $inset), $core_y0 + $core_size - $inset)}]
  move_near $mux $x $y
}
place_at_pad $adc_mux  $adc_pad
place_at_pad $ring_mux $ring_pad

# ============================================================================
# Core clock trunk
# ============================================================================

# The trunk leaves the southwest pad, runs east through the south channel,
# north up the spine and ends at the root, at the centroid of the core
# clock's registers and SRAMs. Buffers stand every trunk_step along it.
set core_domain {}
foreach net [clock_nets_below $core_net {A CLK}] {
  if {$net ne $core_net} {
    lappend core_domain $net
  }
}
lassign [sink_centroid [concat [list $core_net] $core_domain]] root_x root_y sink_count
puts [format "clock: core root at %.1f %.1f over %d sinks" $root_x $root_y $sink_count]

set south_channel_y [expr {$core_y0 + 115.0}]
set spine_x         [expr {$core_x0 + 965.0}]
set trunk_cell      $::env(CTS_TRUNK_CELL)
set trunk_step      $::env(CTS_TRUNK_STEP)

lassign [iterm_center [$core_pad findITerm p2c]] pad_x pad_y
set trunk_path [list \
  [list $pad_x $pad_y] \
  [list $pad_x $south_channel_y] \
  [list $spine_x $south_channel_y] \
  [list $spine_x $root_y] \
  [list $root_x $root_y]]

proc points_along {path step} {
  set length 0.0
  set segments {}
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $length $run]
    set length [expr {$length + $run}]
  }
  set count [expr {max(1, int(ceil($length / $step)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set at [expr {$length * $i / $count}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 start run
      if {$at <= $start + $run + 1e-6} {
        set share [expr {$run > 0 ? ($at - $start) / $run : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        break
      }
    }
  }
  return $points
}

set trunk_buffers {}
set index 0
foreach point [points_along $trunk_path $trunk_step] {
  insert_buffer -net [$core_net getName] -buffer_cell $trunk_cell \
    -location $point -buffer_name clk_trunk_$index -net_name clk_trunk_$index
  lappend trunk_buffers [[$core_net getFirstOutput] getInst]
  incr index
}
set root_net $core_net
puts "clock: trunk of [llength $trunk_buffers] buffers, root net [$root_net getName]"

# ---------------------------------------------------------------- clock gates
# Every gate stands at the centroid of the pins that it clocks, deepest
# gates first, so that the tree builder puts its subtree below the gate and
# the buffers that a closed gate stops are as many as possible. Gates are
# found by their cell, so gates added to the RTL are placed the same way.
proc settle_gates {net} {
  global gates_settled
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(slgcp|lgcp|buf|inv)_} $master] || [[$iterm getMTerm] getName] ni {A CLK}} {
      continue
    }
    set output [$inst findITerm [expr {[string match *gcp* $master] ? "GCLK" : ([string match *inv* $master] ? "Y" : "X")}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    settle_gates [$output getNet]
    if {![string match *gcp* $master]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [iterm_center $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      move_near $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      incr gates_settled
    }
  }
}
set gates_settled 0
settle_gates $root_net
settle_gates $adc_clock_net
puts "clock: $gates_settled gates placed at their sinks"

# ---------------------------------------------------------------- unit gates
# The unit gates stand at the root, each a short step towards its sinks, so
# that the whole branch to a unit or channel lies below its gate and stops
# with it. Their enables then meet a clock that arrives early.
set unit_step 60.0
foreach gate $unit_gates {
  if {[string match *test_gate* [$gate getName]]} {
    continue
  }
  lassign [$gate getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set distance [expr {hypot($x - $root_x, $y - $root_y)}]
  set share [expr {$distance > $unit_step ? $unit_step / $distance : 1.0}]
  move_near $gate [expr {$root_x + ($x - $root_x) * $share}] [expr {$root_y + ($y - $root_y) * $share}]
}
puts "clock: [llength $unit_gates] unit gates moved to the root"

# ============================================================================
# Reset trees
# ============================================================================

# Placement repair buffers each synchronized reset against fanout and slew
# as it goes, which strings chains of up to 35 buffers with 5 ns of skew.
# Those buffers are taken out, and each reset gets a tree of its own: leaf
# buffers over clusters of at most 8 reset pins, then levels of 8 up to one
# root, each buffer at the centroid of what it drives.

# Instance names in the database keep the netlist's escaped brackets, which
# the timer's patterns take literally.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [bisect [lrange $sorted $half end] $size]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set reset_sources {}
foreach inst [$block getInsts] {
  if {[string match *u_bypass* [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    lappend reset_sources $inst
  }
}

set reset_index 0
foreach source $reset_sources {
  set net [[$source findITerm X] getNet]

  set strung {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend strung [$inst getName]
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  # An empty or unmatched list would make remove_buffers strip every
  # buffer of the design, clock trees included, so the count is checked.
  set strung [lsearch -all -inline -regexp $strung {^[A-Za-z0-9_]+$}]
  if {[llength $strung] > 0} {
    set before [llength [$block getInsts]]
    remove_buffers {*}$strung
    if {$before - [llength [$block getInsts]] != [llength $strung]} {
      error "reset: removing [llength $strung] buffers behind [$source getName] took [expr {$before - [llength [$block getInsts]]}]"
    }
  }

  set loads [input_loads $net]
  set level 0
  set held {}
  while {[llength $loads] > 1} {
    set cell [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 2)}]]
    set points [lmap iterm $loads {concat [list $iterm] [iterm_center $iterm]}]
    set next {}
    foreach cluster [bisect $points 8] {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $cluster {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set count [llength $cluster]
      set pins [get_pins [lmap point $cluster {pin_name [lindex $point 0]}]]
      if {[llength $pins] != $count} {
        error "reset: [llength $pins] of $count pins found for a cluster behind [$source getName]"
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name reset_tree_$reset_index -net_name reset_net_$reset_index]
      incr reset_index
      if {[catch {set name [get_full_name $buffer]}]} {
        set name [$buffer getName]
      }
      set inst [$block findInst $name]
      lappend next [$inst findITerm A]
      lappend held $inst [[$inst findITerm X] getNet]
    }
    set loads $next
    incr level
  }

  # Repeaters every 400 um carry the release from the synchronizer in the
  # south region to the root of its tree.
  if {$level > 0} {
    lassign [iterm_center [$source findITerm X]] x0 y0
    lassign [iterm_center [lindex $loads 0]] x1 y1
    set path [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
    foreach point [lrange [points_along $path 400.0] 0 end-1] {
      set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -location $point \
        -buffer_name reset_trunk_$reset_index -net_name reset_trunk_$reset_index]
      incr reset_index
      set repeater [[$net getFirstOutput] getInst]
      lappend held $repeater [[$repeater findITerm A] getNet]
    }
    lappend held $net
  }

  # Repair buffers nets ahead of reset pins against crosstalk and would
  # string its chains into the tree again, and setup repair takes tree
  # buffers out, so the whole tree is held. Recovery and removal have
  # over a nanosecond to spare with it.
  foreach item $held {
    $item setDoNotTouch 1
  }
  puts "reset: [$source getName] [llength $strung] strung buffers out, tree of $level levels"
}

detailed_placement
foreach inst [concat $trunk_buffers [list $adc_mux $ring_mux]] {
  $inst setPlacementStatus FIRM
}
foreach inst $trunk_buffers {
  set_dont_touch [get_cells [$inst getName]]
}

# ============================================================================
# Trees
# ============================================================================

# Liberty limits every net to a fanout of 8, clock nets too, so leaf
# clusters hold 8 sinks at most.
set_cts_config -sink_clustering_size 8 -apply_ndr none
# The tree takes no cells weaker than sg13g2_buf_4 and sg13g2_inv_4: weaker
# ones (buf_1, buf_2) drove long nets at up to 0.34 ns a stage in release
# 1.3 and set its latest branches (runs/trees_2.rst).
set_cts_config -buf_list $::env(CTS_BUF_LIST)

# ---------------------------------------------------------------- build
# The test inputs of the ADC and ring muxes are taken off the core clock
# while the trees are built. Otherwise the core tree balances both domains
# through them and the ADC capture registers inherit its full insertion.
# The muxes are kept as they are, not copied by the tree builder: a copy
# made while the test input is off would keep it open, and its registers
# would have no clock in shift mode.
set test_muxes [list $adc_mux $ring_mux]
set test_gates {}
foreach mux $test_muxes {
  set gate [[[$mux findITerm A1] getNet] getFirstOutput]
  if {$gate eq "NULL" || ![string match *gcp* [[[$gate getInst] getMaster] getName]]} {
    error "clock: test input of [$mux getName] is not behind a clock gate"
  }
  set gate [$gate getInst]
  lappend test_gates $gate
  [$gate findITerm CLK] disconnect
  set_dont_touch [get_cells [$mux getName]]
  set_dont_touch [get_cells [$gate getName]]
}

# The tree builder moves clock gates towards their sinks. The unit gates
# are held where they stand, at the root, or the always-running tree reaches
# across the die to them and their branches no longer stop with them.
foreach gate $unit_gates {
  if {![string match *test_gate* [$gate getName]]} {
    $gate setPlacementStatus FIRM
  }
}

clock_tree_synthesis
report_cts -out_file $reports/cts.rpt

foreach mux $test_muxes {
  unset_dont_touch [get_cells [$mux getName]]
}

# The builder puts a root buffer between each clock pad and its test mux,
# although the mux stands right at the pad. It costs the ADC capture tree
# 0.14 ns at slow and is taken out. The database is edited directly,
# because the resizer keeps every buffer that drives a mux.
foreach {mux pad_net} [list $adc_mux $adc_net $ring_mux $ring_net] {
  set driver [[[$mux findITerm A0] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] \
      && [[$buffer findITerm A] getNet] eq $pad_net} {
    set name [$buffer getName]
    set buffer_net [[$buffer findITerm X] getNet]
    [$mux findITerm A0] disconnect
    [$mux findITerm A0] connect $pad_net
    odb::dbInst_destroy $buffer
    if {[llength [$buffer_net getITerms]] == 0} {
      odb::dbNet_destroy $buffer_net
    }
    puts "clock: root buffer $name taken out ahead of [$mux getName]"
  }
}

# The builder pads the ADC tree with sg13g2_buf_1 and buf_2 stages. These
# are raised to sg13g2_buf_4 ahead of the gates to shorten the FIFO side.
set stronger [[ord::get_db] findMaster sg13g2_buf_4]
set pending [list $adc_clock_net]
set raised 0
while {[llength $pending] > 0} {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      continue
    }
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      $inst swapMaster $stronger
      incr raised
    }
    lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
  }
}
puts "clock: $raised weak buffers of the ADC tree raised to sg13g2_buf_4"

# ---------------------------------------------------------------- ADC capture branch
# The builder balances the capture gates against the FIFO write side, so
# their registers inherit the full depth of the ADC tree. The gates of each
# clock edge are taken off it and hang on the mux output through a branch
# of their own: a feed next to the mux (the netlist's inverter for the
# falling edge) and one root for the four gates of each pad edge, at their
# centroid on that edge. The gates lie along the north and east edges with
# the mux in their corner. Inverters and tree buffers left without loads
# are removed.
proc capture_gate_pins {pattern} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match *gcp* [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "clock: capture gate [$inst getName] has no clock"
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "clock: no capture gates match $pattern"
  }
  return $pins
}

# The inverter above a net, through the tree's buffers
proc inverter_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock: falling-edge capture gates are not behind an inverter"
}

# One buffer over loads that share a net
proc capture_buffer {iterms cell location} {
  global block capture_index
  set pins [get_pins [lmap iterm $iterms {pin_name $iterm}]]
  if {[llength $pins] != [llength $iterms]} {
    error "clock: [llength $pins] of [llength $iterms] capture pins found"
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
    -buffer_name adc_capture_$capture_index -net_name adc_capture_net_$capture_index]
  incr capture_index
  if {[catch {set name [get_full_name $buffer]}]} {
    set name [$buffer getName]
  }
  return [$block findInst $name]
}

# Tree buffers and inverters above a net that lost every load
proc prune_clock_net {name} {
  global block
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      break
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

set capture_index 0
set capture_held {}
set emptied {}
set mux_location [iterm_center [$adc_mux findITerm X]]
foreach {edge pattern} {rise *u_adc_capture.g_pins*u_high_gate* fall *u_adc_capture.g_pins*u_low_gate*} {
  set pins [capture_gate_pins $pattern]

  if {$edge eq "rise"} {
    set net $adc_clock_net
  } else {
    set root [inverter_above [[lindex $pins 0] getNet]]
    set net [[$root findITerm Y] getNet]
    lappend emptied [[[$root findITerm A] getNet] getName]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $adc_clock_net
    $root swapMaster [[ord::get_db] findMaster sg13g2_inv_16]
  }
  foreach pin $pins {
    if {[$pin getNet] ne $net} {
      lappend emptied [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
    }
  }

  # No gate is more than about 0.8 mm of wire from its root; a single root
  # at the mux drove 3.6 mm of wire (0.47 pF), which spread the branch by
  # 0.1 ns and read far later still on global-route estimates.
  lassign $mux_location mux_x mux_y
  set north {}
  set east {}
  foreach pin $pins {
    lassign [iterm_center $pin] x y
    if {abs($mux_y - $y) < abs($mux_x - $x)} {
      lappend north $pin
    } else {
      lappend east $pin
    }
  }
  set roots {}
  foreach group [list $north $east] {
    if {[llength $group] > 0} {
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $group {
        lassign [iterm_center $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set edge_root [capture_buffer $group sg13g2_buf_16 $centre]
      lappend roots $edge_root
      lappend capture_held $edge_root [[$edge_root findITerm X] getNet]
    }
  }
  # Sign-off holds the port registers within 0.6 ns of the mean arrival of
  # the whole adc_dclk domain, and the pad rises about 0.6 ns faster than
  # it falls at slow. The rising-edge roots are therefore fed through an
  # sg13g2_buf_4 and an sg13g2_buf_16, or that half would sit below the
  # limit, since the FIFO's lane gates put most of the domain one gate
  # deeper.
  if {$edge eq "rise"} {
    set feed [capture_buffer [lmap root $roots {$root findITerm A}] sg13g2_buf_16 $mux_location]
    lappend capture_held $feed [[$feed findITerm X] getNet]
    set feed [capture_buffer [list [$feed findITerm A]] sg13g2_buf_4 $mux_location]
    lappend capture_held $feed [[$feed findITerm X] getNet]
    puts "clock: adc capture rise [llength $north] and [llength $east] gates under [join [lmap root $roots {$root getName}] { and }]"
  } else {
    move_near $root {*}$mux_location
    lappend capture_held $root $net
    puts "clock: adc capture fall [llength $north] and [llength $east] gates under [join [lmap edge_root $roots {$edge_root getName}] { and }] behind [$root getName]"
  }
}

foreach name [lsort -unique $emptied] {
  prune_clock_net $name
}

# Below each capture gate the builder left one buffer on some gates and a
# pair of inverters on others, which spread the branch by a stage. Every
# gate now drives its registers through one buffer at their centroid.
proc capture_leaves {gate cell} {
  global block capture_held
  set registers {}
  set removed {}
  set pending [list [list [[$gate findITerm GCLK] getNet] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set out [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        lappend pending [list [$out getNet] [expr {$parity ^ [string match *inv* $master]}]]
        lappend removed $inst
      } else {
        if {$parity} {
          error "clock: [$inst getName] lies behind an odd number of inverters below [$gate getName]"
        }
        lappend registers $iterm
      }
    }
  }
  set gclk [[$gate findITerm GCLK] getNet]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $gclk
  }
  foreach inst $removed {
    set out [lindex [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}] 0]
    set net [$out getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $registers {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  set buffer [capture_buffer $registers $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  lappend capture_held $buffer [[$buffer findITerm X] getNet]
  return [list [llength $removed] $count]
}
set leaf_cells 0
foreach pattern {*u_adc_capture.g_pins*u_high_gate* *u_adc_capture.g_pins*u_low_gate*} {
  foreach pin [capture_gate_pins $pattern] {
    lassign [capture_leaves [$pin getInst] $::env(CTS_CAPTURE_LEAF)] removed count
    incr leaf_cells $removed
  }
}
puts "clock: capture gates each drive their registers through one $::env(CTS_CAPTURE_LEAF), $leaf_cells cells taken out"

foreach item $capture_held {
  $item setDoNotTouch 1
}

# Test inputs back on the core clock, the ring mux on the trunk that
# passes it in the south channel and the ADC mux on the root
proc nearest_trunk_net {iterm} {
  global trunk_buffers
  lassign [iterm_center $iterm] x y
  set best ""
  foreach inst $trunk_buffers {
    lassign [iterm_center [$inst findITerm X]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [[$inst findITerm X] getNet]
      set best_distance $distance
    }
  }
  return $best
}
# Each test gate stands where its branch leaves the core clock, so that in
# functional mode no wire beyond the gate toggles.
lassign $test_gates adc_test_gate ring_test_gate
foreach gate $test_gates {
  unset_dont_touch [get_cells [$gate getName]]
}
set trunk_net [nearest_trunk_net [$ring_mux findITerm A1]]
move_near $ring_test_gate {*}[iterm_center [$trunk_net getFirstOutput]]
[$ring_test_gate findITerm CLK] connect $trunk_net
move_near $adc_test_gate $root_x $root_y
[$adc_test_gate findITerm CLK] connect $root_net
detailed_placement
repair_clock_nets

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_mux2_* $master] && [[$inst findITerm A1] getNet] eq "NULL"} {
    error "clock mux [$inst getName] has no test input"
  }
  if {[string match *gcp* $master] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    error "clock gate [$inst getName] has no clock"
  }
}
foreach mux $test_muxes {
  set_dont_touch [get_cells [$mux getName]]
}

# ---------------------------------------------------------------- wide wires
# Every clock net that drives no register or SRAM clock pin (trunk, root,
# gate inputs and the upper levels of each tree) is routed at double width
# and spacing on Metal4 and Metal5, which halves its resistance and its
# coupling. The leaf nets keep the default rule, since they end on many
# pins in the dense rows.
if {$::env(CTS_NDR) ne "none"} {
  create_ndr -name clock_wide -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
  set wide 0
  set pending [list $core_net $adc_net $ring_net]
  array set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[info exists visited([$net getName])]} {
      continue
    }
    set visited([$net getName]) 1
    set leaf 0
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_cell $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf && [llength [$net getBTerms]] == 0} {
      assign_ndr -ndr clock_wide -net [$net getName]
      incr wide
    }
    lappend pending {*}$below
  }
  puts "clock: $wide clock nets above the leaves on the wide rule"
}

# ============================================================================
# Timing after the tree
# ============================================================================

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again with the tree in place.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# The builder leaves a few far branches of clk_core late (ungated registers
# by the west pads, the SRAM branch) and a few near ones early. In rounds,
# the drivers of the latest pins and the two cells above them are raised a
# size, and the driver of the earliest pins is lowered one, as long as the
# estimated skew of the clock falls. Gates, muxes and held cells are kept.
proc core_sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks clk_core]] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] clk_core] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      lappend arrivals [list $pin $arrival]
    }
  }
  return [lsort -real -index 1 $arrivals]
}

proc tree_driver {pin} {
  global block
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return NULL
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return NULL
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

proc resize_step {inst step} {
  regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} [[$inst getMaster] getName] -> base size
  set sizes {4 8 16}
  set index [expr {[lsearch -exact $sizes $size] + $step}]
  if {[lsearch -exact $sizes $size] < 0 || $index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base[lindex $sizes $index]]
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  return [list $inst $old]
}

proc balance_core_tree {rounds late_band early_band} {
  global block
  estimate_parasitics -placement
  set arrivals [core_sink_arrivals]
  set skew [expr {[lindex $arrivals end 1] - [lindex $arrivals 0 1]}]
  puts [format "clock: balance start, clk_core estimated skew %.3f ns" $skew]
  for {set round 1} {$round <= $rounds} {incr round} {
    set high [lindex $arrivals end 1]
    set low  [lindex $arrivals 0 1]
    set swaps {}
    array unset done
    foreach item [lreverse $arrivals] {
      lassign $item pin arrival
      if {$arrival < $high - $late_band} {
        break
      }
      set inst [tree_driver $pin]
      for {set level 0} {$level < 3 && $inst ne "NULL"} {incr level} {
        if {![info exists done([$inst getName])]} {
          set done([$inst getName]) 1
          set swap [resize_step $inst 1]
          if {$swap ne ""} {
            lappend swaps $swap
          }
        }
        set input [get_pins -quiet [$inst getName]/A]
        if {$input eq ""} {
          break
        }
        set inst [tree_driver $input]
      }
    }
    foreach item $arrivals {
      lassign $item pin arrival
      if {$arrival > $low + $early_band} {
        break
      }
      set inst [tree_driver $pin]
      if {$inst ne "NULL" && ![info exists done([$inst getName])]} {
        set done([$inst getName]) 1
        set swap [resize_step $inst -1]
        if {$swap ne ""} {
          lappend swaps $swap
        }
      }
    }
    estimate_parasitics -placement
    set next [core_sink_arrivals]
    set next_skew [expr {[lindex $next end 1] - [lindex $next 0 1]}]
    if {$next_skew >= $skew} {
      foreach swap $swaps {
        lassign $swap inst old
        $inst swapMaster [[ord::get_db] findMaster $old]
      }
      estimate_parasitics -placement
      puts [format "clock: balance round %d, %d cells resized, skew %.3f ns, taken back" $round [llength $swaps] $next_skew]
      break
    }
    puts [format "clock: balance round %d, %d cells resized, skew %.3f ns" $round [llength $swaps] $next_skew]
    set arrivals $next
    set skew $next_skew
  }
}
set_mode func
balance_core_tree $::env(CTS_BALANCE_ROUNDS) $::env(CTS_BALANCE_LATE) $::env(CTS_BALANCE_EARLY)

report_clock_latency -corner slow -digits 3 > $reports/latency_cts.rpt
report_clock_latency -corner fast -digits 3 >> $reports/latency_cts.rpt
puts "clock: before repair"
report_wns
report_tns
report_worst_slack -min

# ---------------------------------------------------------------- repair
# The SRAMs' hold times are large and their models coarse, so every end
# keeps HOLD_SLACK_MARGIN of hold slack, not only the macro pins.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement

estimate_parasitics -placement
set timing $reports/timing_cts.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $timing
puts "clock: after repair"
report_wns
report_tns
report_worst_slack -min

save_stage cts
