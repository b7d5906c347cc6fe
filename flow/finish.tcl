# ----------------------------------------------------------------------------
# finish.tcl  Fill cells, final views, GDS with seal ring
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage eco

set reports $::env(REPORTS_DIR)
file mkdir $reports
set final $::env(RESULTS_ROOT)/final
set base  $final/$::env(DESIGN_NICKNAME)_final

# ---------------------------------------------------------------- fill cells
# Plain fill only: the decap cells break rule M1.b next to routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ---------------------------------------------------------------- checks
drt::check_drc -output_file $reports/final_drc.rpt
set antenna_violations [check_antennas -report_file $reports/final_antenna.rpt]
puts "finish: $antenna_violations antenna violations"

# ---------------------------------------------------------------- views
# Database and DEF are written ahead of extraction, which drops the router's
# patches. The database takes its name only at the end of the script, so
# make sees the stage as done once the GDS is written.
write_def $base.def
write_db  $base.odb.part

# Bond pads, pad ring corners and fillers hold no logic, and a bond pad's
# pin has no direction, which equivalence checking takes for a driver.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $base.v
write_sdc $base.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $base.spef
read_spef $base.spef
pad_net_parasitics $reports/pad_nets.spef

set timing $reports/timing_final.rpt
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $timing
puts "finish: extracted"
report_wns
report_tns
report_worst_slack -min

# ============================================================================
# GDS
# ============================================================================

# KLayout streams the DEF with the kit's layer map and takes every cell's
# layout from the kit's own GDS: standard cells, pads, bond pad and SRAMs.
set kit_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set layouts [list \
  $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/sg13g2_io/gds/sg13g2_io.gds \
  $kit/sg13g2_sram/gds/$buffer_master.gds \
  $kit/sg13g2_sram/gds/$table_master.gds \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds]
set lefs [concat [list $tech_lef $cell_lef $io_lef $bond_lef] $sram_lefs]

exec strm2gds \
  --lefdef-map $kit_tech/sg13g2.map \
  --lefdef-lefs [join $lefs ,] \
  --lefdef-lef-layouts [join $layouts ,] \
  --lefdef-macro-resolution-mode 2 \
  $base.def $final/merged.gds >& $reports/merge.log

# ---------------------------------------------------------------- seal ring
# The kit's scripts run from the kit in place, in KLayout's batch mode with
# the sg13g2 technology.
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
set klayout [list klayout -n sg13g2 -zz]

exec {*}$klayout -r $kit_tech/scripts/sealring.py \
  -rd width=$die_size -rd height=$die_size \
  -rd input=$final/merged.gds -rd output=$final/sealed.gds \
  >& $reports/sealring.log

# ---------------------------------------------------------------- top metal fill
# Only the kit's TopMetal1 and TopMetal2 fill runs here. Its Activ and poly
# fill does not finish on a die of this size, and its metal fill leaves the
# routed core under 25%, so scripts/fill.py adds the rest after this stage.
exec {*}$klayout -r $kit_tech/scripts/filler.py \
  -rd output_file=$final/top_metal_fill.gds -rd no_activ -rd no_metal \
  $final/sealed.gds >& $reports/top_metal_fill.log

puts "finish: wrote $final/top_metal_fill.gds"

file rename -force $base.odb.part $base.odb
