# ----------------------------------------------------------------------------
# eco_b.tcl  Revision B edits on the routed release 1.4
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports

set started [clock seconds]
set step_start $started

proc step_done {name} {
  global step_start
  set now [clock seconds]
  puts [format "eco_b: %-22s %5d s" $name [expr {$now - $step_start}]]
  set step_start $now
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {_(buf|inv)_|_dlygate} [[$inst getMaster] getName]]
}

# The reset and clock nets of the start are dont_touch, which refuses any
# new pin, so the mark is lifted for the one connection.
proc rewire {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach object [list $old $net [$iterm getInst]] {
    if {$object ni {NULL ""} && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Start
# ============================================================================

read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ---------------------------------------------------------------- fillers
# Fill cells are named by row and site, so those in gaps that the edits
# leave alone come back with their names and places.
set start_fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set start_fillers [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
remove_fillers

# ---------------------------------------------------------------- snapshot
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc wire_shape {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins  [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_pins  [$net getName] [net_pins $net]
  dict set start_wires [$net getName] [wire_shape $net]
}

global_route -start_incremental
step_done start

# ============================================================================
# Netlist edits
# ============================================================================

source $::env(ECO_EDITS)

set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    error "eco_b: the edits changed the master of $name"
  }
}
set removed [lmap name [dict keys $start_cells] {
  expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]
puts "eco_b: edits added [llength $added] cells and removed [llength $removed]"

# ---------------------------------------------------------------- scan twins
# Each new flop becomes its scan twin under the same name, as the scan
# stage swapped those of revision A.
set new_flops {}
set gates {}
foreach inst $added {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d+)$} $master_name -> flop]} {
    lappend gates $inst
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] ${name}__scan]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      rewire [$twin findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
      rewire $iterm ""
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  lappend new_flops $twin
}
set added [concat $gates $new_flops]
puts "eco_b: [llength $new_flops] new flops swapped to scan flops"
step_done edits

# ============================================================================
# Clock leaves
# ============================================================================

# The new flops hang on leaves of the buffer unit's gated clock that have
# room under the fanout limit, and the tree gets no new cell. Leaves that
# drive buffers are left out. A leaf of an SRAM clock costs ECO_SRAM_LEAF
# and one of clock gates ECO_GATE_LEAF, so that the leaves of flops fill
# first: a later SRAM edge takes hold slack from the SRAM inputs, and a
# later gate edge moves the whole subtree below.
set max_fanout $::env(ECO_MAX_FANOUT)
set clock_root [[[$block findInst $::env(ECO_CLOCK_GATE)] findITerm GCLK] getNet]
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_[$clock_root getName]" [$net getName]]} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set penalty 0
  foreach inst $sinks {
    if {[is_buffer $inst]} {
      set penalty -1
      break
    } elseif {[[$inst getMaster] isBlock]} {
      set penalty [expr {max($penalty, $::env(ECO_SRAM_LEAF))}]
    } elseif {[regexp {_s?lgcp_} [[$inst getMaster] getName]]} {
      set penalty [expr {max($penalty, $::env(ECO_GATE_LEAF))}]
    }
  }
  if {$penalty < 0 || [llength $sinks] >= $max_fanout} continue
  lappend leaves [list $net [center [[driver $net] getInst]] [expr {$max_fanout - [llength $sinks]}] \
    [expr {round($penalty * $dbu)}]]
}
set room [tcl::mathop::+ 0 {*}[lmap leaf $leaves {lindex $leaf 2}]]
puts "eco_b: clock [$clock_root getName] has [llength $leaves] leaves with $room free loads"

# ---------------------------------------------------------------- groups
# The registered request fields and read data serve the ring side, each
# channel's pileup flag and reject counter the buffer control's write
# decision.
set groups [dict create]
foreach inst $new_flops {
  set name [$inst getName]
  if {[regexp {reject_count\\?\[(\d+)\\?\]} $name -> bit]} {
    dict lappend groups "channel [expr {$bit / 16}]" $inst
  } elseif {[regexp {pileup_reject\\?\[(\d+)\\?\]} $name -> channel]} {
    dict lappend groups "channel $channel" $inst
  } else {
    dict lappend groups ring $inst
  }
}

# Each side's region is the centroid of the cells of its unit that its new
# cells meet within three nets of its flops. Clock, reset and scan pins and
# nets of more than 24 pins count as no link.
set quiet_pins {CLK RESET_B SCE SCD GATE_N}

proc neighbours {inst} {
  global quiet_pins
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $quiet_pins} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getMTerm] getName] ni $quiet_pins} {
        lappend others [$other getInst]
      }
    }
  }
  return [lsort -unique $others]
}

proc region {flops unit} {
  global start_cells
  set seen [dict create]
  set level $flops
  foreach inst $flops {
    dict set seen $inst 1
  }
  set points {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $level {
      foreach other [neighbours $inst] {
        if {[dict exists $seen $other]} continue
        dict set seen $other 1
        if {[dict exists $start_cells [$other getName]]} {
          if {[string match $unit [$other getName]]} {
            lappend points [center $other]
          }
        } else {
          lappend next $other
        }
      }
    }
    set level $next
  }
  return [centroid $points]
}

dict for {key flops} $groups {
  set target($key) [region $flops [expr {$key eq "ring" ? "u_core.u_ring_if.*" : "u_core.u_buffer_ctrl.*"}]]
  puts "eco_b: $key region at ([microns [lindex $target($key) 0]], [microns [lindex $target($key) 1]]) um"
}

# ---------------------------------------------------------------- bands
# The buffer SRAMs split the leaves into bands, the rows between two
# macros. A net from one band to the next runs round a macro, 800 um or
# more, and a counter spread over two bands missed setup by 39 ns before
# repair, so each group keeps to one band.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]

# Lowest and highest row between the macros below and above a point
proc rows {point} {
  global macros block
  lassign $point x y
  set low [[$block getCoreArea] yMin]
  set high [[$block getCoreArea] yMax]
  foreach box $macros {
    if {[$box xMin] < $x && $x < [$box xMax]} {
      if {[$box yMax] <= $y} {
        set low [expr {max($low, [$box yMax])}]
      } elseif {[$box yMin] >= $y} {
        set high [expr {min($high, [$box yMin])}]
      }
    }
  }
  return [list $low $high]
}

set bands [dict create]
foreach leaf $leaves {
  dict lappend bands [rows [lindex $leaf 1]] $leaf
}

# Each group, the ring side first, takes the band with room nearest its
# region, and there the cheapest leaves. Each flop starts at its leaf driver: drawn towards its region, the
# legalizer pushed flops up to 420 um along the crowded bands.
set position [dict create]
set farthest_leaf 0
foreach key [concat ring [lsort -dictionary [lsearch -all -inline [dict keys $groups] channel*]]] {
  set flops [dict get $groups $key]
  set best ""
  dict for {band members} $bands {
    set room [tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 2}]]
    set gap [distance [centroid [lmap leaf $members {lindex $leaf 1}]] $target($key)]
    if {$room >= [llength $flops] && ($best eq "" || $gap < $best_gap)} {
      set best $band
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco_b: no band of clock leaves with room for the [llength $flops] flops of $key"
  }
  set members {}
  foreach leaf [lsort -integer -index 3 [lsort -integer -index {1 0} [dict get $bands $best]]] {
    lassign $leaf net point room penalty
    while {$room > 0 && [llength $flops] > 0} {
      set flops [lassign $flops inst]
      incr room -1
      rewire [$inst findITerm CLK] $net
      dict set position $inst $point
      set farthest_leaf [expr {max($farthest_leaf, [distance $point $target($key)])}]
    }
    if {$room > 0} {
      lappend members [list $net $point $room $penalty]
    }
  }
  dict set bands $best $members
  if {[llength $members] == 0} {
    dict unset bands $best
  }
  puts "eco_b: $key between [microns [lindex $best 0]] and [microns [lindex $best 1]] um"
}

set used [lsort -unique [lmap inst $new_flops {[[$inst findITerm CLK] getNet] getName}]]
puts "eco_b: [llength $new_flops] flops on [llength $used] clock leaves, the farthest leaf\
  [microns $farthest_leaf] um from its region"
dict for {key flops} $groups {
  puts "eco_b:   $key on [lsort -unique [lmap inst $flops {regsub {clknet_leaf_(\d+)_.*} [[[$inst findITerm CLK] getNet] getName] {\1}}]]"
}

# ============================================================================
# Placement
# ============================================================================

# Only the cells given move: every other cell is locked while the
# legalizer runs, and a start cell that moved all the same stops the stage.
# New cells keep ECO_PADDING free sites on each side, since the router found
# too few ways into the pins of new cells packed into the crowded rows by
# the SRAMs.
proc legalize {cells} {
  global block start_cells
  set movable [dict create]
  foreach inst $cells {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set fresh [lmap inst $cells {sta::db_inst_to_sta $inst}]
  set_placement_padding -instances $fresh -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
  detailed_placement
  set_placement_padding -instances $fresh -left 0 -right 0
  set moved 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[dict exists $start_cells [$inst getName]]} {
      lassign [dict get $start_cells [$inst getName]] master x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
      }
    }
  }
  if {$moved > 0} {
    error "eco_b: $moved start cells moved"
  }
}

# The flops find their sites first, then the gates settle at the centroid
# of the cells they drive and read. A gate that reads only large nets goes
# by their drivers instead.
foreach inst $new_flops {
  place_at $inst [dict get $position $inst]
}
legalize $new_flops
foreach inst $new_flops {
  dict set position $inst [center $inst]
}

set links [dict create]
foreach inst $gates {
  dict set links $inst [neighbours $inst]
}
foreach inst $gates {
  if {[llength [dict get $links $inst]] == 0} {
    dict set links $inst [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driver [$iterm getNet]] ne ""
            ? [[driver [$iterm getNet]] getInst] : [continue]}
    }]
  }
}

# A gate next to a new flop keeps to the rows between the macros below and
# above that flop, so that a counter's gates stay in its band. Held so
# further into their cones, the gates crowded the bands and routing took
# four times as long.
set home [dict create]
foreach inst $gates {
  foreach other [dict get $links $inst] {
    if {$other in $new_flops} {
      dict set home $inst [rows [dict get $position $other]]
      break
    }
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $gates {
    set points {}
    foreach other [dict get $links $inst] {
      if {[dict exists $start_cells [$other getName]]} {
        lappend points [center $other]
      } elseif {[dict exists $position $other]} {
        lappend points [dict get $position $other]
      }
    }
    if {[llength $points] == 0} continue
    lassign [centroid $points] x y
    if {[dict exists $home $inst]} {
      lassign [dict get $home $inst] low high
      set y [expr {min(max($y, $low), $high)}]
    }
    dict set position $inst [list $x $y]
  }
}
foreach inst $gates {
  if {![dict exists $position $inst]} {
    error "eco_b: [$inst getName] connects to no placed cell"
  }
  place_at $inst [dict get $position $inst]
}
legalize $gates

# Spread of the result: new flops from their leaf drivers, gates from the
# flops of their own group
set flop_leaf 0
foreach inst $new_flops {
  set flop_leaf [expr {max($flop_leaf, [distance [center $inst] [center [[driver [[$inst findITerm CLK] getNet]] getInst]]])}]
}
set gate_flop 0
foreach inst $gates {
  set nearest ""
  foreach other [dict get $links $inst] {
    if {$other in $new_flops} {
      set gap [distance [center $inst] [center $other]]
      set nearest [expr {$nearest eq "" ? $gap : min($nearest, $gap)}]
    }
  }
  if {$nearest ne ""} {
    set gate_flop [expr {max($gate_flop, $nearest)}]
  }
}
puts "eco_b: farthest flop [microns $flop_leaf] um from its leaf driver, farthest gate next to a new flop\
  [microns $gate_flop] um from it"
step_done placement

# ---------------------------------------------------------------- far loads
# A counter bit also feeds the read mux by the ring side, up to 1 mm away,
# and that wire loaded the carry chain. Loads of a new flop that lie beyond
# ECO_SPLIT um move behind a buffer beside the flop whenever the net also
# has loads near it, so that the near loads see a short net.
set split [expr {round($::env(ECO_SPLIT) * $dbu)}]
set taps 0
foreach inst $new_flops {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set here [center $inst]
    set far {}
    set near 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[distance $here [center [$load getInst]]] > $split} {
        lappend far $load
      } else {
        incr near
      }
    }
    if {[llength $far] == 0 || $near == 0} continue
    incr taps
    set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_TREE_BUFFER)] eco_b_tap_buffer_$taps]
    set output [odb::dbNet_create $block eco_b_tap_net_$taps]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm X] $output
    foreach load $far {
      rewire $load $output
    }
    place_at $buffer $here
    lappend added $buffer
  }
}
puts "eco_b: $taps nets split from their far loads"

# ---------------------------------------------------------------- far loads of start flops
# The read decode of the new unit hung its gates up to 900 um from ring
# frame flops, and the 220 fF broke a revision A path to the read data.
# New loads beyond ECO_SPLIT um of a start flop move behind a buffer beside
# it, and the start loads stay on the flop. Only flop drivers are split,
# because splitting the nets of start gates as well lost setup elsewhere.
set flop_taps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $start_pins [$net getName]]} continue
  set source [driver $net]
  if {$source eq "" || ![dict exists $start_cells [[$source getInst] getName]]
      || ![string match sg13g2_sdfrbp* [[[$source getInst] getMaster] getName]]} continue
  set here [center [$source getInst]]
  set far {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![dict exists $start_cells [[$load getInst] getName]]
        && [distance $here [center [$load getInst]]] > $split} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} continue
  incr flop_taps
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_START_TAP_BUFFER)] eco_b_start_tap_$flop_taps]
  set output [odb::dbNet_create $block eco_b_start_tap_net_$flop_taps]
  rewire [$buffer findITerm A] $net
  rewire [$buffer findITerm X] $output
  foreach load $far {
    rewire $load $output
  }
  place_at $buffer $here
  lappend added $buffer
  puts "eco_b:   [$net getName] keeps [expr {[llength [$net getITerms]] - 2}] loads, [llength $far] behind [$buffer getName]"
}
puts "eco_b: $flop_taps start flop nets split from their far new loads"

# ============================================================================
# Reset and scan enable
# ============================================================================

set reach [expr {round($::env(ECO_REACH) * $dbu)}]

# Nets of a buffer tree below the root, each with its parity
proc tree_nets {root} {
  set parity [dict create [$root getName] 0]
  set level [list $root]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
        set output [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        if {$output eq "NULL" || [dict exists $parity [$output getName]]} continue
        set inverts [string match *_inv_* [[$inst getMaster] getName]]
        dict set parity [$output getName] [expr {([dict get $parity [$net getName]] + $inverts) % 2}]
        lappend next $output
      }
    }
    set level $next
  }
  return $parity
}

# Root and parity of a net, up through buffers and inverters
proc tree_root {net} {
  set parity 0
  while {[driver $net] ne "" && [is_buffer [[driver $net] getInst]]} {
    set inst [[driver $net] getInst]
    set parity [expr {($parity + [string match *_inv_* [[$inst getMaster] getName]]) % 2}]
    set net [[$inst findITerm A] getNet]
  }
  return [list $net $parity]
}

# Nets of the given parity that can take a load, as {net point room kind}.
# Flops join only nets of the last level (kind last), so that the timing of
# the levels above stays. A new buffer may be fed from any level (kind
# upper), and then takes flops itself (kind new).
proc candidates {root parity} {
  global block max_fanout
  set result {}
  dict for {name net_parity} [tree_nets $root] {
    set net [$block findNet $name]
    set room [expr {$max_fanout - [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]}]
    if {$net_parity != $parity || $room <= 0 || [driver $net] eq ""} continue
    set kind last
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_buffer [$load getInst]]} {
        set kind upper
      }
    }
    lappend result [list $net [center [[driver $net] getInst]] $room $kind]
  }
  return $result
}

proc nearest {nets here kinds} {
  set best -1
  set best_gap 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net point room kind
    if {$room <= 0 || $kind ni $kinds} continue
    set gap [distance $here $point]
    if {$best < 0 || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

# Each flop's pin joins the nearest net with room. Beyond the reach a new
# buffer serves the flop and its neighbours instead, fed from the nearest
# net of the start with room, so that new buffers never feed each other.
set buffers [dict create]
proc attach {flops pin nets kind} {
  global block reach buffers max_fanout db
  set longest 0
  foreach inst $flops {
    set here [center $inst]
    lassign [nearest $nets $here {last new}] best gap
    if {$best < 0 || $gap > $reach} {
      lassign [nearest $nets $here {last upper}] feeder
      if {$feeder < 0} {
        error "eco_b: no $kind net of the start with room for a buffer"
      }
      lset nets $feeder 2 [expr {[lindex $nets $feeder 2] - 1}]
      dict incr buffers $kind
      set count [dict get $buffers $kind]
      set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_TREE_BUFFER)] eco_b_${kind}_buffer_$count]
      set output [odb::dbNet_create $block eco_b_${kind}_net_$count]
      rewire [$buffer findITerm A] [lindex $nets $feeder 0]
      rewire [$buffer findITerm X] $output
      place_at $buffer $here
      lappend ::added $buffer
      lappend nets [list $output $here $max_fanout new]
      set best [expr {[llength $nets] - 1}]
      set gap 0
    }
    lset nets $best 2 [expr {[lindex $nets $best 2] - 1}]
    rewire [$inst findITerm $pin] [lindex $nets $best 0]
    set longest [expr {max($longest, $gap)}]
  }
  puts "eco_b: [llength $flops] flops on the $kind tree, farthest [microns $longest] um from its driver"
}

# ---------------------------------------------------------------- reset
# The edits name the reset net of each new flop. Its tree, traced back to
# the reset root, gives the nets of the same polarity that can take it.
set reset_groups [dict create]
foreach inst $new_flops {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [driver $net] eq ""} {
    error "eco_b: [$inst getName] has no driven reset net"
  }
  dict lappend reset_groups [tree_root $net] $inst
}
dict for {key flops} $reset_groups {
  attach $flops RESET_B [candidates {*}$key] reset
}

# ---------------------------------------------------------------- scan enable
foreach iterm [[$block findNet scan_en] getITerms] {
  if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
    set scan_root [[[$iterm getInst] findITerm p2c] getNet]
  }
}
attach $new_flops SCE [candidates $scan_root 0] scan_enable
dict for {kind count} $buffers {
  puts "eco_b: $count $kind buffers"
}
step_done trees

# ============================================================================
# Scan chains
# ============================================================================

# Revision A's chains as listed by the stitch stage
set chain_file [open $::env(ECO_CHAINS)]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) in (\S+) out (\S+)} $line -> chain port output]} {
    lappend chains $chain
    set chain_head($chain) "in $port out $output"
    set chain_items($chain) {}
  } elseif {[regexp {^\s+(\d+)\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> chain kind edge tree name]} {
    lappend chain_items($chain) [list $kind $edge $tree $name]
  }
}
close $chain_file
if {[llength $chains] != $scan_chains} {
  error "eco_b: [llength $chains] chains in $::env(ECO_CHAINS), not $scan_chains"
}
foreach chain $chains {
  foreach item $chain_items($chain) {
    if {[$block findInst [lindex $item 3]] eq "NULL"} {
      error "eco_b: the edits removed [lindex $item 3] of chain $chain"
    }
  }
  set start_length($chain) [llength $chain_items($chain)]
}

# Scan input of a chain item, or the scan output mux after the last one
proc scan_pin {chain index} {
  global block chain_items
  if {$index >= [llength $chain_items($chain)]} {
    return [[$block findInst scan_out_mux_$chain] findITerm A1]
  }
  lassign [lindex $chain_items($chain) $index] kind edge tree name
  return [[$block findInst $name] findITerm [expr {$kind eq "lockup" ? "D" : "SCD"}]]
}

# The new flops of one clock leaf form a segment, in nearest-neighbour
# order. A segment follows the nearest rising-edge flop of the core clock
# whose successor is one too, so that no new link crosses a lockup latch or
# touches an ADC capture register. No chain takes more than ECO_CHAIN_GROWTH
# new flops, and no flop takes two segments.
set anchors {}
foreach chain $chains {
  set items $chain_items($chain)
  for {set index 0} {$index + 1 < [llength $items]} {incr index} {
    if {[lrange [lindex $items $index] 0 2] eq {flop rise clk_core} \
          && [lrange [lindex $items $index+1] 0 2] eq {flop rise clk_core}} {
      lappend anchors [list $chain [lindex $items $index 3] [center [$block findInst [lindex $items $index 3]]]]
    }
  }
}

set segments [dict create]
foreach inst $new_flops {
  dict lappend segments [[$inst findITerm CLK] getNet] $inst
}
set queue [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $segments]]
set growth [dict create]
foreach chain $chains {
  dict set growth $chain 0
}
set taken [dict create]
set longest_hop 0
while {[llength $queue] > 0} {
  set flops [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set here [center [lindex $flops 0]]
  set best ""
  foreach anchor $anchors {
    lassign $anchor chain name point
    if {[dict exists $taken $name] || [dict get $growth $chain] >= $::env(ECO_CHAIN_GROWTH)} continue
    set gap [distance $here $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $anchor
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco_b: no chain with room for [llength $flops] more flops"
  }
  lassign $best chain anchor point
  dict set taken $anchor 1

  # A segment longer than the chain's room leaves its rest for another
  set room [expr {$::env(ECO_CHAIN_GROWTH) - [dict get $growth $chain]}]
  if {[llength $flops] > $room} {
    lappend queue [lrange $flops $room end]
    set flops [lrange $flops 0 $room-1]
  }
  dict incr growth $chain [llength $flops]

  set order {}
  while {[llength $flops] > 0} {
    set gaps [lmap inst $flops {distance $point [center $inst]}]
    set index [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set longest_hop [expr {max($longest_hop, [lindex $gaps $index])}]
    lappend order [lindex $flops $index]
    set point [center [lindex $flops $index]]
    set flops [lreplace $flops $index $index]
  }

  # The successor's scan input net may be the anchor's output, which also
  # feeds logic, or the end of a hold buffer chain. The segment takes that
  # net and the successor moves to the segment's last output.
  set index [lsearch -exact -index 3 $chain_items($chain) $anchor]
  set successor [scan_pin $chain [expr {$index + 1}]]
  set net [$successor getNet]
  foreach inst $order {
    rewire [$inst findITerm SCD] $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_b_scan_[$inst getId]]
      rewire [$inst findITerm Q] $net
    }
  }
  rewire $successor $net
  set chain_items($chain) [linsert $chain_items($chain) [expr {$index + 1}] \
    {*}[lmap inst $order {list flop rise clk_core [$inst getName]}]]
}

# Each chain, traced back from its scan output mux to its scan input gate
# through flops, lockup latches and buffer and inverter pairs, must read as
# its list, and every scan input must have exactly one scan flop or latch
# as its source.
proc traced_chain {chain} {
  global block
  set net [[[$block findInst scan_out_mux_$chain] findITerm A1] getNet]
  set names {}
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      error "eco_b: chain $chain has an undriven net [$net getName]"
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      incr inversions [string match *_inv_* [[$inst getMaster] getName]]
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {$inversions % 2} {
      error "eco_b: chain $chain inverts the data ahead of [lindex $names end]"
    }
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq "scan_in_gate_$chain"} {
      return [lreverse $names]
    } elseif {[string match sg13g2_sdfrbp* $master]} {
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_dllrq* $master]} {
      set net [[$inst findITerm D] getNet]
    } else {
      error "eco_b: chain $chain passes [$inst getName] ($master)"
    }
    lappend names [$inst getName]
  }
}

set listing [open $::env(RESULTS_ROOT)/eco/scan_chains.txt w]
puts $listing [format "# %-5s %-8s %-7s %-5s %-9s %s" chain position kind edge tree instance]
set total 0
foreach chain $chains {
  set names [lmap item $chain_items($chain) {lindex $item 3}]
  if {[traced_chain $chain] ne $names} {
    error "eco_b: chain $chain in the layout differs from its list"
  }
  set flops [llength [lsearch -all -index 0 $chain_items($chain) flop]]
  set lines {}
  set position 0
  foreach item $chain_items($chain) {
    lassign $item kind edge tree name
    if {$kind eq "flop"} {
      incr position
    }
    lappend lines [format "  %-5d %-8d %-7s %-5s %-9s %s" $chain $position $kind $edge $tree $name]
  }
  puts $listing "chain $chain $chain_head($chain) flops $flops lockups [expr {[llength $names] - $flops}]"
  puts $listing [join $lines \n]
  puts [format "eco_b: chain %2d  %4d flops  %3d new" $chain $flops [expr {[llength $names] - $start_length($chain)}]]
  incr total $flops
}
close $listing

set sources 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr sources
  }
}
if {$total != $sources} {
  error "eco_b: $total flops in the chains, $sources scan flops in the layout"
}
puts "eco_b: $total flops in [llength $chains] chains, longest new hop [microns $longest_hop] um"
step_done scan

# ---------------------------------------------------------------- legalize
# The reset and scan enable buffers find their sites
legalize [lrange $added [llength $gates]+[llength $new_flops] end]
puts "eco_b: [llength $added] cells added, [llength $removed] removed, no start cell moved"
step_done legalize

# ============================================================================
# Routing
# ============================================================================

# Signal nets whose pins changed lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco_b: [llength $touched] nets touched"

set touched_file [open $::env(RESULTS_ROOT)/eco/touched_nets.txt w]
puts $touched_file [join [lmap net $touched {$net getName}] \n]
close $touched_file

set_thread_count $::env(ECO_ROUTE_THREADS)
global_route -end_incremental
step_done global_route
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set_thread_count $::env(NUM_CORES)

# The router may also move wires of nets next to the new ones
set rerouted 0
foreach net [$block getNets] {
  if {![dict exists $start_wires [$net getName]] || [dict get $start_wires [$net getName]] ne [wire_shape $net]} {
    incr rerouted
  }
}
puts "eco_b: $rerouted nets rerouted, [expr {$rerouted - [llength $touched]}] more than were touched"
step_done detailed_route

global_connect
puts "eco_b: [check_antennas -report_file $reports/antenna.rpt] antenna violations"

# ============================================================================
# Results
# ============================================================================

# The routed database without fill, the start's cells, which the repairs
# keep as they are, and its fill cells, which they put back
set eco_dir $::env(RESULTS_ROOT)/eco
write_db $eco_dir/$::env(DESIGN_NICKNAME)_eco.odb

set cell_list [open $eco_dir/start_cells.txt w]
puts $cell_list [join [dict keys $start_cells] \n]
close $cell_list

set fill_list [open $eco_dir/start_fill.txt w]
dict for {name record} $start_fillers {
  puts $fill_list "$name $record"
}
close $fill_list
puts "eco_b: finished in [expr {[clock seconds] - $started}] s"
