# ----------------------------------------------------------------------------
# eco_mend.tcl  Netlist patch of a mend on a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORTS_DIR)
file mkdir $reports

set started [clock seconds]
set step_start $started

proc step_done {name} {
  global step_start
  set now [clock seconds]
  puts [format "eco_mend: %-18s %5d s" $name [expr {$now - $step_start}]]
  set step_start $now
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc wire_shape {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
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
set start_fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set start_fillers [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
remove_fillers

# ---------------------------------------------------------------- snapshot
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
    error "eco_mend: the edits changed the master of $name"
  }
}
set removed [lmap name [dict keys $start_cells] {
  expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]
foreach inst $added {
  if {[regexp {^sg13g2_s?d(f|l[lh])} [[$inst getMaster] getName]]} {
    error "eco_mend: the edits add the register [$inst getName], which no scan chain holds"
  }
}
puts "eco_mend: edits added [llength $added] cells and removed [llength $removed]"
step_done edits

# ============================================================================
# Placement
# ============================================================================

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
    error "eco_mend: $moved start cells moved"
  }
}

proc new_cells {} {
  global block start_cells
  return [lmap inst [$block getInsts] {expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}}]
}

set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}

# Each new gate goes to the centroid of the placed cells on its nets. Gates
# that feed one another are placed in rounds, each from the last.
set placed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set placed [$inst getName] 1
  }
}
for {set round 0} {$round < 8} {incr round} {
  set spots [dict create]
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
        lassign [center $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set spots $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  dict for {inst spot} $spots {
    set master [$inst getMaster]
    $inst setLocation [expr {[lindex $spot 0] - [$master getWidth] / 2}] \
      [expr {[lindex $spot 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "eco_mend: [$inst getName] has no placed neighbour"
  }
}

set fresh [lmap inst $added {sta::db_inst_to_sta $inst}]
set_placement_padding -instances $fresh -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
check_start
step_done place

# ---------------------------------------------------------------- repair on the placement
# Only new cells and nets whose pins changed may be sized or buffered, and
# setup keeps ECO_PLACE_SETUP ns in hand for routing and extraction.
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
puts "eco_mend: repair on the placement added [expr {[llength [new_cells]] - $before_repair}] cells"
set fresh [lmap inst [new_cells] {sta::db_inst_to_sta $inst}]
set_placement_padding -instances $fresh -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
set_placement_padding -instances $fresh -left 0 -right 0
check_start
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set spread [lmap inst [new_cells] {
  lassign [center $inst] x y
  string cat "[$inst getName] [microns $x] [microns $y]"
}]
set placement_file [open $::env(RESULTS_ROOT)/eco/new_cells.txt w]
puts $placement_file [join $spread \n]
close $placement_file
step_done repair

# ============================================================================
# Routing
# ============================================================================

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
puts "eco_mend: [llength $touched] nets touched"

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
puts "eco_mend: $rerouted nets rerouted, [expr {$rerouted - [llength $touched]}] more than were touched"
step_done detailed_route

global_connect
puts "eco_mend: [check_antennas -report_file $reports/antenna.rpt] antenna violations"

# ============================================================================
# Results
# ============================================================================

# The routed database without fill, the start's cells, which the repairs
# keep as they are, its fill cells, which they put back, and its scan
# chains, which the mend leaves alone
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

file copy -force $::env(ECO_CHAINS) $eco_dir/scan_chains.txt
puts "eco_mend: finished in [expr {[clock seconds] - $started}] s"
