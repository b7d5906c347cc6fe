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
# Placement
# ============================================================================

# Every start cell is fixed while the new cells are placed, and a start
# cell found moved afterwards stops the stage.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}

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

proc check_start {} {
  global block start_cells
  set moved 0
  dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $record 1 3]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco_b: $moved start cells moved"
  }
}

proc new_cells {} {
  global block start_cells
  return [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]
}

# ---------------------------------------------------------------- reject unit
# The unit's flops and the gates that feed only them form one group in a
# region of free rows (ECO_UNIT_BOX, um).
set members [dict create]
foreach inst $new_flops {
  if {[string match $::env(ECO_UNIT).* [$inst getName]]} {
    dict set members $inst 1
  }
}
set unit_flops [dict size $members]
set unit_gate [$block findInst $::env(ECO_UNIT_GATE)]
set grown 1
while {$grown} {
  set grown 0
  foreach inst $gates {
    if {[dict exists $members $inst] || $inst eq $unit_gate} continue
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
    if {[llength $loads] > 0 && [llength [lmap load $loads {expr {[dict exists $members $load] ? [continue] : 1}}]] == 0} {
      dict set members $inst 1
      set grown 1
    }
  }
}

set unit_box [lmap value $::env(ECO_UNIT_BOX) {expr {round($value * $dbu)}}]
# Tree and repair buffers of the unit join no group, and the region lets
# them in.
set unit_region [odb::dbRegion_create $block reject_unit]
$unit_region setRegionType INCLUSIVE
odb::dbBox_create $unit_region {*}$unit_box
foreach inst [dict keys $members] {
  $unit_region addInst $inst
}
puts "eco_b: reject unit of $unit_flops flops and [expr {[dict size $members] - $unit_flops}] gates in $::env(ECO_UNIT_BOX)"

# ---------------------------------------------------------------- clock gate
# The unit's gate stands at the root beside the other unit gates, on a root
# net and a scan enable net of theirs with a load to spare.
proc spare_net {pin} {
  global block
  set best ""
  foreach name $::env(ECO_ROOT_GATES) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_b: no unit gate $name"
    }
    set net [[$inst findITerm $pin] getNet]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {$loads < $::env(ECO_MAX_FANOUT) && ($best eq "" || $loads < [lindex $best 1])} {
      set best [list $net $loads $inst]
    }
  }
  if {$best eq ""} {
    error "eco_b: no $pin net of the unit gates has room"
  }
  return $best
}

lassign [spare_net CLK] root_net root_loads root_peer
rewire [$unit_gate findITerm CLK] $root_net
lassign [spare_net SCE] enable_net
rewire [$unit_gate findITerm SCE] $enable_net
foreach iterm [[$block findNet scan_en] getITerms] {
  if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
    set scan_root [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {[tree_root $enable_net] ne [list $scan_root 0]} {
  error "eco_b: [$enable_net getName] is not a scan_en net"
}
puts "eco_b: [$unit_gate getName] on [$root_net getName] beside [$root_peer getName]"

# ---------------------------------------------------------------- global placement
global_placement -density $::env(ECO_DENSITY) -skip_routability
step_done global_place

# Each reject strobe stands in its buffer's band, at the centroid of the
# band's start cells, and so does the gate that makes its decision.
set band_cells [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [regexp $::env(ECO_BANDS) [$inst getName] -> band]} {
    dict lappend band_cells $band [center $inst]
  }
}
set strobes [lmap inst $new_flops {expr {[string match $::env(ECO_STROBES)* [$inst getName]] ? $inst : [continue]}}]
foreach inst $strobes {
  regexp {(\d+)\\?\]} [$inst getName] -> band
  set here [centroid [dict get $band_cells $band]]
  set source [[driver [[$inst findITerm D] getNet]] getInst]
  puts "eco_b: [$inst getName] placed at [lmap value $here {microns $value}], its decision [$source getName]\
    was at [lmap value [center $source] {microns $value}]"
  place_at $inst $here
  place_at $source $here
}

# The placer moves clock gates to their sinks, so the unit's gate is put
# back beside its peer at the root and held there.
place_at $unit_gate [center $root_peer]

set fresh [lmap inst $added {sta::db_inst_to_sta $inst}]
set_placement_padding -instances $fresh -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
check_start
$unit_gate setPlacementStatus FIRM
set gap [distance [center $unit_gate] [center $root_peer]]
puts "eco_b: [$unit_gate getName] at [lmap value [center $unit_gate] {microns $value}], [microns $gap] um from its peer"
if {$gap > $::env(ECO_GATE_REACH) * $dbu} {
  error "eco_b: the unit's gate is more than $::env(ECO_GATE_REACH) um from its peer"
}

# Every member of the unit lies in its box, and every strobe near its band
lassign $unit_box x0 y0 x1 y1
foreach inst [dict keys $members] {
  lassign [center $inst] x y
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    error "eco_b: [$inst getName] lies outside the unit's box"
  }
}
foreach inst $strobes {
  regexp {(\d+)\\?\]} [$inst getName] -> band
  set gap [distance [center $inst] [centroid [dict get $band_cells $band]]]
  if {$gap > $::env(ECO_STROBE_REACH) * $dbu} {
    error "eco_b: [$inst getName] is [microns $gap] um from its band"
  }
}

set spread {}
foreach inst [dict keys $members] {
  lappend spread [center $inst]
}
set xs [lmap point $spread {lindex $point 0}]
set ys [lmap point $spread {lindex $point 1}]
puts "eco_b: unit cells span [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::min {*}$ys]]\
  to [microns [tcl::mathfunc::max {*}$xs]] [microns [tcl::mathfunc::max {*}$ys]]"
step_done detailed_place

# ============================================================================
# Clocks
# ============================================================================

# Each strobe joins the nearest leaf of the buffer unit's clock that has a
# load to spare and drives flops or SRAMs only. A leaf of clock gates or tree
# buffers comes up to 0.5 ns before the flops of the unit.
set buffer_clock [[[$block findInst $::env(ECO_STROBE_GATE)] findITerm GCLK] getNet]
set leaves {}
foreach net [$block getNets] {
  if {![string match "clknet_leaf_*_[$buffer_clock getName]" [$net getName]]} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set other [lmap inst $sinks {
    expr {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] ? [continue] : 1}
  }]
  if {[llength $sinks] >= $::env(ECO_MAX_FANOUT) || [llength $other] > 0} continue
  lappend leaves [list $net [center [[driver $net] getInst]] [expr {$::env(ECO_MAX_FANOUT) - [llength $sinks]}]]
}
foreach inst $strobes {
  set best -1
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net point room
    if {$room > 0 && ($best < 0 || [distance [center $inst] $point] < $best_gap)} {
      set best $index
      set best_gap [distance [center $inst] $point]
    }
  }
  if {$best < 0 || $best_gap > $::env(ECO_STROBE_REACH) * $dbu} {
    error "eco_b: no leaf of the buffer unit's clock with room within $::env(ECO_STROBE_REACH) um of [$inst getName]"
  }
  lset leaves $best 2 [expr {[lindex $leaves $best 2] - 1}]
  rewire [$inst findITerm CLK] [lindex $leaves $best 0]
  puts "eco_b: [$inst getName] on [[lindex $leaves $best 0] getName], [microns $best_gap] um away"
}

# The unit's own tree, built below its gate only. The tree builder names
# its cells after the net, so the net takes the RTL's name first.
set unit_clock [[$unit_gate findITerm GCLK] getNet]
$unit_clock rename clk_reject
set before_tree [llength [$block getInsts]]
clock_tree_synthesis -clk_nets [$unit_clock getName] -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(ECO_MAX_FANOUT) -apply_ndr none
# Tree cells at the unit join its region, the ones on the way from the root
# stay where the builder put them.
set tree_cells [lmap inst [new_cells] {expr {[lsearch -exact $added $inst] < 0 ? $inst : [continue]}}]
set reach [expr {round($::env(ECO_UNIT_REACH) * $dbu)}]
lassign $unit_box x0 y0 x1 y1
foreach inst $tree_cells {
  lassign [center $inst] x y
  if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
    $unit_region addInst $inst
  }
}
puts "eco_b: [llength $tree_cells] tree cells below [$unit_gate getName]"
set added [new_cells]
set fresh [lmap inst $added {sta::db_inst_to_sta $inst}]
set_placement_padding -instances $fresh -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
check_start
step_done clock

# ============================================================================
# Reset and scan enable
# ============================================================================

set max_fanout $::env(ECO_MAX_FANOUT)

# Each unit flop's pin joins one new buffer at the unit, fed from the
# nearest net of the start's tree with a load to spare, and the repair below
# splits its net by fanout. A strobe joins the nearest net of the tree with
# room, of the last level or above.
set root_buffers 0
proc hookup {flops pin root parity label} {
  global block db
  set nets [candidates $root $parity]
  set unit {}
  foreach inst $flops {
    if {[dict exists $::members $inst]} {
      lappend unit $inst
      continue
    }
    lassign [nearest $nets [center $inst] {last upper}] best gap
    if {$best < 0} {
      error "eco_b: no $label net of the start with room for [$inst getName]"
    }
    lset nets $best 2 [expr {[lindex $nets $best 2] - 1}]
    rewire [$inst findITerm $pin] [lindex $nets $best 0]
  }
  if {[llength $unit] == 0} return
  set here [centroid [lmap inst $unit {center $inst}]]
  lassign [nearest $nets $here {last upper}] best gap
  if {$best < 0} {
    error "eco_b: no $label net of the start with room for the unit's buffer"
  }
  set count [incr ::root_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_TREE_BUFFER)] eco_b_${label}_buffer_$count]
  set output [odb::dbNet_create $block eco_b_${label}_net_$count]
  rewire [$buffer findITerm A] [lindex $nets $best 0]
  rewire [$buffer findITerm X] $output
  place_at $buffer $here
  lappend ::added $buffer
  foreach inst $unit {
    rewire [$inst findITerm $pin] $output
  }
  puts "eco_b: [llength $unit] unit flops on [$output getName], fed [microns $gap] um from [[lindex $nets $best 0] getName]"
}

set reset_groups [dict create]
foreach inst $new_flops {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [driver $net] eq ""} {
    error "eco_b: [$inst getName] has no driven reset net"
  }
  dict lappend reset_groups [tree_root $net] $inst
}
dict for {key flops} $reset_groups {
  hookup $flops RESET_B {*}$key reset
}

hookup $new_flops SCE $scan_root 0 scan_enable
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

# ============================================================================
# Repair on the placement
# ============================================================================

# Only new cells and nets whose pins changed may be sized or buffered, the
# scan links from start flops to new ones among them. Wires are estimated
# from the placement, so setup keeps ECO_PLACE_SETUP ns in hand for the
# routing and sign-off's extraction.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before_repair [llength [new_cells]]
repair_design
repair_timing -setup -setup_margin $::env(ECO_PLACE_SETUP) -skip_last_gasp
foreach object $kept {
  $object setDoNotTouch 0
}
puts "eco_b: repair on the placement added [expr {[llength [new_cells]] - $before_repair}] cells"
set added [new_cells]
set fresh [lmap inst $added {sta::db_inst_to_sta $inst}]
set_placement_padding -instances $fresh -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
set_placement_padding -instances $fresh -left 0 -right 0
check_start
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
step_done repair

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
