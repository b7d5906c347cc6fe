# ----------------------------------------------------------------------------
# askim_capture.sdc  Scan capture mode constraints
# ----------------------------------------------------------------------------

set_units -time ns -capacitance pF

# ============================================================================
# Clock
# ============================================================================

# Capture runs at the shift rate through the core clock pad. The ADC and
# ring domains take clk_core through their test muxes, so their crossings
# become single-clock paths between three trees of different insertion.
create_clock -name clk_core -period 50.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Board and variation
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Mode
# ============================================================================

# Capture mode: test muxes select clk_core, reset synchronizers pass rst_n,
# and the clock gates follow their functional enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds rst_n high from the first shift cycle to the last unload
set_case_analysis 1 [get_ports rst_n]

# Scan data pins select nothing while scan_en is held at 0, so their setup
# and hold checks are switched off. A false path would also drop the bound
# on chains that cross between clock trees.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbp*"]
set_disable_timing -from CLK -to SCD $scan_flops

# ============================================================================
# Tester ports (clk_core)
# ============================================================================

set_input_delay  -clock clk_core -max 10.0 [all_inputs -no_clocks]
set_input_delay  -clock clk_core -min  1.0 [all_inputs -no_clocks]
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min -1.0 [all_outputs]
