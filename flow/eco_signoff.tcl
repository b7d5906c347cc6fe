# ----------------------------------------------------------------------------
# eco_signoff.tcl  Timing repair of a routed layout on sign-off's parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $::env(NUM_CORES)

set reports $::env(REPORTS_DIR)
file mkdir $reports
set started [clock seconds]

# ============================================================================
# Views
# ============================================================================

# Sign-off times the standard cells with the open flow's Liberty, so the
# repair reads the same. Pads and SRAMs keep the kit's views.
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

read_db $::env(ECO_FROM)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

file mkdir $::env(RESULTS_ROOT)/final
set base $::env(RESULTS_ROOT)/final/$::env(DESIGN_NICKNAME)_final
write_sdc $base.sdc.part

# ============================================================================
# Modes and parasitics
# ============================================================================

# The flow's modes, with the same exceptions for repair, and BIST beside
# them. Sign-off reads the modes' constraints alone.
source [file join [file dirname [file normalize [info script]]] modes.tcl]
set modes {func scan capture bist}
read_sdc -mode bist $::env(BIST_SDC)
foreach corner $corners {
  define_scene bist_$corner -mode bist -liberty [corner_libs $corner]
}
set_mode bist
set_propagated_clock [all_clocks]
set_false_path -to [get_pins -hierarchical */SCD]

proc scene_of {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

# Every routed net must be in sign-off's parasitics, or they belong to
# another layout.
set spef [dict create]
foreach corner $corners {
  set file $::env(ECO_TIMING)/parasitics/[lindex $corner_views($corner) 3].spef
  if {![file exists $file]} {
    error "eco_signoff: no parasitics $file"
  }
  dict set spef $corner $file
}

proc spef_name {name} {
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&} escaped
  return $escaped
}

set names [dict create]
set channel [open [dict get $spef slow]]
while {[gets $channel line] >= 0 && $line ne "*NAME_MAP"} {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\*\d+ (.+)$} $line -> name]} {
    dict set names $name 1
  } elseif {$line ne ""} {
    break
  }
}
close $channel
set missing 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && ![dict exists $names [spef_name [$net getName]]]} {
    incr missing
  }
}
if {$missing > 0} {
  error "eco_signoff: $missing routed nets lack sign-off's parasitics"
}

foreach mode $modes {
  foreach corner $corners {
    read_spef -corner [scene_of $mode $corner] [dict get $spef $corner]
  }
}

proc report_worst {label} {
  global modes
  foreach mode $modes {
    set line [format "eco_signoff: %-6s %-7s" $label $mode]
    foreach {corner side} {slow max fast min} {
      set path [lindex [sta::find_timing_paths -scenes [scene_of $mode $corner] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
      append line [format "  %s %s %7.3f" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
        [expr {[$path slack] * 1e9}]]
    }
    puts $line
  }
}

report_worst before
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/before_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/before_hold.rpt

# ============================================================================
# Repair
# ============================================================================

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# The clock trees, their sinks and their wires stay as built, since the
# ADC capture branches and the core tree are balanced by hand.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
# The pads' core nets, and the hold of paths from the ports, stay as the
# route stage left them. An earlier round put delay cells behind ADC data
# pads that no hold check in any scene asked for, and took 0.26 ns of the
# ADC window.
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
foreach mode $modes {
  set_mode $mode
  set_false_path -hold -from [all_inputs]
}
puts "eco_signoff: [llength $held] clock and pad nets and cells held"

remove_fillers
global_route -start_incremental

# Setup first, then hold with ECO_SETUP_KEEP of setup held in hand. Both
# work on every scene of every mode.
set_mode func
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_KEEP) \
  -max_buffer_percent 2

foreach object $held {
  $object setDoNotTouch 0
}

# Only new and resized cells are legalised, so every other cell keeps its
# place and its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed, or that reach a cell that was added, resized or
# moved, are routed again.
set added 0
set resized 0
set moved 0
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed_cells $name 1
  } elseif {[$inst getLocation] ne [list $x $y]} {
    incr moved
    dict set changed_cells $name 1
  }
}
set removed 0
dict for {name record} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco_signoff: $added cells added, $resized resized, $moved moved, $removed removed, fill cells aside"

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set rerouted [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$rerouted} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set rerouted 1
        break
      }
    }
  }
  if {$rerouted} {
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco_signoff: $touched nets routed again"

set_thread_count $::env(ECO_ROUTE_THREADS)
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set_thread_count $::env(NUM_CORES)

# ============================================================================
# Fill cells and views
# ============================================================================

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco_signoff: $violations routing rule violations"
puts "eco_signoff: [check_antennas -report_file $reports/final_antenna.rpt] antenna violations"

write_def $base.def.part
write_db  $base.odb.part
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $base.v.part

# A first look with the flow's own extraction. Sign-off times the result
# again.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst after
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/after_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/after_hold.rpt

foreach view {sdc def v odb} {
  file rename -force $base.$view.part $base.$view
}
file copy -force $::env(ECO_CHAINS) $::env(RESULTS_ROOT)/final/scan_chains.txt
puts "eco_signoff: finished in [expr {[clock seconds] - $started}] s"
