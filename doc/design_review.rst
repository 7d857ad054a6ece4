Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults they could show. A second reading of the plan and the
requirements raised six more cases. Every fix below is in the specification.
The last column names the bench run (``+test=NAME``), model test or flow check
that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both transforms scaled every pass, so a DC input came out divided by
       512, 54 dB down, even with every bin passing.
     - high
     - The forward transform scales by 1/512, the inverse has unity gain and
       saturates. With every bin passing the output is the input times 16,
       2,048 samples later.
     - ``passthrough``; model test ``test_passthrough``
   * - R2
     - The APB bridge's handshake was reset one side at a time, so a core
       reset alone replayed the last write and an APB reset alone lost a
       write during a slow table read.
     - high
     - Both sides of the bridge and of the sample FIFO are cleared by either
       reset. Core-side accesses end with PSLVERR from either reset's
       assertion until both are released.
     - ``reset_core``, ``reset_apb``, ``reset_adc``
   * - R3
     - A tree of buffers every 200 um from the northwest pin reached about
       4.3 ns of insertion delay at the far corner, against 3.0 ns.
     - high
     - A hand-placed spine of ``sg13g2_buf_16`` about every 1 mm on wide
       upper metal, fixed before the tree builder works below the band
       taps.
     - ``make clock-report`` on the final database at both corners
   * - R4
     - The dwell started at the block boundary after the strobe, while the
       radio had already hopped, so up to 511 samples of the new channel were
       excised with the old mask.
     - medium
     - ``dwell_strobe`` requests a hop, and ``hop_sync`` announces it
       HOP_LEAD samples ahead of the boundary, so each block belongs to one
       dwell.
     - ``strobes``; model test ``test_strobe_positions``
   * - R5
     - The SRAM input hold (about 1.06 ns on A_DIN at the slow corner) made
       1,029 pins fail hold with early feed registers, at 42% of the hold
       buffer budget.
     - medium
     - Only the SRAM clock pins are scheduled early (-0.80 ns), and the feed
       registers stay unscheduled. One delay cell per SRAM data and address
       pin is budgeted, at plan since R12.
     - sign-off hold at both corners, the skew schedule of
       ``make clock-report``, ``make hold-share``
   * - R6
     - A disabled lane's frozen survey scored its channel clean, and its
       gated ``dm_valid`` could freeze high.
     - medium
     - Lane enables change only while disabled. A disabled lane holds
       ``dm_valid`` low and takes no part in the quality update. Port
       registers and flags stay on the ungated clock.
     - ``lane_disable``
   * - R7
     - A truncating score update left a channel with 7 masked bins tied with
       a clean one.
     - low
     - The score keeps 8 fraction bits and the update rounds.
     - ``quality``; model test ``test_seven_against_zero``
   * - R8
     - After enable went 1, 0, 1 without a reset, the old dwell's masks still
       notched new blocks.
     - low
     - Each bank has a pass-all flag on the ungated clock, set by reset and
       by enable rising, cleared by the mask pass that fills it.
     - ``reenable`` checks a clean restart and then raises ENABLE once more
       after the masks are in. The flags cannot change an output under the
       specified schedule, because a dwell's bank is filled in period D+2
       and its first block is excised in period D+3. So
       ``make reenable-flags`` checks the flags themselves in that run, with
       the assertions of ``ier_mask_flags_check`` bound into every lane, and
       ``make reenable-flags-fault`` shows that they fail on flags that stay
       clear after the enable rises.
   * - R9
     - A 3.60 x 2.57 mm die gave 63.9% utilization for 5.6 mm\ :sup:`2`, not
       62%.
     - low
     - The design started on 3.65 x 2.61 mm, and the outline was fixed at RTL
       freeze from the measured area, 3,140 x 2,243 um at 62.1%.
     - ``make utilization`` and the floorplan check in CI
   * - R10
     - Capturing the ADC bus on the falling edge left about -8.5 ns of setup
       in shift mode and needed an inverted clock branch.
     - low
     - Capture on the rising edge, with the capture flops beside the
       ``clk_adc`` pin and that tree at most 1.5 ns.
     - sign-off slack on ``adc_*`` in both modes, and the ``clk_adc``
       insertion delay of ``make clock-report``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``rst_adc_n`` alone, taken asynchronously into the FIFO's read side,
       cleared the sample-valid flop at an arbitrary point of a core cycle,
       so one lane could register a sample tick that another missed.
     - high
     - A foreign reset is caught by a flag, passed through two synchronizer
       stages and applied as a synchronous clear. Pointers and toggles from
       a domain that can be reset alone pass four stages, so the clear acts
       first.
     - ``reset_adc`` (all lanes fed the same samples stay in lockstep)
   * - S2
     - A clipped tone at bin 1, entered times 16, overflowed 16 bits after
       the first twiddle (46,318 for a limit of 32,767).
     - high
     - Samples enter times 8, and the output stage doubles the inverse
       result with saturation.
     - ``passthrough`` (clipped tone on lane 0); model test
       ``test_clipped_tone``
   * - S3
     - A quality update that had read a record could write back the old
       allow bit over an APB write, and a software read-modify-write could
       erase a newer score.
     - medium
     - An APB write changes only the allow bit, as a read-modify-write in
       the table's pipeline, and waits while an update or scan runs.
     - ``apb``, ``quality``
   * - S4
     - A strobe between ``hop_sync`` and its boundary gave a one-block
       dwell, with no valid two-block survey.
     - medium
     - The two-block minimum counts from the dwell that the last
       ``hop_sync`` announced, even before its boundary.
     - ``strobes``; model test ``test_strobe_after_sync``
   * - S5
     - The hardware clear after reset erased a quality-table write accepted
       just after the reset.
     - medium
     - Quality-table accesses wait until the clear has finished.
     - ``reset_core``
   * - S6
     - With equal scores the selector offered channels 0 to 3 for ever, so
       the links stopped hopping.
     - medium
     - Each scan starts after the channel last offered in the final slot and
       wraps, and ties go to the channel met first in the scan.
     - ``quality``; model test ``test_rotation``

Review of the floorplan at the frozen outline
---------------------------------------------

The outline fixed at RTL freeze cannot hold four 784 um lane columns, so the
floorplan became lane rows with a shared band across the middle, and the clock
tree was planned again for them. One reviewer who had no part in the change
read it against the requirements and the records of the earlier layout, and
worked cases through the geometry and the budgets. The outline and utilization
arithmetic, the pin counts by edge, the corridor's tracks and the power grid
over the rows held. The five faults below were found, and each fix is in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - The clock plan hung the gates below the band taps and left balancing
       unstated. By its own figures, ungated flops near the spine arrived at
       0.85 to 1.12 ns and the farthest gated ones at 2.10 ns, a spread of
       1.0 to 1.25 ns against 0.6 ns.
     - high
     - Each gate hangs from the clock node nearest its largest group of
       registers, which are split into regions of at most 512 with their own
       buffers, and every cluster root is delayed to the latest large region.
       The budget is 2.60 ns before derate.
     - ``make clock-report`` on the signed-off database, which gives the
       largest arrival and the skew of each clock at both corners with
       sign-off's parasitics. Run F6: ``clk_core`` 2.982 ns slow and
       1.464 ns fast, skew 0.433 and 0.343 ns
   * - R12
     - SRAM input hold was worked without the 5% derates. With them, hold
       fails at the plan offset by about 0.07 to 0.11 ns at the slow corner
       and 0.01 to 0.09 ns at the fast one, so every data and address pin
       needs a delay cell, 35 to 39% of the hold-buffer budget rather than a
       quarter.
     - medium
     - Hold and the budget are stated with the derates, and one delay cell
       per SRAM data and address pin is budgeted at plan.
     - sign-off hold at both corners, and ``make hold-share`` with the delay
       cells at the SRAM pins counted. Run F6: hold +0.361 ns slow and
       +0.107 ns fast, hold buffers 1.302%
   * - R13
     - The plan had every broadcast cross at most one band and one row. To
       lanes 0 and 3 a net crosses a band and two rows and then runs along
       the band, 1.7 to 2.1 mm in all, and the corridor mouths lie between two
       pin fields.
     - low
     - The distance is corrected, each such net is registered at both ends,
       and soft blockages sized from the congestion map keep cells out of the
       corridor mouths.
     - global-route overflow and the congestion map at the corridor mouths
       (the run record of the row floorplan, runs P7 and P8), and sign-off
       setup at the slow corner on the broadcast nets. Run F6: 555 edges over
       the adjusted capacity, all within free tracks, and the sequencer's
       broadcasts at +3.199 ns or more
   * - R14
     - The read slack was given as about 1.3 ns. With the derates, -0.80 ns
       buys about 0.69 ns, so a read has about 0.85 ns at plan and about
       0.4 ns at the tolerance.
     - low
     - The figures are corrected, and the specification states that the read
       margin, not hold, limits any reduction of the offset.
     - sign-off setup at the slow corner on the SRAM read-data registers.
       Run F6: +0.332 ns at worst, with the offsets within 0.089 ns of plan
   * - R15
     - The spine's drop ran south along the west edge, which lanes 2 and 3's
       rows block on Metal1 to Metal4, and the twiddle table lay under the
       spine where the corridor branch leaves it.
     - low
     - Every row starts 40 um east of the core's west edge, which leaves the
       drop a channel, and the twiddle table ends 10 um west of the corridor.
     - ``make check-floorplan`` (rows, west channel, corridor kept open) and
       the clock tree's placed spine. Passed in run F6

Review of the job clock gates
-----------------------------

Release 1.2 adds clock gates for the transform engines between jobs and for the
sequencer's job pipeline, gives every register region its own copy of its
gate, and sizes the clusters from their loads. One reviewer who had no part in
the change read the changed sections of the specification against the
requirements and the RTL, and worked the enable's timing, hold between gated
and free branches, scan shift and ``test_mode``, each reset alone in mid-job, a
job in the cycle after a gate opens, the insertion, skew and offset budgets,
and the sizing rule. It found no fault in function, hold, scan or resets. Its
four findings are fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The enable budget counted only the region buffer and cluster levels as
       the copy's early clock. The balancing delay buffers stand between the
       copy and its region buffer too, so a copy near the corridor is up to
       2 ns early. The path still passes, with about 3.3 ns of slack.
     - low
     - The enable timing is stated with up to 2.0 ns of early gate clock and
       4.8 ns left for the wire.
     - sign-off setup at the slow corner on the clock gates' GATE pins (run
       F11: setup passes, +0.127 ns worst of all paths)
   * - G2
     - The engine estimate priced a closed flop at 0.5 uW and left out the
       data toggling during jobs (about 1.2 uW a flop), which no gate removes.
       The engines come to about 13 mW, not 11 mW.
     - low
     - The estimate is corrected and split into clock and data parts.
     - sign-off ``power`` on the workload: engine flops 13.4 mW in run F11
   * - G3
     - The gate copy with its region buffer takes about 0.42 ns and three
       ``sg13g2_buf_4`` levels about 0.65 ns, so the budget reads 2.67 ns
       before derate and about 2.80 ns with it, close to the 2.85 ns aim, while
       the fallback waited for 3.0 ns.
     - low
     - The budget rows are corrected, the latest regions get larger cluster
       cells before balancing, and the fallback starts above 2.85 ns.
     - ``make clock-report`` at both corners: 2.602 ns with derate in run F11
   * - G4
     - The sizing rule sized everything above the leaves in one pass, so a top
       buffer could see its old ``sg13g2_buf_16`` loads and stay large, and a
       cell per buffer could spread a cluster's leaf delays by 0.05 ns.
     - low
     - Sizing goes level by level from the sinks, with one cell for a whole
       level of a cluster.
     - the tree stage's cell count by level and the skew figures of
       ``make clock-report``

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - The static drop of 0.085% (VDD) and 0.087% (VSS) was computed with every
       TopMetal2 strap of the block held at the ideal supply over its whole
       length. TopMetal2 is the top layer, so the controller's grid joins the
       block's straps only at its edges, and the block's share of the 3% rail
       budget was not known.
     - medium
     - Sign-off is fed only at the ends of the TopMetal2 straps on the west
       and east core edges, where the integration notes place the
       controller's joints. On release 1.1's database that reads 0.386% (VDD)
       and 0.375% (VSS), well inside a 1% share, so the grid stays as it is.
     - sign-off ``ir`` with those sources: 0.386% / 0.375% on release 1.1's
       database, 0.305% / 0.308% on release 1.2's (run F11)

Review of release 1.2 and of ECO 1
----------------------------------

Release 1.2 was accepted with three points for the metal-only change that
follows it (R17 to R19). The plan's section on ECO 1 was then reviewed before
the patch was applied to the layout. The reviewer worked the take and the
replacement in one cycle, ENABLE falling and rising around an offer, each
reset alone, a STATUS read in the first ``pclk`` cycle after each reset, the
flag's clock leaf and its hold beside the SRAM offsets, the new nets against
the spares' drive, the unscanned register in shift and test mode, and the
four-state check. It found the four faults below and none in the other cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - A new net longer than an ``sg13g2_inv_1`` or ``mux2_1`` can drive at
       the slow corner, or a new path that fails hold beside the -0.80 ns
       SRAM offsets, finds no buffer or delay cell among the spares.
     - low
     - The plan derives each driver's reach and each new net's length from
       the chosen groups, repeats the long enable edge with a spare inverter,
       and times the new paths at the fast corner before routing.
     - the edit session's timing report, and sign-off's slack and
       electrical items on the ECO's database (run F13: every new net within
       its driver's reach, no inverter pair needed, ``hop_ready`` to the
       flag +0.273 ns of hold at the fast corner)
   * - R18
     - The spare ``sg13g2_dfrbpq_1`` has no scan input, so a register added
       by a metal fix stays outside the 18 chains and scan does not test its
       fan-in.
     - low
     - The integration notes list the register, and the scan shift runs
       through all 18 chains on the ECO's netlist.
     - ``make eco1-scan-shift`` on the ECO's netlist (run F13: all 18
       chains shift, the flag outside them)
   * - R19
     - ``make eco`` and ``flow/eco.tcl`` are the base flow's closure stage, so
       a functional ECO under the same name would be confused with it.
     - low
     - The functional change is named ``eco1`` in its targets, folders and
       sign-off configuration.
     - none needed
   * - E1
     - The flag's set term was mapped on one ``a21oi`` as
       NOT((load AND hop_valid) OR hop_ready), which is
       NOT(load AND hop_valid) AND NOT hop_ready. After ``rst_core_n`` with
       ENABLE, ``hop_valid`` and ``hop_ready`` low, the flag would be set on
       the first edge with no set ever offered.
     - high
     - The cone is mapped again with every ``a21oi`` as a NOR (A2 on the
       high tie): NOR(NOT load, NOT(cfg_enable AND hop_valid)) gives the
       offer, the ``mux2`` gates it with ``hop_ready``, and the ``o21ai`` and
       ``inv`` give (set OR flag) AND NOT rise.
     - the equivalence check of the ECO's netlist against the patched RTL, and the patched
       testbench on the ECO's netlist (sign-off ``gatesim``); run F13: both
       steps EQUIVALENT, ``gatesim`` and ``equiv`` pass
   * - E2
     - The STATUS term was mapped on one ``a21oi`` as
       NOT((index 5 AND flag) OR not in decode), which is 1 for every other
       register read, so CTRL would read 0x0000_0F10 after reset and STATUS
       bit 4 would be inverted.
     - high
     - The read group's ``inv`` and ``a21oi`` give index 5 AND in decode as
       a NOR, and its ``mux2`` selects the flag there and the old read data,
       which is 0 at index 5, elsewhere.
     - as E1, with the testbench's reads of every register (run F13)
   * - E3
     - ``rise`` and ``hop_valid`` each gain a pin, and the edit took their
       wires off, so the router laid them again on Metal1 to Metal4 and their
       34 um and 198 um of Metal5 with 3 and 4 Via4 went away.
     - medium
     - A tap may have no wire on Metal5 or above, so the cone takes the
       ``nand2b`` of ``cfg_enable`` and ``hop_valid`` and an inverted copy
       of ``rise``. A held net with wires on Metal5 is never freed for the
       router.
     - sign-off's frozen check with Metal5 and Via4 held (run F13: 14 of 14
       items, 0 changes on Metal5 and Via4)
   * - E4
     - The four-state check runs on the RTL with ``hop_ready`` driven low, so
       a netlist with E1 and E2 would still read STATUS as 0x0000_0002 after
       reset.
     - medium
     - No change to the check, which the requirements ask for on the RTL.
       The mapping is proved by equivalence, and the patched testbench,
       which reads every register after reset and checks REPLACED, runs on
       the ECO's netlist.
     - the equivalence check of the ECO's netlist, sign-off ``gatesim`` on it (run F13)

Review of release 1.3 and of the dual-lane plan
-----------------------------------------------

Release 1.3 was accepted with two points (R20 and R21), and the plan for the
dual-lane derivative was reviewed with five findings (D1 to D5) before its
sources and layout. The plan's section "Dual-lane derivative" was then
reviewed once more by a reviewer with no part in it, who worked the macros
and channels against the outline, the pins on each edge, the paths from the
ADC pins into the delay buffers and from the delay buffers to the ``dm_*``
pins, clock insertion with the -0.80 ns offset, hold at the fast corner on the
SRAM inputs, the crossing and the scan hops, the power store's two-lane word,
each reset alone, and scan shift at 25 MHz. It found V1 to V4 and no fault in
the power store's arbitration, the resets or scan. The trial floorplan of run
D1, which settled the power store's macro, was scripted before this review;
the review's fixes went into the first full pass (run D2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - Two rows of this table (E1 and E4) named the equivalence tool in
       their covering runs, where every file outside ``tools/`` speaks of
       the equivalence check.
     - low
     - The two cells are reworded.
     - ``make tool-names`` in CI searches the tree outside ``tools/`` for
       the four tool names, and ``make tool-names-fault`` finds a planted one
   * - R21
     - The default mutant draw put no mutant in ECO 1's flag logic, and a
       planted fault that drops ``cfg_enable`` from the flag's load term
       passes the testbench.
     - low
     - The derivative's records say whether its draw reaches the flag logic.
       A proof on the quality unit shows that the fault changes an output:
       in the one cycle in which ENABLE falls while a set is offered and not
       taken, the faulty flag is set and STATUS.REPLACED reads 1 until
       ENABLE rises. The same proof shows that the unit offers a set with
       ENABLE low only in that cycle. The testbench cannot aim a CTRL write
       at that cycle, so the fault stays listed as a weakness.
     - ``make dual-flag-proof``: the property without the term fails with a
       trace, the unit's own properties are proved, and the planted fault
       fails
   * - D1
     - The flow's scripts were to take the lane count, and they also build
       release 1.2, so a changed order or rounding would move the base DEF
       and ECO 1 would run on another base, unseen by the RTL lock.
     - high
     - Shared scripts take a settings file per level and change only while
       the four-lane final DEF and ECO 1's final DEF keep release 1.3's
       SHA-256 (``0a3189684d49...`` and ``bceac7f6f6fb...``, the latter
       from a build of release 1.3's last commit).
     - ``make release-defs`` in CI, and ``make release-defs-fault``, which
       moves one cell of the base DEF by one site and must fail
   * - D2
     - The router's passes alone would take most of 30 minutes at both
       levels in turn, so a level's routed flow would leave CI.
     - medium
     - Every level's items stay in CI. The four-lane block with ECO 1 and the
       derivative run side by side at 8 and 6 threads.
     - the CI log's step times (README)
   * - D3
     - An outline derived with one power store macro and built with the other
       starts placement at 60.1% or 64.0%, and a 784 um macro may not fit a
       417 um slot.
     - medium
     - The 512x32 was taken through sign-off's ``macros``, ``drc``, ``lvs``
       and ``slack`` first, and the outline comes from that trial's placer
       input.
     - run D1 (all four pass), then ``make dual-utilization`` on run D2
   * - D4
     - The plan called 118,000 the ceiling, where sign-off's size check
       allows 1.5 times the ``cells`` setting.
     - low
     - The specification names 118,000 as the setting and the factor.
     - sign-off ``size`` on run D2
   * - D5
     - A die of 2,460 x 1,577 um has nearly the planned area at a ratio of
       1.56.
     - low
     - The locked limits hold the ratio between 1.395 and 1.405.
     - sign-off ``goals`` on run D2
   * - V1
     - The interface said that CTRL bits 11:10 read 0, but not whether they
       take part in the check of a LANE_EN change while ENABLE is 1, so a
       write of 0x0000_0F00 with ENABLE 1 and LANE_EN 11 could end with
       PSLVERR or clear ENABLE.
     - medium
     - The interface states that bits 11:10 ignore writes and take no part
       in the check.
     - the derivative's ``+test=apb`` run: with ENABLE 1 a write of 0x0F01
       completes and reads back 0x0000_0301, and a write that changes bits
       9:8 ends with PSLVERR
   * - V2
     - The shared macros reach 466 um into the east strip, so beside them the
       strip is about 105 um wide, not 612 um, and the spine's end at the
       strip's middle lay under the quality table, so the east branch to
       lane 1 had to go round it. The trial's global route overflowed in
       the gap between the power store and the table.
     - low
     - The specification gives the strip's width beside the shared macros,
       and the east branch leaves the spine east of the shared macros.
     - the congestion map and the clock report of run D2
   * - V3
     - With the spine along the shared band, lane 1's east taps are 3.6 to
       3.9 mm from the pin, not lane 0's at 3.3 mm, so the budget's margin
       is about 0.7 ns, not 0.9 ns.
     - low
     - The budget row names lane 1's east tap at 3.9 mm.
     - ``make dual-clock-report`` on run D2 at both corners
   * - V4
     - The lane bands alone would hold their logic at 67% and the shared
       band its logic at 88%, so part of each spills into the delay rows'
       openings and the east strip, which the plan did not say.
     - low
     - The specification gives the density of every region from the placed
       design.
     - ``scripts/unit_area.py`` on run D2's placement

Review of the derivative's first full pass
------------------------------------------

The first full pass of ``hakea_ier_dual`` (runs D2 and D3) and its outline
were accepted, and the outline joined the derivative's locked limits as a
goal on ``die_area_um2`` (3,800,000 to 3,825,000 um\ :sup:`2`). The review
read the landed records, the plan section, the sign-off configuration, the
pending list, the README and the layout picture, and ran no flow. Its four
findings went into closure (``runs/dual_closure.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - The all-modules mutant draw caught 24 of 30 against 26, and the record
       gave only a reading of the RTL for each survivor, not sign-off's own
       verdict.
     - high
     - Sign-off's verdict on all six is an undecided proof, also at patience
       20 (its proofs stop at fixed CPU limits). Side-by-side runs of the RTL
       and each mutated netlist, the twelve runs, six random stress runs of
       600,000 cycles and directed runs, showed no output change for any of
       them; own proofs cover 15 and 18. The draw stays at 24 of 30, a plain
       miss in ``signoff/pending``. The same work found control mutants 106
       and 108 observable and the bench now catches them (20 of 20).
     - sign-off ``mutants`` on the derivative; ``runs/dual_closure.rst``
   * - R23
     - Global routing left 87 gcells and 129 tracks of overflow in the 20 um
       gaps between the twiddle table, the power store and the quality
       table, and detailed routing was started with it.
     - medium
     - The shared macros stand at the bottom of the band facing north, so
       their logic lies on one side of their row (365 nets across it before,
       173 after). The gaps are 30 and 40 um from those counts and blocked
       for cells, and the rail-to-strap via stacks have two columns of cuts.
     - run D11: the routing stage's global routes end with no overflow;
       congestion by region before and after in ``runs/dual_closure.rst``
   * - R24
     - Dropping ``cfg_enable`` from the REPLACED flag's load term changes
       STATUS.REPLACED in the cycle that ENABLE falls while a set is offered
       and not taken, and the derivative's bench did not try to reach it.
     - low
     - The ``handshake`` run lands ENABLE-falling CTRL writes one edge
       before, at and one edge after an offer load, each timed by moving
       ``pclk``'s phase, and reads STATUS after each.
     - the derivative's ``+test=handshake`` run, which fails with the fault
       planted ("REPLACED expected 0") and passes on the RTL
   * - R25
     - The runs table named two runs S3, the lane study's three-lane
       synthesis and the derivative's first synthesis, and the derivative's
       record gave no worst setup or hold path.
     - low
     - The derivative's first synthesis is run D0, and the closure record
       gives the worst paths of every mode and corner.
     - ``runs/runs.csv``, ``runs/dual_closure.rst``
   * - C1
     - A TWIDDLE write cut by ``rst_core_n`` 79 ns or more after it starts
       still writes its entry while it ends with PSLVERR, and the interface
       gave no outcome for a write in flight at a reset.
     - low
     - The interface states that such a write leaves its entry as it was or
       written, and that after the reset only a later TWIDDLE write changes
       the table. The RTL is unchanged, and the four-lane block behaves the
       same.
     - the derivative's ``+test=reset_core`` run, which cuts a TWIDDLE write
       at ten successive core edges, twice each, and reads the entry back

Review of release 1.4
---------------------

Release 1.4 (runs D4 to D12, F15 and F16) was accepted as released. The
review read the closure record, the pending list, the configuration, the
README, the integration section and the layout picture, and ran no flow.
Its three findings went into release 1.5 (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - Sign-off's proofs of all six survivors of the derivative's draw end
       undecided at fixed CPU limits that ``patience`` does not raise, and
       own proofs covered only 18 and part of 15, so the record could not
       say whether the miss was a weak bench or the command's limit.
     - medium
     - Own proofs compare each unit with its mutated copy from reset,
       inputs free, every output in every cycle, and prove what they take
       from the units around them. Survivors 15, 17, 18, 20 and 27 are
       proved, each with a planted fault that fails. Survivor 7's induction
       still fails after a core reset or lane enable, so it rests on reading
       and runs, and the pending row stays a plain miss.
     - ``make dual-mutant-proofs`` with its planted faults, in CI
   * - R27
     - Sign-off's ``drc`` ran the kit's main rules only on both released
       layouts (``extra_rules = false``, as its release run does over
       10,000 cells), so a marker of the extra rules would first be seen at
       chip integration.
     - medium
     - ``make full-drc`` runs ``drc`` with the extra rules on a generated
       copy of each level's configuration. Both released layouts are clean
       under all 862 rules (590 without the extra ones), so no layout changed.
     - runs F17 (``hakea_ier_dual``, 32 minutes) and F18
       (``hakea_ier_eco1``, 91 minutes), outside CI
   * - R28
     - The four-lane release bench, release 1.2's locked bench with ECO 1's
       patch, ran neither the REPLACED window nor a TWIDDLE write cut by the
       core reset, so the planted ``cfg_enable`` fault passed it and control
       mutant 108 survived there.
     - low
     - ECO 1's bench patch carries both sessions, each REPLACED window
       session releasing the core reset on a multiple of 16 edges, and the
       derivative's patch is rebased on it. ``hakea_ier`` keeps its locked
       bench and its listed survivor.
     - ``make eco1-flag-fault`` (in CI); sign-off ``mutants`` on
       ``hakea_ier_eco1``: control 18 -> 19 of 20, 108 caught

Review of ECO 2
---------------

A dwell's channels were latched one cycle before a set taken in the cycle
before ``hop_sync`` reached the sequencer, on releases 1.2 and 1.3 and on the
derivative (R31). ECO 2's plan (specification, section "ECO 2: hop set taken
before hop_sync") was then reviewed against the requirements, the RTL patch
and the ECO's own report of cells and nets, with short simulations and
static timing of the routed ECO. Its findings went into release 1.6
(``runs/eco2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R31
     - Four lanes at reset values: a set offered by dwell 0's quality job is
       taken in the cycle before the ``hop_sync`` of the dwell at block 4.
       The take is registered, so it reaches the sequencer after the
       channels were latched, and the dwell's update goes to channels 0 to
       3 (QTABLE[0] SURVEYS 3) while QTABLE[4] stays cleared.
     - high
     - ECO 2: the announced channels load again in the cycle of
       ``hop_sync``, and ``late_take`` reloads a dwell that started with its
       sync. Metal-only on release 1.3; the derivative carries the same RTL.
     - the handshake run's hop take sessions; ``make eco2-hop-take`` and
       ``dual-hop-take`` (in CI) fail the RTL without the mend
   * - R32
     - HOP_LEAD 0: a copy with ``late_take`` stuck at 0 passes all twelve
       runs, because the hop take sessions ran at HOP_LEAD 64 alone, where
       ``announced`` is high in the cycle of ``hop_sync``.
     - medium
     - The sessions run at HOP_LEAD 64 and 0, and the make targets plant
       ``late_take`` stuck at 0 and see the HOP_LEAD 0 session fail.
     - ``make eco2-hop-take``, ``make dual-hop-take``
   * - R33
     - The plan put the dwell channels' 0.56 ns of slack on the OR's start
       input; it is on the sync term's data path, and ``sync_q``'s D pin on
       the sync trunk takes 0.19 ns of it, which the plan did not give.
     - low
     - The plan's timing paragraph gives the routed figures of both
       channel groups before and after.
     - run H5's static timing
   * - R34
     - The far copies of ``take`` route at about 1.5 times their half
       perimeter, and ``eco2_take_copy`` reaches a 1.37 ns slew, above the
       1.0 ns that the plan's reach argument counts to.
     - low
     - The plan states the routed slews and capacitances, which stay within
       the kit's 2.5 ns and 0.3 pF limits.
     - sign-off ``electrical``
   * - R35
     - The plan counted 13 groups for 17 cells (12), and described the held
       area as grown by 100 um where it reaches 100 um.
     - low
     - Corrected.
     - none needed
   * - R36
     - ``sync_q`` and ``late_take`` have no scan input and drive the load
       enables of 64 registers, which scan then neither controls nor
       observes; the plan did not say so.
     - low
     - The plan and the integration notes state it.
     - none needed
   * - R37
     - The interface's table of meeting requests had no row for a take
       meeting ``hop_sync``, and the plan's text placed ``sync_q`` beside
       the channel registers (it stands 257 um from them) and the late load
       one cycle after the start (it is two).
     - low
     - A row gives the outcome of a take in each cycle around
       ``hop_sync``, and the text is corrected.
     - none needed
