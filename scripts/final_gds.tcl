# ----------------------------------------------------------------------------
# final_gds.tcl  Sealed GDS with TopMetal fill from a final DEF
# ----------------------------------------------------------------------------
# The GDS part of the final stage, for a final database that another stage
# wrote (an ECO's). Reads GDS_DEF and writes merged.gds, sealed.gds and
# top_metal_fill.gds into GDS_DIR, with their logs in GDS_DIR/reports.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set final   $::env(GDS_DIR)
set reports $final/reports
file mkdir $reports

# ---------------------------------------------------------------- merge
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
  $::env(GDS_DEF) $final/merged.gds >& $reports/merge.log

# ---------------------------------------------------------------- seal ring
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
set klayout [list klayout -n sg13g2 -zz]

exec {*}$klayout -r $kit_tech/scripts/sealring.py \
  -rd width=$die_size -rd height=$die_size \
  -rd input=$final/merged.gds -rd output=$final/sealed.gds \
  >& $reports/sealring.log

# ---------------------------------------------------------------- top metal fill
# The GDS takes its name only once written, so that make never sees a part.
exec {*}$klayout -r $kit_tech/scripts/filler.py \
  -rd output_file=$final/top_metal_fill.part.gds -rd no_activ -rd no_metal \
  $final/sealed.gds >& $reports/top_metal_fill.log
file rename -force $final/top_metal_fill.part.gds $final/top_metal_fill.gds

puts "final_gds: wrote $final/top_metal_fill.gds"
