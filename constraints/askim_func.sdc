# ----------------------------------------------------------------------------
# askim_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] askim_mission.sdc]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: test clock muxes pass the pad clocks, clock gates follow
# their enables, and the SRAMs take their functional ports. The test controls
# are static in every mode, so they are held here rather than bounded.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -hierarchical */A_BIST_EN]

# Scan data pins select nothing while scan_en is held at 0, so their setup
# and hold checks are switched off. A false path would also drop the bound
# on chains that cross between clock trees.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
set_disable_timing -from CLK -to SCD $scan_flops
