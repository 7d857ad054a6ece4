Floorplan of lane rows on the frozen outline
============================================

These runs take the netlist of RTL freeze (122,762 cells) onto the outline
fixed at that freeze, a die of 3,140 x 2,243 um, with the macros in lane rows
and a shared band across the middle. Each floorplan was judged at placement
and at global route (slow corner, propagated clocks once the tree stands)
before detailed routing. Overflow below counts gcell edges over the global
router's adjusted capacity; in every run each of them still had free tracks,
so no edge was over its real capacity.

First rows (P7)
---------------

Placement started at 62.14% (``make utilization``). With ideal clocks two
recovery paths missed by 0.31 ns, both from the core reset synchronizer to
the far registers of lanes 0 and 1, through 40 small buffers that detoured
around the rows::

    u_rst_core.stage[1]$_DFF_PN0_ -> u_lane[1].u_lane.u_mask.dm_valid$_DFF_PP0_/RESET_B
    7.670 data arrival time, 7.357 required, -0.313 slack (VIOLATED)

Global routing left 3,031 edges over by 8,890 tracks. They sat in the
corridor beside lanes 1 and 2's rows, where the engines' pin fields meet the
nets through the corridor (2,202 and 1,801 tracks), and in the 60 um gap
between the power store and the quality table (793 tracks), the only way
between lanes 1 and 2 in the middle of the shared band. Detailed routing was
clean, but the reset path still missed setup by 0.378 ns after extraction.

Reset tree, corridor mouths and the shared gap (P8)
---------------------------------------------------

Three changes followed. The placement stage now takes out the reset tree that
the first repairs built (195 to 212 buffers) and builds it again on the legal
placement, which reached the same register in 4.6 ns instead of 7.7 ns. Soft
blockages keep the placer's cells out of the corridor beside lanes 1 and 2's
rows and 50 um into their bands, the extent of the overflow on the map (y 575
to 750 um and 1,475 to 1,650 um). The quality table moved 200 um east of the
power store. Overflow fell to 744 edges and 1,341 tracks, and most of what was
left sat in the 10 um gap between transform store 0 and the delay buffer of
rows 0 to 3 (428 and 348 tracks).

The gap beside the delay buffer (P9 and G10)
--------------------------------------------

P9 widened that gap to 40 um. Overflow rose to 971 edges and 2,020 tracks,
1,165 of them in the gap beside rows 0 and 1: the wider gap drew more of the
survey's bin power nets (``u_survey.bin_power``) through it. G10 took P9's
settings with the delay buffer 2 um from transform store 0, which leaves the
corridor and the east strip to carry those nets. Its global route left 85
edges over by 85 tracks, with setup at +0.506 ns.

P9 was routed and measured in full. Detailed routing was clean, with no
unrouted net, antenna fault or loadless cell, and the hold buffers took
1.318% of the cell area. The sign-off command's ``slack``, ``electrical`` and
``clocks`` checks gave setup +0.113 ns (the reset tree again, now to
``u_lane[0].u_lane.u_tstore1.read_q``) and hold +0.046 ns, and failed seven
scan enable pins of lane 2 on slew::

    u_lane[2].u_lane.u_tstore0.wdata_q[26]$_DFF_P_/SCE  limit 2.507  slew 2.624  (VIOLATED)

A ``sg13g2_buf_1`` that setup repair had put on ``scan_en`` drove them. The
global route stage now runs design repair again after timing repair. On the
extracted parasitics the SRAM clock offsets came out between -0.808 and
-0.593 ns, three of them more than 0.15 ns from plan. The balancing had placed
them 0.06 ns earlier on average on its global routes, and an SRAM that lands
late keeps the delay buffers it has. The rounds now aim at -0.86 ns and take a
delay buffer out in front of an SRAM that arrives late.

A stretched clock region (P10)
------------------------------

P10 joined these changes and was stopped in the clock tree stage. The target
of the balancing, the latest large region, rose from 2.47 to 2.83 ns. One
region of lane 3's clock gate had taken in five registers of lane 2's band,
across a row of macros, because a group under eight registers joined the
nearest group however far it was. The tree builder spent five levels and
8.7 mm of wire on that region::

    Clock net "clk_core_gate_6_4_3_2_out"  Sinks 274  Path depth 5 - 5
    Latency 837.0 - 865.9 ps, skew 28.9 ps, wire 8698 um

A small group now joins another only within 300 um, and stays a remote region
of its own otherwise.

Routed rows (P11 and P12)
-------------------------

P11 brought the balancing target back to 2.56 ns and routed clean, with
global-route overflow at 212 edges and 216 tracks (over the reserve only),
flow slack +0.282 ns setup and +0.105 ns hold, and hold buffers at 1.173% of
the cell area. Sign-off's ``slack`` check passed at every mode and corner.
The clock report on sign-off's parasitics gave insertion delay 2.781 ns slow
and 1.340 ns fast, skew 0.297 and 0.204 ns, and ``clk_adc`` 1.180 ns. The SRAM
offsets came out between -0.833 and -0.647 ns, lanes 0 and 3 late by up to
0.153 ns, so one misses the 0.15 ns tolerance (``signoff/pending``).
``electrical`` failed on 42 pins: an inverter that timing repair had hung on
``test_mode`` reached the lane clock gates' SCE at 5.9 ns, unseen by the flow
because both modes hold ``test_mode`` and ``scan_en`` constant, and five long
bin power nets read up to 3% over the capacitance limit. Design repair now
runs once more with the test ports free and keeps 20% of the limits in hand.
P12, with those changes, routed clean at +0.157 ns setup and +0.097 ns hold
(flow extraction), with 239 edges over the reserve. Sign-off's ``slack`` check
passed (setup +0.030 ns, hold +0.040 ns), but ``electrical`` still failed on
eleven pins: seven scan enable pins of the survey's bin power registers at
2.64 ns slew, and four long bin power nets at up to 336 fF. Their routed wires
run longer than the global routes that repair judged them on.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ns)
     - global route overflow (edges / tracks)
     - global route setup / hold (ns)
     - routed setup / hold (ns)
   * - P7
     - first rows
     - -0.313
     - 3,031 / 8,890
     - +0.106 / +0.081
     - -0.378 / +0.080
   * - P8
     - reset tree, corridor mouths, shared gap 200 um
     - +0.137
     - 744 / 1,341
     - +0.438 / +0.104
     - not routed
   * - P9
     - gap beside the delay buffer 40 um
     - +0.149
     - 971 / 2,020
     - +0.235 / +0.089
     - +0.318 / +0.081
   * - G10
     - that gap 2 um
     - +0.069
     - 85 / 85
     - +0.506 / +0.100
     - not routed
   * - P10
     - SRAM aim, design repair after timing repair
     - +0.069
     - not reached
     - not reached
     - stopped in the tree stage
   * - P11
     - small groups within 300 um
     - +0.069
     - 212 / 216
     - +0.334 / +0.107
     - +0.282 / +0.105
   * - P12
     - design repair with the test ports free, 20% margin
     - +0.069
     - 239 / 241
     - see log
     - +0.157 / +0.097

Routed figures here are the flow's own (its extraction, slow setup and fast
hold); sign-off's are in the record of the sign-off runs.
