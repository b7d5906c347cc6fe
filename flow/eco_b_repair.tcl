# ----------------------------------------------------------------------------
# eco_b_repair.tcl  Timing repair of revision B's changed paths
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $::env(NUM_CORES)

set reports $::env(REPORTS_DIR)
file mkdir $reports

set started [clock seconds]
set step_start $started

proc step_done {name} {
  global step_start
  set now [clock seconds]
  puts [format "eco_b_repair: %-18s %5d s" $name [expr {$now - $step_start}]]
  set step_start $now
}

# ============================================================================
# Views
# ============================================================================

# Sign-off times the standard cells with the open flow's Liberty, which
# differs from the kit's own that the other stages read, so the repair reads
# sign-off's. The SRAMs keep the kit's views, whose timing is the same.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach macro [list $buffer_master $table_master] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

#                     cells             pads                   SRAMs             sign-off
array set corner_views {
  slow               {slow_1p08V_125C   slow_1p08V_3p0V_125C   slow_1p08V_125C   slow_1p08V_125C}
  fast               {fast_1p32V_m40C   fast_1p32V_3p6V_m40C   fast_1p32V_m55C   fast_1p32V_m40C}
}

proc corner_libs {corner} {
  global kit cell_libs corner_views
  lassign $corner_views($corner) cells pads srams
  set libs [list $cell_libs/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach macro [list $::buffer_master $::table_master] {
    lappend libs $kit/sg13g2_sram/lib/${macro}_$srams.lib
  }
  return $libs
}

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

# ============================================================================
# Layout and modes
# ============================================================================

read_db $::env(ECO_FROM)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

file mkdir $::env(RESULTS_ROOT)/final
set base $::env(RESULTS_ROOT)/final/$::env(DESIGN_NICKNAME)_final
write_sdc $base.sdc.part

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
puts "eco_b_repair: $fillers fill cells removed"

# Each mode as sign-off reads it, with every clock propagated. The
# mission mode times the corners defined above, the others scenes of
# their own.
set ::clock_tree_built 1
set modes {func scan capture bist}
foreach mode $modes sdc [list $::env(FLOW_SDC) $::env(SCAN_SDC) $::env(CAPTURE_SDC) $::env(BIST_SDC)] {
  read_sdc -mode $mode $sdc
}
foreach mode [lrange $modes 1 end] {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libs $corner]
  }
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc scene_of {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

# ============================================================================
# Parasitics
# ============================================================================

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Sign-off's parasitics of this very layout where its timing run is given
# (max RC at slow, min RC at fast), else the flow's own extraction
set timing $::env(ECO_TIMING)
set spef [dict create]
if {$timing ne ""} {
  foreach corner $corners {
    set sign_corner [lindex $corner_views($corner) 3]
    set file $timing/parasitics/$sign_corner.spef
    if {![file exists $file]} {
      error "eco_b_repair: no parasitics $file"
    }
    dict set spef $corner $file
  }
  set source "sign-off's parasitics"
} else {
  set source "the flow's extraction"
}

proc read_parasitics {files} {
  global modes corners
  foreach mode $modes {
    foreach corner $corners {
      read_spef -corner [scene_of $mode $corner] [dict get $files $corner]
    }
  }
}

# SPEF escapes every character of a name but letters, digits and '_'
proc spef_name {name} {
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&} escaped
  return $escaped
}

proc spef_map {file} {
  set names [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0 && $line ne "*NAME_MAP"} {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*(\d+) (.+)$} $line -> index name]} {
      dict set names $name $index
    } elseif {$line ne ""} {
      break
    }
  }
  close $channel
  return $names
}

# Copy of a SPEF file without the nets named
proc filter_spef {from to names} {
  set map [spef_map $from]
  set dropped [dict create]
  foreach name $names {
    set key [spef_name $name]
    if {[dict exists $map $key]} {
      dict set dropped "*[dict get $map $key]" 1
    }
  }
  set input [open $from]
  set output [open $to w]
  set dropping 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set dropping [dict exists $dropped [lindex $line 1]]
    }
    if {!$dropping} {
      puts $output $line
    } elseif {$line eq "*END"} {
      set dropping 0
    }
  }
  close $input
  close $output
}

if {$timing ne ""} {
  # Parasitics of an older layout lack some of this one's routed nets
  set map [spef_map [dict get $spef slow]]
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![dict exists $map [spef_name [$net getName]]]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "eco_b_repair: [llength $missing] routed nets lack sign-off's parasitics, [lrange $missing 0 4] ...;\
      the timing run is older than $::env(ECO_FROM)"
  }
  read_parasitics $spef
} else {
  # The extraction hangs the bond pads on the pad port nets as wire, which
  # sign-off gives no metal at all. The final stage of the start wrote
  # those nets without metal, and they are read back the same way here.
  extract_parasitics -for_timing -ext_model_file $rules
  read_parasitics [dict create slow $::env(ECO_PAD_SPEF) fast $::env(ECO_PAD_SPEF)]
}
step_done parasitics

# ============================================================================
# Changed paths
# ============================================================================

proc read_names {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

set start_cells [dict create]
foreach name [read_names $::env(ECO_START_CELLS)] {
  dict set start_cells $name 1
}

# The nets that the ECO and earlier repairs touched, their cells, and the
# data pins of every sink of a touched clock leaf, whose edge moved
set changed_nets [dict create]
foreach name [read_names $::env(ECO_TOUCHED)] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set changed_nets $name $net
  }
}

set changed_cells [dict create]
set through {}
set clock_sinks 0
dict for {name net} $changed_nets {
  set is_clock [string match clknet_* $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {!$is_clock} {
      dict set changed_cells [$inst getName] $inst
      lappend through [sta::db_to_sta_pin $iterm]
      continue
    }
    if {[$iterm isOutputSignal]} continue
    incr clock_sinks
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other eq "NULL" || [$other getSigType] ne "SIGNAL" || [string match clknet_* [$other getName]]} continue
      lappend through [sta::db_to_sta_pin $pin]
      if {[$pin isInputSignal]} {
        dict set changed_nets [$other getName] $other
      }
    }
  }
}
puts "eco_b_repair: [dict size $changed_nets] nets and [dict size $changed_cells] cells on changed paths,\
  $clock_sinks sinks of touched clock leaves"

# Sign-off's slack by endpoint pin, the worst of each side
proc signoff_slacks {mode corner} {
  global timing corner_views
  set slacks [dict create]
  if {$timing eq ""} {
    return $slacks
  }
  set file $timing/timing/$mode/[lindex $corner_views($corner) 3]/sta.tsv
  if {![file exists $file]} {
    return $slacks
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side check - slack pin
    set key "$side $pin"
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  close $channel
  return $slacks
}

# The five worst changed endpoints of each mode, late at slow and early at
# fast, with sign-off's slack at the same pin
proc report_changed {label} {
  global modes through reports
  set worst [dict create]
  set file $reports/changed_$label.rpt
  file delete $file
  foreach mode $modes {
    set_mode $mode
    foreach {corner side} {slow max fast min} {
      set scene [scene_of $mode $corner]
      set signed [signoff_slacks $mode $corner]
      report_checks -through $through -scenes $scene -path_delay $side \
        -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $file
      set paths [sta::find_timing_paths -through $through -scenes $scene -path_delay $side \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
      foreach path [lrange $paths 0 4] {
        set pin [get_full_name [$path pin]]
        set slack [expr {[$path slack] * 1e9}]
        set key "$side $pin"
        set sign [expr {[dict exists $signed $key] ? [format %7.3f [dict get $signed $key]] : "      -"}]
        puts [format "eco_b_repair: %-6s %-7s %-4s %-3s %7.3f  sign-off %s  %s" \
          $label $mode $corner $side $slack $sign $pin]
      }
      set first [lindex $paths 0]
      if {$first ne ""} {
        dict set worst "$mode $side" [expr {[$first slack] * 1e9}]
      }
    }
  }
  return $worst
}

# Worst slack of all paths, late at slow and early at fast, against
# sign-off's own
proc report_worst {label} {
  global modes timing corner_views
  foreach mode $modes {
    set_mode $mode
    set line [format "eco_b_repair: %-6s %-7s all paths" $label $mode]
    foreach {corner side} {slow max fast min} {
      set path [lindex [sta::find_timing_paths -scenes [scene_of $mode $corner] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
      set sign "-"
      set file $timing/timing/$mode/[lindex $corner_views($corner) 3]/sta.tsv
      if {$timing ne "" && [file exists $file]} {
        regexp -line "^worst\t$side\t(\\S+)" [exec grep -m2 ^worst $file] -> sign
      }
      append line [format "  %s %7.3f (sign-off %s)" [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {[$path slack] * 1e9}] $sign]
    }
    puts $line
  }
}

set before [report_changed before]
report_worst before
step_done before

# ============================================================================
# Repair
# ============================================================================

# Cells and nets as they stand, to find what the repair changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set round_cells [dict create]
foreach inst [$block getInsts] {
  dict set round_cells [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set round_pins [dict create]
foreach net [$block getNets] {
  dict set round_pins [$net getName] [net_pins $net]
}

# Everything off the changed paths is held with dont_touch, so the repair
# can neither size nor buffer it, and so are the cells of the start and
# the clock nets. Objects already marked stay marked.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch]} continue
  if {![dict exists $changed_cells $name] || [dict exists $start_cells $name]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  if {![dict exists $changed_nets [$net getName]] || [string match clknet_* [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set free_cells 0
foreach name [dict keys $changed_cells] {
  if {![dict exists $start_cells $name]} {
    incr free_cells
  }
}
puts "eco_b_repair: $free_cells cells free to change, [expr {[dict size $changed_nets] - [llength [lsearch -all [dict keys $changed_nets] clknet_*]]}] nets free to buffer"

# The repairs legalize their new cells as they go, and locked start cells
# keep them from pushing any of those aside.
set pinned {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend pinned $inst
  }
}

global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Repairs keep to cells and buffers: no cell moves and no change to the
# clock trees, which stay as in the start. Each runs only where a changed
# path misses its margin, since hold repair pads ends that meet it too.
set worst_setup 1e9
set worst_hold 1e9
dict for {key slack} $before {
  if {[lindex $key 1] eq "max"} {
    set worst_setup [expr {min($worst_setup, $slack)}]
  } else {
    set worst_hold [expr {min($worst_hold, $slack)}]
  }
}
# Timing is repaired only on sign-off's parasitics (ECO_REPAIR_TIMING). Setup
# repair stops early on long paths at the default price of area. No cone is
# rebuilt, so that every new gate keeps its name and function for the frozen
# and equivalence checks.
set_mode func
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
if {$::env(ECO_REPAIR_TIMING) && $worst_setup < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_cell_moves -skip_remap
}
if {$::env(ECO_REPAIR_TIMING) && $worst_hold < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_missed_only -max_buffer_percent 10 -skip_cell_moves
}

foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- legalize
# New and resized cells get ECO_PADDING free sites on each side for the
# router, as in the edit stage. The other cells of the ECO may shift to
# make room for them. With those locked too, resized gates of a counter
# went to the next band, 200 um off and across an SRAM, and the path
# missed by 11 ns.
set locked {}
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $round_cells $name] || [lindex [dict get $round_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend fresh [sta::db_inst_to_sta $inst]
  }
}
if {[llength $fresh] > 0} {
  set_placement_padding -instances $fresh -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
  detailed_placement
  set_placement_padding -instances $fresh -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set added 0
set resized 0
set moved 0
set shifted 0
set farthest_shift 0
set farthest_cell -
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $round_cells $name]} {
    puts [format "eco_b_repair: added   %-40s %s" $name [[$inst getMaster] getName]]
    incr added
    continue
  }
  lassign [dict get $round_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    puts [format "eco_b_repair: resized %-40s %s -> %s" $name $master [[$inst getMaster] getName]]
    incr resized
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    if {[dict exists $start_cells $name]} {
      puts "eco_b_repair: start cell $name moved"
      incr moved
    } else {
      incr shifted
      set shift [expr {abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)}]
      if {$shift > $farthest_shift} {
        set farthest_shift $shift
        set farthest_cell $name
      }
    }
  }
}
set removed 0
dict for {name record} $round_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco_b_repair: removed $name"
    incr removed
  }
}
if {$moved > 0} {
  error "eco_b_repair: $moved start cells moved"
}
puts "eco_b_repair: $added cells added, $resized resized, $removed removed, $shifted new cells moved, no start cell"
puts [format "eco_b_repair: farthest move %.1f um (%s)" [expr {$farthest_shift / double([$block getDbUnitsPerMicron])}] $farthest_cell]

step_done repair

# ============================================================================
# Routing
# ============================================================================

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne [net_pins $net]} {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend touched $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco_b_repair: [llength $touched] nets touched by the repair"

set_thread_count $::env(ECO_ROUTE_THREADS)
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set_thread_count $::env(NUM_CORES)

set changed_file [open $::env(RESULTS_ROOT)/final/touched_nets.txt.part w]
puts $changed_file [join [lsort -unique [concat [dict keys $changed_nets] [lmap net $touched {$net getName}]]] \n]
close $changed_file

global_connect
write_db $::env(ECO_REPAIRED)/$::env(DESIGN_NICKNAME)_repaired.odb
step_done routing

# ============================================================================
# Fill cells and views
# ============================================================================

# Plain fill only, as in the final stage of revision A
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Fill cells are named by row and site, so those of the start in gaps that
# the ECO left alone come back as they were. The cells added and removed
# against the start, fill cells that did not come back among them, are
# listed for the frozen checks.
set changes [open $::env(RESULTS_ROOT)/final/cells_changed.txt.part w]
set start_fill [open $::env(ECO_START_FILL)]
set count 0
set gone 0
while {[gets $start_fill line] >= 0} {
  lassign $line name master x y
  incr count
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    puts $changes "fill_removed $name $master"
    incr gone
  }
}
close $start_fill
puts "eco_b_repair: $gone of $count fill cells of the start not back in place"

set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    puts $changes "added [$inst getName] [[$inst getMaster] getName]"
    incr added_cells
  }
}
set removed_cells 0
dict for {name flag} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    puts $changes "removed $name"
    incr removed_cells
  }
}
close $changes
puts "eco_b_repair: against the start $added_cells cells added and $removed_cells removed, fill aside"

drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
set drc [string trim [read $channel]]
close $channel
set violations [regexp -all -line {^\s*violation type} $drc]
if {$violations == 0 && $drc ne ""} {
  set violations "some"
}
puts "eco_b_repair: $violations routing rule violations"
set antenna_violations [check_antennas -report_file $reports/final_antenna.rpt]
puts "eco_b_repair: $antenna_violations antenna violations"

# The views take their names only at the end, so a stage that stops
# leaves the last complete set in place.
write_def $base.def.part
write_db  $base.odb.part
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $base.v.part
step_done views

# ============================================================================
# After
# ============================================================================

# The flow's extraction of the new wires. With sign-off's parasitics the
# nets that this repair left alone take them again.
extract_parasitics -ext_model_file $rules
write_spef $base.spef
read_spef $base.spef
read_parasitics [dict create slow $::env(ECO_PAD_SPEF) fast $::env(ECO_PAD_SPEF)]
if {$timing ne ""} {
  set skip [lmap net $touched {$net getName}]
  set kept [dict create]
  foreach corner $corners {
    set file $reports/untouched_$corner.spef
    filter_spef [dict get $spef $corner] $file $skip
    dict set kept $corner $file
  }
  read_parasitics $kept
}

set after [report_changed after]
report_worst after
puts "eco_b_repair: changed paths timed with $source"
dict for {key slack} $after {
  puts [format "eco_b_repair: %-7s %-3s  worst changed path %7.3f ns before, %7.3f ns after" \
    {*}$key [dict get $before $key] $slack]
}
step_done after

foreach view {sdc def v odb} {
  file rename -force $base.$view.part $base.$view
}
foreach list {touched_nets cells_changed} {
  file rename -force $::env(RESULTS_ROOT)/final/$list.txt.part $::env(RESULTS_ROOT)/final/$list.txt
}
# The chain list travels with the database that the round started from,
# since a later edit stage may have written another one.
file copy -force $::env(ECO_FROM_CHAINS) $::env(RESULTS_ROOT)/final/scan_chains.txt
puts "eco_b_repair: finished in [expr {[clock seconds] - $started}] s"
