Clock tree, skew schedule and routing
=====================================

These runs take the placed design (P6's floorplan, then the stitched scan
chains) through the clock tree, global and detailed routing to the final DEF
and GDS, and judge each result with sign-off's ``slack``, ``electrical`` and
``clocks`` checks. Latencies in the flow are read on global routes at the slow
corner, because the placement estimate prices the long spine nets at about
2.5 ohm/um and put the SRAM branches 0.5 ns later than the routed wires do.

Gated clusters under the taps (C1)
----------------------------------

The first tree followed the plan literally: spine, H-tree and taps by hand,
the clock gates moved beside the taps, and the tree builder growing everything
below them. Ungated registers arrived 1.9 to 2.4 ns, gated ones up to 3.0 ns,
because a gate adds its own delay, its buffer and a deeper cluster. The lane 0
gate was worst: ten of its registers (``u_lane[0].u_lane.ctl_q[76..85]``) sit
beside the mask banks in column 3, and the tree builder balanced the whole
1,557-register cluster to that 3 mm branch::

    clk_core_gate_0 ... clkbuf_0 -> clkbuf_1 ... clkbuf_9   path depth 10 - 10
    [INFO CTS-0901]  Latency 1571.5 - 1612.0 ps, skew 40.5 ps

The fix has three parts. The gates hang from the H-tree node above their
column, a level above the taps. Each gate's registers are split by column and
band into regions of at most 512, each with its own region buffer and cluster,
so a few far registers get their own small cluster and repeaters instead of
stretching the main one. Every cluster root then gets delay buffers in front of
it until its mean arrival meets the latest large main region, measured again
after each of five rounds.

The SRAM clocks (C2)
--------------------

Hung beside the taps, the SRAM pins came out between -0.58 and -0.90 ns, and
the late ones could not be moved, since delay buffers only add. They now hang
from an SRAM branch per column, fed by a hub beside the last spine buffer, and
arrive 1.05 to 1.2 ns early before the schedule adds delay buffers to bring
each to -0.80 ns against the mean. The last round moves only the SRAMs.

Sign-off on the routed design (R1 to R5)
----------------------------------------

R1 met setup at every corner but read a clk_core latency of 1.77 ns: the spine
nets carried the names of their buffers, and sign-off's timer left every net
that shares its name with an instance without its wires (``clk_core_root/X``
loaded by 16 fF over 1 mm). The nets are now named ``<buffer>_out``. R1 also
failed the fanout limit on nine region buffers that the tree builder had left
unbuilt (up to 20 registers on one buffer) and found ``rst_adc_n`` without a
port buffer after design repair had split its net. Roots over the limit now get
their loads split among buffers, and the global route stage gives every port
that meets logic a buffer again.

R2, with the scan chains stitched, missed hold by 0.27 ns on
``scan_in[4] -> u_lane[1].u_lane.u_intake.sample_old[0]/SCD``. The port budgets
take a register at the mean clock arrival as reference, and the flow had chosen
it before the skew schedule moved the arrivals. The constraints are now read
again after the schedule and after global routing, and both modes are timed,
so the shift links get hold repair too. R3 and R4 still missed that path by
0.07 and 0.14 ns at the fast corner, because sign-off picks its own reference
register. R5 gives the 494 registers behind input ports 0.20 ns of extra hold
uncertainty during repair (0.10 ns on the SRAM clock pins as before), and
passes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, slow (ns)
     - hold, fast (ns)
     - clk_core mean arrival, slow (ns)
     - sign-off checks failing
   * - R1
     - first routed design
     - +0.520
     - -0.008
     - 1.77 (spine unannotated)
     - slack, electrical
   * - R2
     - scan stitched, nets renamed, repeaters to remote regions
     - -0.153
     - -0.267
     - 2.78
     - slack, electrical
   * - R3
     - constraints read again after the schedule, both modes repaired
     - met
     - -0.065
     -
     - slack
   * - R4
     - constraints read again after global routing
     - met
     - -0.143
     -
     - slack
   * - R5
     - extra hold margin behind input ports
     - +0.395
     - +0.038
     - 2.51
     - none

R5's clock figures, from sign-off's figures and from sign-off's slow and fast
parasitics read into the flow's timer (arrivals with the 5% late derate):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clk_core arrival at unscheduled flops, min / mean / max (ns)
     - 2.455 / 2.639 / 2.848
     - 1.109 / 1.258 / 1.474
   * - SRAM clock offsets against that mean (ns)
     - -0.747 to -0.902
     - -0.281 to -0.394
   * - clk_adc mean arrival (sign-off, ns)
     - 1.29
     - 0.58
   * - clock slew at registers, typical (ps)
     - 59
     -
   * - hold buffers (``hold*``), area share
     - 3,109 cells, 1.47%
     -

Global routing ends with 505 gcell edges over the capacity left after the
layer adjustments (650 tracks), all with free tracks, and detailed routing
finishes with no violation and no antenna fault. The crowded edges sit at the
mouths of the channels between lane columns (x 921 um, y 1461 um and x 2736 um,
y 1908 um). Lower adjustments (0.3 on Metal2) still left 24 edges there, so the
cure is keeping logic out of those channels at placement.

Not checked here: the scan shift simulation on the routed netlist, DRC and LVS
of the GDS, antennas by the kit's deck, IR drop, and the project's own clock
and hold-buffer scripts. The sign-off checks were run on a copy of the
configuration pointing at the run's own files.
