First full sign-off
===================

Run F1 took the full-size flow of commit 83dc52f (RTL of 8f169d3) from a clean
build to GDS in about eight minutes on eight threads, then ran the whole
sign-off command on it in 39 minutes with twelve jobs, the kit's extra DRC
rules left out as at a release. Every check passed but ``record``, which had
no row yet.

::

    PASS  slack        39 of 39 items passed, 495 s
    PASS  clocks       22 of 22 items passed, 919 s
    PASS  power        5 of 5 items passed, 1151 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  mutants      2 of 2 items passed, 1670 s
    PASS  lvs          11 of 11 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 1813 s
    PASS  rtl          7 of 7 items passed, 2320 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=124.43 period_ns=7.8125 setup_slack_ns=0.39498 hold_slack_ns=0.038479
    SIGNOFF FAIL hakea_ier (not signed off): 29 passed; failed: record

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.395
     - +0.335
   * - func
     - typical
     - +1.740
     - +0.144
   * - func
     - fast
     - +2.279
     - +0.038
   * - shift
     - slow
     - +1.459
     - +0.335
   * - shift
     - typical
     - +5.647
     - +0.144
   * - shift
     - fast
     - +7.057
     - +0.038

Sign-off's clock figures: mean ``clk_core`` arrival 2.51 ns at the slow
corner, skew 0.38 ns, port-register skew 0.19 ns, clock slew 59 ps at the
typical corner. Static IR drop was 0.079% on VDD and 0.088% on VSS, at 124.4 mW
on the workload run. The placed design has 143,225 cells at 47.9% of the core.

A trial run on the layout before it had failed ``parasitics`` on 28 input
nets. The buffers that the global-route stage puts at those ports had names
such as ``port_apb_paddr[4]_buffer``, and the timer read the brackets as a bus
bit, so the nets' parasitics matched no pin. The names now leave the brackets
out, and the check passes.

Not covered by the command: the ``rtl`` check rests on 20,000 random cycles
for 978 of 55,683 compare points (the complex multipliers), the kit's extra DRC
rules and the density rules were not run, and the SRAMs are black boxes to DRC
and LVS. IR drop is static and fed over the block's own TopMetal2 straps, the
supply pins at which the controller's grid joins it.

The project's own checks on the same database: the clock report met every
target (insertion 2.51 ns, skew 0.23 ns, SRAM offsets -0.66 to -0.80 ns), the
hold cells came to 1.54% of the cell area, the scan shift simulation passed
all 18 chains, the routed netlist was proved equal to the RTL, and the
utilization check failed at 45.5% against 62%.

Run F2 repeated the whole command on the same database with ``--record``,
which wrote the 15 recorded figures to ``runs/signoff.csv``. Every check
passed and the verdict was SIGNOFF PASS, in 51 minutes with ten jobs while CI
ran beside it.
