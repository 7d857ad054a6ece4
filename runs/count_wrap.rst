Sample count wrap and long pauses (runs W1 to W4)
=================================================

Mutant 17 of the sign-off draw survived every bench run. It takes
``!first_sample`` out of ``period_start`` in ``ier_seq.sv``, and reading it
showed where it matters: ``first_sample`` was any tick with a zero count, so
it fired again when the 25-bit sample count wrapped, 2^25 samples (4.2 s at
8 MS/s) after enable. The block then started no jobs for that period, took
the block as the first of a new dwell, and counted an extra dwell. Reading the
spacing rule nearby showed a second fault of the same kind. The rule compared
the earliest block with the last dwell start plus two as signed 16-bit
numbers, so a strobe that came 2^15 to 2^16 blocks (2.1 to 4.2 s) after the
last dwell start looked early, was scheduled at a block already past, and
waited until the count came round again. The specification counts samples
without end, so both were faults of the RTL against it.

No bench run reaches 2^25 samples, so the new runs move the sequencer's count
ahead by a whole number of 4,096-sample strides in a quiet stretch of the
workload case, through a module bound into ``ier_seq`` (``make count-wrap``).
The wrap run moves every block number with the count, so the run is the same
run started 2^25 - 4,096 samples later, and the count wraps at the case's
block 8. The pause run moves the count by 2^15 blocks and leaves the last
dwell start behind. A first run that moves the count by only 8 blocks passed
on the old RTL, which shows that the move alone disturbs nothing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - W1, wrap
     - 8f169d3
     - BENCH FAIL, 8,204 output errors from lane output 2,569, 4 hop sets of 5, hop latency 28,692 cycles
   * - W2, pause
     - 8f169d3
     - BENCH FAIL, 12,298 output errors from lane output 3,081, 1 hop sync of 5
   * - W3, wrap
     - mended
     - BENCH PASS, every output and hop sync as in the workload run
   * - W4, pause
     - mended
     - BENCH PASS, every output and hop sync as in the workload run

The mend is two lines and a register in ``ier_seq.sv``. ``first_sample`` now
also needs ``live`` low, which holds only until sample 2,048 after enable.
A new flag ``spaced`` is set when the dwell's block D + 2 begins and cleared
by the next ``hop_sync`` or enable rise, and the signed comparison applies only
while it is low, when the two block numbers lie within four blocks of each
other. The twelve bench runs, coverage and mutants passed on the mended RTL
(``make function``: 26 of 30 and 20 of 20, the same four survivors). Each new
run fails on a copy of the RTL that carries its old line again
(``make count-wrap-fault``).

The runs do not show the block through a real 2^25-sample stretch. They
rest on the bound module's move being the same as elapsed time, which holds
for the registers that carry absolute sample or block numbers (``count``,
``dwell_first``, and the request and announcement registers, which the move
requires to be idle). The move skips the count values in between, so a
register set on reaching one value would miss it; ``spaced`` is set in block
D + 2, before the pause run's move in block 5.
