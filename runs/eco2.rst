ECO 2: a hop set taken before hop_sync, in the metal layers of release 1.3
==========================================================================

On releases 1.2 and 1.3 and on the derivative, a dwell whose ``hop_sync``
follows a take by one cycle was scored against the set accepted before,
because the take reaches the sequencer one cycle after ``sync_now`` latched
the channels (review finding R31). ECO 2 mends it on release 1.3's routed
database with spare cells, and the derivative carries the same RTL in a new
run of its flow. The plan's section "ECO 2: hop set taken before hop_sync"
gives the function, cells and routing; this record gives the runs that
decided them.

The failing case
----------------

The handshake run's new sessions take dwell 0's set {4, 5, 6, 7} two cycles,
one cycle and no cycle before the ``hop_sync`` of the dwell at block 4, at
HOP_LEAD 64 and at 0, and check all 256 quality records against the dwell
rule. The bench measures the ``hop_sync`` edge of the dwell at block 2 after
its sample's ``clk_adc`` edge (23 core edges in every run), predicts the next
one from it, and fails unless the take lands in the intended cycle. On the
RTL without the mend the one-cycle session fails at both leads (``make
eco2-hop-take``)::

    ERROR 3786160.692 ns, cycle 484660: lead 64, take in cycle h-1: QTABLE[0] is 0x00380378, expected 0x002802a0
    ERROR 3787260.692 ns, cycle 484801: lead 64, take in cycle h-1: QTABLE[4] is 0x00080000, expected 0x00180180
    ERROR 5543635.692 ns, cycle 709631: lead 0, take in cycle h-1: QTABLE[4] is 0x00080000, expected 0x00180180

8 records at each lead at four lanes, 4 on the derivative; a copy with
``late_take`` held at 0 fails the HOP_LEAD 0 session alone, on the same
records (R32: the sessions first ran at HOP_LEAD 64 alone, where that copy
passed every run). The mended RTL passes all twelve runs on both levels.

Layout trials
-------------

Each trial ran the ECO's edit, route, splice and final sessions on release
1.3's final DEF (``make eco2-layout``, about 3 minutes on 8 threads) and was
judged on the flow's own timing at the slow corner, where release 1.3 has
+0.559 ns into ``dwell_chan``, +1.070 ns into ``announced_chan`` and +0.059 ns
over the whole block.

.. list-table::
   :header-rows: 1

   * - run
     - gates
     - worst new path (slow setup)
     - cause
   * - H1
     - every point of both hold trees gated behind its repeater (``a21oi`` or
       ``mux2``)
     - -0.928 ns, ``dwell_chan[0]``
     - an ``a21oi_1`` drives 8 hold pins (0.915 ns slew), and its input, the
       OR copy's output, gains a 775 um branch
   * - H2
     - gates in front of repeaters whose input has no Metal5 wire
     - -0.504 ns, ``dwell_chan[31]``
     - the OR copy that serves the dwell pins alone is gated behind it, a
       ``mux2_1`` driving 6 inverters (0.127 pF, 0.78 ns)
   * - H3
     - as H2, ``take`` split into copies, bit 11 muxed at its D pin
     - -1.147 ns, ``announced_chan[11]``
     - bit 11 passes a gated hold net and then its D mux, two spare groups
   * - H4
     - one gated OR copy for all dwell pins, the gate on its start input;
       bit 11's hold pins left ungated
     - -0.290 ns, ``dwell_chan``
     - the ``mux2`` on the start input adds 0.47 ns and loads the ``a21o``
       before it (0.32 to 0.50 ns)
   * - H5
     - the gate on the rise input of the other OR copy, which takes every
       dwell branch, its own three other loads moved to the first copy
     - +0.168 ns, ``announced_chan[15]``; ``dwell_chan`` +0.367 ns
     - released

Between H2 and H3 two routes stopped. In the first, the copies of ``take``
reached a group at the east edge of the sequencer, where a held net that
leaves the held area ran over the ``mux2``'s pin, and 2 router violations
stayed; the copies now take groups inside the box of their net. In the
second, the router took a copy of ``take`` out of the 60 um held area, and
ECO 2's held area is now 100 um. Before H1 one route stopped because the
session keyed the changed nets by the listed name while the database
escapes brackets (``u_quality.hop_taken_set\[11\]``), so that net was held
and left unrouted; the route session now keys them by the database's name.

H5 keeps the block's worst setup slack at release 1.3's +0.059 ns and its
fast-corner hold at +0.119 ns (``build/eco2/8_eco2.rpt``)::

    slack slow setup 0.059 tns 0.000 hold 0.361 tns 0.000
    slack fast setup 2.357 tns 0.000 hold 0.119 tns 0.000

It connects 17 spare cells in 12 groups, changes the pins of 49 nets and
routes 52 again (3 held nets freed near 2 violations of the first round, 0
left in the second), with no wire on Metal5 or above. ``make eco2-equiv``
proves the layout's netlist equal to the resynthesized patched RTL in two
steps, RTL against the synthesized netlist (37 s) and that against the
layout's (19 s), both EQUIVALENT.

Sign-off of the ECO
-------------------

Run H6 is ``signoff run signoff/hakea_ier_eco2.toml`` on H5's database with
the bench of commit 07a8859 (sessions at HOP_LEAD 64 alone), before the
release run (F21, ``runs/release_1_6.rst``).

It took 54 minutes on 8 threads and ended SIGNOFF FAIL on ``record`` alone,
because ``runs/signoff.csv`` had no row for the new level yet (a recorded
run writes it); the other 30 checks passed::

    PASS  frozen       14 of 14 items passed, 774 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed, 2739 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL hakea_ier_eco2 (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (F19)
     - ECO 2 (H6)
   * - setup slack, 5% OCV
     - +0.127 ns
     - +0.127 ns
   * - hold slack
     - +0.105 ns
     - +0.105 ns
   * - workload power, typical corner
     - 94.1 mW
     - 94.2 mW
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 25 (limit 42)
     - 52 (limit 98)
   * - mutants, all modules and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - ``rtl`` compare points on random cycles
     - 1,105 of 55,707
     - 1,111 of 55,713

Its worst setup and hold paths are release 1.3's; the ECO's own paths have
more slack on sign-off's extraction than on the flow's. The mutant draw is
that of the patched RTL and put no mutant in the ECO's new logic; the
``late_take`` fault that the hop take targets plant stands in for one.

The derivative
--------------

The derivative's RTL patch carries the same change, and its flow ran again
from synthesis (run D13, ``make dual-gds`` on 6 threads, 5 minutes from placement to the final DEF):
setup +0.231 ns and hold +0.073 ns on the flow's own view, no router
violation. Its trial sign-off on that database (run D14) passed 28 checks;
``mutants`` stayed open at 24 of 30 with the same six survivors, whose own
proofs pass again once survivor 27's induction holds the two new registers
equal (``make dual-mutant-proofs``), and ``record`` failed on the changed
layout's figures (1,612 excepted endpoints against 1,608 recorded), which a
recorded run writes anew.

Not run
-------

Scan does not reach ``sync_q`` or ``late_take`` (R36). The kit's extra DRC
rules did not run on the ECO's GDS (``make full-drc``, outside CI). No run
goes through a take with ENABLE falling in the cycle of ``hop_sync``; the
review traced that case through the RTL.
