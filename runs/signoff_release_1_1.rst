Sign-off of release 1.1 (runs F5, F6 and F7)
============================================

Release 1.1 carries the sequencer's count-wrap and pause mend
(``count_wrap.rst``), so the design was rebuilt from the RTL and signed off
again on the same outline and flow.

F5: the mended RTL, flow of release 1.0
---------------------------------------

F5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 871a4e1. Synthesis gave 123,396 cells against 122,747, one register
more, and the placement and tree moved with them. Sign-off passed, but with
hold at the fast corner only 0.2 ps clear, and the route check failed::

    PASS  slack        39 of 39 items passed, 440 s
    SIGNOFF PASS hakea_ier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL route_unconnected_supply_pins: 4 unconnected supply pins
    10 passed, 1 failed

The worst hold path runs along a scan chain inside lane 1's multiplier
(``u_cmul_a.im_full[17]`` to ``im_full[23]``, Q to SCD), launched 0.28 ns
before its capture because the two flops hang on different branches below
the lane's clock gate. The closure stage read it at +0.022 ns, and sign-off at
+0.0002 ns. The stage's extraction gives both clock branches 55 to 80 ps less
delay at the fast corner than sign-off's, and the capture branch is the longer
one. The stage repaired hold only below zero, so it left the path alone.

The four floating pins belonged to two delay buffers that the closure stage
had put in front of SRAM clock pins, which release 1.0 had not needed. They
were made by odb and never joined to the supply nets. The final stage's
``global_connect`` joined them in the GDS, so sign-off's LVS passed, but the
route check reads the closure stage's database.

The closure stage now repairs hold up to 0.05 ns (``eco_hold_margin``), which
covers the 15 to 25 ps by which it reads hold better than sign-off, and runs
``global_connect`` after its edits. A trial of the new stage on F5's routed
database gave sign-off hold +0.107 ns and setup +0.110 ns. In F6 the stage
repaired the one setup miss left after routing (-0.098 ns, into lane 1's
butterfly register) with 431 buffers on the slow-corner paths, and hold below
0.05 ns at six endpoints with 243 hold buffers, the worst on scan paths
inside the complex multipliers. Its log lines are kept in
``tools/logs/eco_f6.log``.

.. list-table::
   :header-rows: 1

   * - figure
     - F5
     - F6
   * - hold, fast corner, closure stage
     - +0.022 ns
     - +0.113 ns
   * - hold, fast corner, sign-off
     - +0.0002 ns
     - +0.107 ns
   * - setup, slow corner, sign-off
     - +0.109 ns
     - +0.110 ns
   * - hold buffers added by the closure stage
     - 0
     - 243
   * - hold-buffer share
     - 1.222%
     - 1.302%
   * - floating supply pins at the closure stage
     - 4
     - 0

F6 and F7: release 1.1
----------------------

F6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 343049f, with an empty ``build/``: the flow from synthesis to the
final views (10 minutes), the hand-off views, sign-off's ``slack`` check for
the clock report's parasitics, the whole sign-off run and the project's own
checks, 50 minutes in all. F7 is ``signoff run signoff/hakea_ier.toml
--release`` on the same database and the figures that F6 recorded::

    PASS  rtl          7 of 7 items passed, 1804 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hakea_ier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ...
    11 passed, 0 failed

F7 took 30 minutes and applied the release bars, under which nothing may be
open, and compared its main figures with the 15 that F6 wrote::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hakea_ier: 30 passed; not applicable: frozen, rebuilt, levels, faults

The eleven own checks are those of release 1.0 and the count-wrap runs: the
four-state reset check, the pass-all flag check, the count-wrap runs, the scan
shift through all 18 chains of the routed netlist, the clock report, the
hold-buffer share, the utilization at the start of placement, the
equivalence of the routed netlist with the RTL, the floorplan and route
checks, and the comparisons of the hand-off views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - F6
     - source
   * - worst setup slack, ``func``, slow / typical / fast
     - 0 or more
     - +0.110 / +1.799 / +2.281 ns
     - sign-off ``slack``
   * - worst hold slack, ``func``, slow / typical / fast
     - 0 or more
     - +0.361 / +0.205 / +0.107 ns
     - sign-off ``slack``
   * - worst setup slack, ``shift``, slow / typical / fast
     - 0 or more
     - +5.258 / +6.754 / +7.154 ns
     - sign-off ``slack``
   * - worst hold slack, ``shift``, slow / typical / fast
     - 0 or more
     - +0.361 / +0.205 / +0.107 ns
     - sign-off ``slack``
   * - largest insertion delay, ``clk_core``, slow / fast
     - 3.0 ns or less
     - 2.982 / 1.464 ns
     - ``make clock-report``
   * - largest insertion delay, ``clk_adc``, slow
     - 1.5 ns or less
     - 0.960 ns
     - ``make clock-report``
   * - skew, unscheduled ``clk_core`` flops, slow / fast
     - 0.6 ns or less
     - 0.433 / 0.343 ns
     - ``make clock-report``
   * - SRAM clock offsets, slow corner
     - -0.80 ns within 0.15 ns
     - -0.844 to -0.711 ns (farthest +0.089 ns)
     - ``make clock-report``
   * - SRAM clock offsets, fast corner
     - none
     - -0.405 to -0.282 ns
     - ``make clock-report``
   * - hold buffers
     - under 2% of cell area
     - 1.302%
     - ``make hold-share``
   * - utilization at the start of placement
     - 62% within 2 points
     - 62.19%
     - ``make utilization``
   * - static IR drop, VDD / VSS
     - 3% or less
     - 0.085% / 0.087% (1.02 / 1.04 mV)
     - sign-off ``ir``
   * - power on the workload, typical corner
     -
     - 128.3 mW (clock 41.1 mW)
     - sign-off ``power``
   * - global-route overflow
     - over the reserve only
     - 555 edges, 639 tracks, all with free tracks
     - flow, global route stage
   * - router violations, DRC violations
     - none
     - 0, 0
     - flow and sign-off ``drc``
   * - cells
     - about 103,000 (ceiling 206,000)
     - 123,396 synthesized (117,662 logic cells), 145,293 placed
     - sign-off ``size``, final DEF

The largest ``clk_core`` arrival, 2.982 ns at lane 1's delay-buffer read
registers, is 18 ps inside the target, where release 1.0 had 221 ps. The tree
is built as before, and on the rebuilt placement its latest flop arrives
0.46 ns after the mean, against 0.28 ns in release 1.0, in the same region. The global-route overflow
also rose, from 239 to 555 edges, all with free tracks, and detailed routing
is clean.

Skew schedule
-------------

An excerpt of ``build/views/skew_schedule.rpt`` (offsets in ns from the mean
arrival at unscheduled ``clk_core`` flops, 2.525 ns slow and 1.157 ns fast,
on sign-off's parasitics)::

    group      sink                                           plan    slow    fast distance  check        slack
    sram_clk   u_lane[1].u_lane.u_delay.u_macro/A_CLK        -0.80  -0.797  -0.363   +0.003  ...
    sram_clk   u_lane[3].u_lane.u_tstore0.u_macro/A_CLK      -0.80  -0.711  -0.286   +0.089  setup slow   0.709
                                                                                         hold slow    0.524
                                                                                         setup fast   5.034
                                                                                         hold fast    0.162
    sram_clk   u_survey.u_power.u_macro/A_CLK                -0.80  -0.844  -0.405   -0.044  ...

Over all 15 sinks, the worst setup path through an SRAM clock at the slow
corner is lane 2's transform store 0 read (+0.328 ns), and the worst hold path
at the fast corner is into lane 2's transform store 1 (+0.127 ns).

Paths of the review findings
----------------------------

From sign-off's own endpoint slacks (``timing/func/slow_1p08V_125C/sta.tsv``
of F6), at the slow corner:

.. list-table::
   :header-rows: 1

   * - paths
     - worst setup slack
   * - sequencer broadcasts into lanes 0 / 1 / 2 / 3
     - +3.223 / +3.865 / +4.745 / +3.199 ns
   * - mask writes from the survey into lanes 0 / 1 / 2 / 3
     - +1.311 / +1.308 / +1.303 / +1.333 ns
   * - bin power gather from lanes 0 / 1 / 2 / 3 into the survey
     - +6.172 / +4.898 / +5.671 / +4.684 ns
   * - SRAM read data into the wrapper registers
     - +0.332 ns (lane 3's delay buffer)

Not checked
-----------

Sign-off's own notes list what it left out, as in release 1.0: the kit's extra
DRC rules (``[decks] extra_rules = false``), density (the block is not
filled), the inside of the SRAMs in DRC and LVS, 1,130 of 55,686 compare
points of the ``rtl`` check (the complex multipliers' products), which rest on
20,000 random cycles, and glitch power.
The count-wrap runs stand in for a run of 2^25 samples, which was not made.
