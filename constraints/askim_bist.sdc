# ----------------------------------------------------------------------------
# askim_bist.sdc  Memory BIST mode constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] askim_mission.sdc]

# ============================================================================
# Mode
# ============================================================================

# Memory BIST runs at speed on clk_core outside test mode, with every SRAM
# switched to its BIST port. The SRAM views give A_BIST_EN no arcs and time
# both ports in every mode, so its value here only records the mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins -hierarchical */A_BIST_EN]
