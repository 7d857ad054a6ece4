# Layout settings of hakea_ier, by stage

set design hakea_ier
set lanes 4

# Floorplan
# A 1.4:1 outline with the core 40 um inside the die.
set die_area {0 0 3650 2610}
set core_area {40 40 3610 2570}

# Macros
# The north strip holds the shared tables flush with the core top, pins facing south.
# Below it each lane has a column of equal width, with its macros centred and stacked
# from the south: transform store 1 (mirrored, pins north), transform store 0 and the
# delay buffer. The output band under transform store 1 holds only the demodulator
# registers and port buffers, the engine band most of the lane, and what is left above
# the delay buffers is the band of shared logic (survey, sequencer, quality table).
set strip_channel 80
set output_band 120
set engine_band 940
set intake_band 260
set macro_halo 10
set min_channel 40

# Pins
# Ranges along the west and east edges in um from the die bottom. The demodulator pins
# sit under their lane's column and the sequencer pins over the quality table.
set pin_layers {Metal3 Metal2}
set west_pins {
    {clk_core rst_core_n}                          2500 2570
    {pclk presetn apb_*}                           1900 2480
    {test_mode scan_en scan_in* scan_out*}         1300 1800
}
set east_pins {
    {clk_adc rst_adc_n adc_valid adc_i* adc_q*}    1400 1900
}
set sequencer_pins {hop_* dwell_strobe}
set pin_inset 60

# Power grid
# TopMetal1 straps run north-south and TopMetal2 straps east-west over the whole core,
# Metal1 rails follow the rows, and Metal5 stripes cross the SRAM supply pins.
set rail_width 0.44
set strap_width 4.0
set strap_pitch 75.6
set strap_offset 13.6
set macro_stripe_width 2.0
set macro_stripe_pitch 24.0
set macro_stripe_offset 6.0

# Scan flop swap
set scan_enable_port scan_en
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Placement
set place_density 0.66
set place_setup_margin 0.0
set utilization_limit 0.70

# Clock tree
# clk_core runs from a root buffer at its pin east along the north band to the centre,
# then through an H-tree to a node above each pair of lane columns. A node feeds its
# columns' tap branches (taps in the north, intake and engine band) and the clock gates
# of those columns, and an SRAM hub beside the last spine buffer feeds one SRAM branch
# a column. The tree builder grows only the clusters under the taps and under the
# region buffers behind each gate's single buffer. clk_adc runs west from its pin along
# the intake band with one tap a column.
set spine_cell sg13g2_buf_16
set spine_step 1100
set spine_layers Metal4-Metal5
set clock_gate_cell sg13g2_slgcp_1
set region_cell sg13g2_buf_16
set region_registers 512
set gate_reach 800
set remote_min_registers 8
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8
set cluster_skew 0.10
set cluster_buffer_distance 600
set leaf_cell sg13g2_buf_4

# Skew schedule
# The SRAM clock pins run early by sram_offset_plan against the mean arrival at the
# other clk_core flops. Every cluster root and SRAM clock pin gets delay buffers in
# front of it until its arrival, read on global routes at the slow corner, lands on its
# target within balance_step.
set sram_offset_plan -0.80
set delay_cell sg13g2_buf_2
set balance_step 0.06
set balance_rounds 5
set balance_min_registers 200

# Timing repair after the tree
# hold_uncertainty is the SDC's, restored after the repairs that raise it.
set cts_setup_margin 0.05
set hold_uncertainty 0.05
set hold_sram_margin 0.10
set hold_port_margin 0.20
set hold_margin 0.05

# Global routing
# Metal2 carries the pin access and fills first, so it keeps the most room in reserve.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Repair, antennas and fillers on global routes
set grt_setup_margin 0.02
set design_margin 10
set port_buffer_cell sg13g2_buf_4
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set route_iterations 64
