Release 1.5: the full DRC deck, the survivors' proofs and the four-lane release bench
=====================================================================================

Release 1.5 changes no layout and no RTL. It runs the kit's extra DRC rules
on both released layouts, proves that five of the derivative's six surviving
mutants change no output, and gives the four-lane release bench the two sessions
that the derivative's bench gained in release 1.4. The four-lane and ECO 1
final DEFs keep release 1.3's checksums and the derivative's keeps release
1.4's; CI now checks all three.

The kit's full DRC deck
-----------------------

Every level's configuration leaves the kit's extra rules out, as sign-off's
release run does over 10,000 cells. ``make full-drc`` writes a copy of the
configuration with ``extra_rules = true`` into the build folder
(``scripts/full_drc_config.py``, which fails unless it turns exactly one
line) and runs sign-off's ``drc`` alone with its own ``--out``, at the
levels' own ``patience = 4``. A failed or unfinished check fails the target.
Both runs used four threads, side by side, on the GDS that ``make`` rebuilt
from commit 6d0a480 (the released DEFs, byte for byte).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - time
     - rules run
     - markers
   * - F17
     - ``hakea_ier_dual``, release 1.4
     - 1,945 s (32 minutes)
     - 862
     - 0
   * - F18
     - ``hakea_ier_eco1``, release 1.3
     - 5,456 s (91 minutes)
     - 862
     - 0

Sign-off splits the extra deck into six parts and runs four at a time. On
the four-lane layout the longest part took 5,018 s and the main rules' three
parts 551 to 719 s each; on the derivative 1,649 s and 180 to 338 s.
From F18's log::

    PASS  drc          3 of 3 items passed, 5456 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    elapsed 5460 s, 4 threads, exit 0

A level's own ``drc`` runs 590 rules (``hakea_ier`` in run F19), so the
extra deck adds 272. Every marker database is empty, so there is no marker to place in the
block's shapes, in a kit cell or in an SRAM, and neither layout changed. The
SRAMs' insides stay black boxes, and density stays out because the block is
not filled (integration notes).

The four-lane release bench
---------------------------

The four-lane release's bench is release 1.2's locked bench with ECO 1's
patch. That patch now carries the derivative's two sessions: the REPLACED
window in the ``handshake`` run (CTRL writes that drop ENABLE one edge
before, at and one edge after an offer load, with STATUS read after each)
and the TWIDDLE writes cut by ``rst_core_n`` at ten successive core edges in
the ``reset_core`` run. Copied as they were, the session one edge after the
load failed on the clean RTL at four lanes: the lane slot phase restarts at
each core reset, which moved the load edge by one cycle against the time
measured earlier in the run. Each session now releases the reset on a
multiple of 16 edges, as at the start of the run, and the derivative's
patch, rebased on ECO 1's, keeps the same line.

``make eco1-flag-fault`` (in CI, about 14 s) runs ``+test=handshake`` on
the ECO's sources, which must pass, and on a copy with ``& cfg_enable``
dropped from the REPLACED load term, which must fail on STATUS.REPLACED.
With ECO 1's former patch all twelve runs passed the fault; now::

    ERROR ... STATUS is 0x00000010 after ENABLE fell 0 edges from the load, REPLACED expected 0

.. list-table::
   :header-rows: 1

   * - ``hakea_ier_eco1``
     - run B1, former patch
     - run B2, new patch
   * - all modules
     - 26 of 30
     - 26 of 30
   * - control
     - 18 of 20
     - 19 of 20
   * - control mutant 108 (``table_read && advance`` stuck at 1)
     - survived
     - caught by ``reset_core``
   * - simulated core cycles, twelve runs
     - 1,409,550
     - 1,556,877
   * - sign-off's ``rtl_simulation_s``
     - 10.86 s
     - 8.23 s

Both runs were ``signoff run signoff/hakea_ier_eco1.toml --only
design,bench,mutants`` (B2 with ``coverage``) at four threads in a separate
work tree, with the machine loaded, so the times are loose; the cycle
counts are exact. Only ``handshake`` (277,003 to 418,697 cycles) and
``reset_core`` (65,101 to 70,734) grew. Coverage is 99.1% of lines and
98.0% of branches. Control mutant 109 (bit 0 of DWELLS.MERGED) still
survives, as recorded in ``runs/mutants.rst``. The derivative's bench on the
rebased patch (run B3) kept 24 of 30 and 20 of 20. ``hakea_ier`` keeps its
locked bench and its listed survivor 108.

The derivative's surviving mutants
----------------------------------

Sign-off's ``mutants`` check on the derivative catches 24 of 30 against a
bar of 26, and its own proofs of the six survivors stop undecided at fixed
CPU limits. ``make dual-mutant-proofs`` (in CI) now proves five of them with
SymbiYosys. Each proof compares a unit with its mutated copy from reset,
inputs free, and asserts every output of the unit equal in every cycle,
valid or not. Registers without a reset start equal in both copies, each
SRAM gives free read data tied between the copies under a proved port rule
(same enable, same address when enabled, same data when writing), and the
clock gates become clock enables. Metastability is not modelled, and the
ADC and APB clocks are edges that fall on core clock edges.

What a unit takes from its surroundings is proved on the unit that drives
it, and the script checks the few conditions that it takes from the bench
(``test_mode`` held at 0 with no force, ``clk_adc`` rising on every 16th core
edge, the core and APB periods). Every proof has a planted change that
reaches an output and must fail on a named assertion; a time-out or an
undecided run leaves no result and fails the target.

.. list-table::
   :header-rows: 1

   * - survivor
     - unit compared
     - taken from the surroundings, and where it is proved
     - planted fault
     - time
   * - 15, power store wrapper's read register loaded every cycle (the
       part that rested on reading)
     - the survey with both lanes' mask units: ``upd_*``, ``mask_bits``,
       ``dm_valid``, ``dm_i``, ``dm_q``, one mask word followed as a free
       constant
     - functional mode only
     - read register loads at the macro's read edge (fails on
       ``read_line``)
     - 49 s
   * - 17, fine histogram counted outside FINE
     - the survey, every output
     - a second block starts before one ends after a reset
       (``seq_survey``)
     - histogram clock not held on from the second block's start
       (``held_search``)
     - 59 s
   * - 20, ``code_second`` loaded on the wrong condition
     - the survey, every output
     - bins at least two cycles apart and the second-block flag held before
       each, from no period starting while a job runs (``seq_survey``, 22
       s), which takes samples at least 15 cycles apart (``intake_ticks``,
       9 s)
     - the sum takes the flag one cycle late (``second_held_in_line``)
     - 85 s
   * - 27, inverse twiddle valid held
     - the sequencer, every output but the twiddle fields of an idle
       inverse tap (``seq_twiddles``), then lane 0 with the sequencer:
       ``lane_pwr``, ``dm_valid``, ``dm_i``, ``dm_q`` (``lane_twiddles``)
     - LANE_EN changes only after ENABLE has been low for four cycles
       (``regs_lanes``), the first reset lasts two cycles
     - ``enable_rise`` follows ENABLE (``same_outputs``), mask bank takes
       an inverted bit (``held_bank``), LANE_EN check skipped
       (``lane_en_held``)
     - 42 s and 176 s
   * - 18, ``first_sample`` dropped from ``period_start`` (release 1.4)
     - the sequencer's triggers
     - none
     - two faults (``same_survey``, ``same_excision``)
     - 55 s
   * - 7, delay buffer wrapper's ``read_q`` not reset
     - lane 0 with the sequencer, as for 27
     - not proved
     - none
     - none

The proofs take 3 minutes 24 seconds on four threads from a clean build
folder, and about 7 minutes with a CI run sharing the machine (the sum of
the times above is larger, since three run side by side). Survivor 7 is not proved. Its proof on lane 0 and the sequencer was
strengthened with invariants about 14 times, and the induction still fails
on the capture pass in the few cycles after a core reset or a lane enable,
with no difference reaching an output; at 2 to 7 minutes a try it was not
finished. Reading the RTL, the cut read's word can reach the delayed read,
the captured word and the gather registers, but the engine takes the
captured word only at capture taps whose reads have finished, the gather
registers are flushed before the first butterfly load, and stream writes
take only fresh reads. That reading and the runs of release 1.4 are all
that covers 7, so the pending row stays a plain miss with the best figure
and names the five proved survivors.

Release runs
------------

Run F19 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 7c20e96 with an empty ``build/`` (8,053 s, 134 minutes). It
rebuilt all three levels with the final DEFs of the releases, byte for byte
(``0a318968...``, ``bceac7f6...``, ``784d9a6a...``), and the recorded figures
in ``runs/signoff.csv`` came out unchanged::

    SIGNOFF PASS hakea_ier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hakea_ier_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN hakea_ier_dual (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    38 passed, 0 failed

The 38 own checks are release 1.4's 37 and ``eco1-flag-fault``. On
``hakea_ier_eco1`` the bench took 13.2 s of simulation for the twelve runs,
coverage was 99.1% of lines and 98.0% of branches, and the mutant draws
caught 26 of 30 and 19 of 20. ``hakea_ier`` kept release 1.2's figures
(26 of 30, 18 of 20, survivor 108 listed in ``runs/mutants.rst``). The
derivative's ``mutants`` check caught 24 of 30 and 20 of 20, with the same
six survivors, and is open on its pending row. ``make signoff`` exits
non-zero because the derivative is not SIGNOFF PASS.

Run F20 was ``signoff run signoff/hakea_ier_dual.toml --release`` on the
same database (1,056 s, 18 minutes). The release bars allow nothing open,
so the derivative's one open check fails it, and its record comparison
passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hakea_ier_dual (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

No DRC fix was needed, so no other level has a new release run.
