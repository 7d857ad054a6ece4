Sign-off of release 1.2 (runs F8a to F10)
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

F9: release 1.2, not signed off
-------------------------------

F9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 303be92, with an empty ``build/``, 47 minutes in all. Its layout is
the same DEF, byte for byte, as the flow gave in the working tree. Sign-off
failed on ``electrical`` alone, and all twelve own checks passed::

    FAIL  electrical   5 of 19 items passed
    fanout/func/slow_1p08V_125C: 3 pins over; worst clk_core_spine_4/X 10 (at most 8), clk_core_node_1_east/X 9 (at most 8)
    capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer40647/Y 389.4 fF (at most 300)
    PASS  power        5 of 5 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF FAIL hakea_ier (not signed off): 28 passed; failed: electrical
    ...
    12 passed, 0 failed

The fanout misses come from the order of the clock tree script: a branch's
free outputs are counted when the gate copies are hung, and the two taps of
the east strip and the further node buffers join it afterwards. The
capacitance miss is a net that timing repair made, which the closure stage's
own extraction reads under 300 fF. Both stand in ``signoff/pending``. The
release run (F10) was not made, since its bars allow nothing open, and
``runs/signoff.csv`` still holds release 1.1's recorded figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.1 (F6)
     - release 1.2 (F9)
   * - power on the workload, typical corner
     - 110 mW or less (aim 105)
     - 128.3 mW
     - 94.0 mW
   * - clock network power (sign-off's clock group)
     -
     - 41.1 mW
     - 23.1 mW
   * - transform engine flops, 4 x 1,088
     -
     - 24.9 mW
     - 13.4 mW
   * - sequencer flops (1,388 in F6, 1,390 in F9)
     -
     - 7.1 mW
     - 5.2 mW
   * - mask bank flops, 4 x 1,024
     -
     - 0.37 mW
     - 0.36 mW
   * - all flops (17,171; F9 with 138 spare flops)
     -
     - 61.6 mW
     - 47.9 mW
   * - ``sg13g2_buf_8`` / ``_16`` (count)
     -
     - 20.1 mW (1,945) / 17.2 mW (924)
     - 5.5 mW (785) / 4.2 mW (194)
   * - ``sg13g2_buf_4`` / ``_2`` (count)
     -
     - 2.7 mW (549) / 2.2 mW (1,873)
     - 11.1 mW (2,268) / 2.8 mW (2,046)
   * - balancing delay buffers (count)
     -
     - 1.4 mW (478)
     - 1.3 mW (492)
   * - clock gate cells
     -
     - 9
     - 98 (14 gates and 84 copies)
   * - largest ``clk_core`` arrival, slow (with derate) / fast
     - 3.0 ns (goal 2.85 ns)
     - 2.982 / 1.464 ns
     - 2.614 / 1.230 ns
   * - mean ``clk_core`` arrival, slow / typical / fast
     -
     - 2.524 / 1.657 / 1.157 ns
     - 2.350 / 1.535 / 1.068 ns
   * - largest ``clk_adc`` arrival, slow
     - 1.5 ns
     - 0.960 ns
     - 1.015 ns
   * - skew, unscheduled ``clk_core`` flops, slow / fast
     - 0.6 ns
     - 0.433 / 0.343 ns
     - 0.258 / 0.205 ns
   * - SRAM clock offsets, slow
     - -0.80 ns within 0.15 ns
     - -0.844 to -0.711 ns
     - -0.857 to -0.760 ns (farthest 0.057 ns)
   * - SRAM clock offsets, fast
     -
     - -0.405 to -0.282 ns
     - -0.365 to -0.233 ns
   * - setup slack ``func``, slow / typical / fast
     - 0 or more
     - +0.110 / +1.799 / +2.281 ns
     - +0.160 / +1.794 / +2.389 ns
   * - hold slack ``func``, slow / typical / fast
     - 0 or more
     - +0.361 / +0.205 / +0.107 ns
     - +0.358 / +0.214 / +0.096 ns
   * - setup slack ``shift``, slow / typical / fast
     - 0 or more
     - +5.258 / +6.754 / +7.154 ns
     - +3.714 / +6.753 / +7.153 ns
   * - hold-buffer share
     - under 2%
     - 1.302%
     - 1.123%
   * - utilization at the start of placement
     - 62% within 2 points
     - 62.19%
     - 61.42%
   * - static IR drop
     - 3% per rail
     - 0.085% VDD (every strap ideal)
     - 0.322% (3.87 mV), fed at the strap ends
   * - cells, synthesized (sign-off's count) / placed
     - about 103,000
     - 123,396 / 145,293
     - 114,860 / 136,405
   * - slew, capacitance, fanout
     - limits
     - met
     - 3 fanout and 1 capacitance misses (pending)

The power goal of 110 mW in the sign-off configuration passed, with 94.0 mW,
which is also under the aim of 105 mW. The engines' flops fell by 11.5 mW and
the tree's ``sg13g2_buf_8`` and ``_16`` by 27.6 mW, of which the smaller
cluster cells took back 9.0 mW in ``sg13g2_buf_4`` and ``_2``. The spare
cells add 0.70% of standard-cell area and count in the utilization.

Equivalence
-----------

Sign-off's ``rtl`` check rests on 20,000 random cycles for 832 of 55,704
compare points (the complex multipliers' products). The project's own
equivalence check proved the routed netlist of F9 equal to the RTL in two
steps, both EQUIVALENT (exit 0)::

    RTL against the synthesized netlist ended with status 0 after 10 s
    synthesized netlist against the layout's ended with status 0 after 11 s

Not checked
-----------

The release run was not made. As in release 1.1, sign-off left out the kit's
extra DRC rules, density, the inside of the SRAMs and glitch power. The drop
was computed with both edges feeding every strap. The count-wrap runs stand in
for a run of 2^25 samples. Mutant 109 of sign-off's control draw survives its
locked testbench, and the project's merge count check catches it.
