Integration notes
=================

Hakea-IER is delivered as one hard block, ``hakea_ier``, for the controller
top. This page lists what the top must provide and what it receives. The
ports and registers are specified in the interface document, and the function
in the specification.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``hakea_ier.gds``
     - merged with the kit's cell and SRAM layouts
   * - abstract
     - ``hakea_ier.lef``
     - pins on Metal1 to Metal5, supply pins on TopMetal2
   * - timing
     - ``hakea_ier_slow.lib``, ``hakea_ier_typ.lib``, ``hakea_ier_fast.lib``
     - each corner written in a session of its own
   * - netlist
     - ``hakea_ier.v``
     - the final netlist with scan stitched
   * - parasitics
     - ``hakea_ier_slow.spef``, ``hakea_ier_fast.spef``
     - extracted from the routed database
   * - constraints
     - ``hakea_ier_func.sdc``, ``hakea_ier_shift.sdc``
     - the block's own modes
   * - skew schedule
     - ``skew_schedule.rpt``
     - each scheduled offset, its path, plan and achieved value at both
       corners

Clocks and resets
-----------------

``clk_core`` enters at the northwest corner and must come from the SoC clock
generator beside it. ``clk_adc`` enters on the east edge with the ADC bus, and
``pclk`` on the west edge with APB. The three clocks are asynchronous to each
other, and the block synchronizes every crossing itself. Each reset is
asynchronous, active low, and is released inside the block through its own
synchronizer, so the top needs no reset sequencing. A reset of one domain alone
is allowed at any time.

The SRAM clock pins run 0.80 ns ahead of the block's flops by design (the skew
schedule). This is internal to the block and needs nothing from the top, but
the top's clock latency model of the block must come from the timing views,
which include it.

Timing budgets
--------------

The port budgets are those of the specification, and the block meets them
against the mean clock arrival at its port registers. The ADC bus is timed
against the ``clk_adc`` pin (valid 3 ns to 28 ns after the rising edge).

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget
   * - ADC
     - east
     - input valid 3 ns to 28 ns after the rising ``clk_adc`` at the pins
   * - demodulators
     - south
     - output delay 3.5 ns on ``clk_core``
   * - sequencer
     - north
     - ``hop_*`` 4.3 ns in and out, ``dwell_strobe`` 3.1 ns on ``clk_core``
   * - APB
     - west
     - 10 ns in and out on ``pclk``

Every port is characterized with an ``sg13g2_buf_4`` driver and a 15 fF load.

Power
-----

The supply pins are the TopMetal2 straps of the block's grid (VDD and VSS),
where the controller's grid joins it. The block keeps its static IR drop to 3%
of the supply on each rail, fed from those straps. In the controller the drops
of the two levels add, so the top must hold its own share of the rail budget
below the remainder.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and every clock runs at
25 MHz. There are 18 chains: 0 to 15 on ``clk_core``, 16 on ``clk_adc`` and 17
on ``pclk``. ``test_mode`` also opens every clock gate and takes the resets
straight from the reset ports. Outside test both inputs must be tied low.
