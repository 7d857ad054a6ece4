Sign-off of release 1.0 (runs F3 and F4)
========================================

F3 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit bca6e86, with an empty ``build/``. In one invocation it ran the flow
from synthesis through the closure stage and the final views (10 minutes), the
hand-off views (2 minutes), sign-off's ``slack`` check alone for the clock
report's parasitics (4 minutes), the whole sign-off run (29 minutes) and the
project's own checks (2 minutes), 46 minutes in all. F4 is
``signoff run signoff/hakea_ier.toml --release`` on the same database and the
figures that F3 recorded.

::

    PASS  slack        39 of 39 items passed, 455 s
    PASS  electrical   19 of 19 items passed, 452 s
    PASS  clocks       22 of 22 items passed, 868 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  lvs          11 of 11 items passed, 1352 s
    PASS  drc          3 of 3 items passed, 1502 s
    PASS  rtl          7 of 7 items passed, 1755 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hakea_ier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ...
    10 passed, 0 failed

F3 was also the trial of the release as a new user would make it: a fresh
clone and the README's commands alone. Nothing in it failed or needed a step
that the README does not give.

The ten own checks are the four-state reset check, the pass-all flag check,
the scan shift through all 18 chains of the routed netlist, the clock report,
the hold-buffer share, the utilization at the start of placement, the
equivalence of the routed netlist with the RTL, the floorplan and route checks,
and the comparisons of the hand-off views.

F4 took 30 minutes and applied the release bars, under which nothing may be
open, and compared its main figures with the 15 that F3 wrote::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hakea_ier: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal F3's but for the bench's simulation time, since both read the
same database.

The comparisons' planted faults ran on another rebuild of the same commit,
whose final DEF equals F3's, and each was rejected for its fault alone:
``views-abstract-fault`` (a ``hop_valid`` arc 10% slow, 472 ps apart),
``views-spef-fault`` (one net cut from the slow SPEF), ``views-slack-fault``
(the SDC without its mean arrivals, setup 1.71 ns off) and
``clock-report-fault`` (the SRAM plan moved to +0.50 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - F3
     - source
   * - worst setup slack, ``func``, slow / typical / fast
     - 0 or more
     - +0.212 / +1.705 / +2.256 ns
     - sign-off ``slack``
   * - worst hold slack, ``func``, slow / typical / fast
     - 0 or more
     - +0.298 / +0.136 / +0.040 ns
     - sign-off ``slack``
   * - worst setup slack, ``shift``, slow / typical / fast
     - 0 or more
     - +5.446 / +6.434 / +6.981 ns
     - sign-off ``slack``
   * - worst hold slack, ``shift``, slow / typical / fast
     - 0 or more
     - +0.298 / +0.136 / +0.040 ns
     - sign-off ``slack``
   * - largest insertion delay, ``clk_core``, slow / fast
     - 3.0 ns or less
     - 2.779 / 1.328 ns
     - ``make clock-report``
   * - largest insertion delay, ``clk_adc``, slow
     - 1.5 ns or less
     - 1.183 ns
     - ``make clock-report``
   * - skew, unscheduled ``clk_core`` flops, slow / fast
     - 0.6 ns or less
     - 0.324 / 0.206 ns
     - ``make clock-report``
   * - SRAM clock offsets, slow corner
     - -0.80 ns within 0.15 ns
     - -0.843 to -0.738 ns (farthest +0.062 ns)
     - ``make clock-report``
   * - SRAM clock offsets, fast corner
     - none
     - -0.385 to -0.276 ns
     - ``make clock-report``
   * - hold buffers
     - under 2% of cell area
     - 1.169%
     - ``make hold-share``
   * - utilization at the start of placement
     - 62% within 2 points
     - 62.14%
     - ``make utilization``
   * - static IR drop, VDD / VSS
     - 3% or less
     - 0.086% / 0.088% (1.03 / 1.05 mV)
     - sign-off ``ir``
   * - power on the workload, typical corner
     -
     - 126.9 mW (clock 40.3 mW)
     - sign-off ``power``
   * - global-route overflow
     - over the reserve only
     - 239 edges, 241 tracks, all with free tracks
     - flow, global route stage
   * - router violations, DRC violations
     - none
     - 0, 0
     - flow and sign-off ``drc``
   * - cells
     - about 103,000 (limit 206,000)
     - 122,747 synthesized, 143,452 placed
     - sign-off ``size`` and ``placement``

The IR drop is static, with the block fed at every one of its TopMetal2 strap
shapes (28 for VDD, 29 for VSS), as the top's grid will join it. It leaves out
the drop in the top's own grid. Power rests on the bench's workload run
without cell delays, so glitch power is left out.

Skew schedule
-------------

An excerpt of ``build/views/skew_schedule.rpt`` (offsets in ns from the mean
arrival at unscheduled ``clk_core`` flops, 2.500 ns slow and 1.148 ns fast,
on sign-off's parasitics)::

    group      sink                                           plan    slow    fast distance  check        slack
    sram_clk   u_lane[2].u_lane.u_delay.u_macro/A_CLK        -0.80  -0.843  -0.380   -0.043  ...
    sram_clk   u_lane[3].u_lane.u_tstore1.u_macro/A_CLK      -0.80  -0.738  -0.276   +0.062  setup slow   0.560
                                                                                         hold slow    0.715
                                                                                         setup fast   4.944
                                                                                         hold fast    0.206
    sram_clk   u_survey.u_power.u_macro/A_CLK                -0.80  -0.816  -0.385   -0.016  ...

Over all 15 sinks, the worst setup path through an SRAM clock at the slow
corner is lane 1's transform store 0 read (+0.536 ns), and the worst hold
path at the fast corner is into lane 2's transform store 0 (+0.114 ns).

Paths of the review findings
----------------------------

From sign-off's own endpoint slacks (``timing/func/slow_1p08V_125C/sta.tsv``
of F3), at the slow corner:

.. list-table::
   :header-rows: 1

   * - paths
     - worst setup slack
   * - sequencer broadcasts into lanes 0 / 1 / 2 / 3
     - +2.890 / +3.372 / +3.103 / +2.972 ns
   * - mask writes from the survey into lanes 0 / 1 / 2 / 3
     - +1.460 / +1.442 / +1.411 / +1.478 ns
   * - bin power gather from lanes 0 / 1 / 2 / 3 into the survey
     - +5.321 / +6.021 / +5.857 / +5.213 ns
   * - SRAM read data into the wrapper registers
     - +0.538 ns (lane 1's transform store 0)

Not checked
-----------

Sign-off's own notes list what it left out: the kit's extra DRC rules
(``[decks] extra_rules = false``), density (the block is not filled), the
inside of the SRAMs in DRC and LVS, 974 of 55,683 compare points of the
``rtl`` check (the complex multipliers' products), which rest on 20,000 random
cycles, and glitch power.
