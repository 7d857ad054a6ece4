Clock tree and gates of release 1.2 (runs K1 to K5, estimates E1 to E4)
=======================================================================

Release 1.1 spent 41.1 mW of its 128.3 mW on the clock network and 51.6 mW on
register clock pins (run F6, ``power_release_1_1.rst``), and its largest
``clk_core`` arrival, 2.982 ns at the slow corner, sat 18 ps inside the limit.
Both came from the way the tree met its gates. Each gate hung from the node
nearest its largest group and drove one buffer for all its regions, so its far
regions arrived up to 0.4 ns late, and balancing then delayed every tap by up
to 11 buffers to meet the gated regions. The tree builder also hung eight
flops on an ``sg13g2_buf_8`` at nearly every leaf, with ``sg13g2_buf_16``
above.

The changes were judged at the clock tree and at global route, before any
detailed routing. Runs K1 to K4 were read with two probes on the stage
database: the largest and mean ``clk_core`` arrival at the slow corner on
global routes (with the SDC's derates), and the typical-corner power of the
clock cells with every clock pin toggling at its clock's rate, which prices
the tree alone. Estimates E1 to E4 are ``make power-estimate``, the whole
design on the workload's own gate-level activity.

Runs
----

K1 (release 1.1's netlist and placement)
   A copy of its gate for every group of a gate's registers, fed by branch
   buffers where a node ran out of outputs, and every cluster buffer swapped
   for the smallest cell with 0.12 ns of output slew. The largest arrival on
   global routes fell from 2.849 to 2.694 ns, and the tree cells from 50.3 to
   32.7 mW on the probe (leaves 30.0 to 20.2 mW, upper cluster levels 11.7 to
   4.9 mW). The balancing target stayed at 2.592 ns, set by a mask bank's
   region in the east strip behind a branch buffer.

K2 (commit ff187bb)
   Further node buffers on the node's own feed in place of branch buffers, so
   every copy stands at the same depth. Target 2.571 ns. Setup after the
   stage's repair read -0.472 ns on a path inside lane 1's engine, a 0.35 pF
   net of the old netlist driven by an ``sg13g2_or2_1``.

K3 (the gated RTL, 114,875 cells)
   Sizing level by level, one cell for a whole level of a cluster, after the
   review's finding G4. The target rose to 2.675 ns, set by one region (lane
   2's engine, the second half of its largest group) 0.12 ns later than the
   next. A group split into two regions shared one copy there, and the copy
   drove both region buffers.

K4 (commit 8a56311, no spare cells yet)
   A copy for every region with its region buffer beside it, and one cell size
   more at every level of the clusters of the roots later than the 80th
   percentile of the large roots (10 roots), before balancing. Target 2.472 ns,
   largest arrival 2.628 ns on global routes, setup +0.515 ns and hold
   +0.091 ns after the stage's repair. Tree cells 26.0 mW on the probe, against
   50.3 mW for release 1.1.

K5 (commit e207e0d, with the spare cells)
   The whole flow to the final stage: 98 gate regions on 14 gates, 10 further
   node buffers, clusters of 2,428 ``sg13g2_buf_4``, 314 ``_8``, 148 ``_2`` and
   2 ``_16``, 8 roots sped up, target 2.391 ns. The closure stage moved six
   SRAM clock pins by one delay buffer and ended at +0.031 ns setup and
   +0.104 ns hold. The route check passed, with 690 open spare outputs and no
   other loadless output.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - balancing target
     - largest arrival, global routes
     - setup after repair
     - tree cells on the probe
   * - F6's tree stage
     - release 1.1
     - 2.583 ns
     - 2.849 ns
     - +0.153 ns
     - 50.3 mW
   * - K1
     - release 1.1
     - 2.592 ns
     - 2.694 ns
     - not read
     - 32.7 mW
   * - K2
     - release 1.1
     - 2.571 ns
     - not read
     - -0.472 ns
     - not read
   * - K3
     - gated
     - 2.675 ns
     - not read
     - +0.370 ns
     - not read
   * - K4
     - gated
     - 2.472 ns
     - 2.628 ns
     - +0.515 ns
     - 26.0 mW
   * - K5
     - gated, spares
     - 2.391 ns
     - not read
     - +0.410 ns (tree), +0.031 ns (closure)
     - not read

Estimates on the workload
-------------------------

E1 and E2 are release 1.1's own database (run F6's flow) at the clock tree and
at global route, E3 and E4 are K5's. Both estimates of release 1.1 lie within
0.8 mW of its sign-off figure, 128.3 mW.

.. list-table::
   :header-rows: 1

   * - kind (mW)
     - E1, F6 tree
     - E2, F6 global routes
     - E3, K5 tree
     - E4, K5 global routes
   * - total
     - 128.91
     - 129.02
     - 93.91
     - 94.17
   * - register clock pins
     - 51.33
     - 51.33
     - 37.51
     - 37.51
   * - register data
     - 9.67
     - 9.67
     - 9.95
     - 9.88
   * - clock gate cells
     - 0.05
     - 0.05
     - 0.34
     - 0.33
   * - root, spine, branches and nodes
     - 1.37
     - 1.36
     - 2.12
     - 2.14
   * - taps, gate and region buffers
     - 4.34
     - 4.40
     - 2.03
     - 2.04
   * - cluster levels
     - 35.39
     - 35.38
     - 18.03
     - 18.04
   * - balancing delay buffers
     - 1.45
     - 1.45
     - 1.33
     - 1.33
   * - repair and hold buffers
     - 5.87
     - 5.95
     - 3.86
     - 4.04
   * - SRAMs
     - 9.05
     - 9.05
     - 9.05
     - 9.05
   * - other logic
     - 10.37
     - 10.38
     - 9.72
     - 9.80

The engines fall from about 8.5 mW a lane in run F6 to 5.2 to 5.5 mW, and the
sequencer from 7.4 to 5.4 mW. The register clock pins lose 13.8 mW and the cluster levels 17.3 mW.
