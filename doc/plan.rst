Hakea-IER specification
=======================

Hakea-IER is the interference excision receiver of the field-link gateway.
Four receive lanes take complex samples from a quad ADC at 8 MS/s, remove
narrowband interferers in the frequency domain and stream the cleaned samples
to the demodulators. At the start of every dwell each lane surveys its band.
The survey builds the excision mask and scores the lane's channel in a quality
table, from which the block proposes the next hop set to the radio sequencer.

The block is one level, ``hakea_ier``, taken flat from RTL to GDS in IHP
SG13G2. There is no hardened partition, so there is no hierarchy to time
across and no flat timing across levels to run. ``LANES`` (2 to 4) sets the
size; the design is built with 4.

Ports and registers are specified in the interface document. This document
gives the function, the arithmetic (bit-exact, as the reference model in
``model/`` implements it), the schedule and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - sample intake
     - ``u_intake`` and ``u_lane[k].u_lane.u_intake``
     - ADC capture, asynchronous FIFO, delay buffer control, Hann window on
       the survey read
   * - transform engine
     - ``u_lane[k].u_lane.u_fft``
     - radix-4 ping-pong engine on the two transform stores, forward and
       inverse
   * - survey averaging and median normalizer
     - ``u_survey``
     - bin power, two-block average in the power store, log-power histogram
       per lane, median, mask generation
   * - mask and output formatting
     - ``u_lane[k].u_lane.u_mask``
     - two 512-bit mask banks, mask application, output rounding, ``dm_*``
   * - quality table and hop selector
     - ``u_quality``
     - record update, hardware clear after reset, selection, ``hop_*``
       handshake
   * - APB registers
     - ``u_regs``
     - APB3 slave on ``pclk``, handshake bridge into ``clk_core``, control,
       status and table windows
   * - sequencer
     - ``u_seq``
     - period and dwell timing, ``dwell_strobe`` and ``hop_sync``, job
       order, store addresses, twiddle fetch and broadcast

Every lane runs the same schedule in lockstep under ``u_seq``, because the
four ADC channels convert on the same edge with one valid. That is what lets
one single-port twiddle table serve four transform engines.

Samples, blocks and periods
---------------------------

A sample is counted when it leaves the asynchronous FIFO into ``clk_core``.
Samples are numbered from 0, the first sample counted after ``CTRL.ENABLE``
rises. A block is 512 samples; block *b* holds samples 512b to 512b+511. A
period is the time in which one block is counted, 8,192 core cycles at the
nominal rate, so the schedule follows the ADC's real rate. Period *p* starts
when sample 512p is counted.

Each lane writes its samples into its delay buffer, which gives them back
exactly 1,024 samples later. The delayed stream is collected block by block
into a transform store, excised in the next period and read out in the one
after that. Output sample *k* therefore leaves when input sample *k* + 2,048
is counted, one output for every input. ``dm_valid`` is first asserted for
input sample 2,048 after enable.

Data flow of one lane
---------------------

Samples are 12-bit two's complement. On entry they are multiplied by 8 and
held as 16-bit I and Q, two samples to a 64-bit delay-buffer word (the even
sample in bits 31:0, Q above I). The factor of 8 leaves room for the square
root of 2 by which a twiddle can raise one component of a full-scale point;
a clipped ADC tone would overflow 16 bits at a factor of 16. The output stage
doubles the inverse result with saturation, so with every bin passing the
output is the input times 16.

Transform
~~~~~~~~~

Points are 16-bit I and Q, two points to a 64-bit store word (point 2w in bits
31:0 of word w). A 512-point transform is four radix-4 passes and one radix-2
pass. Each pass reads 256 words from one store and writes 256 words to the
other.

Forward pass *s* (1 to 4) works on sub-transforms of length L = 512/4^(s-1)
(512, 128, 32, 8) with stride S = L/4. A butterfly takes the points n, n+S,
n+2S and n+3S, where m = n mod S. Its outputs go back to the same four
positions, leg k to n+kS. With legs x0 to x3 (complex, integer):

- y0 = x0 + x1 + x2 + x3
- y1 = x0 - j x1 - x2 + j x3
- y2 = x0 - x1 + x2 - x3
- y3 = x0 + j x1 - x2 - j x3
- z_k = y_k / 4 on each component, rounded to the nearest with ties to even,
  then saturated to 16 bits
- out_k = z_k times W^e with e = m k 512/L (mod 512), rounded as below

Forward pass 5 is radix-2 on the points 2w and 2w+1 of each word:
z0 = (x0 + x1) / 2 and z1 = (x0 - x1) / 2, rounded with ties to even and
saturated. It has no twiddle.

Ties go to even because rounding them up biases every bin the same way, and
the inverse then adds that bias up over all 512 bins into the first sample of
each block (about 350 output LSB on average). In integers, with arithmetic
shifts, y / 4 rounds as (y + 1 + ((y >>> 2) & 1)) >>> 2 and y / 2 as
(y + ((y >>> 1) & 1)) >>> 1.

The forward transform is decimation in frequency with natural order in. It
scales by 1/512 in all, so position p of the result holds bin
k = p[8:7] + 4 p[6:5] + 16 p[4:3] + 64 p[2:1] + 256 p[0] of the DFT
X[k] = sum x[n] exp(-2 pi j n k / 512), divided by 512.

The inverse is the transpose. Inverse pass 1 is radix-2 on the two points of
each word, y0 = x0 + x1 and y1 = x0 - x1. Inverse passes 2 to 5 are the
radix-4 passes of forward passes 4 to 1 (stride 2, 8, 32, 128), with the
twiddle first and the butterfly after:

- x'_k = x_k times conj(W^e), e = m k 512/L as in the forward pass
- y0 = x'0 + x'1 + x'2 + x'3
- y1 = x'0 + j x'1 - x'2 - j x'3
- y2 = x'0 - x'1 + x'2 - x'3
- y3 = x'0 - j x'1 - x'2 + j x'3

Inverse sums are saturated to 16 bits and never scaled, so the inverse has
unity gain and gives natural order out, in the positions where the forward
transform took its input.

Twiddles come from the twiddle table: entry *t* (0 to 255) holds C in bits
31:16 and S in bits 15:0, loaded over APB. W^e for e below 256 is C - jS of
entry e, and for e of 256 and over it is the negated entry e - 256. The
software loads C = round(32768 cos(2 pi t / 512)) and
S = round(32768 sin(2 pi t / 512)), each limited to 32,767. Where e is 0 the
point passes unchanged (no multiply). Otherwise, with a + jb times C - jS:

- re = (a C + b S + 16384) >>> 15
- im = (b C - a S + 16384) >>> 15

and conj(W^e) exchanges the signs of the S terms. Both results are saturated
to 16 bits. Saturation means a result above 32,767 becomes 32,767 and one
below -32,768 becomes -32,768.

Survey
~~~~~~

The survey takes a live block from the delay buffer, windows it and runs the
forward transform on it. The Hann window uses the cosine of the twiddle
table: for point t, with r = t mod 128 and (C, S) entry r, the cosine c_t is
C, -S, -C or S for t div 128 = 0, 1, 2 or 3. The window value is
h_t = (32768 - c_t) >> 1 (0 to 32,768), and the windowed point is
(x h_t + 16384) >>> 15 on each component.

Bin power is P = I^2 + Q^2 of the transform result, an unsigned 32-bit value.
It is kept as a 16-bit floating value, exponent in bits 15:11 and mantissa in
bits 10:0. Encoding: below 2,048 the exponent is 0 and the mantissa is P;
otherwise the exponent is bitlength(P) - 11 and the mantissa P >> exponent
(truncated). The decoded value is mantissa << exponent.

The first survey block of a dwell writes the encoded power of every bin into
the power store. The second block reads it back and writes
enc((dec(first) + P) >> 1), the two-block average. The log-power of a bin is
taken from the decoded average v. It is 0 for v = 0, and otherwise
8 msb + (((v << 3) >> msb) & 7), where msb = floor(log2 v). Log-power runs from
0 to 255 in eighth-octave steps.

The median M of a lane is the smallest log-power at which the running count of
bins, from log-power 0 up, reaches 256. It is found in two steps, so a lane
needs 32 counters rather than 256. During the second block each average
increments a coarse histogram at log-power bits 7:3. The bucket in which the
running count reaches 256 holds the median. A refining pass then reads the 512
averages again and counts the eight levels inside that bucket, which gives M
exactly. A mask pass then reads the 512 averages once more. A bin is masked when its log-power is
above M + THRESH (THRESH from the register of that name, compared without
overflow), and the number of masked bins is that lane's count m (0 to 512).

Excision
~~~~~~~~

Each collected block runs the forward transform, then every masked bin is set
to 0 and the inverse transform runs. A block uses the mask of the dwell to
which it belongs (its samples were received during that dwell), from that
lane's bank for the dwell. Each lane has two mask banks, used by alternate
dwells. A bank also has a pass-all flag. The flag is set by reset and by
``CTRL.ENABLE`` rising, and is cleared by the mask pass that fills the bank.
While it is set, every bin passes.

The output sample is the inverse result times 2, saturated to 16 bits. With
every bin passing, each output sample lies within 384 LSB (of the 16-bit
output, per component) of the input times 16. That bound was measured on the
model over random noise, full-scale tones at random frequencies and a clipped
tone. On noise the error is 21 LSB rms.

Dwells and the hop set
----------------------

Dwell 0 starts at block 0 after enable, on the channels of the ``CHAN``
register. Every later dwell starts at a block boundary that the block chooses
after a request on ``dwell_strobe``, and is announced by ``hop_sync``.

Let N_s be the number of samples counted before the cycle in which
``dwell_strobe`` is registered high, and D the first block of the dwell
announced last (the current dwell, or the next one once its ``hop_sync`` has
gone out). The new dwell starts at the smallest block B with
512B >= N_s + HOP_LEAD and B >= D + 2. ``hop_sync`` is a one-cycle pulse in
the cycle after sample 512B - HOP_LEAD is counted, so the radio retunes
exactly HOP_LEAD samples ahead of the boundary. A strobe that arrives while a
request waits for its ``hop_sync`` is merged with it and counted in
``DWELLS.MERGED``. The rule B >= D + 2 counts from the dwell that the last
``hop_sync`` announced even where its boundary has not been reached, so
every dwell has at least two blocks.

The first two blocks of every dwell are surveyed. A lane's channel during a
dwell is the one given by the hop set accepted last before that dwell's
``hop_sync``. Before the first acceptance after enable it is the channel of
``CHAN``.

The quality table holds one 32-bit record for each of the 256 channels:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 17:0
     - SCORE
     - smoothed count of masked bins, 8 fraction bits
   * - 18
     - (0)
     - reads 0
   * - 19
     - ALLOW
     - the selector may offer the channel
   * - 31:20
     - SURVEYS
     - surveys scored, saturating at 4,095

After the mask pass of a dwell the quality unit updates the record of each
enabled lane's channel, lanes in order 0 to LANES-1. With d = 256 m - SCORE
and shift = ``QUALITY.SHIFT``, the new score is 256 m for a shift of 0 and
SCORE + ((d + 2^(shift-1)) >>> shift) otherwise. SURVEYS counts up and ALLOW
is kept. Two lanes on one channel are applied in turn, the second to the
first's result.

The selector then scans all 256 records, starting at the channel after the
one it offered in slot LANES-1 last time (0 after reset) and wrapping after
255. It offers the LANES allowed channels with the lowest score, best first
in ``hop_ch`` slot 0. A tie goes to the channel met first in the scan, so
channels of equal score are offered in turn. With fewer than LANES allowed
channels no set is offered and ``STATUS.NOSET`` is set. The set is held on
``hop_ch`` with ``hop_valid`` high until ``hop_ready`` is high. A newer set
replaces one that was not taken.

Timing of the hop set: for a dwell that starts at block D the set is offered
after sample 512(D+2) is counted, and within 4,200 core cycles of the
``clk_adc`` edge that presents the dwell's last survey sample (sample
512(D+2) - 1), against the limit of 8,192. At the nominal rate that is before
sample 512(D+2) + 263 is counted, so a ``hop_sync`` after sample
512(D+2) + 384 always follows the offer.

When ``CTRL.ENABLE`` falls, the median search, mask pass, quality update and
selector scan that have started still complete, and the quality table keeps
their update. Their set is offered only if ``CTRL.ENABLE`` is 1 again when the
scan ends.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - ``clk_core``
     - 7.8125 ns
     - SoC clock generator, northwest corner
     - everything but the two below
   * - ``clk_adc``
     - 125 ns
     - forwarded by the ADC, east edge
     - ADC capture and the FIFO write side
   * - ``pclk``
     - 25 ns
     - APB, west edge
     - APB slave and the bridge's ``pclk`` side

The three clocks are asynchronous to each other. Every crossing is a two-flop
synchronizer, a toggle handshake with held data, or the Gray-pointer FIFO,
each behind a wrapper. Each clock has its own active-low reset
(``rst_core_n``, ``rst_adc_n``, ``presetn``), asserted asynchronously and
released through a synchronizer of its own domain.

The sample FIFO and the APB bridge have state on both sides, and each is reset
as a whole by either side's reset. The foreign reset is caught asynchronously
by a flag in the local domain and passed through two synchronizer stages, and
it clears the local side synchronously. Pointers and toggles that cross from a
domain that can be reset alone pass four stages, one more than the clear, so
the clear always acts first. No lane can then see a sample tick that another
lane misses.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - all core state returns to reset, registers included. The FIFO write
       side and the bridge's ``pclk`` side are cleared. ``hop_valid``,
       ``hop_sync`` and ``dm_valid`` are low. After release the quality table
       is cleared for 256 cycles.
   * - ``rst_adc_n``
     - the ADC capture and the FIFO are cleared. Samples in the FIFO are lost
       and the core counts none until the reset ends. The core keeps its
       state, so the stream resumes with the next sample.
   * - ``presetn``
     - the APB slave and the bridge are cleared. An access in flight is
       abandoned, and a write in flight may or may not have taken effect.
       Core registers keep their values.

The modes are ``func`` and ``shift``. There are 18 scan chains, stitched by
location after the first global placement: chains 0 to 15 on ``clk_core`` hold
1,042 or 1,043 flops each, chain 16 on ``clk_adc`` 396 and chain 17 on ``pclk``
90. Flops behind clock gates are in the chains too, and no chain ends on a
synchronizer's first stage. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and every clock runs at 40 ns. ``test_mode`` enables every
clock gate and takes the resets straight from the reset ports.

Clock gates, behind a wrapper on ``sg13g2_slgcp_1``, stop a disabled lane, the
histograms outside the survey and the mask banks outside the mask pass. Flags
and port registers that must act while their unit is stopped stay on the
ungated clock.

Memories
--------

All are the kit's single-port macros behind a wrapper that registers the
inputs and registers the read data at once. Byte masks are tied to all ones,
BIST inputs tied off and A_DLY tied to 1.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - instances
     - word
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784 x 191 um)
     - 13
     - ``u_lane[k].u_lane.u_delay``, ``u_lane[k].u_lane.u_tstore0``,
       ``u_lane[k].u_lane.u_tstore1``, ``u_survey.u_power``
     - two samples, two points, or four lanes' bin power
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (417 x 119 um)
     - 2
     - ``u_quality.u_table``, ``u_seq.u_twiddle``
     - one channel record, or one twiddle

Store areas
~~~~~~~~~~~

Each transform store has a low half (words 0 to 255) and a high half (256 to
511). In period p, with q = p mod 2:

.. list-table::
   :header-rows: 1

   * - area
     - use in period p
   * - ``T[q]`` low
     - stream: the result of the block collected in period p-2 is read out
       while the delayed block of period p is written in, word by word
   * - ``T[1-q]`` low
     - excision of the block collected in period p-1: ten passes, ping-pong
       with ``T[q]`` high
   * - ``T[q]`` high
     - excision scratch, survey scratch
   * - ``T[1-q]`` high
     - survey scratch
   * - delay buffer
     - sample n in word (n mod 1024)/2, so block b stays whole during period
       b+1, when the survey reads it

Ten passes end in the store where they started, so the roles swap each
period. The power store holds one word per transform position p (bin rev(p)),
lane k in bits 16k+15:16k. Mask bank bit p belongs to position p too, so the
excision needs no reordering.

Period schedule
---------------

The job pipeline leaves every eighth cycle to the stream, which reads and
writes the delay buffer and ``T[q]`` low at one access per sample tick. Jobs
in one period run in this order: the survey of block p-1 if it is one of its
dwell's first two blocks, then the excision. After a dwell's second survey
block the median search, mask pass, quality update and selector run beside
the excision, on their own memories. The workload run of the testbench
measures 4,116 cycles from the ADC edge of the last survey sample to
``hop_valid``.

.. list-table::
   :header-rows: 1

   * - job in one period
     - core cycles
   * - survey first pass (window and twiddle reads, 8 table reads for 4
       words)
     - 512
   * - survey passes 2 to 4
     - 768
   * - survey last pass, paced by the power store's read-modify-write
     - 1,024
   * - excision, 10 passes with two twiddle-bound passes of 384
     - 2,816
   * - pass turnarounds, 15 at 20
     - 300
   * - stream slots, one cycle in eight
     - 780
   * - total in a survey period, of 8,192
     - 6,200 (76%)

.. list-table::
   :header-rows: 1

   * - step after the last survey sample reaches the pins
     - core cycles
   * - capture, FIFO and delay buffer write
     - 30
   * - survey of the second block, with stream slots
     - 2,700
   * - median search (bucket scan and refining pass)
     - 560
   * - mask pass
     - 600
   * - quality updates
     - 20
   * - selector scan
     - 270
   * - total, against the limit of 8,192
     - about 4,200

The mask of a dwell starting at block D is in its bank by the end of period
D+2, and the excision of block D starts in period D+3.

Derived margins
---------------

Quality-table loop. The update accepts a channel every other cycle, back to
back on one channel, and the forward mux, subtract, shift and add close in one
cycle, because the read-to-write loop leaves no other register to borrow from.
An 18-bit subtract, a barrel shift of up to 7 and an 18-bit add take about
3.5 ns at the slow corner, against 7.58 ns after uncertainty.

SRAM read. A 512-word read takes 6.45 ns at the slow corner, 6.8 ns with 5%
OCV, of the 7.81 ns period. With the macro clocks 0.80 ns early a read keeps
about 1.3 ns of slack after 0.23 ns of uncertainty and the wrapper register's
setup.

Floorplan
---------

The outline is a 1.4:1 rectangle. The start is a die of 3.65 x 2.61 mm with
the core inset 40 um (3.57 x 2.53 mm, 9.03 mm^2), which puts the estimated
5.6 mm^2 of cells and macros at 62%. The outline is fixed at RTL freeze from
the measured area.

- A north strip holds the shared macros with their pins facing south: the
  twiddle table at the centre, the power store east of it, the quality table
  west of it, next to the ``hop_*`` and ``dwell_strobe`` pins. The
  sequencer, survey normalizer, quality unit and twiddle broadcast sit in the
  band below.
- Below it, four lane columns of equal width, lane 0 in the west. From north
  to south a column holds its delay buffer (pins south), the intake band,
  transform store 0 (pins south), the engine band, transform store 1
  (mirrored, pins north into the engine band), and the mask and output band
  above that lane's ``dm_*`` pins.
- The ADC capture and FIFO sit at the east edge beside the ``adc_*`` and
  ``clk_adc`` pins, so the ``clk_adc`` tree stays short (at most 1.5 ns at
  the slow corner). Samples go west in ``clk_core`` through one pipeline
  register a column.
- The APB slave and bridge sit at the west edge, near the clock pin.
- Channels between macros are at least 40 um, and macros sit in N or MX
  orientation only.

RTL freeze is at commit 8f169d3. The measured placed area is 4.31 mm\ :sup:`2`
(2.26 of cells, 2.05 of macros), so 62% at 1.4:1 would give a core of 3.12 x
2.23 mm. That core is narrower than the four lane columns need (four
784 um macros and three 40 um channels, 3.28 mm with the halos), so the
smallest outline that holds the floorplan is a die of 3.36 x 2.40 mm, which
starts placement at about 54%. The design still runs on the start outline
until the frozen outline is chosen.

Clock tree and skew schedule
----------------------------

Insertion delay is at most 3.0 ns to every flop and macro clock pin at the
slow corner. The far core corner is 6.1 mm of wire from the northwest pin, so
the ``clk_core`` tree has a hand-placed spine of ``sg13g2_buf_16`` stages
about every 1 mm on wide upper metal, east along the north band to the centre,
then an H-tree to two taps in each lane column. The tree builder builds only
the clusters below the taps, with each clock gate driving a single buffer.

As built, each lane column has three taps (north band, intake band and engine
band). The clock gates hang from the H-tree node above their column rather
than from a tap, because under a tap the gated registers arrived 0.5 to 0.9 ns
after the ungated ones. Each gate's registers are split into regions by column
and band, each with its own buffer and cluster. The SRAM clock pins hang from
an SRAM branch in each column, fed by a hub beside the last spine buffer, and
delay buffers alone set each SRAM's offset. The ``clk_adc`` tree is a trunk
west along the intake band, because the ADC capture registers spread over all
four columns. The run record of the clock tree gives the figures.

.. list-table::
   :header-rows: 1

   * - segment
     - slow corner
   * - root buffer
     - 0.10 ns
   * - spine to the centre and H-tree to a column tap
     - 1.45 ns
   * - clock gate
     - 0.25 ns
   * - three cluster levels
     - 0.45 ns
   * - total to a flop, before derate
     - 2.25 ns

Skew among unscheduled flops is at most 0.6 ns. The SRAM inputs need a long
hold (A_DIN about 1.06 ns and A_ADDR about 0.92 ns at the slow corner, 0.41
and 0.38 ns at the fast one), so the macro clocks run early while the
registers that feed and capture them stay with the ordinary flops.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - planned offset, slow corner
   * - ``sram_clk``
     - clock pins of all 15 SRAMs
     - -0.80 ns
   * - everything else
     - the wrapper registers included
     - 0 (the mean of unscheduled flops)

Offsets are measured from the mean arrival at unscheduled ``clk_core`` flops
and must land within 0.15 ns of plan. At the tolerance (-0.65 ns) each SRAM
data and address pin needs one delay cell, about 1,030 cells or 16,000 um^2,
a quarter of the hold-buffer budget of 2% of standard-cell area.

Power grid
----------

TopMetal1 straps run north-south and TopMetal2 straps east-west over the whole
core, Metal1 rails follow the rows, and Metal5 stripes cross each macro's
Metal4 supply pins (VDD!, VDDARRAY! and VSS!). Signals route on Metal1 to
Metal5. Static IR drop is at most 3% of the supply on each rail. The block's
supply pins are its TopMetal2 straps.
