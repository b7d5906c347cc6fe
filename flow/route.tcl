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
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min

# ---------------------------------------------------------------- repair
# Repair on global routes changes cells, so their routes are redone at the
# end of the incremental session.
#
# Slews are held ROUTE_SLEW_MARGIN percent under the Liberty limit, about
# 1.0 ns at slow. Minimum-size gates of the ring read-back mux drove 100 to
# 135 fF there at up to 1.75 ns of slew, and sign-off's max RC and fill made
# those paths 0.6 to 0.8 ns slower than this stage's own timing.
#
# Hold is repaired only on extracted routes. On global routes the ADC lane
# clock gates read about 0.4 ns late, and hold repair padded the ADC inputs
# with up to 1.7 ns of delay cells out of their setup slack.
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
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
report_worst_slack -max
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
# Setup is repaired once more on the extracted routes, to ROUTE_REPAIR_SETUP,
# and hold for the first time, and only the touched nets are routed again.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
pad_net_parasitics $reports/pad_nets.spef
puts "route: extracted before repair"
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min

# Hold repair keeps ROUTE_SETUP_MARGIN of setup slack in hand for the max
# RC and fill that this extraction lacks. ROUTE_HOLD_MARGIN covers sign-off's
# min RC at fast, which reads the narrowest hold ends up to 0.04 ns shorter.
#
# Sign-off puts the SRAM clock pins up to 0.12 ns later at fast than this
# extraction does, against 0.05 to 0.13 ns at the registers, and hold into
# the SRAMs came out 0.085 ns short of the flow's own figure. Those checks
# are therefore repaired with ROUTE_SRAM_HOLD ns over the 0.05 ns hold
# uncertainty of the constraints, and lose it again after routing.
set sram_clocks [get_pins -hierarchical */A_CLK]
set hold_uncertainty 0.05
foreach mode {func scan capture} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ROUTE_SRAM_HOLD)}] $sram_clocks
}

global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -max_buffer_percent 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options

foreach mode {func scan capture} {
  set_mode $mode
  unset_clock_uncertainty -hold $sram_clocks
}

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
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
