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

The block holds sample numbers modulo 2^25 and block numbers modulo 2^16, so
its count wraps every 4.2 s at 8 MS/s. Nothing in the schedule depends on the
wrap: only the first sample after ``CTRL.ENABLE`` rises starts dwell 0, and
every rule below holds for a run of any length.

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
request waits for its ``hop_sync`` is merged with it, counted in
``DWELLS.MERGED``, and changes nothing else. A strobe registered in the cycle
of ``hop_sync`` is a new request. The rule B >= D + 2 counts from the dwell
that the last ``hop_sync`` announced even where its boundary has not been
reached, so every dwell has at least two blocks. Once sample 512(D + 2) is
counted the rule is met for good, so a strobe that comes after a pause of any
length (more than 2^15 blocks, say) is scheduled from its own arrival.

The first two blocks of every dwell are surveyed. A lane's channel during a
dwell is the one given by the hop set accepted last before that dwell's
``hop_sync``, a set taken in the cycle before ``hop_sync`` included. Before
the first acceptance after enable it is the channel of ``CHAN``.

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
first's result. With no lane enabled, each dwell's scan still runs and offers
a set, and no record is updated.

The selector then scans all 256 records, starting at the channel after the
one it offered in slot LANES-1 last time (0 after reset) and wrapping after
255. It offers the LANES allowed channels with the lowest score, best first
in ``hop_ch`` slot 0. A tie goes to the channel met first in the scan, so
channels of equal score are offered in turn. With fewer than LANES allowed
channels no set is offered and ``STATUS.NOSET`` is set. The set is held on
``hop_ch`` with ``hop_valid`` high until ``hop_ready`` is high. A newer set
replaces one that was not taken, and from release 1.3 the replacement sets
``STATUS.REPLACED`` (ECO 1).

Timing of the hop set: for a dwell that starts at block D the set is offered
after sample 512(D+2) is counted, and within 4,200 core cycles of the later
of the ``clk_adc`` edge that launches the dwell's last survey sample (sample
512(D+2) - 1) and one ``clk_adc`` cycle before the edge that launches the
next sample, against the limit of 8,192. At the nominal rate that is before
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
     - 125 ns (8 MHz) within 500 ppm, at any phase to ``clk_core``. It may
       pause or stop.
     - forwarded by the ADC, east edge
     - ADC capture and the FIFO write side
   * - ``pclk``
     - 25 ns (40 MHz) or longer. It may stop between accesses.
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
1,043 or 1,044 flops each, chain 16 on ``clk_adc`` 396 and chain 17 on ``pclk``
90. Flops behind clock gates are in the chains too, and no chain ends on a
synchronizer's first stage. A chain takes each clock gate's flops in one run
and the ungated flops of its clock in one run, and a gate with fewer flops
than half a chain is followed by a larger branch, so a chain changes clock
branch at most twice, which keeps the hold-risk links between branches few. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and every clock runs at 40 ns. ``test_mode`` enables every
clock gate and takes the resets straight from the reset ports.

Clock gates, behind a wrapper on ``sg13g2_slgcp_1``, stop a disabled lane, the
histograms outside the survey, the mask banks outside the mask pass, and the
transform engines and the sequencer's job pipeline between jobs. Flags and
port registers that must act while their unit is stopped stay on the ungated
clock. Every gate takes ``clk_core`` itself, never another gate's output,
because a gate behind a gate adds a stage to the insertion delay. Where two
conditions stop a group, they are combined into one enable.

Job clock gates
~~~~~~~~~~~~~~~

A transform engine works only while a job runs: the excision's 2,816 cycles
and its pass turnarounds in every period, and the survey in a dwell's first two
periods. In release 1.1 its registers still took every clock edge outside the
stream slots, so the 4,352 engine flops of the four lanes (1,088 a lane)
burned about 24.9 mW of the 128.3 mW on the workload in sign-off run F6, about
5.7 uW a flop. A flop behind a closed gate costs almost nothing there (the mask
banks' 4,096 flops, clocked in 1.6% of the cycles, took 0.37 mW). We therefore
stop each engine, and the
sequencer's job pipeline that feeds it, whenever no job event is in flight.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable register
     - enable true for
   * - ``u_lane[k].u_lane.u_cg_engine``
     - the engine (``u_fft`` with its two ``ier_cmul``), 1,088 per lane
     - ``engine_on`` in the lane, on the ungated clock
     - a job event in flight, outside the stream slot, lane enabled
   * - ``u_seq.u_cg_job``
     - job delay line payload (254), twiddle registers (408), twiddle fetch
       pipeline and exponents (36)
     - ``job_clock_on`` in the sequencer, on the ungated clock
     - a job pending or running, or an event in the delay line, outside the
       stream slot

The sequencer computes the engine enable of each lane cycle as one more bit of
the lane control bus, ``engine``. It is true when the sequencer is busy with a
job or any tap of its event delay line holds a valid event, and the cycle is
not a stream slot. The bit passes the same two register stages as the other
bus flags (``bus_flags`` in the sequencer, then ``engine_on`` in the lane), so
it reaches the engine in the same cycle as the controls of that lane cycle.
Both stages are reset. The lane register takes the bit ANDed with the lane's
enable, so one gate stops the engine both between jobs and in a disabled lane,
and it sits on the ungated clock because it must fall while the lane clock is
stopped. The engine's registers then lose their own slot enable, which the
gate carries.

The sequencer's gate must already be open in the cycle in which a job's first
event enters the delay line, so its register looks one cycle ahead. It loads
(``job_pending`` or ``busy`` or any valid event in the line) and "the next
cycle is not a stream slot". The valid bits of the delay line and the fetch
pipeline, the job state and the broadcast register stay on the ungated clock,
because they must drain and clear while the payload stands still. The
twiddle registers keep their own load enable, which is true only inside the
gate's window.

Held values. An engine register that stands still keeps what the last job left
in it, where release 1.1 filled it with idle data. Neither reaches a store or a
port. A store write needs the write tap of a valid event, and every word
written is computed only from the reads of its own radix-4 group (or its own
word in a radix-2 pass). Those reads enter the engine at the capture tap, five
logical cycles after their event, and the write follows ten logical cycles
later, so the pipeline has been refilled from the new job before its first
write. The bin power register towards the survey loads only at the power
taps of a valid event, as before. Delay-line payload behind a closed gate is
read only at taps whose valid bit is clear, so it selects nothing (a read
address without a request, a leg or a mask word outside the mask pass).

Test. ``test_mode`` drives the gates' SCE pins, so in ``shift`` and in test
mode every register behind them takes every clock edge and the chains shift
through them unchanged. The gated flops are in the chains like the others.

Resets and enable. ``rst_core_n`` alone in mid-job clears the job state, the
bus flags and both enable registers, so both gates close in the first cycle of
the reset. The engine registers have no reset and keep their values, which the
next job overwrites as above. ``rst_adc_n`` alone stops the sample stream but
not a running job, and the gates stay open until its last event has left the
delay line. ``presetn`` alone leaves the core and the gates untouched. When
``CTRL.ENABLE`` falls in mid-job, the job state and the valid bits clear, and
the gates close two cycles (sequencer) and three cycles (engines) later.

First cycle. A job starts (``job_start``) at the earliest in the cycle after
``job_pending`` is set. In that cycle the enable register loads
``job_pending``, so the sequencer's gate is open in the job's first busy
cycle, in which the first event enters the line. The engine bit of that lane
cycle reaches the lanes with the event's other controls, and the first engine
register that takes the event's data loads one tap after the capture tap, by
when the gate has been open for at least five lane cycles. The survey and the
excision of a period run as one job, so the gates stay open from the first
survey pass to the last inverse pass.

Enable timing. Every region of a gate's registers gets its own copy of the gate
at the region's centre (see Clock tree and skew schedule). The balancing delay
buffers stand between the copy and its region buffer, so a copy's clock
arrives up to about 2 ns before that of its registers, and before that of the
enable register, which hangs from an ordinary tap: a copy near the corridor
sees its clock at about 0.5 to 0.8 ns and its registers at about 2.5 ns. The
latch must see the enable before the copy's own rising edge. At the slow
corner the path from the enable register therefore has the 7.81 ns period less
up to 2.0 ns of early gate clock, 0.23 ns of uncertainty, about 0.25 ns of OCV
on the two clock paths, about 0.4 ns of clock-to-output and about 0.1 ns of
latch setup, which leaves about 4.8 ns for the wire. The enable net reaches
every copy of its gate, up to about 2.5 mm apart where a gate's registers
spread over several bands, with no logic between register and latches. Repair
buffers it like any other long net, and then it needs about 1.5 ns, so the
path keeps about 3.3 ns of slack. Hold at the latch is safe at both corners,
because the enable register always clocks after the copy.

Shares of ``clk_core`` cycles in the workload run of the testbench
(``make activity``), measured on release 1.1 with the new enables computed
from the sequencer's state:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - clocked, release 1.1
     - clocked, job gates
   * - engine, each lane
     - 1,088
     - 100% (loads in 87.50%)
     - 39.35%
   * - job delay line payload
     - 254
     - 100% (loads in 87.50%)
     - 39.36%
   * - twiddle registers
     - 408
     - 100% (loads in 11.57%)
     - 39.36%
   * - twiddle fetch pipeline and exponents
     - 36
     - 100% (loads in 87.50%)
     - 39.36%
   * - mask banks, each lane (for reference)
     - 1,024
     - 1.62%
     - 1.62%
   * - histograms (for reference)
     - 1,600
     - 10.36%
     - 10.36%

About 1.2 uW of an engine flop's 5.7 uW is data toggling during jobs, which no
gate removes (the twiddle registers, clocked every cycle but loading in 11.6%
of them, took 4.5 uW a flop in run F6). With the flop figures of run F6 the
engines then take about 4,352 x (0.39 x 4.5 + 1.2) uW, about 13 mW instead of
24.9 mW, and the job pipeline about 1.5 mW instead of about 3.4 mW. The clock
tree below the new gates, which ran on every edge, also runs 39% of the time.
These are estimates from release 1.1's power report, and the power run of the
new netlist gives the figure.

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
measures 4,116 cycles from the ``clk_adc`` edge that launches the last survey
sample to ``hop_valid``.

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
OCV, of the 7.81 ns period. With the derates, the macro clocks' planned
0.80 ns buys about 0.69 ns of useful offset. After 0.23 ns of uncertainty and
the wrapper register's setup, a read keeps about 0.85 ns of slack at plan and
about 0.4 ns at the tolerance (-0.65 ns). So the read margin, not hold, limits
any reduction of the offset.

Floorplan
---------

The design started on a 3.65 x 2.61 mm outline sized for the estimate. The
outline was fixed at RTL freeze (commit 8f169d3) from the measured area, and on
it the macros stand in rows, one row for each lane, with a shared band across
the middle of the die.

Outline
~~~~~~~

The placer's input holds 2,053,306 um\ :sup:`2` of standard cells, scan flops
included, and 2,050,308 um\ :sup:`2` of macros, 4.104 mm\ :sup:`2` in all. At
62% that needs a core of 6.62 mm\ :sup:`2`. A 1.4:1 die with the core 40 um
inside it then comes to 3,140 x 2,243 um. The rows start on the site grid, a
little inside the core, so placement starts at 62.1% of the row area
(``make utilization`` reads the placer's input).

.. list-table::
   :header-rows: 1

   * - outline
     - size
   * - die
     - 3,140 x 2,243 um, 7.04 mm\ :sup:`2`
   * - core, 40 um inside the die
     - 3,060 x 2,163 um
   * - rows on the site grid, from x 40.32 um and y 41.58 um
     - 3,059.52 x 2,158.38 um, 6,603,607 um\ :sup:`2`
   * - utilization at the start of placement
     - 62.1%

Rows and bands
~~~~~~~~~~~~~~

Four 784 um macros side by side need 3,138 um with no channel between them,
which is more than the core is wide. So a lane cannot have a column of its own.
Instead each lane's three macros stand in a row across the core, and the rows
are stacked from south to north. No macro is rotated. All 348 signal pins of a
784 um macro sit on Metal2 along one long edge, and its supply pins are
vertical Metal4 under the grid's Metal5 stripes. A rotated macro would turn its
pins against the routing direction and its supply pins along the stripes, so
rows use N and FS (mirrored about the x axis) only, which moves the pin edge
from south to north.

.. list-table::
   :header-rows: 1

   * - band or row, south to north
     - y (um)
     - contents
   * - lane 0 band
     - 41.6 to 326.8
     - lane 0's logic, along the south edge
   * - lane 0 row
     - 326.8 to 518.1
     - N, pins south
   * - lane 1 row
     - 522.9 to 714.2
     - FS, pins north
   * - lane 1 band
     - 714.2 to 999.2
     - lane 1's logic
   * - shared band
     - 999.2 to 1,242.1
     - the shared macros at its top, pins south, with the clock spine and the
       shared logic below them
   * - lane 2 band
     - 1,242.1 to 1,527.1
     - lane 2's logic
   * - lane 2 row
     - 1,527.1 to 1,718.5
     - N, pins south
   * - lane 3 row
     - 1,723.7 to 1,915.0
     - FS, pins north
   * - lane 3 band
     - 1,915.0 to 2,200.0
     - lane 3's logic, along the north edge

Lanes 0 and 1's rows stand back to back, 5 um apart, and so do lanes 2 and 3's,
so every lane band lies along the pin edge of its own row. A band holds the
lane's wrapper registers and logic: the engine along the two transform stores,
and the intake, mask and output formatting along the delay buffer. The
per-cycle broadcasts (twiddles, the sequencer's shared addresses and job
controls) and the power store's gather reach lanes 1 and 2 directly. To lanes 0
and 3 a net crosses one band and two rows, about 0.7 mm, and then runs along
the band, 1.7 to 2.1 mm in all. Each such net therefore has a register at both
ends, which gives it a whole period.

Every row has the same columns. Macro origins sit on the signal track grid, so
they differ from the settings by a fraction of a micron.

.. list-table::
   :header-rows: 1

   * - column, west to east
     - x (um)
   * - west channel
     - 40.3 to 80.6
   * - transform store 1
     - 80.6 to 865.1
   * - corridor
     - 865.1 to 1,015.1
   * - transform store 0
     - 1,015.1 to 1,799.6
   * - gap beside the delay buffer
     - 1,799.6 to 1,801.9
   * - delay buffer
     - 1,801.9 to 2,586.3
   * - east strip
     - 2,586.3 to 3,099.8 (the core's east edge)

The shared macros stand at the top of the shared band in N, with their pins
facing south into it.

.. list-table::
   :header-rows: 1

   * - shared macro
     - x (um)
     - y (um)
     - place
   * - twiddle table
     - 438.7 to 855.3
     - 1,123.5 to 1,242.3
     - ends 10 um west of the corridor
   * - power store
     - 1,075.1 to 1,859.6
     - 1,050.8 to 1,242.2
     - 60 um east of the corridor
   * - quality table
     - 2,059.6 to 2,476.3
     - 1,123.5 to 1,242.3
     - 200 um east of the power store

The twiddle table sits beside the corridor's x range rather than over it, so
the clock's corridor branch and the broadcasts leave the band straight into the
corridor. The 200 um gap between the power store and the quality table carries
the nets between lanes 1 and 2 past the shared macros. At 60 um it overflowed
by 800 tracks (run P7). Standard cells keep 10 um from every macro.

Band heights
~~~~~~~~~~~~

The rows take 4 x 191.34 um plus the two 5 um gaps, 775 um of the 2,158 um of
rows, which leaves 1,383 um for the five bands. The shared band needs the power
store's 191 um and a strip of at least 40 um below it for the clock spine and
the pins of the shared logic. We give each lane band 285 um, which leaves the
shared band 243 um and the strip 52 um.

The placed design (after placement and its repairs) holds this much
standard-cell area by unit. The lanes came in at about 0.39 mm\ :sup:`2` each
against the estimate of 0.48 mm\ :sup:`2`, because the power multipliers and
histograms that the survey keeps for each lane belong to the survey unit.
Cells that synthesis did not name after a unit are counted with the unit of
most of their neighbours on small nets.

.. list-table::
   :header-rows: 1

   * - unit
     - placed area (mm\ :sup:`2`)
     - share
   * - lane 0
     - 0.395
     - 18.5%
   * - lane 1
     - 0.389
     - 18.2%
   * - lane 2
     - 0.389
     - 18.2%
   * - lane 3
     - 0.386
     - 18.1%
   * - survey
     - 0.325
     - 15.2%
   * - sequencer
     - 0.137
     - 6.4%
   * - sample crossing
     - 0.049
     - 2.3%
   * - quality
     - 0.044
     - 2.0%
   * - APB registers
     - 0.022
     - 1.0%
   * - total
     - 2.135
     -

Density is the standard-cell area in a band over the band's area less its
macros. The shared logic (0.58 mm\ :sup:`2`) fills its own band and spreads
into lanes 1 and 2's bands with about 0.14 to 0.16 mm\ :sup:`2` in each, so
those two run near 51% against 41 to 45% in the outer bands. Every band stays
well under the placer's target density of 66%.

.. list-table::
   :header-rows: 1

   * - band
     - cells (mm\ :sup:`2`)
     - free area (mm\ :sup:`2`)
     - density
   * - lane 0 band
     - 0.360
     - 0.873
     - 41.3%
   * - rows 0 and 1
     - 0.131
     - 0.285
     - 45.8%
   * - lane 1 band
     - 0.451
     - 0.872
     - 51.7%
   * - shared band
     - 0.236
     - 0.494
     - 47.8%
   * - lane 2 band
     - 0.443
     - 0.872
     - 50.8%
   * - rows 2 and 3
     - 0.124
     - 0.286
     - 43.4%
   * - lane 3 band
     - 0.390
     - 0.872
     - 44.7%

Openings through the rows
~~~~~~~~~~~~~~~~~~~~~~~~~

Macros block Metal1 to Metal4, and Metal5 runs east-west over them, so a
north-south net can cross a row only where the row is open. Every row has
three openings at the same x: the west channel, the corridor and the east
strip.

The corridor is 150 um wide, between transform store 1 and transform store 0
at the middle of the engine (x 865 to 1,015 um). Its width comes from the
vertical tracks. Metal2 and Metal4 run north-south at a 0.48 um pitch, which
gives 312 tracks of each in 150 um. The global router holds back 65% of Metal2,
which carries the pin access, and 15% of Metal4, so about 109 + 265 = 374
tracks are usable. We estimated about 200 nets for lane 0 (the broadcasts and
the survey's bin power). In the placed design 325 nets have pins both south of
lane 0's row and north of lane 1's row, so the corridor would hold them even if
every one crossed there.

The corridor meets lanes 1 and 2's engines between two pin fields. In the first
row placement the congestion map showed overflow at y 575 to 750 um and
1,475 to 1,650 um in the corridor's x range. Soft placement blockages therefore
cover the corridor beside lanes 1 and 2's rows and 50 um into their bands
(y 522.9 to 764.3 um and 1,477.3 to 1,718.6 um). Repair may still put buffers
there.

Every row starts 40 um east of the core's west edge. Beside lanes 2 and 3 this
leaves the channel for the clock spine's drop from the northwest pin, and lanes
0 and 1's rows start at the same x so that the corridor and the macro columns
line up.

The rows end at x 2,586 um, 514 um short of the core's east edge, which leaves
an east strip over the full height. It holds the ADC capture and the FIFO's
write side beside the ``adc_*`` pins, and carries lanes 1 to 3's outputs down
to the south edge and the hop set up to the north edge.

Transform store 0 and the delay buffer stand only 2 um apart, which closes the
row between them and carries no net. A gap there drew the bin power of lanes 0
and 3 on its way to the survey, with 400 tracks of overflow at 10 um (run P8)
and 1,600 at 40 um (run P9), while the corridor and the east strip had room.

Pins
~~~~

Ranges run along the west and east edges from the die's south side, and along
the south and north edges from its west side. Pins are on Metal3 along the west
and east edges and on Metal2 along the south and north edges.

.. list-table::
   :header-rows: 1

   * - edge
     - range (um)
     - ports
     - pins
     - um per pin
   * - west
     - 2,150 to 2,200
     - ``clk_core``, ``rst_core_n``
     - 2
     - 25
   * - west
     - 960 to 1,290
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - 4.0
   * - west
     - 700 to 940
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 38
     - 6.3
   * - east
     - 960 to 1,290
     - ``clk_adc``, ``rst_adc_n``, ``adc_*``
     - 99
     - 3.3
   * - north
     - 2,640 to 3,060
     - ``hop_*``, ``dwell_strobe``
     - 36
     - 11.7
   * - south
     - 1,880 to 2,580
     - lane 0's ``dm_*``
     - 33
     - 21.2
   * - south
     - 2,660 to 2,790
     - lane 1's ``dm_*``
     - 33
     - 3.9
   * - south
     - 2,810 to 2,940
     - lane 2's ``dm_*``
     - 33
     - 3.9
   * - south
     - 2,960 to 3,090
     - lane 3's ``dm_*``
     - 33
     - 3.9
   * - all
     -
     -
     - 390
     -

The clock pins sit at the northwest corner beside the SoC clock generator. The
APB pins on the west and the ADC pins on the east are at the height of the
shared band, with the test pins below the APB pins. Lane 0's outputs leave
under its output logic along the delay buffer, and lanes 1 to 3's under the
east strip, where their outputs come down. The hop set leaves the north edge
over the east strip. The pin placer sets the pins of a range two tracks apart
(0.84 um on Metal3, 0.96 um on Metal2) near the logic they serve, so every
range has room to spare.

The ``rst_core_n`` tree is rebuilt from the synchronizer's output once the
placement is legal, because the tree that the first repairs build strings up to
40 small buffers along detours to the far registers, which left recovery
0.38 ns short after routing.

Clock tree and skew schedule
----------------------------

The clock figures are defined as ``make clock-report`` measures them, for each
clock at each corner on the signed-off database, with sign-off's parasitics
(maximum RC at the slow corner, minimum at the fast one).

.. list-table::
   :header-rows: 1

   * - figure
     - measured as
     - target
   * - insertion delay
     - the largest arrival at any flop or macro clock pin, with the SDC's 5%
       derates
     - 3.0 ns or less, and 1.5 ns or less for ``clk_adc`` at the slow corner
   * - skew
     - the largest minus the smallest arrival among the clock's unscheduled
       flops, without derates
     - 0.6 ns or less
   * - offset
     - the arrival at an SRAM clock pin minus the mean arrival at the
       unscheduled ``clk_core`` flops, without derates
     - -0.80 ns planned, within 0.15 ns at the slow corner (aimed within
       0.10 ns)

The far corner of the core is 5.2 mm of wire from the northwest pin, so the
tree builder alone cannot meet 3.0 ns. The ``clk_core`` tree is therefore
placed by hand down to its taps and the clock gates' region buffers, and the
tree builder grows only the clusters below them (fanout 8, 0.10 ns of skew
within a cluster). The hand-placed buffers are ``sg13g2_buf_16``, wired on
Metal4 and Metal5 at double width and spacing, legalized once and then fixed.

Root and spine
   A root buffer stands at the pin in the west channel. The spine drops south
   through the channel to the strip under the power store and runs east along
   it to the middle of the east strip, with stages at most 1,000 um apart (four
   after the root).

Branches and taps
   The corridor branch leaves the spine where it passes the corridor and feeds
   a west node in each of the five bands. The last spine stage is the east
   branch, which feeds an east node in each band and two taps in the east
   strip, one beside each pair of rows. A leg longer than 1,000 um gets a
   repeater. Every band has five taps, one over each of transform store 1, the
   corridor, transform store 0 and the delay buffer, and one in the east
   strip. The west node feeds the first three and the east node the other two,
   so there are 27 taps in all.
   An ungated register hangs from its nearest tap, and the scan chains use
   the same taps as their branches.

Clock gates
   A gate's registers are grouped by their nearest tap, and a group of fewer
   than 8 registers joins the nearest other group within 300 um. A group is
   halved until it holds at most 512 registers, and each such region gets its
   own copy of the gate (``sg13g2_slgcp_1``, with the gate's enable and
   ``test_mode``) at its centre, with its region buffer beside it. The gate
   itself serves its largest region. A copy hangs straight from the node
   nearest it. Where a node has more copies than free
   outputs, further node buffers on the same feed take the rest, so every
   copy stays at the same depth. A feed counts every load it will drive,
   the east strip's taps included, and one with no output left gets a twin
   beside its driver, on the same input, which takes the further buffers.
   No clock buffer drives more than 8 loads, the kit's fanout limit. With
   the 14 gates of the RTL this comes to about 95 copies.

   Release 1.1 hung each gate from the node nearest its largest group, and the
   gate drove one buffer for all its regions, with repeaters to the far ones.
   Its far regions arrived up to 0.4 ns after the near ones (2.98 ns, against
   a mean of 2.52 ns, in sign-off run F6), and balancing then delayed every
   tap by up to 11 buffers to meet the gated regions. A copy per region takes
   the weak gate output and the long wire out of every gated path.

Cluster sizes
   The tree builder picks its cells for delay and hung eight flops on an
   ``sg13g2_buf_8`` at nearly every leaf, with ``sg13g2_buf_16`` above, which
   took 30 of the 41 mW of clock power in run F6. Once the clusters stand,
   every level of a cluster (counted from its sinks) gets the smallest of
   ``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` that keeps the output slew of
   all its buffers within 0.12 ns at the slow corner. The lowest levels go
   first, so that each level sees the final input pins below it, and one cell
   for a whole level keeps the skew that the tree builder gave the cluster.
   Eight flops and their wire (about 40 fF) then take an ``sg13g2_buf_4``, and
   an ``sg13g2_buf_2`` serves up to about 33 fF.

SRAM branches
   An SRAM hub beside the corridor branch feeds one branch a row, five in all
   (the four lane rows and the shared macros). Each branch stands in its band
   beside the row's clock pins, and the SRAM clock pins hang straight from it,
   above the clock gates and cluster levels.

Balancing
   First the roots are read once on global routes at the slow corner, and
   every root later than the 80th percentile of the mean arrivals of the roots
   with at least 200 registers gets one cell size more at every level of its
   cluster. That brings the latest regions down instead of delaying every other
   root to meet them. Then up to six rounds read the arrivals again. The
   target is the latest mean arrival of a tap or region of at least 200
   registers in the first round. Every cluster root more than 0.06 ns early
   gets delay buffers in front of it. Every SRAM clock pin then gains or loses
   delay buffers to move towards the mean arrival of the ``clk_core`` registers
   less 0.86 ns, and the last round moves only the SRAM pins. The rounds aim
   0.06 ns early because on extracted parasitics the offsets of run P9 came out
   that much later on average than the global routes had put them.

Trim after routing
   Global routes price the long branches to lanes 0 and 3 low, so their SRAMs
   came out up to 0.16 ns late once extracted (runs P11 and P13). The closure
   stage after detailed routing therefore reads the offsets again on
   parasitics extracted as sign-off does it, and aims at -0.84 ns, because
   sign-off read the untouched pins 0.02 to 0.08 ns later than the stage
   (run F8a). An SRAM clock pin more than 0.05 ns later than that loses the
   delay buffer in front of it (about 0.10 ns). A buffer added right in front
   of an SRAM clock pin gave 0.07 to 0.22 ns there, so a pin gains one only
   when it is more than 0.09 ns early. The same stage repairs slew and
   capacitance with ``test_mode`` and ``scan_en`` free, repairs setup up to
   0.04 ns, and repairs hold up to 0.05 ns, because its extraction reads
   fast-corner hold 15 to 25 ps better than sign-off's (run F5). The nets
   that its repairs add or change have no extracted wires yet, so they are
   read again on global routes, which go round the macro rows, and a buffer or
   inverter whose output slew there exceeds 1.5 ns gets a larger cell (run F8
   saw such a net reach 411 fF against 300 fF). Only the changed nets are
   routed again. The stage then extracts, and while the extraction shows a pin
   over its slew or capacitance limit it repairs and routes again, up to three
   rounds in all. In run F9 a net that repair had split was routed round a row
   of macros and came out at 389 fF on an ``sg13g2_inv_1``, whose limit is
   300 fF.

``clk_adc``
   A root buffer at the pin on the east edge feeds one tap at the middle of the
   ADC registers in the east strip. ``pclk`` gets an ordinary tree from the
   tree builder.

.. list-table::
   :header-rows: 1

   * - segment, farthest sink
     - slow corner, before derate
   * - root buffer
     - 0.10 ns
   * - spine and branch to the farthest band tap, about 5 mm
     - 1.50 ns
   * - clock gate copy and region buffer
     - 0.42 ns
   * - cluster levels, three of ``sg13g2_buf_4`` at 40 fF
     - 0.65 ns
   * - total
     - 2.67 ns

The 5% late derate takes the 2.67 ns to about 2.80 ns, inside the 3.0 ns limit
and the 2.85 ns that release 1.2 aims at, but with little to spare. The latest
regions therefore get larger cluster cells before balancing (see Balancing). If
sign-off's parasitics read over 2.85 ns, the spine stages move to about every
800 um and the branches to double-width Metal5 before anything else.

A 512-word read takes most of the period at the slow corner (see Derived
margins), and the SRAM inputs need a long hold. From the kit's Liberty, A_DIN
needs about 1.06 ns and A_ADDR about 0.92 ns at the slow corner, and 0.41 and
0.38 ns at the fast one. An early macro clock serves both, while the registers
that feed and capture the macros stay with the ordinary flops.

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

With the 5% derates, input hold into the SRAMs fails at the plan offset, by
about 0.07 to 0.11 ns at the slow corner and 0.01 to 0.09 ns at the fast one.
Every SRAM data and address pin therefore needs one delay cell at plan, about
1,030 cells or 16,000 um\ :sup:`2`, which is 35 to 39% of the hold-buffer
budget of 2% of standard-cell area.

The measured figures of the tree are given in the run records (``runs/``), in
the record of the clock tree on the rows.

Power grid
----------

TopMetal1 straps run north-south and TopMetal2 straps east-west over the whole
core, Metal1 rails follow the rows, and Metal5 stripes cross each macro's
Metal4 supply pins (VDD!, VDDARRAY! and VSS!). Signals route on Metal1 to
Metal5. Static IR drop is at most 3% of the supply on each rail. The block's
supply pins are its TopMetal2 straps.

Spare cells
-----------

The base layers of the block carry spare cells, so that a later fix can be
made in the metal layers alone. The fixes we expect are small: a missing
term in an enable or a state condition, an inverted polarity, a choice
between two sources, and a register for a lost pipeline stage or a sticky
flag. A group of seven cells covers them.

.. list-table::
   :header-rows: 1

   * - cell
     - serves as
     - width (um)
   * - ``sg13g2_dfrbpq_1``
     - a register bit with asynchronous reset, like the design's own
     - 12.96
   * - ``sg13g2_mux2_1``
     - a select, or a hold loop for the register
     - 4.80
   * - ``sg13g2_a21oi_1``
     - an AND-OR term, or a NOR2 with one AND input tied high
     - 2.40
   * - ``sg13g2_o21ai_1``
     - an OR-AND term, or a NAND2 with one OR input tied low
     - 2.40
   * - ``sg13g2_inv_1``
     - a polarity fix
     - 1.44
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - constants for the inputs of the group
     - 3.84

A group stands in one row, 27.84 um long, and takes 105.2 um\ :sup:`2`.

A fix wants its spare close to the logic it changes, because a long new net
needs buffers that a metal fix cannot add. We aim to have a group within
about 150 um of every register. A grid of 204 by 200 um puts every point
within 143 um of a node in a straight line. It has 15 columns and 11 rows,
with the first node 102 um and 100 um inside the core's lower left corner,
so the outer columns stand 102 um from the west and east edges. A node on a
macro or in a keep-out (the macro halo, the corridor through every row, the
west channel and the corridor mouths) moves to the nearest free row within
half a pitch, or is left out when there is none. That leaves 138 groups.

The 138 groups hold 966 cells and 14,522 um\ :sup:`2`, which is 0.70% of the
2.07 mm\ :sup:`2` of standard cells at the start of placement and 0.63% of
the 2.31 mm\ :sup:`2` of the routed design. They are inserted before global
placement, so utilization at the start of placement rises from 62.19% to
62.41% of the rows. A Manhattan reach of 150 um would need a grid of about
150 um, nearly twice the groups, for little gain.

The placed design (``make place``, the stage's spare check) gives the reach
from its 17,171 registers to the nearest group.

.. list-table::
   :header-rows: 1

   * - distance to the nearest group
     - straight line
     - Manhattan
   * - 99th percentile
     - 134 um
     - 187 um
   * - maximum
     - 229 um
     - 302 um

The farthest registers stand in the corridor through lanes 0 and 3's rows,
where groups may not stand. A 200 um grid, tried first, left the core's east
edge 160 um beyond its last column, and its 99th percentile was 151 um in a
straight line.

Every input of a spare is tied to a tie cell of its group and every output is
left open. The flip-flop's clock, reset and data are tied low. The cells are
placed FIRM on legal sites and marked dont_touch, so that no later repair,
buffer removal, legalization or fill step moves, resizes or removes them, and
they stay out of the scan chains. The placement stage checks that every group
is still in place, with its masters and ties, and the routed design
(``make eco``) holds every spare cell where it was placed.

ECO 1: replaced hop set
-----------------------

Release 1.2 offers a newer hop set over one that the radio sequencer has not
taken, and nothing tells the sequencer's firmware that this happened.
Release 1.3 adds ``STATUS.REPLACED`` (bit 4) as a change in the metal layers
alone, made with the spare cells of release 1.2. The RTL of release 1.2 stays
as it is, and the change is a patch (``eco/rtl.patch``) that ``make`` applies
to a copy.

Function
~~~~~~~~

With ``load`` the cycle in which the selector loads a set onto ``hop_ch``
(the offer state, a full set found and ``CTRL.ENABLE`` high) and ``rise`` the
first cycle with ``CTRL.ENABLE`` high after it was low, the flag's next state
is::

    set  = load & hop_valid & ~hop_ready
    next = ~rise & (replaced | set)

``rise`` wins, but it cannot meet ``set``: ``hop_valid`` is cleared in every
cycle with ``CTRL.ENABLE`` low, so it is low in the cycle of ``rise``. A load
while ENABLE is low does not happen, so a set withdrawn by ENABLE falling
leaves the flag alone. ``rst_core_n`` clears the flag through the core
domain's synchronized reset, and ``presetn`` does not reach it. The flag is a
register of the quality unit (``u_quality.hop_replaced``), the sequencer
passes its enable edge out, and the register file reads the flag as bit 4 of
STATUS. The patched RTL also asserts that a take and a load in one cycle
leave the flag clear. The testbench reaches that case from the ports by
raising ``hop_ready`` in the cycle of a load, which shows as ``hop_valid``
staying high after the take.

Taps
~~~~

The cone reads nets that release 1.2 already has. ``scripts/eco1_find.py``
finds each one in the routed netlist by its function and place, not by its
generated name, and stops if the structure is not the expected one. A net
that gains a pin is routed again, and the ECO must leave Metal5 and Via4 as
they are, so a tap must have no wire on Metal5 or above. ``hop_valid``'s own
net and the gate output of ``rise`` both run partly on Metal5, so the cone
takes the gates beside them.

.. list-table::
   :header-rows: 1

   * - signal
     - found as
     - net in release 1.2, driver
   * - NOT ``load``
     - the select that keeps ``hop_ch[0]``, followed up its buffers to the
       first copy with a free load
     - ``net40911``, an ``inv_1`` with 7 loads
   * - NOT(``cfg_enable`` AND ``hop_valid``)
     - the ``nand2b`` of ``hop_valid`` and the inverted ``cfg_enable``, in
       ``hop_valid``'s own next state
     - ``_005614_``, with one load
   * - ``hop_ready``
     - output of the input buffer of the port
     - ``net19699``, a ``buf_1``
   * - NOT ``rise``
     - an inverter of the gate that forms ``cfg_enable & ~enable_q``, with a
       free load and no wire on Metal5, nearest the flag group
     - ``net25593``, an ``inv_1`` with 5 loads
   * - index 5
     - the decode that STATUS bits 2 and 3 both take
     - ``_014718_``, an ``and4_1``
   * - register space not in decode
     - the ``or3`` of the access state and ``access_addr[9:8]``
     - ``_014573_``
   * - bit 4 of the read data
     - the data term of ``rdata_held[4]``'s next state
     - ``_027797_``, a ``nand4_1`` with one load

``load`` holds only while ``cfg_enable`` is high, so ``load`` AND
``cfg_enable`` AND ``hop_valid`` equals ``load`` AND ``hop_valid``. STATUS
bit 4 of release 1.2 reads 0 at index 5, so the new read data is the flag
where index 5 is read in decode, and the old read data elsewhere.

Spare cells and groups
~~~~~~~~~~~~~~~~~~~~~~

The cone maps onto two groups. The flag group is the one with the least new
wire to the offer's drivers and, counted twice, to the read group, among the
groups that have a clock leaf and a reset buffer with a free load within
150 um. The read group is the one nearest the STATUS read logic.

.. list-table::
   :header-rows: 1

   * - group (place of its register, um)
     - cell
     - function
   * - ``spare_6_10`` (2177, 1340)
     - ``a21oi``, A2 moved to the group's high tie
     - NOR of NOT ``load`` and NOT(``cfg_enable`` AND ``hop_valid``), the
       offer
   * -
     - ``mux2``, A1 left tied low
     - set = the offer where ``hop_ready`` is low, else 0
   * -
     - ``o21ai``
     - NOT((set OR flag) AND NOT ``rise``)
   * -
     - ``inv``
     - next = (set OR flag) AND NOT ``rise``
   * -
     - ``dfrbpq``
     - the flag, ``u_quality.hop_replaced``
   * - ``spare_5_9`` (1973, 1144)
     - ``inv``
     - index 5 inverted
   * -
     - ``a21oi``, A2 moved to the group's high tie
     - NOR of NOT index 5 and the register space not in decode, the STATUS
       select
   * -
     - ``mux2``
     - the flag where the select is high, else the old read data, into the
       ``a22oi`` that took ``_027797_``

The spare gates are inverting, and an ``a21oi`` gives NOT((A1 AND A2) OR B1),
so a three-input AND needs two of them. A first mapping that took
NOT((``load`` AND ``hop_valid``) OR ``hop_ready``) for the set term computed
NOT(``load`` AND ``hop_valid``) AND NOT ``hop_ready`` instead, and the plan's
review caught it (E1 of the review table). Each ``a21oi`` here is a NOR with
A2 on the high tie. The ``o21ai`` beside it then sees its A1 pin, at its west
edge, next to a tie of its own group or to a net of the same group, which
keeps the router's access to both pins clear of each other (an ``a21oi`` A2
and an ``o21ai`` A1 on two signals from afar left a Metal1 spacing fault at
the shared cell edge in the first trials).

The groups keep, for a later fix, ``spare_5_9``'s ``dfrbpq`` and ``o21ai``,
and every cell of the other 136 groups.

Nets and their lengths
~~~~~~~~~~~~~~~~~~~~~~

The spare mix has no buffer, so every new net must be one that its driver
can take at the slow corner. We count a driver's reach as the wire at which
its output slew reaches 1.0 ns with 0.5 ns at its input, from the kit's slow
Liberty tables and 0.173 fF/um of routed wire: about 900 um for ``inv_1``,
``mux2_1`` and ``dfrbpq_1``, 430 um for ``a21oi_1``, 370 um for ``o21ai_1``
and 440 um for ``nor2b_1``. That leaves 1.5 ns to the limit of 2.5 ns for
detours and crossings. Half perimeters of the pins (``build/eco1/find.txt``):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads after
     - half perimeter before, after (um)
   * - ``u_quality.hop_replaced`` (the flag)
     - ``dfrbpq_1``
     - 2
     - new, 407
   * - ``eco1_status_data``
     - ``mux2_1``
     - 1
     - new, 71
   * - four nets inside ``spare_6_10`` and two inside ``spare_5_9``
     - spares
     - 1
     - new, 2 to 17
   * - NOT ``rise`` (``net25593``)
     - ``inv_1``
     - 6
     - 226, 349
   * - NOT ``load`` (``net40911``)
     - ``inv_1``
     - 8
     - 50, 224
   * - ``hop_ready`` (``net19699``)
     - ``buf_1``
     - 3
     - 9, 196
   * - NOT(``cfg_enable`` AND ``hop_valid``) (``_005614_``)
     - ``nand2b_1``
     - 2
     - 227, 227
   * - clock leaf ``clknet_leaf_14_clk_core_tap_2_3_out``
     - ``buf_8``
     - 8
     - 70, 161
   * - reset ``net42259``
     - ``buf_1``
     - 6
     - 70, 122

Every new net lies well inside its driver's reach, so no net needs an
inverter pair. The flag runs 407 um to the read group on a ``dfrbpq_1``, whose
reach is 910 um. The other changed nets (index 5, the register-space decode,
the old read data and the four tie nets of the groups) grow by under 30 um.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The flag hangs on ``clknet_leaf_14_clk_core_tap_2_3_out``, an ungated cluster
net of the tap that feeds the quality unit, which had 7 loads, about 100 um
from the group. It is not scheduled, so its arrival must stay within the
0.6 ns of skew among unscheduled flops. The reset comes from ``net42259``, a
buffer of the core's synchronized reset tree that drives only ``RESET_B``
pins, 5 of them before. In test mode that tree carries ``rst_core_n`` past
the synchronizer, as for every other core register. The spare flop has no
scan input, so the flag stays outside the 18 chains, and scan does not test
its fan-in. In shift mode it is clocked and takes its next state like any
register.

Timing before routing
~~~~~~~~~~~~~~~~~~~~~

The edit session times the new paths on placement estimates before anything
is routed (``build/eco1/edit_timing.rpt``). The nearest to a limit is
``hop_ready`` into the flag, through the ``mux2``, ``o21ai`` and ``inv``: the
port's 4.3 ns input delay leaves about 1.5 ns of setup at the slow corner, and
its hold at the fast corner is the one to watch beside the SRAM offsets,
because the port's minimum input delay is 0. The flag's reset removal and the
read path into ``rdata_held[4]`` have several tenths of a nanosecond of hold.
The record of the ECO gives the figures on the routed parasitics.

Routing and layers
~~~~~~~~~~~~~~~~~~

No cell is added, removed, moved or resized. The edit session connects the
spares, and every changed net is routed again, on Metal1 to Metal4 alone. A
scratch session turns every other net special, with the wires of those that
come within 60 um of the changed cells as fixed shapes, and routes the
changed nets. A router violation against a held wire frees the held nets
within 1 um of it, which are routed again with the changed ones, in up to
three rounds. A net is never freed if it is a clock net, if its wires leave
the held area or if it has wires on Metal5 or above. The routed nets' wiring
is spliced into the edited DEF, and every other line of it stays as release
1.2 has it. Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay
unchanged. Sign-off's frozen check holds them, with the ports, pins, outline,
placement, base layers and clock tree, and counts the nets routed again
against twice the 21 nets that the patch connects or disconnects (8 new nets,
8 nets that gain a pin, the old read data and four tie nets).

ECO 2: hop set taken before hop_sync
------------------------------------

In releases 1.2 and 1.3 the sequencer latches the dwell's channels in the
cycle of ``sync_now``, which is the cycle before ``hop_sync``, from
``hop_taken ? hop_taken_set : taken_set``. The quality unit registers the
take, so a set taken in that same cycle reaches the sequencer one cycle
later, after the channels were latched, and the dwell is scored against the
set accepted before. Release 1.6 makes the rule of the dwells section hold for
that take too, as a change in the metal layers alone on release 1.3's routed
database, made with the spare cells that release 1.2 placed. The RTL change is
a patch after ECO 1's (``eco/eco2_rtl.patch``), and the bench's run is a patch
after ECO 1's bench patch (``eco/eco2_tb.patch``).

Function
~~~~~~~~

Two registers are added to the sequencer. ``sync_q`` is ``hop_sync`` again,
nearer the channel registers, because ``hop_sync``'s own register stands by
its port on the north edge, about 860 um from them. With ``take = sync_q & hop_taken``,
the cycle of ``hop_sync`` in which the set taken one cycle before arrives:

- ``announced_chan`` loads ``hop_taken ? hop_taken_set : taken_set`` again
  when ``take`` is high, which is ``hop_taken_set`` there;
- ``late_take`` is set in the next cycle where ``take`` is high and
  ``announced`` is low, which is the case of a dwell that started with its
  sync (HOP_LEAD 0), and ``dwell_chan`` then loads again through its
  existing data expression, which selects ``announced_chan`` in that cycle.

Both loads keep the data expressions that synthesis built, so the change
widens two load enables, and one bit takes a select at its D pin (below).
``dwell_chan`` is read once per dwell, by the survey job at the end of the
dwell's first block, so a load two cycles after the start comes in time. A take in the cycle of ``hop_sync`` itself is not before
it, and the dwell keeps the earlier set. ``rst_core_n`` clears both
registers, and a rise of ENABLE clears ``sync_q`` as it clears ``hop_sync``.

Cells and connections
~~~~~~~~~~~~~~~~~~~~~

``scripts/eco2_find.py`` finds the load enables in the routed netlist by their
structure: each channel register's next state is an ``o21ai`` that holds the
register while its hold input is high, and a ``nand2`` that closes the loop.
The hold inputs of the 32 ``announced_chan`` registers come from repeater
copies of the sync term, shared with ``announced_block`` and ``hop_sync``;
those of the 32 ``dwell_chan`` registers come from two copies of one OR
(rise or start) ahead of inverter trees. The script stops if the structure is
not the expected one. A net that loses or gains a pin is routed again, and
Metal5 and Via4 must stay as they are, so no changed net may have a wire on
Metal5 or above.

- ``dwell_chan``: its paths have the least slack of the changed ones before
  the ECO (0.559 ns, through the sync term), and the OR's start input arrives
  late, so the late term joins the rise input of the OR copy whose rise
  input is free of Metal5, through a ``mux2`` in the nearest group
  (``spare_5_10``). That copy then serves the dwell channels alone: its three
  other loads (a shared inverter and two gates of ``announced`` and
  ``dwells_started``) move to the other copy, every dwell branch of the other
  copy moves onto it, and the two hold pins under the shared inverter move to
  a gated inverter nearby. One spare cell gates all 64 hold pins, off the
  start and sync paths.
- ``announced_chan``: the take term gates each repeater net that serves the
  channel registers alone, through a ``mux2`` in front of its repeater where
  the repeater's input has no Metal5 wire, else behind it. Bit 11's ``nand2``
  hold pin lies on a net wired in Metal5, so that bit takes
  ``hop_taken_set[11]`` through a ``mux2`` at its D pin while ``take`` is
  high, and its hold pins stay as they are.
- ``sync_q`` (``spare_4_9``) and ``late_take`` (``spare_5_10``), with the
  ``a21oi``, ``inv`` and ``o21ai`` of ``spare_5_10`` forming ``take``, its
  complement and ``late_take``'s next state.
- ``take`` spreads over 1,000 um, beyond an ``inv_1``'s reach (nets and their
  lengths, ECO 1), so three ``mux2`` gates with the select tied low pass it
  on to the far gates.

That is 17 spare cells in 12 groups, and 49 nets whose pins change
(``build/eco2/find.txt`` lists each with its half perimeter against its
driver's reach; the longest, 812 um, is a copy of ``take`` from a ``mux2_1``,
whose reach is 910 um). Routed, the wire of the far copies runs about 1.5
times the half perimeter, and the two copies in series see each other's
slow edges: ``eco2_take_copy`` carries 0.217 pF with a 1.37 ns slew, above
the 1.0 ns that the reach counts to, within the kit's 2.5 ns limit. The take
term is timed from registers with over a nanosecond to spare (below).

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

``late_take`` hangs on ``clknet_leaf_48_clk_core_tap_shared_3_out`` and
``sync_q`` on ``clknet_leaf_18_clk_core_tap_1_3_out``, ungated cluster nets of
the core clock within 150 um of their groups, with 7 and 5 loads before.
Neither is scheduled. Their resets come from two buffers of the core's
synchronized reset tree that drive only ``RESET_B`` pins. The spare flops
have no scan input, so they stay outside the 18 chains, and scan neither
controls nor observes them: the take logic and the new terms of the 64
channel registers' load enables are not tested by scan.

Timing
~~~~~~

On the routed parasitics at the slow corner (flow's own view, run H5), the
block's worst setup slack stays release 1.3's, +0.059 ns, on a path that the
ECO does not touch, and fast-corner hold stays +0.119 ns. The ECO takes its
margin from the sequencer's channel paths. ``sync_q``'s D pin loads the head
of the sync term's repeater trunk (0.023 to 0.059 pF), because the buffered
copies below it are wired in Metal5, and the gated OR copy now drives 8
repeaters, so the worst path into ``dwell_chan`` falls from +0.559 to
+0.367 ns. Into ``announced_chan`` it falls from +1.070 to +0.168 ns,
through a gated hold net. Sign-off's figures on the routed ECO are in its
record (``runs/eco2.rst``).

Routing and layers
~~~~~~~~~~~~~~~~~~

As in ECO 1, no cell is added, removed, moved or resized, every changed net
is routed again on Metal1 to Metal4 alone, and the routed wiring is spliced
into the edited DEF. The held area reaches 100 um around the changed cells
(ECO 1's, 60 um), since at 60 um the router took a far copy of ``take`` out of
it. Sign-off's frozen check holds the same layers and items against
release 1.3's final DEF, with the two spare flops as the clock tree's new
sinks, and counts the nets routed again against twice the 49 changed nets.

Dual-lane derivative
--------------------

``hakea_ier_dual`` is the receiver with two lanes, for the two-receiver
gateway. It is a product of its own, with its own top module, sign-off
configuration and layout, and it carries release 1.3's function and ECO 2's
as ordinary RTL: the registers of STATUS.REPLACED, ``sync_q`` and
``late_take`` are scan flops like every other. Everything in this specification holds for it, except what this
section gives. What differs at the ports and registers is listed in the
interface document (section "Dual-lane derivative").

Sources
~~~~~~~

The four-lane RTL and testbench stay as release 1.2 has them, so that
``make`` still rebuilds release 1.2 and ECO 1 exactly. ``make dual-sources``
copies them, applies ECO 1's patches and ECO 2's bench patch, renames the top
with its file, and applies the derivative's patches (``dual/rtl.patch``, which
carries ECO 2's RTL change as ordinary RTL, and ``dual/tb.patch``) and new
files (``dual/rtl/``). The top is ``hakea_ier_dual`` with ``LANES`` 2 as
its default, because the testbench cannot override a parameter and two views
named ``hakea_ier`` would collide at integration.

The power store keeps one 16-bit code a lane for each bin, so at two lanes a
word is 32 bits, and the kit's ``RM_IHPSG13_1P_512x32_c2_bm_bist``
(416.64 x 191.34 um) replaces the 512x64. The survey picks the store's
wrapper by ``LANES``. The store's port sees the same requests as at four
lanes: the first survey block writes a word for each bin, the second reads
and writes it back, and the mask pass reads it once more. A write that meets
a bin's read waits a cycle in its code register, as before.

The flow, constraints, synthesis script and model are shared with the
four-lane block. A layout stage reads the level's settings file
(``flow/settings.tcl`` or ``flow/dual/settings.tcl``), which names the
level's macro and tap scripts, and its memories. CI compares the four-lane
final DEF and ECO 1's final DEF with release 1.3's checksums at every
landing (``make release-defs``), so a change to a shared script that moves
either one fails at once.

Size
~~~~

The first synthesis of the derivative (run D0, ``make dual-synth``) gave 61,232 cells and 9,510 registers against
the estimate of 59,000 (22,000 a lane and 15,000 shared), 3.8% over. The
lanes came in under their estimate and the shared logic over it, because the
survey's per-lane multipliers and histograms belong to the survey unit. Cells
that synthesis did not name after a unit take the unit of most of their
neighbours on small nets (``scripts/unit_cells.py`` on the floorplan's DEF).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um\ :sup:`2`)
     - estimate (cells)
   * - lane 0
     - 20,624
     - 312,469
     - 22,000
   * - lane 1
     - 19,893
     - 307,249
     - 22,000
   * - survey
     - 11,609
     - 156,884
     - 15,000 for all shared logic
   * - sequencer
     - 5,406
     - 102,069
     -
   * - quality
     - 1,546
     - 25,307
     -
   * - sample crossing
     - 1,138
     - 21,691
     -
   * - APB registers
     - 987
     - 17,719
     -
   * - not assigned
     - 20
     - 145
     -
   * - total
     - 61,223
     - 943,533
     - 59,000

The total is 9 cells short of the netlist's count, which the floorplan stage
removes as ties of unused outputs. The locked ``cells`` setting is 118,000,
twice the estimate, and sign-off's size check allows 1.5 times the setting.

Outline
~~~~~~~

The outline comes from the measured placer input of the derivative's first
trial (run D1, ``make utilization`` on its power grid stage), which already
holds the 512x32, the scan flops and the spare groups: 1,089,150 um\ :sup:`2`
of standard cells and 1,079,311 um\ :sup:`2` of macros, 2.168 mm\ :sup:`2` in
all. At 62% that needs 3.498 mm\ :sup:`2` of rows. A 1.4:1 die with the core
40 um inside it and rows on the site grid then comes to 2,310 x 1,650 um.

.. list-table::
   :header-rows: 1

   * - outline
     - size
   * - die
     - 2,310 x 1,650 um, 3.81 mm\ :sup:`2`, ratio 1.4000
   * - core, 40 um inside the die
     - 2,230 x 1,570 um
   * - rows on the site grid
     - 2,229.60 x 1,564.92 um, 3,489,146 um\ :sup:`2`
   * - utilization at the start of placement (run D2)
     - 62.14%

This outline went through the first full pass (run D2) and is frozen from
then on: a die of 2,310 x 1,650 um, 3,811,500 um\ :sup:`2`, which can join the
locked limits as a goal on ``die_area_um2``.

Macro arrangement
~~~~~~~~~~~~~~~~~

A lane's three 784 um macros side by side need 2,353 um, more than this core
is wide, so the four-lane rows do not carry over. Two of them fit side by
side with 10 um between them (1,578 um) and leave an east strip of about
610 um. So each lane's two transform stores stand in a row along the north or
south edge of the core, and its delay buffer stands in a second row across
the lane's band from them, under transform store 0. Both rows of a lane face
its band, and the shared band runs across the middle between the two delay
rows.

.. list-table::
   :header-rows: 1

   * - from south to north
     - height (um)
     - contents
   * - gap
     - 10
     - none; the core's edge
   * - lane 0's store row
     - 191.34
     - transform store 1 and 0, FS (pins north)
   * - lane 0's band
     - 250
     - lane 0's engine along the stores, its intake and mask logic towards
       the delay buffer, its outputs in the east strip
   * - lane 0's delay row
     - 191.34
     - delay buffer under transform store 0, N (pins south); open to the west
   * - shared band
     - 279.5
     - twiddle table, power store and quality table at the bottom, 10 um
       above lane 0's delay buffer, FS (pins north), from the openings' east
       edge eastwards with gaps of 30 and 40 um; survey and quality logic
       north of them, sequencer, registers and the crossing around them
   * - lane 1's delay row
     - 191.34
     - delay buffer, FS (pins north); open to the west
   * - lane 1's band
     - 250
     - as lane 0's
   * - lane 1's store row
     - 191.34
     - transform store 1 and 0, N (pins south)
   * - gap
     - 10
     - none

No macro is rotated, for the reasons given under "Rows and bands": N and FS
keep the Metal2 pins along the routing direction and the Metal4 supply pins
under the Metal5 stripes. The store rows start 40 um east of the core's west
edge, which keeps a channel beside lane 1's row for the clock spine's drop
from the northwest pin.

The data flow sets the places. Samples come in from the east at the height
of the shared band, cross in the east strip and go out to each lane's delay
buffer, which stands at the east end of its row. The delay buffer's reads
feed the engine along the stores in the same band. The engine's broadcasts
(twiddles, the sequencer's shared addresses and job controls) leave the shared
band through the opening west of each delay buffer, 824 um wide, which is
the derivative's corridor. Bin power goes from each lane up or down through
the opening to the survey and the power store in the shared band. The
outputs of both lanes leave the south edge under the east strip, lane 1's
coming down the strip past three rows (about 1.2 mm). The hop set leaves the
north edge over the east strip.

The shared macros face north, towards the field between them and lane 1's
delay buffer and the open ground east of that buffer, and the survey and
quality logic lies there, on one side of their row. In the first full pass
they stood at the top of the band facing south. The placer still put most of
the survey and quality registers north-east of them, where the room is, and
365 nets then crossed the row through its two 20 um gaps and the east strip,
which left 129 tracks of overflow on global routes (runs D2 and D4). With
the row at the bottom of the band, 173 nets cross it (run D8), the ones
between lane 0's side of the row and the logic north of it.

Density by region
~~~~~~~~~~~~~~~~~

The lane bands alone would hold their lanes at about 67% and the shared band
its logic at about 88%, so the placer spreads both into the delay rows'
openings and the east strip, and the store rows' east parts take what lies
beside them. The closure run (D12) placed the standard cells by region as
follows (``scripts/unit_area.py``; a region's free area leaves out its
macros). The first full pass (D2) came within 2 points of these in every
region but lane 1's store row, which held 16.8%.

.. list-table::
   :header-rows: 1

   * - region, from south to north
     - y (um)
     - cells (mm\ :sup:`2`)
     - free (mm\ :sup:`2`)
     - density
   * - lane 0's store row
     - 41.6 to 243.0
     - 0.054
     - 0.149
     - 36.3%
   * - lane 0's band
     - 243.0 to 493.1
     - 0.270
     - 0.558
     - 48.5%
   * - lane 0's delay row
     - 493.1 to 684.4
     - 0.159
     - 0.277
     - 57.4%
   * - shared band
     - 684.4 to 963.9
     - 0.196
     - 0.444
     - 44.1%
   * - lane 1's delay row
     - 963.9 to 1,155.2
     - 0.143
     - 0.277
     - 51.8%
   * - lane 1's band
     - 1,155.2 to 1,405.3
     - 0.292
     - 0.558
     - 52.4%
   * - lane 1's store row
     - 1,405.3 to 1,606.5
     - 0.018
     - 0.148
     - 12.5%

Channels
~~~~~~~~

The nets that cross between a lane band and the shared band go through the
opening (824 um, about 1,700 tracks a layer on Metal2 and Metal4) or the east
strip (612 um beside the rows). The three shared macros (1,320 um with their
gaps) reach 535 um into the strip, so beside them, at the bottom of the shared
band, the strip is 75 um wide (about 150 tracks a layer). The crossing's
registers and the ADC pins sit above the quality table, where the band is
open to the core's east edge. The gaps between the shared macros carry the
nets that cross their row, 44 between the twiddle table and the power store
and 74 between the power store and the quality table (run D8). At about
2.4 free vertical tracks an um on Metal2 and Metal4 after the route
adjustments, and a quarter in hand, they need 23 and 39 um, so the gaps are
30 and 40 um, and a placement blockage keeps cells out of them. The sequencer's bus to a lane holds 127 nets, a lane's bin
power 32, and the samples into a delay buffer 24 with their controls, so the
opening takes under 200 nets a lane and the strip about 100, with lane 1's
33 outputs. Two transform stores 10 um apart leave no channel, and none is
needed: no net crosses a store row, because the rows stand at the core's
edges.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - range (um)
     - ports
     - pins
     - um per pin
   * - west
     - 1,557 to 1,607
     - ``clk_core``, ``rst_core_n``
     - 2
     - 25
   * - west
     - 700 to 950
     - ``pclk``, ``presetn``, ``apb_*``
     - 83
     - 3.0
   * - west
     - 450 to 690
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 38
     - 6.3
   * - east
     - 700 to 950
     - ``clk_adc``, ``rst_adc_n``, ``adc_*``
     - 51
     - 4.9
   * - north
     - 1,700 to 2,230
     - ``hop_*``, ``dwell_strobe``
     - 20
     - 26.5
   * - south
     - 1,690 to 1,960
     - lane 0's ``dm_*``
     - 33
     - 8.2
   * - south
     - 1,990 to 2,260
     - lane 1's ``dm_*``
     - 33
     - 8.2
   * - all
     -
     -
     - 260
     -

The APB and ADC pins sit at the height of the shared band (683 to 967 um
from the die's south side), the test pins below the APB pins, the clock pins
at the northwest corner, and the outputs and the hop set over the east strip.

Clock tree
~~~~~~~~~~

The tree keeps the four-lane plan. A root buffer at the pin drives a spine of
``sg13g2_buf_16`` stages about every 1 mm, down the west channel to the
shared band and east along it, above the shared macros, to the strip east of
them: 850 um down and 2,160 um east, three stages. A west branch leaves the
spine over the middle of transform store 1, where both delay rows are open,
and an east branch at its end, east of the quality table; each feeds a node
in every band. Every
band has five taps: over the middles of transform store 1 and 0, where the
stores meet, and twice in the east strip. Clock gates hang at the nodes above
the taps, their registers in regions of at most 512 balanced to the latest,
and an SRAM hub beside the west branch feeds one branch for each lane's three
macros and one for the shared macros.

.. list-table::
   :header-rows: 1

   * - segment, farthest sink
     - slow corner, before derate
   * - root buffer
     - 0.10 ns
   * - spine and branch to the farthest tap (lane 1's band, west tap of the
       east strip), about 3.9 mm
     - 1.19 ns
   * - clock gate and region buffer
     - 0.40 ns
   * - cluster levels
     - 0.60 ns
   * - total
     - 2.29 ns

The farthest tap is 3.9 mm of wire from the pin, against 5 mm at four lanes,
so the budget has about 0.7 ns to spare under 3.0 ns.

Skew schedule and hold
~~~~~~~~~~~~~~~~~~~~~~

The SRAM offset stays at -0.80 ns at the slow corner, within 0.15 ns, for all
nine macros, because it comes from the macro's read time and not from the
die. The 512x32 reads in about the same time as the 512x64 at the slow
corner (6.38 ns against 6.42 ns at the smallest load, kit Liberty), so the
power store needs no offset of its own. Everything else
is unscheduled, and skew among unscheduled flops stays under 0.6 ns.

The SRAM inputs need one delay cell each at the plan value, as at four lanes:
6 x 73 pins of the 512x64s, 41 of the 512x32 and 2 x 40 of the tables, 559
cells of 16.3 um\ :sup:`2` (``sg13g2_dlygate4sd3_1``) or about
9,100 um\ :sup:`2`. With about 1.13 mm\ :sup:`2` of placed
standard cells the hold-buffer budget of 2% is about 22,600 um\ :sup:`2`, so
the SRAM inputs take about 40% of it, and the rest covers the crossing's and
the scan hops' hold, which the four-lane block met with a total share of
1.17%.

Power grid, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the four-lane one on the new outline: TopMetal1 and TopMetal2
straps of 4 um at a 75.6 um pitch, Metal1 rails, and Metal5 stripes over
every macro. The block's supply pins are its TopMetal2 straps, and the IR
check feeds them at their west and east ends, where the controller's grid
joins them.

One detail differs from the four-lane grid. The via stacks from the rails to
the TopMetal1 straps have two columns of cuts, not ten. A stack of ten is
as wide as the strap on Metal2 to Metal5 at every row, which closes the
vertical Metal2 and Metal4 tracks under each strap, and half of the last
single-track overflows on global routes lay on those columns (runs D7 to
D10). Two cuts carry a crossing's few microamperes many times over.

The 18 scan chains keep their ports and clocks: 16 on ``clk_core`` of 576
or 577 flops, 204 flops on ``clk_adc`` and 90 on ``pclk`` (9,512 flops in
run D13; 576 each before ECO 2's two registers, runs D1 and D2). The REPLACED
flag, ``sync_q`` and ``late_take`` are scan flops in the ``clk_core`` chains.
Spare groups stand on the same 204 x 200 um grid, 69 groups on this
outline (run D2).
