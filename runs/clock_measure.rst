Clock and area measurements
===========================

Sign-off does not measure the clock insertion delay, the skew among
unscheduled flops, the scheduled offsets, the hold-buffer share or the
utilization, so three scripts of our own do (``make clock-report``,
``hold-share`` and ``utilization``). We first ran them on a scratch tree:
the stock tree builder on the placed design of run P6, then hold repair at
the slow corner with a margin of 0.1 ns, with parasitics estimated from
placement. Those figures show what the scripts measure, not what the design
reaches.

Scratch tree
------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - slow
     - fast
   * - insertion delay, any flop or macro (ns)
     - 3.0 at slow
     - 3.854
     - 2.362
   * - ``clk_adc`` insertion delay (ns)
     - 1.5 at slow
     - 1.734
     - 1.010
   * - ``clk_core`` skew among unscheduled flops (ns)
     - 0.6
     - 0.489
     - 0.498
   * - ``sram_clk`` offset, mean (ns)
     - -0.80 at slow
     - -0.773
     - -0.360
   * - ``sram_clk`` offset farthest from plan (ns)
     - within 0.15 at slow
     - -0.575
     - -0.243
   * - hold cells over standard-cell area
     - under 2%
     - 0.213%
     -

The stock tree lands the SRAM clocks near -0.8 ns on average only by chance,
and four of them miss the tolerance (-0.957 ns to -0.575 ns). Hold repair
added 600 cells named ``hold*``, 48 of them delay cells, for 4,732 um2.

The tree builder's own summary gave 1.81 to 2.73 ns of ``clk_core`` latency,
while the timer reads 3.854 ns at the slowest flop with the 5% late derate
(3.67 ns without it)::

    2.314         network latency u_lane[1].u_lane.u_tstore0.u_macro/A_CLK
            3.854 network latency u_lane[1].u_lane.u_tstore1.rdata[44]$_DFFE_PP_/CLK

``report_clock_latency`` in the same session gives the same figures, and
openroad matched the layout tool within 1 ps on every figure of the report.
The tree builder's summary is therefore no measure of the insertion target.

Routed trial of the project's tree
----------------------------------

A routed trial database of the project's own tree (the hand-placed spine and
H-tree of ``flow/cts.tcl``) shows how much the parasitics matter. With the
placement estimate every clock wire is priced at the platform's clock RC,
although the spine runs on wide Metal4 and Metal5, and the report read the
routed tree about twice too slow. The same database with the SPEF extracted
beside its DEF met every clock target, so ``make clock-report`` now takes
that SPEF when there is one.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - placement estimate
     - extracted SPEF
   * - insertion delay (ns)
     - 5.586
     - 2.877
   * - ``clk_adc`` insertion delay (ns)
     - 2.046
     - 1.341
   * - ``clk_core`` skew (ns)
     - 1.835
     - 0.400
   * - ``clk_core`` skew, fast (ns)
     - 1.778
     - 0.174
   * - ``sram_clk`` offset, mean and farthest from plan (ns)
     - -0.741, -0.550
     - -0.798, -0.746
   * - ``sram_clk`` offset at the fast corner, mean (ns)
     - -0.276
     - -0.306

Its hold cells take 1.222% of the standard-cell area, 2,494 cells and
27,456 um2 (2,349 named ``hold*`` and 1,063 delay cells, some both). The
145 delay cells without that name are buffers of the setup repair that hold
repair later resized. We count them to stay on the safe side, and the cells
named ``hold*`` alone take 1.121%.

Our own extraction of the same DEF with the same rules file, in a session
that read the DEF alone, gave 3.003 ns of insertion delay, 3 ps over the
target under the 5% late derate. Sign-off extracts with maximum RC at the
slow corner, about 11% over nominal, so the tree has little room left there.

The report refuses a SPEF that leaves any driver without parasitics. That
caught a fault of the trial's SPEF: openroad left 75 clock drivers partly
unannotated, because each hand-placed clock buffer and its output net share
one name (``clk_core_gate_0``), and OpenSTA's reader takes the internal node
``clk_core_gate_0:4`` for a pin of the instance::

    [WARNING STA-1652] ... line 1416744, pin clk_core_gate_0:4 not found.
    Found 75 partially unannotated drivers.

The layout tool reads the same file fully. Sign-off extracts its own
parasitics, but the SPEF that goes to integration should be readable by
OpenSTA, so the tree's nets need names of their own.

Utilization at the start of placement
-------------------------------------

The placer's input (``3_pdn.def`` of the flow through placement) holds
2,053,306 um2 of standard cells, scan flops included, and 2,050,308 um2 of
macros in a core of 3569.28 x 2525.04 um, which is 45.5%. The target of 62%
would need a core of about 6.62 mm2 for these 4.10 mm2, where the present
outline gives 9.01 mm2. The outline is to be fixed at RTL freeze from the
measured area, so this figure stays open until then.

Planted faults
--------------

Each script was run once on a bad input, through its ``*-fault`` target,
which passes only when the script fails on the planted fault.

.. list-table::
   :header-rows: 1

   * - target
     - planted fault
     - what the script printed
   * - ``clock-report-fault``
     - ``SKEW_PLAN="sram_clk 0.50"`` on the routed trial that meets every
       clock target, the SRAM clocks planned 1.3 ns late
     - ``FAIL offset_sram_clk_slow_ns: -0.836 ns at
       u_lane[0].u_lane.u_tstore0.u_macro/A_CLK, plan 0.50 ns, more than
       0.15 ns off`` and the same for the other 14 sinks, nothing else, exit 1
   * - ``hold-share-fault``
     - ``tests/cases/area_bad/placed.def``, with one ``hold7`` buffer and one
       delay cell
     - ``FIGURE hold_buffer_share_pct 7.065`` and ``FAIL
       hold_buffer_share_pct: 7.065% is not under 2%``, exit 1
   * - ``utilization-fault``
     - the same DEF, four rows at 77%
     - ``FIGURE utilization_pct 76.67`` and ``FAIL utilization_pct: 76.67%
       is more than 2 points from the target of 62%``, exit 1

The clock report also failed as it should on that small DEF, whose design
has no clock ports (``ERROR no register clock pins on clk_core`` in each
corner's session, then ``FAIL session``), and on the scratch tree itself.

Not yet checked
---------------

The trial's SPEF is one extraction at nominal RC, read at both corners.
Sign-off extracts with maximum RC at the slow corner and minimum RC at the
fast one, and the report has not yet read those files. None of the scripts
has run on a final database that the flow's make targets build.
