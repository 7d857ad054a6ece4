# Hakea-IER dual-lane derivative, the specification's limits for the whole block, taken flat
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the planned size: twice the estimate of 59,000 placed cells
# (22,000 for each of two lanes and 15,000 shared)
cells = 118000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks in functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 125.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.23]

# Every clock runs at 25 MHz in scan shift
[[timing.clock]]
name = ["clk_core", "clk_adc", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# ADC bus, valid 3 ns to 28 ns after the rising clk_adc edge at the pins
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [3.0, 28.0]
against = "pin"

# Demodulator outputs
[[timing.port]]
name = ["dm_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

# Hop set to the radio sequencer across the die, and its ready
[[timing.port]]
name = ["hop_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# Dwell strobe from the radio sequencer
[[timing.port]]
name = ["dwell_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load of every port, clocks included, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_out_interval_max"
max = 16

[[goal]]
figure = "bench_hop_latency_max"
max = 8192

# Outline fixed after the first full pass: a 1.4:1 die of 2,310 x 1,650 um,
# which puts the measured cells and macros at 62% of the core at the start of
# placement
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405

[[goal]]
figure = "die_area_um2"
min = 3800000
max = 3825000
