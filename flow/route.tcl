# ----------------------------------------------------------------------------
# route.tcl  Global routing, repair, antennas and detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage cts

set reports $::env(REPORTS_DIR)
file mkdir $reports

# ---------------------------------------------------------------- modes
source [file join [file dirname [info script]] modes.tcl]

# ---------------------------------------------------------------- layers
# Signals and clocks stay on Metal2 to Metal5, Metal1 serving pin access
# only. The upper clock levels keep to Metal4 and Metal5 as in the tree.
set clock_layers Metal4-Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal2 carries the pin escapes of every row, and Metal3 the channel buses
# between the SRAMs, so their global capacity is cut most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Global routing
# ============================================================================

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing

puts "route: global routes before repair"
report_wns
report_tns
report_worst_slack -min

# ---------------------------------------------------------------- repair
# Repair on global routes changes cells, so their routes are redone at the
# end of the incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect

estimate_parasitics -global_routing
set timing $reports/timing_groute.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $timing
puts "route: global routes after repair"
report_wns
report_tns
report_worst_slack -min

# ============================================================================
# Detailed routing
# ============================================================================

# Global routing stops on overflow by itself. Detailed routing also waits
# for timing to be nearly met, since repair after it is slow and small.
set worst [sta::worst_slack_cmd max]
if {$worst < -$::env(ROUTE_START_SLACK)} {
  error [format "route: worst slack %.3f ns on global routes, detailed routing not started" $worst]
}

# The time limit stops a route that does not converge, leaving its
# violations in the report for a look at their causes.
set route_options [list -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route -output_drc $reports/route_drc_first.rpt {*}$route_options

# ---------------------------------------------------------------- extracted repair
# Setup and hold are repaired once more on the extracted routes, and only
# the touched nets are routed again.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
pad_net_parasitics $reports/pad_nets.spef
puts "route: extracted before repair"
report_wns
report_tns
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options

check_antennas -report_file $reports/antenna.rpt

# Saved ahead of the last extraction, which drops the router's patches
save_stage route

extract_parasitics -for_timing -ext_model_file $rules
pad_net_parasitics $reports/pad_nets.spef
set timing $reports/timing_route.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $timing
puts "route: extracted after repair"
report_wns
report_tns
report_worst_slack -min
