Sign-off of release 1.2 (runs F8a to F12)
=========================================

Release 1.2 stops the transform engines and the sequencer's job pipeline
between jobs behind new clock gates, gives every region of a gate's registers
its own copy of the gate, sizes the clock tree's clusters from their loads,
carries spare cells on the base layers, and feeds the static drop check from
the ends of the block's TopMetal2 straps. The design was rebuilt from the RTL
on the outline of RTL freeze. The work before detailed routing is in
``clock_tree_1_2.rst`` and the power of release 1.1 in
``power_release_1_1.rst``.

Runs before the release
-----------------------

F8a (fresh clone of e207e0d)
   The flow passed, but the clock report failed one SRAM clock offset, lane 3's
   transform store 1 at -0.641 ns (0.159 ns from plan), and ``make signoff``
   stopped there, before the sign-off command, because the views waited for
   the clock report to pass. The closure stage had added a delay buffer in
   front of six SRAM clock pins that it read 0.10 to 0.14 ns early. Sign-off
   read those six 0.07 to 0.22 ns later than the stage expected, and the eight
   untouched pins 0.02 to 0.08 ns later. The closure stage now aims at
   -0.84 ns and adds a buffer only to a pin more than 0.09 ns early, and the
   views take the skew schedule from a report that is written whatever the
   result. The sized-down ``clk_adc`` cluster had also reached 1.429 ns of its
   1.5 ns, so ``clk_adc`` keeps the tree builder's cells.

F8 (fresh clone of d2fc0a0)
   Sign-off failed ``electrical`` alone (28 checks passed, 94.1 mW)::

       FAIL  electrical   5 of 19 items passed, 343 s
       fanout/func/slow_1p08V_125C: 2 pins over; worst clk_core_spine_4/X 11 (at most 8), clk_core_corridor/X 9 (at most 8)
       capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap47120/X 411.3 fF (at most 300)

   Further node buffers had been hung on the east and corridor branches,
   which had no output left, and a buffer that the closure stage's repair had
   made across lanes 2 and 3's rows was routed round them. Of the own checks
   the equivalence check ended with no answer after its 1,800 s budget (four
   product bits of lane 1's complex multiplier undecided, 84 gate copies
   without a partner in the RTL), and the floorplan check found chains 3 and
   12 changing clock branch 4 and 3 times. The clock tree now hangs a further
   buffer from the node where the feed is full, the equivalence check runs in
   two steps (RTL against the synthesized netlist, then that netlist against
   the routed one, about 15 s each), and the stitching keeps each gate's flops
   and the ungated flops in one run.

F9a (fresh clone of e519ad5)
   Stopped after the slack check. A second repair of every net on global
   routes in the closure stage had put 87 buffers on old nets, and the
   stage's own extraction read -0.070 ns of setup in lane 1's engine, which
   the route check of CI would fail (sign-off read +0.048 ns). The stage now
   steps up only the buffers it made itself, where global routes show their
   output slew over 1.5 ns (three in F9).

F9 (fresh clone of 303be92)
   ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 47 minutes. Sign-off
   failed on ``electrical`` alone, and all twelve own checks passed::

       FAIL  electrical   5 of 19 items passed
       fanout/func/slow_1p08V_125C: 3 pins over; worst clk_core_spine_4/X 10 (at most 8), clk_core_node_1_east/X 9 (at most 8)
       capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer40647/Y 389.4 fF (at most 300)

   The third fanout miss was ``clk_core_node_2_west`` at 9. The tree script
   counted a branch's free outputs when it hung the gate copies, and the two
   taps of the east strip joined the east branch afterwards. Where a feed was
   full, it hung further node buffers from the node, which then drove 9. The
   capacitance miss is an ``sg13g2_inv_1`` north of a row of macros whose
   loads lie south of it. At the start of the closure stage it read
   0.31 pF. Repair put a buffer by its loads, and the router then took the
   driver's net 800 um west to the corridor and back east, partly on Metal1,
   2,036 um in all. The stage never read its own extraction again, so the
   miss stayed (the final stage's report shows it at 0.39 pF, as sign-off
   does).

   Three changes followed in b3fb341. A feed now counts every load it will
   drive, the strip taps included, and one with no output left gets a twin of
   its driver beside it, on the same input and at the same depth
   (``clk_core_spine_4_twin_1`` and ``clk_core_corridor_twin_1``). The
   closure stage reads every net that repair made or changed on global
   routes, extracts after routing, and repeats repair and routing while that
   extraction shows a slew or capacitance miss, up to three rounds. It also
   repairs setup up to 0.04 ns, because the first build with these changes
   read +0.002 ns in the working tree. In F9 sign-off had read setup 0.055 ns
   better than the stage, but nothing shows that the difference keeps its
   sign.

F10 (fresh clone of b3fb341)
   The same command, 47 minutes. The layout is the same DEF, byte for byte,
   as the working tree gave. The closure stage needed one round. Sign-off
   passed every slew, capacitance and fanout item, and failed ``electrical``
   only because the two pending rows no longer matched a miss::

       FAIL  electrical   19 of 21 items passed, 326 s
               fail pending/fanout/*: nothing fails under the pending row hakea_ier:electrical:fanout/*: remove the row
               fail pending/capacitance/*: nothing fails under the pending row hakea_ier:electrical:capacitance/*: remove the row
       SIGNOFF FAIL hakea_ier (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
       12 passed, 0 failed

   The rows were removed in bb0da20, which changes nothing else.

F11 and F12: release 1.2
------------------------

F11 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
bb0da20, with an empty ``build/``. Its DEF is the same as F10's, byte for
byte. F12 is ``signoff run signoff/hakea_ier.toml --release`` on F11's
database, with its own ``--out`` so that F11's reports stay. F11 took 47 minutes::

    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        39 of 39 items passed, 333 s
    PASS  power        5 of 5 items passed, 1020 s
    PASS  rtl          7 of 7 items passed, 1751 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hakea_ier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ...
    PASS insertion_goal_clk_core_slow_ns 2.602, at most 2.85, at u_seq.line_leg[7][0]$_DFF_P_/CLK
    PASS offset_sram_clk_slow_ns -0.889, within 0.15 of plan -0.80, farthest from plan at u_lane[1].u_lane.u_delay.u_macro/A_CLK, 15 sinks from -0.889 to -0.768, mean -0.830
    FIGURE hold_buffer_share_pct 1.165
    ...
    12 passed, 0 failed

F12 took 31 minutes, applied the release bars, under which nothing may be
open, and compared its main figures with the 15 that F11 wrote::

    PASS  rtl          7 of 7 items passed, 1811 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hakea_ier: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twelve own checks are release 1.1's eleven and the merge count check: the
four-state reset check, the pass-all flag check, the count-wrap runs, the
merge count check, the scan shift through all 18 chains of the routed
netlist, the clock report, the hold-buffer share, the utilization at the start
of placement, the two-step equivalence of the routed netlist with the RTL,
the floorplan and route checks, and the comparisons of the hand-off views.

Figures
-------

Release 1.1's tree cell counts come from estimate E2 (release 1.1's database
at global route, ``runs/clock_tree_1_2.rst``), whose tree the closure stage
keeps apart from its SRAM delay buffers. Every other figure is from the
sign-off run named in the header, and the power groups are the sign-off
power table's, sorted by ``scripts/power_groups.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (F6)
     - F9
     - release 1.2 (F11)
   * - power on the workload, typical corner
     - 110 mW or less (aim 105)
     - 128.3 mW
     - 94.0 mW
     - 94.1 mW
   * - clock network power (sign-off's clock group)
     -
     - 41.1 mW
     - 23.1 mW
     - 23.1 mW
   * - transform engine flops, 4 x 1,088
     -
     - 24.9 mW
     - 13.4 mW
     - 13.4 mW
   * - sequencer flops (1,388 in F6, 1,390 since)
     -
     - 7.1 mW
     - 5.2 mW
     - 5.2 mW
   * - mask bank flops, 4 x 1,024
     -
     - 0.37 mW
     - 0.36 mW
     - 0.36 mW
   * - all flops (17,171; 17,315 with 138 spare flops since)
     -
     - 61.6 mW
     - 47.9 mW
     - 47.9 mW
   * - ``sg13g2_buf_8`` / ``_16`` (count)
     -
     - 20.1 mW (1,945) / 17.2 mW (924)
     - 5.5 mW (785) / 4.2 mW (194)
     - 5.2 mW (758) / 4.2 mW (202)
   * - ``sg13g2_buf_4`` / ``_2`` (count)
     -
     - 2.7 mW (549) / 2.2 mW (1,873)
     - 11.1 mW (2,268) / 2.8 mW (2,046)
     - 11.4 mW (2,295) / 2.9 mW (2,105)
   * - clock gate cells
     -
     - 9
     - 98 (14 gates and 84 copies)
     - 98
   * - tree cells: root and spine, branches and nodes, taps
     -
     - 6, 21, 34 (E2)
     - 6, 31, 32
     - 6, 32, 32
   * - tree cells: gate buffers, region buffers
     -
     - 13, 103 (E2)
     - 0, 98
     - 0, 98
   * - tree cells: cluster levels 1 to 5
     -
     - 377, 1,423, 717, 353, 20 (E2)
     - 413, 1,464, 895, 122, 19
     - 413, 1,464, 895, 122, 19
   * - balancing delay buffers (count)
     -
     - 1.4 mW (478)
     - 1.3 mW (492)
     - 1.3 mW (526)
   * - largest ``clk_core`` arrival, slow (with derate) / fast
     - 3.0 ns (goal 2.85 ns)
     - 2.982 / 1.464 ns
     - 2.614 / 1.230 ns
     - 2.602 / 1.214 ns
   * - mean ``clk_core`` arrival, slow / typical / fast
     -
     - 2.524 / 1.657 / 1.157 ns
     - 2.350 / 1.535 / 1.068 ns
     - 2.342 / 1.538 / 1.074 ns
   * - largest ``clk_adc`` arrival, slow
     - 1.5 ns
     - 0.960 ns
     - 1.015 ns
     - 1.011 ns
   * - skew, unscheduled ``clk_core`` flops, slow / fast
     - 0.6 ns
     - 0.433 / 0.343 ns
     - 0.258 / 0.205 ns
     - 0.233 / 0.176 ns
   * - SRAM clock offsets, slow
     - -0.80 ns within 0.15 ns (aim 0.10)
     - -0.844 to -0.711 ns
     - -0.857 to -0.760 ns (farthest 0.057 ns)
     - -0.889 to -0.768 ns (farthest 0.089 ns)
   * - SRAM clock offsets, fast
     -
     - -0.405 to -0.282 ns
     - -0.365 to -0.233 ns
     - -0.409 to -0.272 ns
   * - setup slack ``func``, slow / typical / fast
     - 0 or more
     - +0.110 / +1.799 / +2.281 ns
     - +0.160 / +1.794 / +2.389 ns
     - +0.127 / +1.846 / +2.418 ns
   * - hold slack ``func``, slow / typical / fast
     - 0 or more
     - +0.361 / +0.205 / +0.107 ns
     - +0.358 / +0.214 / +0.096 ns
     - +0.359 / +0.215 / +0.105 ns
   * - setup slack ``shift``, slow / typical / fast
     - 0 or more
     - +5.258 / +6.754 / +7.154 ns
     - +3.714 / +6.753 / +7.153 ns
     - +3.926 / +6.750 / +7.150 ns
   * - hold-buffer share
     - under 2%
     - 1.302%
     - 1.123%
     - 1.165%
   * - utilization at the start of placement
     - 62% within 2 points
     - 62.19%
     - 61.42%
     - 61.42%
   * - static IR drop ``VDD`` / ``VSS``
     - 3% per rail
     - 0.085% / 0.087% (every strap ideal)
     - 0.300% / 0.322%, fed at the strap ends
     - 0.305% / 0.308%, fed at the strap ends
   * - cells, synthesized (sign-off's count) / placed
     - about 103,000
     - 123,396 / 145,293
     - 114,860 / 136,405
     - 114,860 / 137,537
   * - slew, capacitance, fanout
     - limits
     - met
     - 3 fanout and 1 capacitance misses
     - met

Power stays at 94.1 mW, under the goal of 110 mW and the aim of 105 mW. The
engines' flops fell by 11.5 mW against release 1.1 and the tree's
``sg13g2_buf_8`` and ``_16`` by 28.0 mW, of which the smaller cluster cells
took back 9.4 mW in ``sg13g2_buf_4`` and ``_2``. The two twins add two
``sg13g2_buf_16``, balancing the changed tree took 34 more delay buffers
than F9, and the SRAM offsets now lie up to 0.089 ns from plan, inside the
aim of 0.10 ns. The spare cells add 0.70% of standard-cell
area and count in the utilization.

Equivalence
-----------

Sign-off's ``rtl`` check rests on 20,000 random cycles for 832 of 55,704
compare points in F11 (the complex multipliers' products). On the same
layout F10 left 1,112 points to the random cycles, 216 of them outside the
multipliers, so the share that the check proves varies between runs. The
project's own equivalence check proved the routed netlist of F11 equal to the
RTL in two steps, both EQUIVALENT (exit 0)::

    RTL against the synthesized netlist ended with status 0 after 10 s
    synthesized netlist against the layout's ended with status 0 after 11 s

Not checked
-----------

As in release 1.1, sign-off left out the kit's
extra DRC rules, density, the inside of the SRAMs and glitch power. The drop
was computed with both edges feeding every strap. The count-wrap runs stand in
for a run of 2^25 samples. Mutant 109 of sign-off's control draw survives its
locked testbench, and the project's merge count check catches it.
