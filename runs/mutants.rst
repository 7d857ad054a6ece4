Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The first run with the full bench
caught 21 of 30 (control 19 of 20). Each survivor was read in the RTL and
answered with a stronger test where an input could show it.

.. list-table::
   :header-rows: 1

   * - bench change
     - mutants it caught
   * - hop set within the schedule's 4,200 cycles of the last survey sample
     - a job schedule stretched to 4,571 cycles
   * - ``dm_i`` and ``dm_q`` change only with ``dm_valid``
     - output register enables
   * - ``STATUS.NOSET`` against the model, and cases with a few allowed channels
     - selector's count of allowed channels
   * - every score shift from 0 to 7, channels shared by two and three lanes
     - update rounding and forwarding
   * - varied noise floors, so medians range over log-power 16 to 137
     - histogram bucket and refining pass
   * - ENABLE dropped during the refining pass of the last survey
     - a stray event at the start of a job (``ier_seq.sv`` line 817)

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control
   * - default, first bench
     - 21 of 30
     - 19 of 20
   * - default, final bench
     - 26 of 30
     - 20 of 20
   * - seed 2, final bench
     - 25 of 30
     - 18 of 20

The four survivors of the default draw change no output that any input can
reach. Number 16 (``ier_survey.sv`` line 260) acts while the histogram clock is
gated off. Number 17 (``ier_seq.sv``, ``period_start``) lets a period start at
the first sample after enable, where the enable rise has just set the block
records so that no job is due. Before the count wrap was mended it also
differed when the 25-bit sample count wrapped, after 2^25 samples, and reading
it there showed that the block then restarted dwell 0 and dropped a period's
jobs (see ``count_wrap.rst``). Number 18
(``ier_survey.sv`` line 196) differs only if a job overran its period, which the
schedule never lets happen. Number 26 (``ier_seq.sv`` line 973) loads
twiddles on idle steps whose products leave the pipeline unused.

The second draw leaves seven survivors, all read as unobservable in the same
way: an idle SRAM request, a request register outside the reset, the histogram
clock enable, mask writes while the bank clock is gated, two histogram buckets
above any median that a 12-bit input can reach, and ``apb_prdata`` outside the
cycle with ``apb_pready`` high, which the interface leaves undefined.
