Placed timing and the repair steps
==================================

These runs take the full netlist, with scan flops and clock gates, through
the floorplan, the power grid and placement, and time it at
slow_1p08V_125C with the SRAMs' slow Liberty, 5% derates and the clock
uncertainties. Clocks are ideal, since the tree is built in the next stage,
so the -0.80 ns scheduled on the SRAM clocks is not in these figures.

Long wires on weak drivers (P1)
-------------------------------

The first placement ran global placement, design repair and legalization
alone, and missed setup by 3.07 ns. The worst path in lane 2's engine
had three nets of about 0.16 pF driven by single-strength gates::

     5    0.175    1.100    0.799    1.172 ^ _161582_/Y (sg13g2_inv_1)
     2    0.164    1.058    1.458    2.630 v _162477_/Y (sg13g2_nor2_1)
     1    0.159    2.090    2.189    4.819 ^ _162478_/Y (sg13g2_a21oi_1)

The kit allows slews up to 2.51 ns, so design repair leaves such nets alone.
We added setup repair on the placed design (P2). P1 also read the platform's
copy of the SRAM Liberty, whose A_DOUT capacitance limit of 6.4e-14 pF left
832 drivers that no repair could mend. From P2 on the flow reads the kit's
own copy, which gives 0.064 pF.

A slew limit of our own (P2, P3)
--------------------------------

P2 also held slews to 0.8 ns. That left 0.56 ns, and once the survey had been
rewritten (P3, 124,000 cells) every miss was a recovery check on the core
reset, which design repair had built as a chain of over forty small
buffers, most with a fanout of one::

    u_survey.state[0]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_2)    7.32    7.87   -0.55 (VIOLATED)

The same floorplan placed with the kit's slew limit met setup everywhere,
so the flow's own limit was dropped.

Legalization after repair (P4, P5)
----------------------------------

With the kit's limit, setup repair ended at +0.082 ns, but the legalization
behind it moved cells by up to 108 um and the reset of lane 3 missed its
recovery by 0.55 ns again. The flow now legalizes first, repairs setup on
the legal placement and legalizes only the cells that the repair adds (P5),
which moved nothing further and met setup with 0.074 ns to spare.

Bands of the lane columns (P6)
------------------------------

A map of the placed registers by unit showed the band under transform
store 1 empty apart from the demodulator registers, while the engines filled
the band above. The output band went from 260 to 120 um and the engine band
from 800 to 940 um, with transform store 0 and the delay buffer where they
were.

.. list-table::
   :header-rows: 1

   * - run
     - netlist cells
     - change
     - WNS (ns)
     - TNS (ns)
     - hold, ideal clocks (ns)
     - utilization
   * - P1
     - 181,096
     - global placement, design repair, legalization
     - -3.066
     - -3317.3
     - -0.677
     - 59%
   * - P2
     - 180,049
     - setup repair, slews held to 0.8 ns
     - -0.563
     - -23.1
     - -0.676
     - 59%
   * - P3
     - 123,979
     - new survey, second design repair
     - -0.551
     - -4.6
     - -0.685
     - 47%
   * - P4
     - 122,762
     - the kit's slew limit
     - -0.549
     - -1.8
     - -0.676
     - 46%
   * - P5
     - 122,762
     - setup repair after legalization
     - 0.000 (+0.074)
     - 0.0
     - -0.676
     - 46%
   * - P6
     - 122,762
     - output band 120 um, engine band 940 um
     - 0.000 (+0.166)
     - 0.0
     - -0.685
     - 46%

In P6 the worst setup paths are the SRAM reads into the wrappers' read data
registers, with 6.80 ns from the macro clock to A_DOUT::

    u_survey.u_power.rdata[59]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.23    7.06    0.17 (MET)
    u_lane[3].u_lane.u_delay.rdata[62]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.25    7.05    0.20 (MET)

They gain the 0.80 ns of the SRAM clock offset once the tree is built. The
worst hold slack, -0.685 ns at the SRAMs' A_DIN pins, is the long input hold
that the same offset and hold repair are to cover. The core reset
has 1.46 ns of recovery slack to the far corner.

Not checked at this stage: the clock tree, hold at either corner, the shift
mode's timing, global routing overflow, router DRC and static IR drop. The
floorplan check passes on P6. The early sign-off run passes lock,
constrained and exceptions but fails sdc in shift mode, because the
configuration gives no port budgets for that mode.
