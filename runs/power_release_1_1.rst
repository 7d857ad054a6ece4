Power of release 1.1
====================

Run F6 signed off release 1.1 at 128.3 mW on the workload run at the typical
corner (1.20 V, 25 C), 41.1 mW of it in the clock network. Release 1.2 must
bring this to 110 mW or less, and we aim at 105 mW. This record breaks F6's
figure down by unit and by kind of cell, reads from F6's activity how often
each large register group actually loads, and prices the planned changes.
Every figure below comes from run F6's inputs unless a row says otherwise.

How the figures were made
-------------------------

``make power-record POWER_SIGNOFF_DIR=<F6 run folder>`` runs OpenROAD's timer
on F6's own inputs: the final DEF, the typical-corner extraction
(``typ_1p20V_25C.spef``) and the per-pin activity of the workload run
(``activity.tcl``, transitions per second and duty). It gives 128.26 mW
against sign-off's 128.30 mW, and the clock group matches to 0.01 mW::

    Sequential             5.86e-02   2.92e-03   1.18e-05   6.15e-02  48.0%
    Combinational          4.67e-03   1.18e-02   1.43e-05   1.65e-02  12.9%
    Clock                  2.39e-02   1.73e-02   2.88e-06   4.11e-02  32.1%
    Macro                  9.07e-03   0.00e+00   5.35e-06   9.07e-03   7.1%
    Total                  9.62e-02   3.20e-02   3.43e-05   1.28e-01 100.0%

The place-and-route tool's own power report, on exactly the same layout,
parasitics and activity, gives 106.4 mW. All of the 21.9 mW difference is
register internal power (36.7 mW against 58.6 mW), so the two read the
registers' internal power tables differently. We therefore compute
power with OpenROAD's timer, which is also what sign-off runs, and use the
place-and-route tool only for the global routes and their parasitics.

Synthesis gives its logic cells flat names (``_123456_``), so a logic cell is
counted in the unit whose registers and macros its output reaches, by majority
of its loads, through any repair buffers on the way. Clock cells are sorted by
the names that the clock tree script gives them. A cluster buffer of the tree
builder is counted by its depth below the cluster root that feeds it (a tap, a
region buffer or the ``clk_adc`` tap), so level 1 hangs straight from the root.

A register's power is split between its clock pin and its data by running the
timer a second time, with every register pin except the clock held at zero
toggles and at the duty it had. What is left of a register's power is its clock
pin's share, and the difference is the data share. The duty must stay, because
a reset pin held low selects other internal power tables: with duty 0 the
split came out 60.8 mW against 0.8 mW instead of 51.6 mW against 10.0 mW. So
five sixths of the register power is spent on clock edges, whether or not the
register loads.

Power by unit
-------------

Each unit's row holds its registers (with their clock pins), its logic and its
macros, but not the clock tree above its registers, which is a row of its own.

.. list-table:: Lane units (mW)
   :header-rows: 1

   * - part
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - ``u_fft``
     - 8.51
     - 8.24
     - 8.43
     - 8.56
   * - ``u_intake``
     - 1.39
     - 1.38
     - 1.40
     - 1.37
   * - ``u_mask``
     - 0.58
     - 0.57
     - 0.56
     - 0.56
   * - lane registers and logic (``ctl_q``, SRAM wrappers)
     - 3.30
     - 3.32
     - 3.34
     - 3.25
   * - SRAMs (delay buffer and two transform stores)
     - 2.24
     - 2.23
     - 2.24
     - 2.24
   * - lane
     - 16.01
     - 15.72
     - 15.97
     - 15.98

.. list-table:: Design (mW)
   :header-rows: 1

   * - unit
     - F6
   * - four lanes
     - 63.70
   * - ``u_seq`` (with the twiddle table)
     - 7.37
   * - ``u_survey`` (with the power store)
     - 6.34
   * - ``u_quality`` (with the quality table)
     - 1.95
   * - ``u_regs``
     - 0.96
   * - ``u_intake``
     - 0.70
   * - top-level clock cells
     - 41.08
   * - top-level repair and hold buffers
     - 6.11
   * - other top-level cells (logic whose loads name no unit, antenna diodes)
     - 0.05
   * - total
     - 128.26

Power by kind
-------------

The clock network (41.1 mW) and the registers' clock pins (51.6 mW) together
take 72% of the total. Over half of the network sits in the second and third
cluster levels, and the 478 balancing buffers cost 1.4 mW.

.. list-table:: Kinds of cell (mW)
   :header-rows: 1

   * - kind
     - F6
     - estimate, 5_cts
     - estimate, 6_grt
   * - total
     - 128.26
     - 128.91
     - 129.02
   * - register clock pins
     - 51.56
     - 51.33
     - 51.33
   * - register data
     - 9.99
     - 9.67
     - 9.67
   * - clock gate cells (9)
     - 0.06
     - 0.05
     - 0.05
   * - root and spine
     - 0.24
     - 0.28
     - 0.28
   * - branches and nodes
     - 0.98
     - 1.09
     - 1.08
   * - taps
     - 1.24
     - 1.29
     - 1.28
   * - gate buffers
     - 0.50
     - 0.55
     - 0.56
   * - region buffers
     - 2.33
     - 2.50
     - 2.56
   * - cluster level 1
     - 5.99
     - 6.17
     - 6.16
   * - cluster level 2
     - 15.16
     - 15.62
     - 15.62
   * - cluster level 3
     - 8.36
     - 8.61
     - 8.61
   * - cluster level 4
     - 4.72
     - 4.87
     - 4.87
   * - cluster level 5
     - 0.12
     - 0.12
     - 0.12
   * - balancing delay buffers
     - 1.43
     - 1.45
     - 1.45
   * - repair and hold buffers
     - 6.11
     - 5.87
     - 5.95
   * - SRAMs
     - 9.07
     - 9.05
     - 9.05
   * - other logic
     - 10.40
     - 10.37
     - 10.38

How often the registers load
----------------------------

``scripts/power_enables.py`` reads two shares from F6's activity. The clock
share is the toggle rate of a register's clock pin against ``clk_core``'s, so
it shows the existing clock gates (mask banks, survey histograms) and the
slower clocks (``clk_adc`` in the intake, ``pclk`` in the APB registers). The
enabled share comes from each register's hold mux. The script follows the D
input back through up to four cells, finds the net whose value makes D follow
Q, and counts the time that net spends at the other value. A register without
such a net counts as enabled in every cycle. The load share is the product of
the two group averages.

.. list-table:: Register groups on the workload run (F6)
   :header-rows: 1

   * - group
     - registers
     - clock share
     - enabled
     - loads
   * - ``u_fft``, lanes 0 to 3
     - 1,088 each
     - 100%
     - 76.1%, 75.6%, 80.3%, 75.4%
     - 76.1%, 75.6%, 80.3%, 75.4%
   * - ``u_seq``
     - 1,388
     - 100%
     - 61.7%
     - 61.7%
   * - mask banks (``u_mask.bank``), each lane
     - 1,024
     - 1.6%
     - 10.5% to 11.1%
     - 0.2%
   * - rest of ``u_mask``, lanes 0 to 3
     - 99 each
     - 100%
     - 36.3%, 23.6%, 24.5%, 27.4%
     - as enabled
   * - survey histograms (``u_survey.coarse``, ``fine``)
     - 1,600
     - 10.4%
     - 36.7%
     - 3.8%
   * - rest of ``u_survey``
     - 1,035
     - 100%
     - 84.0%
     - 84.0%
   * - lane intake, lanes 0 to 3
     - 246 each
     - 100%
     - 80.1%, 72.8%, 89.7%, 74.2%
     - as enabled
   * - ``u_intake``
     - 515
     - 28.3%
     - 68.7%
     - 19.4%
   * - ``u_quality``
     - 374
     - 100%
     - 43.9%
     - 43.9%
   * - ``u_regs``
     - 237
     - 74.5%
     - 39.9%
     - 29.7%

The engines load in about three cycles of four, close to the 76% of a survey
period that their jobs take (Hakea-IER specification, Period schedule). A
register for which the script finds no hold condition counts as loading in
every cycle, so these shares are if anything high, and the shares of cycles
held are if anything low. The sequencer loads in 62% of cycles and the quality
unit in 44%, yet both are clocked in every cycle.

Expected savings
----------------

Each figure is worked from the tables above. Gating a group saves its clock
pins and the cluster buffers that feed only it, in the share of cycles that it
holds. For a smaller buffer we take the mean internal power of the smaller cell
at the same place in the tree, and the smaller input pin on the net above it
(0.5 x dC x 1.2 V squared x 256 million transitions a second).

.. list-table:: Planned changes for release 1.2 (from F6)
   :header-rows: 1

   * - change
     - saving (mW)
     - how it was worked out
   * - engine gating between jobs
     - 7.4
     - per lane, 4.83 to 4.86 mW of clock pins and 2.92 to 3.22 mW of
       clusters, times the share of cycles held (19.7% to 24.6%)
   * - sequencer gating
     - 4.1
     - 6.62 mW of clock pins and 4.02 mW of clusters, times 38.3%, which is
       an upper bound because the registers that count time must keep running
   * - smaller cluster buffers
     - 8.6
     - 1,781 last-level ``buf_8`` to ``buf_4`` (2.3 uW internal and 0.9 uW on
       the net above, 5.7 mW), and 742 ``buf_16`` to ``buf_8`` (1.7 to
       2.9 uW and 1.6 uW, 2.9 mW)
   * - smaller region and tap buffers
     - 0.7
     - 137 ``buf_16`` to ``buf_8``, 3.6 uW internal and 1.6 uW each
   * - fewer balancing buffers
     - 1.4
     - the 478 ``clk_delay_*`` buffers and their nets, less a few larger
       buffers in the latest regions
   * - all, less 1.1 mW counted twice
     - 21.0
     - smaller buffers in the engine and sequencer clusters also save less
       once those clusters stop

That would bring 128.3 mW to about 107 mW, within the 110 mW limit but 2 mW
short of the 105 mW aim. The cluster buffers are the least certain part,
because a smaller buffer is allowed only where the tree still meets its skew
and slew limits. If only the last level can be made smaller, the saving falls
to 5.7 mW and the total rises to about 110 mW, at the limit, so the aim needs
more gating.
The quality unit (44% loading, 1.94 mW of clock pins) and the survey's
registers outside the histograms are the next candidates.

Estimate at the clock tree and global route stages
--------------------------------------------------

Release 1.2's changes will be judged before detailed routing, so
``make power-estimate POWER_STAGE=5_cts`` (or ``6_grt``) estimates the power of
a stage database. It writes the stage's netlist, runs the testbench's workload
run on it with the kit's cell models in the simulator, and keeps the per-net
activity (SAIF) only if the bench passes. The place-and-route tool routes the
stage globally with the flow's layers and adjustments and writes its estimated
parasitics. OpenROAD's timer then reads the stage, the parasitics and the
activity, runs once with the workload and once with quiet register data, and
``scripts/power_groups.py`` prints the same groups as above. Another build's
layout is read through ``POWER_LAYOUT_DIR``, for example::

    make -j2 THREADS=4 power-estimate POWER_STAGE=5_cts \
        POWER_LAYOUT_DIR=/var/cache/hakea-rc3/layout POWER_NAME=release_1_1_5_cts

The simulator writes only the nets of the design's top, and ``read_saif``
annotates only the pins that a file names, which left 6.5% of the pins
annotated. The script therefore gives each net's toggles and duty to every pin
on the net, as ``read_vcd -nets`` does. The simulation runs in four states, so
the time that a net spends unknown counts in neither its toggles nor its duty.
That is the first 0.21 ms of the 1.24 ms run on the median net, and up to
0.49 ms on datapath registers that no reset clears. Sign-off's two-state run
has no such gap, but the clock pins, which carry most of the power, are never
unknown.

.. list-table:: Release 1.1 (commit 343049f), estimate against F6
   :header-rows: 1

   * - figure
     - F6 (routed, extracted)
     - estimate, 5_cts
     - estimate, 6_grt
   * - total (mW)
     - 128.3
     - 128.9
     - 129.0
   * - clock group of the timer (mW)
     - 41.1
     - 42.6
     - 42.7
   * - register clock pins and data (mW)
     - 51.6 and 10.0
     - 51.3 and 9.7
     - 51.3 and 9.7
   * - pins annotated
     - 508,279 of 510,349
     - 503,877 of 505,945
     - 506,897 of 508,967
   * - global route, simulation, power (s)
     - 
     - 32, 594, 97
     - 28, 403, 96

Both stages come out 0.6 to 0.8 mW above F6. The clock tree is 1.5 mW higher,
because the global routes price its nets a little higher than F6's extraction
of the detailed routes does. Everything else comes out 0.8 mW lower, partly
because later stages still add repair and hold buffers, and partly because of
the four-state gap in the data activity. Outside the clock tree every kind in
the table above agrees with F6 to 0.35 mW or better. The 2,070 pins left unannotated are the read data pins
of the SRAMs and the pins on their nets, which the timer leaves unknown with
sign-off's activity too.

An estimate takes 8.5 minutes from an empty folder (6_grt above, 508 s of wall
time), with the simulation and the global route side by side under ``make -j2``
and one other simulation beside it. With more jobs on the machine the 5_cts run
took 11.4 minutes. The simulation takes four fifths of the time. A two-state trial of the simulator was 17 times
slower on the first 0.1 ms of the workload (276 s against 16 s), so the
four-state run stays.

An estimate fails when the bench fails, when the simulation writes no
activity, or when fewer than 98% of the pins are annotated (sign-off asks for
95%). Two make targets plant a fault and must see the estimate fail on it.
``make power-estimate-fault`` reads the stage's own activity under a scope that
the file lacks. On 6_grt of release 1.1 the session printed::

    activity file: 0 nets under hakea_ier_tb/lane
    annotated pins 7825 of 508967 (1.54%)
    FAIL annotated 1.54% of pins, under 98%

``make power-estimate-bench-fault`` swaps the output buffers of ``dm_i[0]`` and
``dm_i[1]`` in a copy of the stage's netlist. On 5_cts of release 1.1 the
simulator itself exited 0, so it is the bench's verdict that stops the
estimate, and no activity is left behind::

    ERROR 398630.736 ns, cycle 51029: lane 0 output 0: dm (869, -5550), expected (870, -5550)
    BENCH FAIL: 3068 errors in run workload
    the workload run did not pass on build/power/release_1_1_5_cts/bench_fault/hakea_ier.v

Not checked
-----------

The savings are worked from F6's tables and have not been tried on a layout.
The enabled shares rest on the hold condition that the script finds within four
cells of D, and were not compared with the RTL's enables. The estimate was run
on release 1.1 only. Why the
place-and-route tool's power report puts the registers 21.9 mW lower was not
followed up.
