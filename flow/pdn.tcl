# ----------------------------------------------------------------------------
# pdn.tcl  Core ring, straps, rails and SRAM supply grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
load_stage scan

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# TopMetal2 lines wider than 5 um need 5 um to a neighbour over 50 um of
# run (TM2.bR). The ring is 10 um wide with 5 um between its nets, and the
# straps stay at 4 um, so only the ring sets that spacing.
define_pdn_grid -name core -voltage_domains CORE

# The core supply runs as a bus through every pad of the ring, fed by the
# VDD and VSS pads, so the ring is strapped to each pad it faces.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths 10.0 -spacings 5.0 -core_offsets 4.5 \
  -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0  -pitch 100.0 -offset 40.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0  -pitch 100.0 -offset 40.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAMs
# The SRAM supply pins are Metal4 columns: VDD! in the lower third,
# VDDARRAY! above it, VSS! over the whole height. Metal5 straps across the
# full height reach all three and meet the TopMetal1 stripes.
define_pdn_grid -name sram -macro -grid_over_boundary -halo 2.0 \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 40.0 -offset 8.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- check
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
