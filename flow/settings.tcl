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
