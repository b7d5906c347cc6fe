# ----------------------------------------------------------------------------
# askim_scan.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set_units -time ns -capacitance pF

# ============================================================================
# Clock
# ============================================================================

# Shift runs at 20 MHz through the core clock pad. The ADC and ring domains
# take clk_core through their test muxes, so no other clock exists here.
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

# Shift mode: test muxes select clk_core, reset synchronizers pass rst_n, and
# every clock gate is held open by scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Tester ports (clk_core)
# ============================================================================

set_input_delay  -clock clk_core -max 10.0 [all_inputs -no_clocks]
set_input_delay  -clock clk_core -min  1.0 [all_inputs -no_clocks]
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min -1.0 [all_outputs]
