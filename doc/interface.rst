Hakea-IER interface
===================

This document gives what is seen at the ports and registers of ``hakea_ier``,
in enough detail to verify the block from it. The function behind it is in the
specification (``doc/plan.rst``). ``LANES`` is 4; lane *k* uses the bits
named with *k* below.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 128 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_adc``
     - in
     - 1
     -
     - ADC clock, 8 MHz, forwarded with the samples
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - ``adc_valid``
     - in
     - 1
     - ``clk_adc``
     - a sample of every lane is on ``adc_i`` and ``adc_q``
   * - ``adc_i``, ``adc_q``
     - in
     - 12 LANES
     - ``clk_adc``
     - lane k in bits 12k+11:12k, two's complement
   * - ``dm_valid``
     - out
     - LANES
     - ``clk_core``
     - one-cycle pulse for each output sample of lane k
   * - ``dm_i``, ``dm_q``
     - out
     - 16 LANES
     - ``clk_core``
     - lane k in bits 16k+15:16k, two's complement, valid with ``dm_valid[k]``
   * - ``hop_ch``
     - out
     - 8 LANES
     - ``clk_core``
     - hop set, slot k in bits 8k+7:8k, slot 0 best
   * - ``hop_valid``
     - out
     - 1
     - ``clk_core``
     - a hop set is offered
   * - ``hop_ready``
     - in
     - 1
     - ``clk_core``
     - the sequencer takes the set
   * - ``hop_sync``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse, HOP_LEAD samples ahead of a dwell boundary
   * - ``dwell_strobe``
     - in
     - 1
     - ``clk_core``
     - request for a new dwell, one cycle or longer
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB3 completion and error
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes only
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - see below
     - scan chains; chains 0 to 15 on ``clk_core``, 16 on ``clk_adc``, 17 on
       ``pclk``

``scan_out`` is tied low in the RTL and connected when the chains are
stitched.

ADC bus
~~~~~~~

The ADC launches ``adc_valid``, ``adc_i`` and ``adc_q`` on the rising edge of
``clk_adc``; they are valid from 3 ns to 28 ns after that edge at the pins,
and the block captures them on the next rising edge. Every ``clk_adc`` cycle
with ``adc_valid`` high carries one sample of every lane. A sample launched
on edge a_j is counted in the core between 17 and 27 core cycles after a_j,
so a ``dwell_strobe`` driven 14 core cycles after a_j has N_s = j when the
samples before j were launched one ``clk_adc`` cycle apart.

Demodulator outputs
~~~~~~~~~~~~~~~~~~~

Output sample k of a lane is the excised input sample k, as the
specification defines it. ``dm_valid[k]`` pulses a fixed number of core cycles
after input sample k + 2,048 is counted, so the output interval equals the
input interval. A disabled lane keeps ``dm_valid[k]`` low. ``dm_i`` and
``dm_q`` are registered and hold their value between pulses.

Dwell strobe and hop set
~~~~~~~~~~~~~~~~~~~~~~~~

``dwell_strobe`` is registered on ``clk_core``. A strobe is its rising edge;
a long high level counts once. Strobes are ignored while ``CTRL.ENABLE`` is
0. ``hop_sync`` pulses for one cycle in the cycle after sample 512B -
HOP_LEAD is counted, B being the new dwell's first block (specification,
dwells and the hop set).

``hop_valid`` and ``hop_ch`` follow a valid and ready handshake. A set is
taken in a cycle with both high, and ``hop_valid`` falls in the next cycle
unless a newer set is offered at once. A set taken in the cycle before
``hop_sync`` is accepted before it, so the dwell that ``hop_sync`` announces
runs on it (release 1.6; releases 1.2 and 1.3 run that dwell on the set
accepted before). ``hop_ch`` is stable while
``hop_valid`` is high, except that a newer set replaces one that was not
taken, in a single cycle. When ``CTRL.ENABLE`` falls, an offered set is
withdrawn and ``hop_valid`` falls.

APB
~~~

The slave follows APB3. Every register is in the core domain behind a toggle
handshake, so an access has wait states: 6 ``pclk`` cycles for a register, about
8 for a table entry, and more for QTABLE while a quality job or the clear runs.
An access ends with ``apb_pslverr`` high, and changes nothing, where the
table below says so, at an unmapped address, and from the assertion of either
``presetn`` or ``rst_core_n`` until both are released. An access that ends on
one of the first three ``pclk`` edges after ``rst_core_n`` is asserted may end
normally, because the core completed it before the reset. While ``presetn`` or
its synchronized release holds the slave in reset, ``apb_pready`` is low and
no access is accepted.

Registers
---------

Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x0000_0F00
     - 0 ENABLE; 11:8 LANE_EN (bit k enables lane k)
   * - 0x004
     - THRESH
     - RW
     - 0x0000_0018
     - 7:0 THRESH, in eighth-octaves above the median
   * - 0x008
     - QUALITY
     - RW
     - 0x0000_0002
     - 2:0 SHIFT of the score update
   * - 0x00C
     - HOP
     - RW
     - 0x0000_0040
     - 7:0 HOP_LEAD, in samples
   * - 0x010
     - CHAN
     - RW
     - 0x0302_0100
     - 8k+7:8k channel of lane k for dwell 0
   * - 0x014
     - STATUS
     - RO
     - 0x0000_0002
     - 0 RUNNING (reads CTRL.ENABLE); 1 CLEARING (quality table clear in progress); 2 NOSET
       (last scan found fewer than LANES allowed channels); 3 HOP_VALID; 4 REPLACED (an offered
       set was replaced before it was taken, from release 1.3)
   * - 0x018
     - DWELLS
     - RO
     - 0
     - 15:0 STARTED (dwells started since enable, dwell 0 included);
       31:16 MERGED (strobes merged since enable). Both fields wrap at
       65,536.
   * - 0x01C
     - SCAN
     - RO
     - 0
     - 7:0 START of the next selector scan
   * - 0x020
     - ID
     - RO
     - 0x4945_0004
     - 31:8 0x494500; 7:0 LANES
   * - 0x400 to 0x7FC
     - TWIDDLE[t]
     - RW
     - none
     - entry t at 0x400 + 4t: 31:16 C, 15:0 S
   * - 0x800 to 0xBFC
     - QTABLE[c]
     - RW
     - 0x0008_0000 after the clear
     - record of channel c at 0x800 + 4c (specification, quality table)

Other addresses are unmapped.

Rules of access:

- CTRL: a write while ENABLE is 1 that changes LANE_EN ends with PSLVERR and
  changes nothing. ENABLE rising restarts the sample count at 0, dwell 0 on
  the CHAN channels, sets the pass-all flags and clears DWELLS. While ENABLE
  is 0 no sample is counted, so ``dm_valid`` and ``hop_sync`` stay low, and a
  request still waiting when ENABLE falls is dropped. The LANE_EN bits and
  CHAN fields of lanes that do not exist read 0, ignore writes and take no
  part in the LANE_EN check.
- THRESH, QUALITY, HOP and CHAN may be written at any time. THRESH and SHIFT
  are read when a mask pass or update starts, HOP_LEAD when a strobe is
  registered, CHAN when ENABLE rises.
- TWIDDLE: reads and writes while ENABLE is 1 end with PSLVERR, because the
  engines read the table every cycle.
- QTABLE: a read returns the record. A write changes ALLOW (bit 19) only; the
  score and count are kept, because the update may be writing them. The write
  is a read-modify-write in the table's own pipeline. Accesses wait
  (``apb_pready`` low) while the hardware clear, a quality update or a
  selector scan runs, so each access sees the table before or after such a
  job, never in between.
- STATUS.REPLACED (release 1.3) is set at the end of a core cycle in which
  a new set is loaded onto ``hop_ch`` while ``hop_valid`` is high and
  ``hop_ready`` is low, so that the offered set is replaced without being
  taken. A load of a set equal to the offered one sets it too. A set taken
  in the same cycle as the load (``hop_valid`` and ``hop_ready`` both high)
  does not set it, and neither does a set withdrawn because ENABLE falls.
  No set is loaded in a cycle in which CTRL.ENABLE is 0, so a set offered
  when ENABLE falls is withdrawn unchanged, whichever cycle the write lands
  in. The bit stays set until ENABLE rises, which clears it together with
  DWELLS, or until ``rst_core_n`` is asserted. ``presetn`` alone leaves it.
  Release 1.2 reads 0 in this bit.
- Writes to read-only registers end with PSLVERR.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - quality table
     - clear, update, selector scan, APB
     - the clear runs first after reset; APB waits for it. An update and the
       scan that follows it run as one job; an APB access that arrives during
       it waits, and one that is in progress finishes first
   * - quality record
     - two lanes on one channel
     - applied in lane order, the second to the first's result
   * - twiddle table
     - engines, APB
     - APB only while ENABLE is 0, else PSLVERR
   * - power store
     - survey, mask pass
     - one job at a time by the schedule; no APB access
   * - hop set
     - new set before the old one is taken
     - the new set replaces the old one, and STATUS.REPLACED is set (release 1.3)
   * - dwell channels
     - a hop set taken near ``hop_sync``
     - a set taken in the cycle before ``hop_sync`` or earlier serves the dwell
       that it announces; one taken in the cycle of ``hop_sync`` or later
       serves the next dwell (release 1.6)
   * - dwell strobe
     - strobe while a request waits for its ``hop_sync``
     - merged, counted in DWELLS.MERGED, and changes nothing else
   * - dwell strobe
     - strobe after ``hop_sync``, before its boundary
     - a new request, at least two blocks after that boundary. A strobe
       registered in the cycle of ``hop_sync`` is a new request
   * - dwell strobe
     - strobe during a survey
     - no effect on the survey; the request follows the rule above

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The effect of each reset alone is in the specification
(clocks, resets and modes). At the ports:

- ``rst_core_n`` low: ``dm_valid``, ``hop_valid`` and ``hop_sync`` are low;
  APB accesses end with PSLVERR, apart from the case given under APB. After
  release, registers hold their reset values, and QTABLE accesses wait until
  the clear ends (256 core cycles). Samples launched on the first four rising
  ``clk_adc`` edges after release may be ignored too, while the FIFO's write
  side ends its clear.
  The TWIDDLE table keeps its contents through the reset. A TWIDDLE write
  that is in flight when ``rst_core_n`` is asserted ends with PSLVERR and
  leaves its entry either as it was or written, depending on how far it had
  gone. After the reset only a later TWIDDLE write changes the table.
- ``rst_adc_n`` low: samples are ignored and the core counts none, so
  ``dm_valid`` stays low until samples are counted again. After it rises,
  samples launched on the first four rising ``clk_adc`` edges are ignored
  too, while the release passes the synchronizer and the FIFO's clear ends.
- ``presetn`` low: ``apb_pready`` and ``apb_pslverr`` are low.

An access that starts in the first ``pclk`` cycle after a reset ends either
waits and completes normally or ends with PSLVERR, while the release is still
in the synchronizers. It never returns data or has an effect from before the
reset. Accesses that start 8 ``pclk`` cycles or more after the last release
complete normally.

Dual-lane derivative
--------------------

``hakea_ier_dual`` is the same block with ``LANES`` 2. Everything in this
document holds for it with the values below, and STATUS.REPLACED is part of
its function from the start.

.. list-table::
   :header-rows: 1

   * - item
     - ``hakea_ier``
     - ``hakea_ier_dual``
   * - ``adc_i``, ``adc_q``
     - 48 bits each, lanes 0 to 3
     - 24 bits each, lanes 0 and 1
   * - ``dm_valid``; ``dm_i``, ``dm_q``
     - 4 bits; 64 bits each
     - 2 bits; 32 bits each
   * - hop set ``hop_ch``
     - four channels, 32 bits
     - two channels, 16 bits; the selector offers the two allowed channels
       with the lowest score
   * - CTRL reset value; LANE_EN
     - 0x0000_0F00; bits 11:8
     - 0x0000_0300; bits 9:8
   * - CHAN reset value; fields
     - 0x0302_0100; four channels
     - 0x0000_0100; bits 15:0 hold lanes 0 and 1
   * - STATUS.NOSET
     - fewer than four allowed channels
     - fewer than two allowed channels
   * - ID reset value
     - 0x4945_0004
     - 0x4945_0002
   * - STATUS.REPLACED
     - from release 1.3
     - always
   * - scan chains
     - ``scan_in[17:0]``, ``scan_out[17:0]``
     - the same ports and clocks
