# Port environment, derates and clock crossings shared by every mode

# Port environment
# The hand-off timing views leave the input driver to the top, which applies its own.
if {![info exists ::hand_off_model]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock crossings
# Every crossing goes through a synchronizer, the Gray-pointer FIFO or the toggle
# handshake, so only the skew among its bits matters. One core period bounds that
# skew, and the hold check across the crossing is meaningless.
set crossing_bound 7.8125
foreach {from to} {clk_adc clk_core  clk_core clk_adc  pclk clk_core  clk_core pclk} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
