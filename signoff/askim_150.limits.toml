# Askim-DPP chip, 150 MHz grade, specification limits

kind = "block"
kit  = "ihp-sg13g2"

# Twice the planned 31,000 cells, as a ceiling on synthesis
cells = 62000

# 2% at 1.25 times full-load power is 1.6% at the full-load workload,
# since static drop scales with current
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# Crossings and asynchronous inputs are bounded to one core period
max_delay_ns = 6.6

# ---------------------------------------------------------------- corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---------------------------------------------------------------- clocks
# Scan shift and capture at 20 MHz through the core clock pad
[[timing.clock]]
name           = "clk_core"
modes          = ["scan", "capture"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "bist"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "evt_clk"
modes          = ["func", "bist"]
period_ns      = 13.332
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "adc_dclk"
modes          = ["func", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.225]

# Any other clock, such as one generated inside, keeps the same margins
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.225]

# ---------------------------------------------------------------- ports
# ADC data, valid from 2.0 ns before to 2.0 ns after each adc_dclk edge
[[timing.port]]
name       = "adc_data*"
modes      = ["func", "bist"]
input_ns   = [2.0, 8.0]
both_edges = true
against    = "pin"

# Event port, board setup 3.0 ns and hold 1.0 ns at evt_clk
[[timing.port]]
name      = "evt_data*"
modes     = ["func", "bist"]
output_ns = [-1.0, 3.0]
against   = "pin"

# Ring, system-synchronous, 12 ns clock-to-out and 2 ns input hold
[[timing.port]]
name     = "ring_din"
modes    = ["func", "bist"]
input_ns = [2.0, 12.0]
against  = "pin"

[[timing.port]]
name     = "ring_load"
modes    = ["func", "bist"]
input_ns = [2.0, 12.0]
against  = "pin"

[[timing.port]]
name      = "ring_dout"
modes     = ["func", "bist"]
output_ns = [-2.0, 88.0]
against   = "pin"

# Tester timing in scan shift and capture at 20 MHz
[[timing.port]]
name      = "*"
modes     = ["scan", "capture"]
input_ns  = [1.0, 10.0]
output_ns = [-1.0, 10.0]
against   = "pin"

# Board drive and load on every pad
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# ---------------------------------------------------------------- goals
# Event port drain rate while backlogged, core/8: 18.75 M events/s at 150 MHz
[[goal]]
figure = "bench_event_rate_meps"
min    = 18.7

# No event lost in the sustained full-load run
[[goal]]
figure = "bench_lost_events"
max    = 0

# Square die of 2,810 um, set by the pad ring, which is larger than a core
# at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 7896100
