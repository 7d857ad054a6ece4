Closure stage on the routed rows (run P13)
==========================================

Run P12 routed clean and passed sign-off's ``slack`` and ``clocks`` checks, but
two items stayed open. Eleven pins failed ``electrical``: seven scan enable pins
of the survey's bin power registers at 2.641 ns slew (limit 2.507 ns) and four
long bin power nets up to 336.3 fF (limit 300 fF). Lane 3's transform store 1
had its SRAM clock 0.158 ns later than plan on sign-off's parasitics, outside
the 0.15 ns tolerance. Both had the same cause. Design repair and the balancing
rounds of the tree judge the nets on global routes, and the routed wires of
long nets came out longer, and the branches to the far rows slower, than those
estimates.

We added a closure stage (``make eco``, ``flow/eco.tcl``) that works on the
routed database. The route stage now extracts its parasitics as sign-off does
(the kit's rule file, the LEF's via resistances, maximum and minimum RC by
scaling) and the closure stage reads them. It then

- reads each SRAM clock offset as the clock report defines it, and takes out
  the delay buffer in front of a pin that is more than 0.05 ns late, or adds
  buffers where one is more than 0.05 ns early,
- runs design repair with ``test_mode`` and ``scan_en`` free and 5% of the
  limits in hand,
- repairs setup and hold only where the extracted slack is negative,
- locks every old cell, legalizes only new and resized ones, and routes again
  only the nets whose pins or cells changed.

P13 is P12's flow (the same databases through detailed routing) with this
stage. It took 111 s on eight threads. Its own extraction read the slow setup
at -0.063 ns before the changes, where sign-off had read +0.030 ns, so it
is somewhat pessimistic, as intended.

::

    SRAM u_lane\[3\].u_lane.u_tstore1.u_macro offset -0.673 ns, +0.127 ns from plan, delay buffer removed (0.105 ns)
    closure changes: 169 cells new, resized or moved, 7 routed nets to route again

The repair and router lines of the stage's log are kept in the tools folder
(``tools/logs/eco_p13.log``).

Eight SRAM clock pins lost their delay buffer (lanes 0, 2 and 3). Design repair
added 14 buffers and resized 5 cells, and setup repair added 155 buffers and
resized 15 cells for the one endpoint that read negative, in lane 0's complex
multiplier. The incremental route was clean after
its first iteration.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's parasitics)
     - P12 routed
     - P13 after closure
   * - setup slack, slow corner (sign-off ``slack``)
     - +0.030 ns
     - +0.212 ns
   * - hold slack, fast corner (sign-off ``slack``)
     - +0.040 ns
     - +0.040 ns
   * - ``electrical``
     - 11 pins over
     - passed
   * - SRAM offsets, slow corner (``make clock-report``)
     - -0.827 to -0.642 ns
     - -0.843 to -0.738 ns
   * - farthest offset from plan
     - +0.158 ns
     - +0.062 ns
   * - SRAM offsets, fast corner
     - -0.385 to -0.235 ns
     - -0.385 to -0.276 ns
   * - insertion delay ``clk_core``, slow and fast
     - 2.779 and 1.328 ns
     - 2.779 and 1.328 ns
   * - skew ``clk_core``, slow and fast
     - 0.325 and 0.206 ns
     - 0.324 and 0.206 ns
   * - hold buffers (``make hold-share``)
     -
     - 1.169%

The P12 column was measured again on this session's rebuild of P12's flow,
which gave the same sign-off figures as P12. Only ``slack``, ``electrical`` and
``clocks`` of the sign-off command ran on P13 (``--only``); the whole run is
recorded in the sign-off record. Both ``signoff/pending`` rows were removed.
