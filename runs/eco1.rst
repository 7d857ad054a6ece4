ECO 1: STATUS.REPLACED in the metal layers of release 1.2
=========================================================

ECO 1 adds STATUS bit 4, REPLACED, to release 1.2 with its spare cells and
no change below the metal layers. The RTL change is ``eco/rtl.patch`` and the
testbench change ``eco/tb.patch``; ``make eco1`` applies both to copies,
synthesizes the patched RTL as the reference, and runs the ECO on the final
DEF that ``make`` rebuilds for release 1.2. The plan's section "ECO 1:
replaced hop set" derives the taps, groups and net lengths.

Base
----

The release build's base DEF and run F11's are the same file:
``build/final/hakea_ier.def`` has SHA-256 0a3189684d4913a6dc4892b7a4569de6
1c65c08b048992bac3d9301802fa052d in the fresh clone of F13, in this
session's build of commit 6b5c6c4, and in F11's build of bb0da20. The ECO
starts from that file, and ``build/eco1/base_def.sha256`` keeps its checksum
for each run.

Patch and spares
----------------

The flag is ``u_quality.hop_replaced``, set by a load of ``hop_ch`` while
``hop_valid`` is high and ``hop_ready`` low, and cleared by ENABLE rising or
by ``rst_core_n``. STATUS reads it as bit 4. Eight spare cells of two groups
carry it.

.. list-table::
   :header-rows: 1

   * - cell (lower left, um)
     - inputs
     - output
   * - ``spare_6_10_a21oi`` (2188.3, 1338.1)
     - A1 ``net40911`` (NOT load), A2 high tie, B1 ``_005614_`` (NOT(cfg_enable AND hop_valid))
     - ``eco1_offer``
   * - ``spare_6_10_mux2`` (2183.5, 1338.1)
     - S ``net19699`` (``hop_ready``), A0 ``eco1_offer``, A1 low tie
     - ``eco1_replace``
   * - ``spare_6_10_o21ai`` (2190.7, 1338.1)
     - A1 ``eco1_replace``, A2 the flag, B1 ``net25593`` (NOT rise)
     - ``eco1_replaced_next_n``
   * - ``spare_6_10_inv`` (2193.1, 1338.1)
     - ``eco1_replaced_next_n``
     - ``eco1_replaced_next``
   * - ``spare_6_10_dfrbpq`` (2170.6, 1338.1)
     - D ``eco1_replaced_next``, CLK ``clknet_leaf_14_clk_core_tap_2_3_out``, RESET_B ``net42259``
     - ``u_quality.hop_replaced``
   * - ``spare_5_9_inv`` (1989.1, 1141.6)
     - ``_014718_`` (index 5)
     - ``eco1_status_select_n``
   * - ``spare_5_9_a21oi`` (1984.3, 1141.6)
     - A1 ``eco1_status_select_n``, A2 high tie, B1 ``_014573_`` (register space not in decode)
     - ``eco1_status_select``
   * - ``spare_5_9_mux2`` (1979.5, 1141.6)
     - S ``eco1_status_select``, A0 ``_027797_`` (old read data), A1 the flag
     - ``eco1_status_data``, into ``_138008_``/A2

Routing
-------

The edit changes 21 nets: 8 new ones, 8 that gain a pin, the old read data
and four tie nets. In the scratch session every other net was special and
the wires of 6,144 nets within 60 um of the changed cells (134,521 shapes)
were held. The first round left one Metal1 spacing fault where the flag
group's ``a21oi`` and ``o21ai`` meet, between ``eco1_replace`` on the
``o21ai``'s A1 and the high tie on the ``a21oi``'s A2:

::

    violation type: Metal Spacing
        srcs: net:eco1_replace net:spare_6_10_high
        bbox = (2190.4350, 1340.1150) - (2190.5750, 1340.3250) on Layer Metal1
    route round 1: 4 held nets freed near the violations
    route round 2: 0 violations
    rerouted nets: 21 changed, 4 freed

The four freed nets (``_013872_``, ``u_survey.upd_chan[8]``, ``[16]`` and
``[27]``) lie wholly inside the held area, on Metal1 to Metal4. The route
stage takes 103 s on eight threads and the whole ECO under three minutes.

Trials on the way
-----------------

Four trials came before the mapping above, each stopped at sign-off's frozen
check or the review:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - M1
     - first mapping (``a21oi`` as NOT((load AND hop_valid) OR hop_ready),
       taps on ``hop_valid``'s net and ``rise``'s gate)
     - frozen fails: ``_018067_`` and ``net19902`` lost their Via4 and Metal5
       (34 and 198 um). The review then showed that the mapping computes the
       wrong function (E1, E2)
   * - M2
     - corrected mapping on the same taps, grown nets kept their wires
     - the router laid the grown nets again whole, so Metal5 went again, and
       freed nets that reached out of the held area shorted against wires it
       could not see (19 nets touching, extraction stopped)
   * - M3
     - taps without Metal5, freed nets kept inside the held area
     - frozen fails: three freed nets (``_069185_``, ``net39142``,
       ``u_regs.cfg_chan[7]``) lost Via4 and Metal5, 43 nets rerouted
   * - M4
     - held nets on Metal5 never freed, each ``a21oi`` as a NOR with A2 on
       the high tie
     - frozen 14 of 14, 25 nets rerouted; the whole sign-off of the ECO
       passed every check but ``record``, which needs a ``--record`` run

Frozen check
------------

Sign-off's ``frozen`` check compares the ECO with the base DEF (F13):

::

    PASS  frozen       14 of 14 items passed
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

Ports, pins, pin order, outline, placement, base layers and the clock tree
(but the flag's new sink) are unchanged, and so are Metal5, Via4, TopVia1,
TopMetal1, TopVia2 and TopMetal2. The layers that changed are Metal1 to
Metal4 and Via1 to Via3, on the 25 rerouted nets alone.

New paths
---------

From the final session's extraction (``build/eco1/8_eco1_paths.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - path
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``hop_ready`` to the flag
     - +1.490
     - +0.822
     - +2.585
     - +0.273
   * - registers to the flag (``u_quality.state[1]``, ``cfg_enable``)
     - +3.342
     - +1.594
     - +5.999
     - +0.547
   * - reset to the flag (recovery, removal)
     - +5.314
     - +1.657
     - +6.734
     - +0.563
   * - into ``rdata_held[4]`` (flag and old read data)
     - +2.446
     - +1.246
     - +5.691
     - +0.448

The flag counts among the unscheduled flops (16,692 in the clock report, one
more than release 1.2's), and the report still reads 0.233 ns of skew at the
slow corner and 0.176 ns at the fast one.

Checks
------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a05804f with an empty ``build/`` (F13, 86 minutes) rebuilt release
1.2, signed it off with the same figures as F11, applied ECO 1 and signed it
off, and ran the own checks on both:

::

    SIGNOFF PASS hakea_ier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hakea_ier_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    24 passed, 0 failed

The ECO's release run on the same database (F14,
``signoff run signoff/hakea_ier_eco1.toml --release``) gave SIGNOFF PASS with 31 checks in 30 minutes, its record
comparison of 17 figures included.
Sign-off's ``rtl`` check of the ECO left 832 of 55,707 compare points, the
complex multipliers' products, to its random cycles, as for release 1.2; its
``equiv`` check proved all 17,178 registers. The own checks on the ECO:

- equivalence in two steps against the patched RTL, EQUIVALENT at both
  (28 s in all);
- scan shift through all 18 chains of the ECO's netlist, the flag outside
  them;
- four-state check, pass-all flag check, count-wrap runs and merge count
  check on the patched RTL;
- clock report, hold-buffer share (1.165%), utilization at the start of
  placement (61.42%, the base's), floorplan check on the routed DEF with its
  fill cells left out (64.4%), route check (0 router violations, 0 antenna
  faults, 682 open spare outputs and no other loadless output);
- view comparisons of release 1.3's views with the ECO's block.

The testbench patch was checked on the patched RTL with planted faults:
ten of eleven fail the bench (not cleared by ENABLE rising, set on a take,
set on a fresh offer, set by a scan that finds no set, the offer-state term
dropped, the flag's reset lost, STATUS bit 4 read as 0, cleared by ENABLE
falling, cleared by ``presetn``, and release 1.2's RTL). The eleventh,
``cfg_enable`` dropped from the load term, passes: it matters only if a scan
ends in the one cycle after ENABLE falls while ``hop_valid`` is still high,
and the bench's CTRL writes reach the core on a ``pclk`` grid that cannot aim
at that cycle. It is listed as a weakness. Mutants of the ECO's configuration
caught 26 of 30 and 18 of 20, the same survivors as in release 1.2 (all in
``ier_survey.sv`` and ``ier_seq.sv``); the default draw put no mutant in the
new logic, so none there survived. Coverage is 99.1% of lines and 98.0% of
branches, with every line and branch of the new logic covered.

Lines of F14's report:

::

    PASS  antenna      1 of 1 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 313 s
    PASS  slack        39 of 39 items passed, 319 s
    PASS  clocks       22 of 22 items passed, 501 s
    PASS  frozen       14 of 14 items passed, 727 s
    PASS  power        5 of 5 items passed, 909 s
    PASS  gatesim      24 of 24 items passed, 1226 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  lvs          11 of 11 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  rtl          7 of 7 items passed, 1787 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hakea_ier_eco1: 31 passed; not applicable: rebuilt, levels, faults

Not checked: the kit's extra DRC rules and density, as in release 1.2; the
scan test of the flag and its fan-in, which no chain reaches.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (F11)
     - release 1.3 (F13)
   * - setup slack func slow / typ / fast
     - +0.127 / +1.846 / +2.418 ns
     - +0.127 / +1.845 / +2.366 ns
   * - setup slack shift slow
     - +3.926 ns
     - +3.926 ns
   * - hold slack func slow / typ / fast
     - +0.359 / +0.215 / +0.105 ns
     - +0.359 / +0.215 / +0.105 ns
   * - largest ``clk_core`` arrival, slow with derate / fast
     - 2.602 / 1.214 ns
     - 2.602 / 1.214 ns
   * - skew among unscheduled flops, slow / fast
     - 0.233 / 0.176 ns
     - 0.233 / 0.176 ns
   * - SRAM offsets, slow (farthest from plan)
     - -0.889 to -0.768 ns (0.089)
     - -0.889 to -0.769 ns (0.089)
   * - power on the workload, typical
     - 94.12 mW
     - 94.13 mW
   * - static IR drop, VDD / VSS
     - 0.305 / 0.308%
     - 0.306 / 0.308%
   * - hold-buffer share
     - 1.165%
     - 1.165%
   * - cells synthesized (files.synth)
     - 114,860
     - 114,770
   * - registers
     - 17,177
     - 17,178
   * - placed instances
     - 349,347
     - 349,347
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets routed again
     - 
     - 25 (goal at most 42)
   * - DRC, LVS, antennas
     - clean
     - clean

The resynthesized netlist of the patched RTL has 90 cells fewer than release
1.2's, since synthesis maps the whole design again; the layout keeps release
1.2's cells, and sign-off's ``equiv`` proved all 17,178 registers' next states
of the ECO's netlist equal to it.
