# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a layout from its DEF
# ----------------------------------------------------------------------------

# Usage: openroad -exit scripts/layout_picture.tcl with LAYOUT_DEF and
# LAYOUT_PNG in the environment (QT_QPA_PLATFORM=offscreen without a display)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
foreach lef [glob $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pads; wires, straps and the ring would hide the
# placement
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Misc/Instances/Names false}

set width 800
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image {*}$options -width $width [file normalize $::env(LAYOUT_PNG)]
