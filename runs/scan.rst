Scan chains
===========

All 17,170 registers become scan flops after the floorplan, and placement
stitches them into 18 chains right after its global placement, by location.
Each chain holds the flops of one clock. We first group the flops by clock
branch, which is the clock gate for a gated flop and the lane column for an
ungated one, because the clock trees give each column and each gate a branch
of its own. Within a branch the chain follows horizontal strips, and a short
2-opt pass takes out the crossings. The branches of one clock are then joined
nearest end first and cut into equal chains.

These figures come from placing the current netlist in a build of its own.
Clocks are still ideal there.

Chains
------

A hop between branches is a link whose two flops sit on different clock
branches, so their clock edges will come through different parts of the tree.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - branches, in chain order
     - hops between branches
     - wire between flops (mm)
   * - 0
     - ``clk_core``
     - 1,042
     - histogram gate
     - 0
     - 19.7
   * - 1
     - ``clk_core``
     - 1,043
     - histogram gate, column 2
     - 1
     - 22.1
   * - 2
     - ``clk_core``
     - 1,043
     - column 2, lane 2 gate
     - 1
     - 25.2
   * - 3
     - ``clk_core``
     - 1,043
     - lane 2 gate, lane 1 gate
     - 1
     - 26.7
   * - 4
     - ``clk_core``
     - 1,042
     - lane 1 gate
     - 0
     - 19.6
   * - 5
     - ``clk_core``
     - 1,043
     - lane 1 gate, column 1
     - 1
     - 27.6
   * - 6
     - ``clk_core``
     - 1,043
     - column 1
     - 0
     - 21.2
   * - 7
     - ``clk_core``
     - 1,043
     - column 1, column 0
     - 1
     - 17.4
   * - 8
     - ``clk_core``
     - 1,042
     - column 0, lane 0 gate
     - 1
     - 22.5
   * - 9
     - ``clk_core``
     - 1,043
     - lane 0 gate, lane 3 gate
     - 1
     - 23.8
   * - 10
     - ``clk_core``
     - 1,043
     - lane 3 gate
     - 0
     - 23.6
   * - 11
     - ``clk_core``
     - 1,043
     - lane 3 gate, column 3
     - 1
     - 23.2
   * - 12
     - ``clk_core``
     - 1,042
     - column 3, lane 3 mask gate
     - 1
     - 33.4
   * - 13
     - ``clk_core``
     - 1,043
     - lane 3 mask gate, lane 0 mask gate
     - 1
     - 32.7
   * - 14
     - ``clk_core``
     - 1,043
     - lane 0 mask gate, lane 1 mask gate
     - 1
     - 33.2
   * - 15
     - ``clk_core``
     - 1,043
     - lane 1 mask gate, lane 2 mask gate
     - 1
     - 32.2
   * - 16
     - ``clk_adc``
     - 396
     - columns 0 to 3
     - 3
     - 11.8
   * - 17
     - ``pclk``
     - 90
     - column 0
     - 0
     - 1.7

That is 15 hops between branches in 17,152 links, and 418 mm of wire from
flop to flop, 24 um a link on average. The mask chains (12 to 15) have the
longest links, because the four lanes' mask banks are placed on top of each
other in the north band and the two east columns, and each bank is a branch
of its own. The ``clk_adc`` chain crosses all four columns, since the FIFO
entries are placed along the intake band.

No chain ends on a flop whose only load is one other register's data input,
which is the shape of every synchronizer stage but the last. The ends are
ordinary registers, apart from chain 16, which ends on ``u_rst_adc.stage[1]``,
the last stage of the ``clk_adc`` reset synchronizer.

The ``scan_en`` tree, built by design repair, reaches all 17,170 SCE pins
through 3,016 buffers and inverters with a fanout of at most 8.

Cost in placement
-----------------

We placed the same floorplan with and without the stitch.

.. list-table::
   :header-rows: 1

   * - figure
     - without chains
     - with chains
   * - instances
     - 135,635
     - 135,685
   * - buffers added by the first design repair
     - 1,191
     - 1,284
   * - wire after legalization (HPWL)
     - 6,888 mm
     - 7,175 mm (+4.2%)
   * - worst setup slack, ideal clocks
     - +0.166 ns
     - +0.169 ns
   * - worst hold slack, ideal clocks (SRAM inputs)
     - -0.685 ns
     - -0.690 ns

The extra wire is the 418 mm of links, less what the registers' own nets
already spanned, plus the 36 runs from the chain ends to the scan ports on
the west edge.

The early sign-off run (constraints, exceptions and taps) passes on the
stitched layout. Before the stitch it could not judge the scan inputs, which
drove nothing, nor the scan outputs, which were tied.

Shift simulation
----------------

``make scan-shift`` writes the placed netlist and shifts random bits through
all 18 chains with every clock at 40 ns, ``test_mode`` and ``scan_en`` high.
The testbench keeps a model of every chain from the chain table that the
stitch writes (``scan_chains.tsv``). In each cycle it compares every flop
with its model bit and every ``scan_out`` with the bit that entered exactly
the chain's length of cycles before. The three clocks rise 10 ns apart, so a
flop of another clock inside a chain would shorten that chain by one. The
run checks each chain in at least 32 cycles::

    SCAN PASS: 18 chains, 1077 shifts of the longest (1043 flops)

It takes 12 s and 1.3 GB for 1,077 cycles on two threads. ``make
scan-shift-fault`` swaps the flops at positions 500 and 501 of chain 5 in a
copy of the netlist. ``scan_out`` is unchanged by such a swap, and the state
check catches it::

    41720 ns: chain 5 after 1043 shifts: position 500 holds 0, expected 1
    41720 ns: chain 5 after 1043 shifts: position 501 holds 1, expected 0

We also moved one ``pclk`` flop of chain 17 onto ``clk_core`` by hand, and the
run failed from the position after it on.

Not checked
-----------

- Hold in shift mode. The flow's constraints hold ``scan_en`` at 0, so placement
  does not time the links, and clocks are ideal. The 15 hops between branches
  are the links most at risk once the trees are built.
- The routed netlist. The simulation runs on the placed one until routing
  lands (``SCAN_LAYOUT``).
- The crossings check of sign-off on the stitched layout.
