Integration notes
=================

Hakea-IER is delivered as one hard block, ``hakea_ier``, for the controller
top: a die of 3,140 x 2,243 um in IHP SG13G2 with 15 SRAMs inside. This page
gives the chip team what they need to place and time it. The ports and
registers are specified in the interface document, and the function in the
specification. Figures here come from release 1.2's sign-off run F11 (see the
README for its commit and for what is still open) unless a row names another
run.

Views
-----

``make views`` builds every view from a clean checkout into ``build/views/``.
None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``hakea_ier.gds``
     - the routed block merged with the kit's cell and SRAM layouts, the file
       that sign-off checked
   * - abstract
     - ``hakea_ier.lef``
     - outline, signal pins, TopMetal2 supply pins, and obstructions over
       Metal1 to TopMetal1 outside the pins
   * - timing
     - ``hakea_ier_slow.lib``, ``hakea_ier_typ.lib``, ``hakea_ier_fast.lib``
     - ``func`` mode, clock insertion inside the port arcs, each corner written
       in a session of its own
   * - netlist
     - ``hakea_ier.v``
     - the routed netlist, which the equivalence check proves equal to the RTL
   * - parasitics
     - ``hakea_ier_slow.spef``, ``hakea_ier_fast.spef`` (and ``_typ``)
     - maximum RC for the slow corner, minimum RC for the fast one
   * - constraints
     - ``hakea_ier_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast``
     - stand alone, with the mean clock arrivals of the routed block written
       in as numbers
   * - skew schedule
     - ``skew_schedule.rpt``
     - each scheduled SRAM clock pin with its plan, its offset at both corners
       and its worst setup and hold path

``make views-check`` compares them with the routed block. The timing model
must give every port's setup, hold and clock-to-output figure within 20 ps of
flat timing at each corner, every loaded net of each SPEF must be annotated,
and the stand-alone SDC must give each mode's worst slacks within 2% of the
period of sign-off's. Each comparison is also run on a planted fault
(``views-abstract-fault``, ``views-spef-fault``, ``views-slack-fault`` and
``views-bad``) and must fail there.

The SPEF and the stand-alone SDC come from the flow's own extraction, which
reads about 3% more capacitance than sign-off's, so the worst setup slack of
``func`` at the slow corner reads about 0.1 ns lower with them than at
sign-off.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. Positions are in um from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - range
     - ports
   * - clock and reset
     - west
     - y 2,150 to 2,200
     - ``clk_core``, ``rst_core_n``
   * - APB
     - west
     - y 960 to 1,290
     - ``pclk``, ``presetn``, ``apb_*``
   * - test
     - west
     - y 700 to 940
     - ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
   * - ADC
     - east
     - y 960 to 1,290
     - ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_i``, ``adc_q``
   * - sequencer
     - north
     - x 2,640 to 3,060
     - ``hop_*``, ``dwell_strobe``
   * - demodulators
     - south
     - x 1,880 to 2,580 (lane 0), 2,660 to 2,790 (lane 1), 2,810 to 2,940
       (lane 2), 2,960 to 3,090 (lane 3)
     - ``dm_valid[k]``, ``dm_i``, ``dm_q`` of each lane

The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid, so the
abstract obstructs those layers over the whole die outside the pins. The top
may route over the block on TopMetal2 only, between the block's own
TopMetal2 straps.

Clocks
------

``clk_core`` must come from the SoC clock generator beside the northwest
corner. ``clk_adc`` enters on the east edge with the ADC bus, and ``pclk`` on
the west edge with APB. The three clocks are asynchronous to each other, and
the block synchronizes every crossing itself.

The top balances its ``clk_core`` tree to the block's insertion delay. The
mean arrival at the block's unscheduled registers is the figure to balance
to, and the port budgets of the timing model count from it.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow
     - mean arrival, typical
     - mean arrival, fast
     - largest arrival, slow (with 5% derate)
   * - ``clk_core``
     - 2.342 ns
     - 1.538 ns
     - 1.074 ns
     - 2.602 ns
   * - ``clk_adc``
     - 0.945 ns
     - 0.601 ns
     - 0.410 ns
     - 1.011 ns
   * - ``pclk``
     - 0.951 ns
     - 0.604 ns
     - 0.406 ns
     - 1.012 ns

Mean arrivals are sign-off's, on its own parasitics, and the largest arrivals
are from ``make clock-report`` on the same parasitics, both from run F11. Skew
among the unscheduled ``clk_core`` flops is 0.233 ns at the slow corner and
0.176 ns at the fast one. Release 1.1 had 2.524 ns of mean and 2.982 ns of
largest ``clk_core`` arrival at the slow corner, so a top balanced to it must
be balanced again.

The 15 SRAM clock pins run about 0.80 ns ahead of the other ``clk_core``
registers (the skew schedule). This is internal to the block and needs nothing
from the top, but the top must time the block with the views, which contain
it.

Resets
------

``rst_core_n``, ``rst_adc_n`` and ``presetn`` are active low, asserted
asynchronously and released inside the block through a two-flop synchronizer
of their own clock, so the top needs no reset sequencing. A reset of one domain
alone is allowed at any time. APB accesses that meet a reset end as the
interface document gives (sections "APB" and "Resets"), and ``hop_valid``
and ``hop_sync`` stay low while the core is in reset. After ``rst_core_n`` the
quality table is cleared by hardware for 256 core cycles, and APB accesses to
it wait until the clear ends.

Port budgets
------------

In ``func`` the budgets are those of the specification. Inputs and outputs on
``clk_core`` and ``pclk`` are timed from the mean clock arrival at the block's
registers, so the top sees them at its own clock root once its tree is balanced
to the block's. The ADC bus is timed against the ``clk_adc`` pin.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - ``func``
     - ``shift``
   * - ADC (``adc_*``)
     - ``clk_adc``
     - input valid 3 ns to 28 ns after the rising edge at the pins
     - the same
   * - demodulators (``dm_*``)
     - ``clk_core``
     - output delay 3.5 ns, minimum 0
     - the same
   * - sequencer (``hop_*``)
     - ``clk_core``
     - 4.3 ns in and out, minimum 0
     - the same
   * - ``dwell_strobe``
     - ``clk_core``
     - input delay 3.1 ns, minimum 0
     - the same
   * - APB (``apb_*``)
     - ``pclk``
     - 10 ns in and out, minimum 0
     - the same
   * - scan (``scan_in``, ``scan_out``)
     - the chain's clock
     - a quarter of the clock period (chains idle)
     - 10 ns in and out, minimum 0. ``scan_out`` is valid from 30 ns after
       the shift edge until the next one, so the tester strobes it in the
       last quarter of the cycle.
   * - resets
     - all
     - at most one core period to every flop, no hold check
     - at most 20 ns

The specification gives no budgets for ``shift``, so the block keeps the
functional ones, all of which fit the 40 ns test clock, and sets 10 ns on the
scan ports. Every port is characterized with an ``sg13g2_buf_4`` driver and a
15 fF load. The timing model leaves the input driver out, so the top applies
its own.

Power
-----

The supply pins are the TopMetal2 straps of the block's grid, ``VDD`` and
``VSS`` (1.2 V), where the controller's grid joins it. TopMetal1 straps run
north-south under them, and Metal5 stripes cross each SRAM's Metal4 supply
pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop, ``VDD``, fed at the strap ends
     - 0.305% (3.67 mV)
     - sign-off ``ir``, run F11
   * - static IR drop, ``VSS``, fed at the strap ends
     - 0.308% (3.70 mV)
     - sign-off ``ir``, run F11
   * - power on the workload
     - 94.1 mW at the typical corner, 23.1 mW of it in the clock network
       (128.3 mW and 41.1 mW in release 1.1)
     - sign-off ``power``, run F11

The drop was computed with the supply fed only at the ends of the block's
TopMetal2 straps (next section), so it leaves out the top's own grid. In the
controller the drops of the two levels add, so the top must keep its own
share of the 3% rail budget below the remainder, about 2.7%. The power comes from the testbench's sustained
workload at the specified rates, without cell delays, so glitch power is left
out.

Supply feed points
------------------

TopMetal2 is the kit's top layer, so the controller's grid cannot pass over
the block. The block's TopMetal2 straps run east-west across the whole core
and end on its west and east edges, at x 40.32 um and 3,099.84 um. The
controller's own TopMetal2 straps join them there, end to end, on both sides,
and the block's straps carry the current in from the edges. Sign-off is given
those ends as the supply sources (``[power]`` in the sign-off configuration):
one point on each end of every strap, half a strap width in from the end, 56
points on ``VDD`` and 58 on ``VSS``. ``scripts/supply_feeds.py`` writes them
from the final DEF.

With the supply fed at the strap ends, the static drop is about four times
the drop with every strap held at the ideal supply. Release 1.1's database was
run with both (sign-off ``ir`` alone on run F6's database, 128 mW), and release
1.2's with the feed points (run F11, 94 mW).

.. list-table::
   :header-rows: 1

   * - rail
     - release 1.1, every strap ideal
     - release 1.1, fed at the strap ends
     - release 1.2, fed at the strap ends
     - worst point in release 1.2 (x, y in um)
   * - ``VDD``
     - 0.085% (1.02 mV)
     - 0.386% (4.63 mV)
     - 0.305% (3.67 mV)
     - 1,064, 1,134, in the shared band
   * - ``VSS``
     - 0.087% (1.04 mV)
     - 0.375% (4.49 mV)
     - 0.308% (3.70 mV)
     - 937, 1,024, in the shared band

The worst points lie far from both edges, as far as a cell can be from a feed
point. The block's share of the 3% rail budget is therefore 0.31%, which
leaves the controller's grid about 2.7% up to the block's edges, so the grid
stays as it is. If the controller can join the straps on one edge only, the
drop must be computed again with that edge's points alone.

Clock gates
-----------

The block gates its own ``clk_core`` registers with 14 gates on
``sg13g2_slgcp_1``, each forced open by ``test_mode``, so the top sees none of
them and needs nothing for them. Each gate is copied once for every region of
its registers, and the copies (named ``clk_gate_copy_<gate>_<region>_<tap>``)
share the gate's enable. The routed block holds 98 gate cells in all.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open while
   * - ``u_lane[k].u_lane.u_cg_lane`` (four)
     - the lane's registers outside its engine and mask banks
     - the lane is enabled
   * - ``u_lane[k].u_lane.u_cg_engine`` (four)
     - the lane's transform engine, 1,088 registers
     - a job event is in flight, outside the stream slot, and the lane is
       enabled (39% of the cycles in the workload run)
   * - ``u_lane[k].u_lane.u_mask.u_cg_bank`` (four)
     - the lane's two mask banks
     - a mask pass writes the lane's idle bank
   * - ``u_seq.u_cg_job``
     - the sequencer's job pipeline and twiddle registers, 698 registers
     - a job is pending or running, outside the stream slot (39% of the
       cycles)
   * - ``u_survey.u_cg_hist``
     - the survey's histograms
     - the survey fills or searches them (10% of the cycles)

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and every clock runs at
25 MHz (40 ns). ``test_mode`` also opens every clock gate and takes each reset
straight from its port, bypassing the synchronizers, so the tester holds the
resets still during shift. Outside test both inputs must be tied low.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length (flops)
   * - 0 to 15
     - ``clk_core``
     - 1,043 or 1,044
   * - 16
     - ``clk_adc``
     - 396
   * - 17
     - ``pclk``
     - 90

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``make scan-shift``
shifts random data through all 18 chains of the routed netlist and checks
every flop and every output.

The SRAMs' BIST ports are tied off inside their wrappers (``A_BIST_EN`` and
the other BIST inputs at 0), their byte masks at all ones and ``A_DLY`` at 1,
so the memories are not testable from the chains or from the top.

Spare groups
------------

The base layers hold 138 groups of spare cells for metal-only fixes, 966
cells in all. Each group stands in one row, 27.84 um long, with its cells
from west to east in the order below. Every input is tied within the group
and every output is open. Each cell is named ``spare_<row>_<column>_<kind>``
after its grid node and kind, and its tie nets ``spare_<row>_<column>_low``
and ``spare_<row>_<column>_high``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - inputs
   * - ``tielo``
     - ``sg13g2_tielo``
     - drives the ``_low`` net
   * - ``dfrbpq``
     - ``sg13g2_dfrbpq_1``
     - ``D``, ``CLK`` and ``RESET_B`` low
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - ``A0``, ``A1`` and ``S`` low
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - ``A1``, ``A2`` and ``B1`` low
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - ``A1``, ``A2`` and ``B1`` high
   * - ``inv``
     - ``sg13g2_inv_1``
     - ``A`` high
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - drives the ``_high`` net

The grid has a pitch of 204 um in x and 200 um in y, with its first node 102
um and 100 um inside the core's lower left corner. In die coordinates, the
node of row r and column c is at x = 142 + 204c um and y = 140 + 200r um, for
r from 0 to 10 and c from 0 to 14. A group is centred on its node to within 1
um in x and half a row in y, unless the node falls on a macro or a keep-out. It then
stands on the free row nearest the node, within half a pitch, or is left out.

.. list-table::
   :header-rows: 1

   * - grid row
     - columns with a group
   * - 0, 1, 3, 4, 6, 7, 9, 10
     - 0 to 14
   * - 2
     - 0, 12, 13, 14
   * - 5
     - 0 to 4, 9 to 14
   * - 8
     - 12, 13, 14

These groups stand away from their nodes (centre of the group, in um).

.. list-table::
   :header-rows: 1

   * - groups
     - x
     - y
   * - row 1, columns 0 to 11
     - on the node
     - 311.85
   * - row 7, columns 0 to 3 and 5 to 11
     - on the node
     - 1513.89
   * - row 7, column 4
     - on the node
     - 1472.31
   * - row 3, column 4
     - on the node
     - 769.23
   * - row 5, columns 2, 3, 10 and 11
     - on the node
     - 1109.43
   * - row 2, column 0
     - 56.64
     - 542.43
   * - row 1, column 12
     - 2610.72
     - 342.09
   * - row 2, column 12
     - 2610.72
     - 542.43
   * - row 7, column 12
     - 2610.72
     - 1540.35
   * - row 8, column 12
     - 2610.72
     - 1740.69

Release 1.3 (ECO 1)
-------------------

Release 1.3 is release 1.2 with one change in the metal layers: STATUS bit 4,
REPLACED, which the interface document gives. Every cell stands where release
1.2 placed it, with the same master, and Metal5, Via4 and the grid layers
(TopVia1, TopMetal1, TopVia2, TopMetal2) are unchanged. Only nets on Metal1 to
Metal4 near the quality unit and the register file were routed again. The
ports, pins, outline, supply pins and clock ports are those of release 1.2,
so the block drops into the same place at the top.

The flag is the spare register ``spare_6_10_dfrbpq``, whose output net is
``u_quality.hop_replaced``. It has no scan input, so it is outside the 18
chains, the chains and their lengths are unchanged, and scan does not test the
flag or its fan-in (the ``hop_ready`` input buffer's new branch, the offer
logic of the quality unit and the STATUS read's new select). In shift mode it
is clocked like any other register and its state is of no use. Its clock is
the ungated ``clk_core`` leaf ``clknet_leaf_14_clk_core_tap_2_3_out``, and
``rst_core_n`` clears it through the core's synchronized reset, bypassed in
test mode as for every other core register.

The ECO used 8 spare cells of two groups. These are left for the next fix:

.. list-table::
   :header-rows: 1

   * - kind
     - groups with the cell free
   * - ``dfrbpq``
     - 137 (all but ``spare_6_10``)
   * - ``o21ai``
     - 137 (all but ``spare_6_10``)
   * - ``mux2``, ``a21oi``, ``inv``
     - 136 (all but ``spare_6_10`` and ``spare_5_9``)

Every free cell keeps its tied inputs and open output. ``spare_6_10`` has no
free cell, and ``spare_5_9`` keeps its ``dfrbpq`` and ``o21ai``.

``make views`` builds release 1.3's views into ``build/eco1/views/`` beside
release 1.2's in ``build/views/``, and ``make eco1-views-check`` compares them
with the ECO's routed block. Against release 1.2's views, the LEF abstract is
the same file. The GDS, the netlist and the parasitics change with the new
wiring. The stand-alone SDCs differ in one line, the mean ``clk_core``
arrival that the port budgets count from (2.3689 to 2.3690 ns at the slow
corner), because the flag joins the unscheduled registers. The Liberty models
are written again from the ECO's layout, with the same pins and pin
capacitances (``hop_ready`` stays at 0.2226 pF), and their arcs differ in
table values and in the numbering of one added table template.

Release 1.6 (ECO 2)
-------------------

Release 1.6 is release 1.3 with one more change in the metal layers: a hop
set taken in the cycle before ``hop_sync`` serves the dwell that
``hop_sync`` announces, as the interface document gives. Every cell stands
where release 1.2 placed it, with the same master, and Metal5, Via4 and the
grid layers are unchanged. Only nets on Metal1 to Metal4 near the sequencer
were routed again. The ports, pins, outline, supply pins and clock ports are
those of release 1.2. The sign-off level is ``hakea_ier_eco2``.

Two spare registers join the core clock: ``spare_5_10_dfrbpq`` (net
``u_seq.late_take``, on ``clknet_leaf_48_clk_core_tap_shared_3_out``) and
``spare_4_9_dfrbpq`` (net ``u_seq.sync_q``, on
``clknet_leaf_18_clk_core_tap_1_3_out``). Neither has a scan input, so both
are outside the 18 chains, whose lengths are unchanged, and scan does not test
them or their fan-in (the take logic and the new terms of the channel
registers' load enables). ``rst_core_n`` clears them through the core's
synchronized reset, bypassed in test mode as for every other core register.

ECO 2 used 17 spare cells of 13 groups (``build/eco2/find.txt``). These are
left for the next fix:

.. list-table::
   :header-rows: 1

   * - kind
     - groups with the cell free
   * - ``dfrbpq``
     - 135 (all but ``spare_6_10``, ``spare_5_10`` and ``spare_4_9``)
   * - ``o21ai``
     - 136 (all but ``spare_6_10`` and ``spare_5_10``)
   * - ``a21oi``, ``inv``
     - 135 (all but ``spare_6_10``, ``spare_5_9`` and ``spare_5_10``)
   * - ``mux2``
     - 124 (all but ``spare_6_10``, ``spare_5_9``, and ``spare_4_8``,
       ``spare_4_9``, ``spare_4_10``, ``spare_5_10``, ``spare_5_11``,
       ``spare_6_8``, ``spare_6_9``, ``spare_6_11``, ``spare_7_8``,
       ``spare_7_9``, ``spare_7_10``, ``spare_7_11``)

``make views`` builds release 1.6's views into ``build/eco2/views/``, and
``make eco2-views-check`` compares them with the ECO's routed block.

Dual-lane derivative (release 1.6)
----------------------------------

``hakea_ier_dual`` is the two-lane product, a hard block of its own for a
two-receiver gateway: a die of 2,310 x 1,650 um with nine SRAMs. Its ports
and registers differ from the four-lane block's as the interface document
gives them (section "Dual-lane derivative"): two lanes of ADC input and
demodulator output, two hop-set channels, and ``CTRL.LANE_EN`` bits 9:8 with
bits 11:10 reading 0. It carries release 1.3's STATUS.REPLACED flag and
ECO 2's channel loads as ordinary logic, and their registers are scan flops.
Release 1.6 is a new run of its flow with that RTL (run D13). Figures in
this section come from run F21 (``runs/release_1_6.rst``) unless they name
another run.

Pins
~~~~

Positions are in um from the die's lower left corner. Signal pins are on
Metal3 on the west and east edges and on Metal2 on the north and south
edges, packed from the low end of each range.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - range reserved
     - pins placed
     - ports
   * - clock and reset
     - west
     - y 1,557 to 1,607
     - y 1,557.8 to 1,558.6
     - ``clk_core``, ``rst_core_n``
   * - APB
     - west
     - y 700 to 950
     - y 700.1 to 926.9
     - ``pclk``, ``presetn``, ``apb_*``
   * - test
     - west
     - y 450 to 690
     - y 450.7 to 689.2
     - ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
   * - ADC
     - east
     - y 700 to 950
     - y 700.1 to 742.1
     - ``clk_adc``, ``rst_adc_n``, ``adc_valid``, ``adc_i[23:0]``,
       ``adc_q[23:0]``
   * - sequencer
     - north
     - x 1,700 to 2,230
     - x 1,700.6 to 1,739.0
     - ``hop_*``, ``dwell_strobe``
   * - demodulators, lane 0
     - south
     - x 1,690 to 1,960
     - x 1,690.1 to 1,720.8
     - ``dm_valid[0]``, ``dm_i[15:0]``, ``dm_q[15:0]``
   * - demodulators, lane 1
     - south
     - x 1,990 to 2,260
     - x 1,990.6 to 2,021.3
     - ``dm_valid[1]``, ``dm_i[31:16]``, ``dm_q[31:16]``

As at four lanes, the block uses Metal1 to Metal5 for signals and TopMetal1
for its grid, and the abstract obstructs those layers over the whole die
outside the pins.

Clocks and skew schedule
~~~~~~~~~~~~~~~~~~~~~~~~

The clock pins are where the four-lane block has them: ``clk_core`` near the
northwest corner, ``pclk`` with APB on the west edge and ``clk_adc`` with the
ADC bus on the east edge. The top balances its ``clk_core`` tree to the mean
arrival at the block's unscheduled registers, from which the timing models'
port budgets count. The tables below are release 1.4's (run D12). Release
1.6's tree (run F21, ``make dual-clock-report``) has its largest ``clk_core``
arrival at 2.156 ns slow and 1.014 ns fast, skew among unscheduled flops of
0.255 / 0.204 ns, and its nine SRAM offsets from -0.838 to -0.730 ns slow
and -0.353 to -0.271 ns fast; the release's ``skew_schedule.rpt`` lists each.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival, slow
     - mean arrival, fast
     - largest arrival, slow (with 5% derate)
     - skew among unscheduled flops, slow / fast
   * - ``clk_core``
     - 1.841 ns
     - 0.831 ns
     - 2.066 ns
     - 0.259 / 0.190 ns
   * - ``clk_adc``
     - 0.681 ns
     - 0.300 ns
     - 0.739 ns
     - 0.029 / 0.019 ns
   * - ``pclk``
     - 0.661 ns
     - 0.277 ns
     - 0.699 ns
     - 0.019 / 0.009 ns

The nine SRAM clock pins run ahead of the mean ``clk_core`` arrival by the
plan's 0.80 ns at the slow corner. ``skew_schedule.rpt`` in the views lists
each with its worst setup and hold path at both corners.

.. list-table::
   :header-rows: 1

   * - SRAM clock pin
     - offset, slow
     - offset, fast
   * - ``u_lane[0].u_lane.u_delay.u_macro/A_CLK``
     - -0.808 ns
     - -0.310 ns
   * - ``u_lane[0].u_lane.u_tstore0.u_macro/A_CLK``
     - -0.811 ns
     - -0.312 ns
   * - ``u_lane[0].u_lane.u_tstore1.u_macro/A_CLK``
     - -0.797 ns
     - -0.302 ns
   * - ``u_lane[1].u_lane.u_delay.u_macro/A_CLK``
     - -0.877 ns
     - -0.358 ns
   * - ``u_lane[1].u_lane.u_tstore0.u_macro/A_CLK``
     - -0.880 ns
     - -0.361 ns
   * - ``u_lane[1].u_lane.u_tstore1.u_macro/A_CLK``
     - -0.864 ns
     - -0.349 ns
   * - ``u_quality.u_table.u_macro/A_CLK``
     - -0.764 ns
     - -0.313 ns
   * - ``u_seq.u_twiddle.u_macro/A_CLK``
     - -0.778 ns
     - -0.324 ns
   * - ``u_survey.u_power.u_power.u_macro/A_CLK``
     - -0.837 ns
     - -0.371 ns

Power
~~~~~

The supply pins are the block's 21 ``VDD`` and 21 ``VSS`` TopMetal2 straps,
4 um wide at a 75.6 um pitch, running east-west over the whole core and
ending on its west and east edges at x 42.32 and 2,267.92 um. The
controller's own TopMetal2 straps join them end to end on both sides, and
sign-off is fed at those 84 ends (``[power]`` of its configuration, written
by ``scripts/supply_feeds.py``). The static drop fed there is 0.283% on
``VDD`` (3.39 mV) and 0.302% on ``VSS`` (3.62 mV), so the block takes 0.31%
of the 3% rail budget and
leaves the controller about 2.7% up to its edges. Power on the workload is
51.2 mW at the typical corner (sign-off ``power``).

Views
~~~~~

``make dual-views`` builds the derivative's views into
``build/dual/views/``, with the same kinds and names as the four-lane views
above (``hakea_ier_dual.gds``, ``.lef``, ``_slow.lib``, ``_typ.lib``,
``_fast.lib``, ``.v``, ``_slow.spef``, ``_typ.spef``, ``_fast.spef``, the six
stand-alone SDCs and ``skew_schedule.rpt``). The SPEF of the slow corner is
extracted at maximum RC, the fast one at minimum RC and the typical one at
typical RC. ``make dual-views-check`` compares them with the routed block as
at four lanes, and ``make dual-views-fault`` plants the three faults in the
derivative's own views and sees each comparison fail; all passed in run
F21, the stand-alone SDCs giving every mode's worst slacks within 2% of the
period of sign-off's.

What sign-off leaves out
~~~~~~~~~~~~~~~~~~~~~~~~

The same as at four lanes (next section): density, the inside of the SRAMs,
and hold at the top across the block's boundary, which the top must time
with the views. The kit's extra DRC rules are left out of its runs as at
four lanes, and ran once on release 1.4's GDS with ``make full-drc`` (run
F17, 32 minutes): no marker under any of the 862 rules; they did not run on
release 1.6's. The ``rtl`` check rests 417 of 30,795 compare points, all in
the complex multipliers, on 20,000 random cycles where its proof is
incomplete (run D14), and the project's
two-step equivalence check proves the routed netlist equal to the RTL.

Start-up
--------

The twiddle table holds no reset value. Software must load all 256 entries
(``TWIDDLE`` at 0x400 to 0x7FC, as the interface document gives them) over APB
while ``CTRL.ENABLE`` is 0, and only then set ``ENABLE``. An access to the
table while ``ENABLE`` is 1 ends with PSLVERR. Lane enables (``CTRL.LANE_EN``)
also change only while ``ENABLE`` is 0.

What sign-off checked
---------------------

The sign-off command ran every check of its block set on the final database
(see the README's record): the bench on the RTL and the netlists with
coverage and mutants, equivalence of the final netlist with the synthesized
one and with the RTL, crossings, structure, setup and hold in both modes at
the slow, typical and fast corners with extracted parasitics and 5% OCV, port
budgets, clocks, slew, capacitance and fanout, placement, macros, the power
grid, routing, antennas, power and static IR drop, DRC and LVS.

It did not check:

- the kit's extra DRC rules, which are left out of every sign-off run
  (``[decks] extra_rules = false``, as sign-off's release run does over
  10,000 cells). ``make full-drc`` runs them with a copy of the
  configuration, and on release 1.3's GDS (run F18, 91 minutes on four
  threads) they found no marker under any of the 862 rules, so the block's
  shapes, taps and cells need no waiver there. The SRAMs' insides are not
  part of that run either,
- density, because the block is not filled; the top's fill must cover it,
- the inside of the SRAMs, which DRC and LVS take as black boxes,
- the complex multipliers exhaustively: the ``rtl`` check compares 832 of
  55,704 points (their products) with the RTL over 20,000 random cycles where
  its proof is incomplete. On the same layout run F10 left 1,112 points
  undecided, 216 of them outside the multipliers, so the share that it
  proves varies between runs. The project's own equivalence check proved
  the same routed netlist equal to the RTL in two steps, through the
  synthesized netlist, both ending EQUIVALENT (run F11),
- hold at the top across the block's boundary, which the top must time with
  the views.
