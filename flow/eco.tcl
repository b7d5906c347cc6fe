# ----------------------------------------------------------------------------
# eco.tcl  Slew and load repair on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage route

set reports $::env(REPORTS_DIR)
file mkdir $reports

# ---------------------------------------------------------------- before
source [file join [file dirname [info script]] modes.tcl]

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
pad_net_parasitics $reports/pad_nets.spef
puts "eco: extracted before repair"
report_wns
report_tns
report_worst_slack -min

# Every mode holds scan_en and test_mode constant, and the timer then gives
# their trees no slew at all. Sign-off still checks slew and load on those
# nets, so the controls are freed for the electrical repair and its reports,
# and held again for hold repair and timing.
proc test_controls {action} {
  #            mode     scan_en  test_mode
  foreach {mode scan_en test_mode} {
               scan     1        1
               capture  0        1
               func     0        0
  } {
    set_mode $mode
    if {$action eq "free"} {
      unset_case_analysis [get_ports {scan_en test_mode}]
    } else {
      set_case_analysis $scan_en   [get_ports scan_en]
      set_case_analysis $test_mode [get_ports test_mode]
    }
  }
}

test_controls free
report_check_types -max_slew -max_capacitance -violators -digits 3 \
  > $reports/electrical_before.rpt

# ============================================================================
# Repair
# ============================================================================

# Cells as routed, by name and master, so that only new and resized cells
# are moved by legalization
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The flow's extraction reads about 10% less load and 12% less slew on these
# nets than sign-off's, which keeps the couplings, so repair holds a margin
# of each slew and capacitance limit in hand.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Resizing for slew can move hold on short paths, most of all between the
# test mode trees, so hold is repaired again in every mode if it now fails.
# Repair on a layout that meets hold still pads narrow ends and rips up the
# wires of every net it touches (1,589 in one run), so it is skipped then.
test_controls hold
if {[sta::worst_slack_cmd min] < 0.0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
}

# ---------------------------------------------------------------- legalize
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# ---------------------------------------------------------------- changes
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts [format "eco: %-40s %s" $name [[$inst getMaster] getName]]
    incr changed
  }
}
puts "eco: $changed cells added or resized"

# ============================================================================
# Detailed routing
# ============================================================================

set route_options [list -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
global_connect

check_antennas -report_file $reports/antenna.rpt

# Saved ahead of the last extraction, which drops the router's patches
save_stage eco

# ---------------------------------------------------------------- after
extract_parasitics -for_timing -ext_model_file $rules
pad_net_parasitics $reports/pad_nets.spef
test_controls free
report_check_types -max_slew -max_capacitance -violators -digits 3 \
  > $reports/electrical_after.rpt

test_controls hold
set timing $reports/timing_eco.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $timing
puts "eco: extracted after repair"
report_wns
report_tns
report_worst_slack -min
