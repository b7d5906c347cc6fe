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
