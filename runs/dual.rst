Dual-lane derivative: first synthesis, macro trial and first full pass
======================================================================

These runs took ``hakea_ier_dual`` from its first synthesis to its first full
sign-off run. They were made in this repository's build folder with
``make dual-synth``, ``make dual-gds`` and ``signoff run
signoff/hakea_ier_dual.toml``, at eight threads.

First synthesis (D0)
--------------------

The derivative's RTL (``make dual-sources``: release 1.2's RTL, ECO 1's
patch and ``dual/rtl.patch``) synthesized to 61,232 cells and 9,510
registers, 3.8% over the estimate of 59,000. Synthesis's own estimate of the
layout met the clock with 0.02 ns to spare. The counts by unit are in the
specification (section "Dual-lane derivative", "Size"): the lanes came in at
20,624 and 19,893 cells against 22,000, and the shared logic at 20,706 against
15,000, mostly the survey's per-lane multipliers and histograms. The 512x32
was mapped once, beside six 512x64 and two 256x32.

Macro trial (D1)
----------------

The power store's macro was settled first, on a trial outline of
2,330 x 1,665 um from the plan's estimate. The first route of the trial left
2,714 router violations, all Metal1 to Metal4 spacing between lane 1's delay
buffer and the twiddle table and power store, which the macro script had put
edge to edge with it::

    violation type: Metal Spacing
        srcs: inst:u_lane\[1\].u_lane.u_delay.u_macro inst:u_seq.u_twiddle.u_macro

The shared macros now stand ``macro_spacing`` (10 um) below the delay buffer,
and the trial routed with no violation. Sign-off's ``macros``, ``drc``,
``lvs`` and ``slack`` checks then all passed on it
(``--only macros,drc,lvs,slack``, 9 minutes), so the 512x32 stays and no
512x64 with half its word unused is needed.

.. list-table::
   :header-rows: 1

   * - check
     - result on D1
   * - ``macros``
     - 15 of 15 items
   * - ``drc``
     - 3 of 3, 0 violations
   * - ``lvs``
     - 12 of 12
   * - ``slack``
     - 39 of 39; setup +0.152 ns slow, hold +0.071 ns fast

The trial's placer input held 1,089,150 um\ :sup:`2` of standard cells and
1,079,311 um\ :sup:`2` of macros, 61.0% of its rows. At 62% and 1.4:1 that
gives the outline of 2,310 x 1,650 um, which the first full pass uses
(derivation in the specification, "Outline").

Review and first full pass (D2)
-------------------------------

The plan was reviewed between the two runs (rows V1 to V4 of the review
table). Before D2 the east clock branch was moved east of the shared macros,
where the spine's end had stood under the quality table (V2), and the
interface gave the rule for CTRL bits 11:10 (V1).

The placed design of D2, with scan flops, clock gates, 5% OCV and the
uncertainties, met setup at the slow corner on ideal clocks with +0.317 ns,
so no long path needed an RTL change. The flow's own timing after each later
stage, slow corner setup / fast corner hold: clock tree +0.441 / +0.093 ns,
global route +0.286 / +0.098 ns, detailed route +0.069 / +0.036 ns, closure
+0.069 / +0.123 ns.

D2 ran the whole flow at 2,310 x 1,650 um in 4 minutes and then the whole
sign-off command (25 minutes): SIGNOFF FAIL with 28 checks passed and two
failed, ``mutants`` and ``record``, both listed in ``signoff/pending`` at the
time.

.. list-table::
   :header-rows: 1

   * - figure
     - D2
   * - setup slack, ``func`` slow / typical / fast
     - +0.164 / +1.721 / +2.262 ns
   * - setup slack, ``shift`` slow
     - +5.850 ns
   * - hold slack, slow / typical / fast (both modes)
     - +0.369 / +0.222 / +0.114 ns
   * - TNS, every mode and corner
     - 0
   * - largest ``clk_core`` arrival (sign-off), slow / fast
     - 1.866 / 0.859 ns
   * - largest ``clk_adc`` / ``pclk`` arrival, slow
     - 0.865 / 0.724 ns
   * - clock skew (sign-off's measure)
     - 0.261 ns
   * - utilization at the start of placement (``make dual-utilization``)
     - 62.14%
   * - hold-buffer share (``make dual-hold-share``)
     - 1.023%
   * - global route overflow after the adjustments
     - 87 gcells, 129 tracks, in the gaps between the shared macros
   * - router violations, sign-off DRC, LVS, antennas
     - 0, 0, clean, 0
   * - static IR drop
     - 0.191% (2.29 mV)
   * - power on the workload, typical
     - 51.8 mW
   * - cells: synthesized, logic, placed
     - 61,223, 58,559, 72,967
   * - bench figures
     - ``out_interval_max`` 16, ``hop_latency_max`` 4,112
   * - coverage
     - 99.1% lines, 98.0% branches
   * - mutants, all modules / control
     - 24 of 30 (bar 85%) / 17 of 20

The global route's overflow sits in the 20 um gaps between the twiddle table,
the power store and the quality table, where the shared band's nets to lane
1's band and the east strip pass between macros. The router closed it with no
violation, so the gaps stay for this pass, and closure widens them.

Recorded run from a commit (D3)
-------------------------------

``make dual-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit cb6473f (28 minutes) rebuilt the derivative from an empty build folder
and gave the same final DEF as D2, byte for byte, and the same sign-off
figures. Its sign-off run wrote the derivative's 16 figures to
``runs/signoff.csv`` and ended with 28 checks passed, ``mutants`` open (24 of
30, listed) and ``record`` failed only because the pending list still named
it, which it no longer does. All eleven own checks of ``dual_signoff_checks``
passed on it: four-state, flags, count wrap, merge count, scan shift (18
chains, 610 shifts of the longest), clock report, hold share (1.023%),
utilization (62.14%), the two-step equivalence (both steps EQUIVALENT), and
the floorplan and route checks.

Mutants
-------

Six mutants of the all-modules draw survive D2, and three of the control
draw. Each was run against the twelve runs with sign-off's own mutated
netlist. One, control mutant 110 (``u_quality.scan_start`` updated in every
state but the offer), is visible: after a scan that ends with ENABLE low,
the enable rise moves SCAN.START. The ``reenable`` run now checks SCAN across
such a scan and catches it (read 0x0b, expected 0x09), which takes the control
draw from 17 to 18 of 20 (commit cb6473f; sign-off's function group on a
copy). The others were read as unobservable at the ports and registers:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 7 (all)
     - the delay buffer wrapper's ``read_q`` without its clear
     - ``req_q`` is reset, so ``read_q`` is 0 after the first clock of the
       reset; the extra read data load it allows is overwritten by the next
       read before the lane uses it
   * - 15 (all)
     - the power store wrapper's read data register loaded every cycle
     - the survey reads it only in the cycle after a read, and the mutant
       loads the same macro output at that edge
   * - 17, 18, 20, 27 (all)
     - survey fine histogram, sequencer first sample, survey sum flag,
       sequencer twiddle line
     - the four-lane block's survivors 16, 17, 18 and 26 (``runs/mutants.rst``);
       for 20, the survey's second-block flag changes only at a job start,
       thousands of cycles from any bin
   * - 106 (control)
     - lane 0's coarse histogram count enable for bucket 17 inverted
     - the bucket matters only if lane 0's median reaches bucket 18, which
       needs 256 bins of power of 2^18 or more; a block's bin power sums to
       about 3.1 million at most, against 67 million (wrong: full-scale noise
       puts every bin near 2^18, and the closure bench catches it,
       ``runs/dual_closure.rst``)
   * - 108 (control)
     - twiddle table request held
     - as at four lanes: the extra requests repeat the last access (wrong:
       a TWIDDLE write cut by ``rst_core_n`` is replayed at the next ENABLE,
       and the closure bench catches it, ``runs/dual_closure.rst``)

These readings come from reading the RTL and from the runs passing under each
mutant; none was proved. The all-modules draw stays at 24 of 30 against the
bar of 85%, and stands in ``signoff/pending``. No mutant of either draw lies
in the REPLACED flag's logic (``hop_replaced``, ``offer_load``,
``enable_rise``), so the draw does not reach it. The proof of
``make dual-flag-proof`` covers the flag's load term instead (review row
R21).

Release 1.3's checksums
-----------------------

The derivative shares the flow's scripts with the four-lane block, so the
four-lane final DEF and ECO 1's final DEF are compared with release 1.3's by
``make release-defs`` in CI (``tests/cases/release_1_3.sha256``). The base
checksum is run F11's and F13's. ECO 1's (``bceac7f6...``) was taken from a
build of release 1.3's last commit in a clean clone, before any script
changed (13 minutes), and the same two checksums came out of this
repository's build after the scripts took the settings file per level. The
comparison fails on a copy of the base DEF with one cell moved by one site
(``make release-defs-fault``).

Not run
-------

Sign-off's ``faults`` check has no fault of the derivative's own. The kit's extra DRC rules and
density were not run, as at four lanes.
