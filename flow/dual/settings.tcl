# Layout settings of hakea_ier_dual, by stage

set design hakea_ier_dual
set lanes 2

# Floorplan
# A 1.4:1 die with the core 40 um inside it, at 62% for the placer's input of the
# first trial (run D1).
set die_area {0 0 2310 1650}
set core_area {40 40 2270 1610}

# Macros
# From south to north: lane 0's stores (FS, pins north) along the core edge, lane 0's
# band, lane 0's delay buffer (N, pins south), the shared band, lane 1's delay buffer
# (FS, pins north), lane 1's band and lane 1's stores (N, pins south) along the core
# edge. Each lane band lies between the pin edges of its lane's three macros. A store
# row holds transform store 1 and transform store 0 from west to east, row_inset east
# of the core edge, which leaves the clock spine's channel beside lane 1's row. The
# delay buffers stand under transform store 0, so west of them the delay rows are open,
# and the broadcasts and the clock branch pass between the bands there. The shared
# macros stand at the bottom of the shared band east of that opening (FS, pins north),
# facing the field between them and lane 1's delay buffer and east of it, where the
# survey and quality logic lies. With the macros at the top of the band and their pins
# south, that logic was split across their row, and 365 nets crossed it through the
# two 20 um gaps and the east strip (run D4).
set lane_band 250.0
set edge_gap 10.0
set row_inset 40.0
set macro_spacing 10.0
# The gaps between the twiddle table and the power store, and between the power store
# and the quality table, carry the nets between lane 0's side of the row and the logic
# north of it (44 and 74 of them with 20 um gaps in run D8). At about 2.4 free vertical
# tracks an um on Metal2 and Metal4, with a quarter in hand, they need 23 and 39 um.
set shared_gaps {30.0 40.0}
set macro_halo 10
set min_channel 40
set macro_script flow/dual/macros.tcl
set taps_script flow/dual/taps.tcl
set spine_channel_lanes {1}

# Pins
# Ranges along the west and east edges in um from the die bottom, and along the south
# and north edges from the die's west side.
set pin_layers {Metal3 Metal2}
set west_pins {
    {clk_core rst_core_n}                          1557 1607
    {pclk presetn apb_*}                           700 950
    {test_mode scan_en scan_in* scan_out*}         450 690
}
set east_pins {
    {clk_adc rst_adc_n adc_valid adc_i* adc_q*}    700 950
}
set north_pins {
    {hop_* dwell_strobe}                           1700 2230
}
set south_lane_pins {
    0 1690 1960
    1 1990 2260
}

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
# The via stacks from the rails up to the TopMetal1 straps are as wide as a strap on
# Metal2 to Metal5 at every row, which closes the vertical Metal2 and Metal4 tracks under
# each strap. Half of global routing's last single-track overflows lay on those
# columns (runs D7 to D10). Two columns of cuts carry a crossing's few microamperes
# many times over.
set rail_via_columns 2

# Spare cells
# A group of spare cells stands at every node of a grid of spare_pitch from
# spare_origin (from the core's lower left corner), or on the free row nearest to the
# node within half a pitch. A group holds the kinds below, west to east in one row.
set spare_pitch {204.0 200.0}
set spare_origin {102.0 100.0}
set spare_cells {
    tielo  sg13g2_tielo
    dfrbpq sg13g2_dfrbpq_1
    mux2   sg13g2_mux2_1
    a21oi  sg13g2_a21oi_1
    o21ai  sg13g2_o21ai_1
    inv    sg13g2_inv_1
    tiehi  sg13g2_tiehi
}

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
# clk_core runs from a root buffer at its pin south through the west channel to the
# shared band and east along it to the east strip, with a buffer every spine_step. A
# corridor branch feeds a west node in every band and the east branch an east node,
# and the nodes feed the band's taps and a copy of a clock gate for each group of its
# registers. An SRAM hub beside the corridor branch feeds one SRAM branch a row. The
# tree builder grows only the clusters under the taps and under the region buffers
# behind the gate copies, and its buffers are then sized down to the smallest cell
# that keeps cluster_slew at the slow corner. clk_adc has one tap in the east strip.
set spine_cell sg13g2_buf_16
set spine_step 1000
set spine_layers Metal4-Metal5
set clock_gate_cell sg13g2_slgcp_1
set region_cell sg13g2_buf_16
set region_registers 512
set group_min_registers 8
set merge_reach 300
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8
set cluster_skew 0.10
set cluster_buffer_distance 600
set cluster_slew 0.12
set leaf_cell sg13g2_buf_4

# Skew schedule
# The SRAM clock pins run early by sram_offset_plan against the mean arrival at the
# other clk_core flops. Every cluster root and SRAM clock pin gets delay buffers in
# front of it until its arrival, read on global routes at the slow corner, lands on its
# target within balance_step. The rounds aim the SRAMs at sram_offset_aim, because on
# extracted parasitics the offsets of run P9 came out 0.06 ns later on average than
# the global routes of its last round had put them.
set sram_offset_plan -0.80
set sram_offset_aim -0.86
set delay_cell sg13g2_buf_2
set balance_step 0.06
set balance_rounds 6
set balance_min_registers 200
set speedup_quantile 0.8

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
# design_margin is kept in hand of the slew and capacitance limits, because extraction
# read long nets 3% over the capacitance limit that repair had met with 10% (run P11).
set grt_setup_margin 0.02
set design_margin 20
set port_buffer_cell sg13g2_buf_4
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing
set route_iterations 64

# Closure on the routed design
# The SRAM clock offsets are put back towards eco_offset_aim by taking out a delay
# buffer where a pin is more than eco_offset_window late, and adding buffers of about
# eco_delay_stage where it is more than eco_add_window early. Sign-off read the offsets
# of the untouched pins 0.02 to 0.08 ns later than this stage, so the aim lies 0.04 ns
# before plan, and a buffer added right in front of an SRAM clock pin gave 0.07 to
# 0.22 ns, so a pin must be further off before it gets one (run F8a). Design repair
# keeps eco_design_margin in hand, because the stage's own extraction reads about 3%
# more capacitance than sign-off's. A buffer that repair adds here is read again on
# global routes and gets a larger cell while its output slew exceeds eco_new_net_slew,
# 60% of the slow corner's limit.
set eco_offset_window 0.05
set eco_offset_aim -0.84
set eco_add_window 0.09
set eco_new_net_slew 1.5
set eco_delay_stage 0.10
set eco_design_margin 5
set eco_hold_margin 0.05

# Closure rounds
# Every round repairs slew and capacitance, and setup up to eco_setup_margin, reroutes
# and extracts. A round ends the stage once its extraction shows no pin over the
# limits. Sign-off read the worst setup path 0.055 ns better than this stage in run F9,
# and the margin keeps a path that the stage reads near zero clear of a difference the
# other way. The first build of these rounds read +0.002 ns without it.
set eco_rounds 3
set eco_setup_margin 0.04
