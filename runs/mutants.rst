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

Job clock gates
---------------

The engines' and the sequencer's job clock gates changed the RTL, so sign-off
drew new mutants. On the gated RTL (``make function``, folder
``build/signoff_function``) the bench caught 26 of 30 in the draw over all
modules and 18 of 20 in control logic, against bars of 26 and 14.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control
   * - release 1.1, default
     - 26 of 30
     - 20 of 20
   * - job gates, default
     - 26 of 30
     - 18 of 20

The four survivors over all modules are the four of release 1.1, read as
before (number 26 now sits at ``ier_seq.sv`` line 995). One mutant of the new
logic was drawn, number 31, which inverts the job gate's enable, and the
``reset_core`` run caught it.

The two control survivors are new draws of logic that the gates did not touch.

* Number 108 (``ier_seq.sv`` line 758) requests the twiddle table in every
  cycle. It cannot be seen. Outside a fetch the request repeats the last APB
  access, and APB reaches the table only while ENABLE is 0, so a write
  rewrites the word just written and a read returns the same word. Within a
  fetch the extra request in a stream slot reads the next entry early, which
  the read after the slot reads again. This reading missed one case, found
  on the dual-lane derivative's closure: a TWIDDLE write that ``rst_core_n``
  cuts after the core has latched it and before the memory write is
  replayed at the next ENABLE, so the entry changes with no write. The
  derivative's ``reset_core`` run now cuts such writes and catches the
  mutant there (``runs/dual_closure.rst``). The four-lane bench is locked
  at release 1.2 and does not run that case, so 108 survives on
  ``hakea_ier``. ECO 1's bench patch carries the same session since release
  1.5, and on ``hakea_ier_eco1`` the mutant is caught (run B2,
  ``runs/release_1_5.rst``).
* Number 109 (``ier_seq.sv`` line 276) holds bit 0 of ``DWELLS.MERGED`` at 0.
  This one is observable. The bench accepts a merged count one below the
  count of strobes that found a request waiting, because the last strobe of a
  case may still be open when it reads the register, so a count of 1 read as 0
  passes. The check for it is under Merge count below.

A mutant that holds a new gate wide open is caught, because each gate's
enable also carries the stream slot, and an engine or a delay line clocked in
a slot falls out of step with the sequencer. Three narrower mutants are
unobservable and are listed here:

* the job term of the engine bit (``busy || line_any``) held at 1,
* the job term of ``job_clock_on`` (``job_pending || busy || line_any``) held
  at 1,
* the lane enable dropped from ``engine_on``.

In the first two the registers take the idle edges that release 1.1 gave
them, and the specification (Job clock gates) shows why the values left in
them never reach a store or a port. In the third a disabled lane's engine runs
on its frozen controls, while its store requests, ``dm_valid`` and its part in
the quality update are masked by the lane enable elsewhere. We ran the
testbench on patched copies of the RTL to confirm all five cases: with the
slot term removed from either enable the ``workload`` and ``strobes`` runs
fail with over 20,000 errors each, and the three narrow mutants pass
``workload`` and ``strobes`` (the lane enable one also ``lane_disable`` and
``reset_core``).

Merge count
-----------

Mutant 109 now has a check outside the testbench. A module bound into
``hakea_ier`` (``tests/monitors/ier_merge_check.sv``) counts merges at the
ports by the specification's rule (dwells and the hop set): a strobe merges
when it is registered while a request waits for its ``hop_sync``. The count
is compared exactly with ``DWELLS.MERGED`` at every read of the register, as
the register block answers it, and with the register at the end of the run.
``make merge-count`` runs the ``strobes`` and ``strobes_lead0`` runs with it,
and fails unless each merges a strobe and checks a read. ``make
merge-count-fault`` runs both on a copy of the RTL that carries the mutant's
change (``tests/faults/merged_count_bit0.patch``). Both targets are in CI.

.. list-table::
   :header-rows: 1

   * - run
     - gated RTL
     - bit 0 held at 0
   * - ``strobes``
     - 7 strobes, 1 merged, read as 1, pass
     - bench passes, read as 0, check fails
   * - ``strobes_lead0``
     - 5 strobes, 1 merged, read as 1, pass
     - bench passes, read as 0, check fails

The runs leave their logs in ``build/merge_count`` and
``build/merge_count_fault``. The fault run of ``strobes`` prints these lines
(the errors without the simulator's prefix):

.. code-block:: text

    DWELLS.MERGED read as 0, expected 1 from the ports
    BENCH PASS
    DWELLS.MERGED holds 0 at the end, expected 1 from the ports
    MERGE CHECK strobes 7, merged 1, register reads checked 1

Before relying on the monitor we compared its count with the register in
every cycle, on a local copy with that comparison added, over all twelve
bench runs on the gated RTL. No cycle differed. The other ten runs merge no
strobe, so only the two above are in the target.

Sign-off's own mutant check still counts 109 as a survivor, and the control
draw stays at 18 of 20. It runs only the testbench, which is locked, and the
testbench keeps its tolerance of one below the number of strobes that found a
request waiting.
