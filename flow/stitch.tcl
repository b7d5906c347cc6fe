# ----------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by placed location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- pads
foreach inst [$block getInsts] {
  if {[lsearch -exact $signal_masters [[$inst getMaster] getName]] >= 0} {
    set pad_by_port([[[$inst findITerm pad] getNet] getName]) $inst
  }
}
set test_mode [[$pad_by_port(test_mode) findITerm p2c] getNet]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- clock trees
# Each flop is traced from its clock pin to the pad of its tree. Through a
# clock mux the tree is named by the functional input (A0), while the edge
# is counted along the test input (A1), which carries clk_core in test mode.
proc clock_source {net} {
  global clock_cache
  set name [$net getName]
  if {[info exists clock_cache($name)]} {
    return $clock_cache($name)
  }
  set iterm [driver $net]
  if {$iterm eq ""} {
    error "clock net $name has no driver"
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadIn"} {
    set result [list [[[$inst findITerm pad] getNet] getName] 0]
  } elseif {[regexp {_mux2_} $master]} {
    set tree [lindex [clock_source [[$inst findITerm A0] getNet]] 0]
    set inversions [lindex [clock_source [[$inst findITerm A1] getNet]] 1]
    set result [list $tree $inversions]
  } elseif {[regexp {_(buf|dlygate)} $master]} {
    set result [clock_source [[$inst findITerm A] getNet]]
  } elseif {[regexp {_inv_} $master]} {
    lassign [clock_source [[$inst findITerm A] getNet]] tree inversions
    set result [list $tree [expr {$inversions + 1}]]
  } elseif {[regexp {_slgcp_} $master]} {
    set result [clock_source [[$inst findITerm CLK] getNet]]
  } else {
    error "unexpected $master [$inst getName] on clock net $name"
  }
  set clock_cache($name) $result
  return $result
}

set trees {adc_dclk clk_core ring_clk}
foreach tree $trees {
  set members($tree,fall) {}
  set members($tree,rise) {}
}
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops stay out of the chains
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] tree inversions
  if {[lsearch -exact $trees $tree] < 0} {
    error "[$inst getName] is clocked from $tree"
  }
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  lappend members($tree,$edge) $inst
  set tree_of([$inst getName]) $tree
  set edge_of([$inst getName]) $edge
  incr flops
}
foreach tree $trees {
  puts [format "stitch: tree %-9s %5d rising %3d falling" $tree \
    [llength $members($tree,rise)] [llength $members($tree,fall)]]
}

# ---------------------------------------------------------------- order
# Flops are ordered along a serpentine of horizontal bands. Of its four
# variants, the one that starts nearest the end of the previous group wins,
# so the groups of one chain follow each other without a long jump.
set band [expr {round(30.0 * $dbu)}]

proc serpentine {insts down east} {
  global band core
  set records {}
  foreach inst $insts {
    lassign [center $inst] x y
    if {$down} {
      set row [expr {([$core yMax] - $y) / $band}]
    } else {
      set row [expr {($y - [$core yMin]) / $band}]
    }
    set key [expr {($row % 2 == 0) == $east ? $x : -$x}]
    lappend records [list $inst $row $key [$inst getName]]
  }
  set records [lsort -dictionary -index 3 $records]
  set records [lsort -integer -index 2 $records]
  set records [lsort -integer -index 1 $records]
  return [lmap record $records {lindex $record 0}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_serpentine {insts from} {
  set best ""
  foreach down {1 0} {
    foreach east {1 0} {
      set order [serpentine $insts $down $east]
      set gap [distance $from [center [lindex $order 0]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $order
        set best_gap $gap
      }
    }
  }
  return $best
}

# The trees follow each other as adc_dclk, clk_core, ring_clk, so only the
# two chains that take the ends of the small trees cross a tree. In the ADC
# tree the falling-edge capture registers come first, because a falling-edge
# flop behind a rising one would shorten the chain by one bit.
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < 6} {
    lappend scan_ports "adc_data0\[$chain\]"
  } elseif {$chain < 12} {
    lappend scan_ports "adc_data1\[[expr {$chain - 6}]\]"
  } else {
    lappend scan_ports "adc_data2\[[expr {$chain - 12}]\]"
  }
}
set position [center $pad_by_port([lindex $scan_ports 0])]
set sequence {}
foreach tree $trees {
  foreach edge {fall rise} {
    if {[llength $members($tree,$edge)] == 0} {
      continue
    }
    set order [nearest_serpentine $members($tree,$edge) $position]
    lappend sequence {*}$order
    set position [center [lindex $order end]]
  }
}

# ---------------------------------------------------------------- chains
# Equal shares of the sequence, one flop longer for the first chains
set share [expr {$flops / $scan_chains}]
set longer [expr {$flops % $scan_chains}]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set last [expr {$first + $share + ($chain < $longer) - 1}]
  set chain_flops($chain) [lrange $sequence $first $last]
  set first [expr {$last + 1}]
}

# No chain or tree segment may end on the first flop of a synchronizer, whose
# output would then reach another clock's logic. The nearest other flop of
# the segment moves to its end instead.
proc first_stage {inst} {
  return [regexp {(^|\.)meta([$\[]|$)} [string map {\\ {}} [$inst getName]]]
}

set moves 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set list $chain_flops($chain)
  set count [llength $list]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $list $index]
    set tree $tree_of([$inst getName])
    if {$index < $count - 1 && $tree eq $tree_of([[lindex $list $index+1] getName])} {
      continue
    }
    if {![first_stage $inst]} {
      continue
    }
    set other [expr {$index - 1}]
    while {$other >= 0 && $tree_of([[lindex $list $other] getName]) eq $tree \
             && [first_stage [lindex $list $other]]} {
      incr other -1
    }
    if {$other < 0 || $tree_of([[lindex $list $other] getName]) ne $tree} {
      error "no flop to end the segment of [$inst getName] in chain $chain"
    }
    set moved [lindex $list $other]
    set list [linsert [lreplace $list $other $other] $index $moved]
    incr moves
  }
  set chain_flops($chain) $list
}
puts "stitch: $moves flops moved to end a segment in place of a synchronizer"

# Falling-edge flops must lead their chain
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set seen_rise 0
  foreach inst $chain_flops($chain) {
    if {$edge_of([$inst getName]) eq "rise"} {
      set seen_rise 1
    } elseif {$seen_rise} {
      error "falling-edge flop [$inst getName] follows a rising one in chain $chain"
    }
  }
}

# ---------------------------------------------------------------- scan outputs
# The RTL ties the core's scan outputs low, so synthesis folds each test-mode
# mux in front of an evt_data pad into an AND with the inverted test_mode.
# That gate is found behind the pad and replaced by a mux again.
proc through_buffers {net} {
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list $net $inversions ""]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      return [list $net $inversions $inst]
    }
  }
}

set mux_master [$db findMaster sg13g2_mux2_1]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port "evt_data\[$chain\]"
  lassign [through_buffers [[$pad_by_port($port) findITerm c2p] getNet]] output inversions gate
  if {$gate eq "" || $inversions % 2} {
    error "no test-mode gate behind the $port pad"
  }
  # Synthesis gives an AND with an inverted test_mode or a NOR with an
  # inverted data input, which is the same gate
  set gate_master [[$gate getMaster] getName]
  if {[regexp {_and2_} $gate_master]} {
    set pins {A B}
    set test_parity 1
  } elseif {[regexp {_nor2b_} $gate_master]} {
    set pins {A}
    set test_parity 0
  } else {
    error "[$gate getName] in front of $port is $gate_master, not an AND"
  }
  set functional ""
  set test_pin ""
  foreach pin $pins {
    set net [[$gate findITerm $pin] getNet]
    lassign [through_buffers $net] source test_inversions
    if {$source eq $test_mode && $test_inversions % 2 == $test_parity} {
      set test_pin $pin
    } elseif {[llength $pins] > 1} {
      set functional $net
    }
  }
  if {[llength $pins] == 1} {
    set functional [[$gate findITerm B_N] getNet]
  }
  if {$test_pin eq "" || $functional eq ""} {
    error "[$gate getName] in front of $port has no inverted test_mode input"
  }
  lappend freed [[[$gate findITerm $test_pin] getNet] getName]

  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  [$mux findITerm A0] connect $functional
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $output
  $mux setLocation {*}[$gate getLocation]
  $mux setPlacementStatus PLACED
  set scan_out_mux($chain) $mux
  odb::dbInst_destroy $gate
}

# The inverted test_mode nets lose their AND gates. Buffers and inverters
# left without loads go with them.
proc remove_dangling {net} {
  global block removed
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {_(buf|inv)_} $master]} {
      return
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}
set removed 0
foreach name [lsort -unique $freed] {
  remove_dangling [$block findNet $name]
}
puts "stitch: $scan_chains scan output muxes, $removed test_mode buffers removed"

# ---------------------------------------------------------------- stitch
# Each scan input leaves its pad's core net through a gate of its own, so
# the long wire to the chain head stays off the ADC capture timing. The gate
# passes the pin only while scan_en is 1, because the scan inputs are ADC
# pins, which toggle on every edge of adc_dclk in functional mode.
set scan_in_master [$db findMaster sg13g2_and2_1]
set scan_enable    [[$pad_by_port(scan_en) findITerm p2c] getNet]
set latch_master  [$db findMaster sg13g2_dllrq_1]
set high_master   [$db findMaster sg13g2_tiehi]
set lockups 0
set total_length 0

proc connect_q {inst chain position} {
  global block
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_q_${chain}_$position]
    [$inst findITerm Q] connect $net
  }
  return $net
}

proc place_at {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

set listing [open $::env(RESULTS_ROOT)/stitch/scan_chains.txt w]
puts $listing [format "# %-5s %-8s %-7s %-5s %-9s %s" chain position kind edge tree instance]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [lindex $scan_ports $chain]
  set pad $pad_by_port($port)
  set scan_in [odb::dbInst_create $block $scan_in_master scan_in_gate_$chain]
  [$scan_in findITerm A] connect [[$pad findITerm p2c] getNet]
  [$scan_in findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block scan_in_$chain]
  [$scan_in findITerm X] connect $net
  set x [expr {min(max([lindex [center $pad] 0], [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max([lindex [center $pad] 1], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  $scan_in setLocation $x $y
  $scan_in setPlacementStatus PLACED

  set previous ""
  set position 0
  set chain_lockups 0
  set lines {}
  foreach inst $chain_flops($chain) {
    set name [$inst getName]
    if {$previous ne "" && $tree_of($name) ne $tree_of([$previous getName])} {
      # Lockup latch on the launching tree, open while its clock is low
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$lockups]
      set tie [odb::dbInst_create $block $high_master scan_lockup_tie_$lockups]
      set high [odb::dbNet_create $block scan_lockup_high_$lockups]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_q_$lockups]
      [$latch findITerm Q] connect $net
      place_at $latch $previous
      place_at $tie $previous
      lappend lines [format "  %-5d %-8d %-7s %-5s %-9s %s" $chain $position lockup low \
        $tree_of([$previous getName]) [$latch getName]]
      incr lockups
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    incr position
    lappend lines [format "  %-5d %-8d %-7s %-5s %-9s %s" $chain $position flop \
      $edge_of($name) $tree_of($name) $name]
    set net [connect_q $inst $chain $position]
    set previous $inst
  }
  [$scan_out_mux($chain) findITerm A1] connect $net

  set points [list [center $scan_in]]
  foreach inst $chain_flops($chain) {
    lappend points [center $inst]
  }
  lappend points [center $scan_out_mux($chain)]
  set length 0
  set longest 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set hop [distance $from $to]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]
  }

  puts $listing [format "chain %d in %s out evt_data\[%d\] flops %d lockups %d" \
    $chain $port $chain $position $chain_lockups]
  puts $listing [join $lines \n]
  puts [format "stitch: chain %2d  %-13s %-13s %4d flops  %d lockup  %6.0f um  longest %5.0f um" \
    $chain $port "evt_data\[$chain\]" $position $chain_lockups [expr {$length / double($dbu)}] \
    [expr {$longest / double($dbu)}]]
  set total_length [expr {$total_length + $length}]
}
close $listing
puts [format "stitch: %d flops in %d chains, %d lockup latches, %.1f mm of hops" \
  $flops $scan_chains $lockups [expr {$total_length / double($dbu) / 1000.0}]]

# Scan data ties left without a load
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr ties
  }
}
puts "stitch: $ties idle tie cells removed"

# ---------------------------------------------------------------- repair
# The long hops of the chains and the scan_en tree are repaired like any
# other net, then the new cells are legalized.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement

# ---------------------------------------------------------------- scan enable
set buffers 0
set depth 0
set sinks 0
set level [list $scan_enable]
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set level $next
}
puts "stitch: scan_en tree of $buffers buffers, $depth levels, $sinks sinks"

# ---------------------------------------------------------------- results
set base $::env(RESULTS_ROOT)/stitch/$::env(DESIGN_NICKNAME)_stitch
write_db $base.odb
write_def $base.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $base.v
