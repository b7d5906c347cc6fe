# ----------------------------------------------------------------------------
# askim_mission.sdc  At-speed clocks, ports and crossings
# ----------------------------------------------------------------------------

set_units -time ns -capacitance pF

# ============================================================================
# Clocks
# ============================================================================

# A speed grade sets core_period and crossing_bound before it sources these
# constraints. Without them they take the 133 MHz values.
if {![info exists core_period]} {
    set core_period 7.518
}
if {![info exists crossing_bound]} {
    set crossing_bound 7.5
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name adc_dclk -period  20.000 [get_ports adc_dclk]
create_clock -name ring_clk -period 100.000 [get_ports ring_clk]

# The event clock is a toggle register on clk_core, forwarded through its pad.
# Until the clock tree is built it is ideal and lacks that pad delay, so
# evt_data reads about 0.8 ns short of its budget before clock tree synthesis.
create_generated_clock -name evt_clk -source [get_ports clk_core] -divide_by 2 \
    [get_ports evt_clk]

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
# ADC interface (adc_dclk, both edges)
# ============================================================================

# Data is valid from 2.0 ns before to 2.0 ns after each edge at the pins, so
# each half-period launches at one edge and is captured at the next.
set adc_pins [get_ports adc_data*]
set_input_delay -clock adc_dclk -max 8.0 $adc_pins
set_input_delay -clock adc_dclk -min 2.0 $adc_pins
set_input_delay -clock adc_dclk -clock_fall -max 8.0 -add_delay $adc_pins
set_input_delay -clock adc_dclk -clock_fall -min 2.0 -add_delay $adc_pins

# ============================================================================
# Event port (evt_clk)
# ============================================================================

set_output_delay -clock evt_clk -max  3.0 [get_ports evt_data*]
set_output_delay -clock evt_clk -min -1.0 [get_ports evt_data*]

# evt_data loads only on the clk_core edges at which evt_clk falls, which the
# testbench's event port monitor checks in every run. The timer would also launch data on the
# other clk_core edges and check hold against the evt_clk rising edge that
# coincides with them, so the hold check moves one launch period later, to
# the real launch edge.
set_multicycle_path -hold 1 -start -from [get_clocks clk_core] -to [get_ports evt_data*]

# ============================================================================
# Register ring (ring_clk)
# ============================================================================

set_input_delay  -clock ring_clk -max 12.0 [get_ports {ring_din ring_load}]
set_input_delay  -clock ring_clk -min  2.0 [get_ports {ring_din ring_load}]
set_output_delay -clock ring_clk -max 88.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min -2.0 [get_ports ring_dout]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# rst_n and evt_hold are asynchronous and reach only two-flop synchronizers.
# Their delay is bounded to one core period, and hold is not checked because
# the synchronizers take them in any cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n evt_hold}]
set_false_path -hold -from [get_ports {rst_n evt_hold}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Sample FIFO: Gray pointers, reset handshakes and the ADC soft reset pass
# through synchronizers, and words are read only after their pointer has. The
# bound keeps every bit within one core period of its neighbours.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks adc_dclk]
set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks adc_dclk]

# Register ring: toggle request and acknowledge pass through synchronizers,
# and the frame and read data are held stable until the toggle has crossed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]

# A grade's values hold for this reading only.
unset core_period crossing_bound
