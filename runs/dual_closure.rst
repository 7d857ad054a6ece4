Dual-lane derivative: closure and release 1.4
=============================================

These runs took ``hakea_ier_dual`` from its first full pass (runs D2 and D3)
to release 1.4. The outline of 2,310 x 1,650 um and the RTL stayed as they
were. The work was the shared macros' row and its routing channels, one
detail of the power grid, better tests for the surviving mutants, a run of
the bench aimed at the REPLACED flag's load term, and the hand-off views.
Runs were made in this repository's build folder at eight threads unless a
row says otherwise.

Global routing across the shared macros
---------------------------------------

D2 left 129 tracks of overflow on 87 gcell edges after the route
adjustments, and the router closed them. D4 is D3's floorplan built again to
global routing on this machine (91 edges, 129 tracks). Its congestion report
puts the overflow in three places:

.. list-table::
   :header-rows: 1

   * - region
     - D4, tracks over
     - D11, tracks over
   * - gap between the twiddle table and the power store (x 1,292 to 1,312 um)
     - 50
     - 0
   * - gap between the power store and the quality table (x 1,728 to 1,749 um)
     - 69
     - 0
   * - east strip beside the shared macros
     - 8
     - 0
   * - elsewhere
     - 2
     - 0

All of it was vertical, in the gaps and at their mouths. The nets in those
gcells belong to the survey, the quality unit, the sequencer's dwell counts
and the APB registers, and the power store's own read data. A pass over the
placed database of D4 counted every net with pins on both sides of the
shared macros' row, within its x range: 365 nets, 271 of them from the logic
under the macros to the field north-east of them (east of lane 1's delay
buffer), and 61 more to lane 1's band. The placer had put 4,003 survey cells
and 1,507 quality cells in that field against 1,404 and 380 under the
macros, because the band under the row is only 78 um deep below the power
store and 151 um below the other two. The macros' pins faced south, so the
survey and quality logic sat on both sides of its own macros, and most of
its nets had to cross the row through the two 20 um gaps (about 47 tracks
each) or the 105 um east strip.

Each trial below went from the floorplan to global routing (about three
minutes).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (edges / tracks)
     - slow setup at global route
   * - D4
     - D3's floorplan
     - 91 / 129
     -
   * - D5
     - gaps of 40 and 60 um from the crossing counts, blocked for cells, east
       strip down to 45 um
     - 325 / 460
     -
   * - D6
     - 20 um gaps, survey and quality registers in a region under the macros
     - 409 / 921
     -
   * - D7
     - shared macros at the bottom of the band, FS (pins north), 20 um gaps
     - 8 / 8
     - +0.506 ns
   * - D8
     - D7 with placement density 0.62 (dropped)
     - 7 / 8
     - +0.414 ns
   * - D9
     - D7 with gaps of 30 and 40 um, blocked for cells
     - 6 / 6
     - +0.183 ns
   * - D10
     - D9 with the placer aiming at 90% of route capacity (dropped)
     - 8 / 8
     - +0.233 ns
   * - D11
     - D9 with two columns of cuts in the rail-to-strap via stacks
     - 0 / 0
     - +0.192 ns

D5 only moved the overflow: the wider gaps drew more nets, the power and
table gap still ran over by 198 tracks, and the narrowed east strip by 218.
D6's region lost its members when the scan stage replaced the flops, and the
empty region still kept every other cell out of its boxes (921 tracks), so
it was dropped. D7 removed the cause. With the shared macros at the bottom
of the band and facing north, their logic lies on one side of the row, and
the nets across the row fell from 365 to 173 (count on D8): 44 nearest the
first gap, 74 the second, 36 the east strip and 19 the opening. The gap
widths of D9 come from those counts at 2.4 free vertical tracks an um with a
quarter in hand (specification, "Channels").

The overflow left after D9 was single tracks, seven of nine on Metal2.
Half of them lay on the columns under the TopMetal1 straps, where the
report gave a capacity of 5 against 17 elsewhere. The grid's via stacks from
each Metal1 rail up to the straps were ten cuts wide (``via1_2_4000_440_1_10``
and the like), so their Metal2 to Metal5 landing pads are as wide as the
strap at every row and close the vertical tracks under it. D11 builds them
with two columns of cuts (``rail_via_columns``). A crossing carries a few
microamperes, against about 0.1 mA a cut. No global route of D11's routing
stage reports overflow. The two markers left in ``6_congestion.rpt`` come
from the clock tree stage's earlier routes, which are allowed to run over,
as the router's log says (excerpt in ``tools/logs/grt_d11.log``).

Two changes were tried and dropped because they did not help: a placement
density of 0.62 (D8) and the placer's route target at 90% (D10).

The static IR drop rose from 0.191% in D2 to 0.325% on ``VDD`` and 0.320%
on ``VSS`` in D12, with the worst point in the shared band above the twiddle
table. The narrower via stacks are the likely cause, but no run separated
them from the moved macros. The figure equals the four-lane block's share
(0.31%) and leaves the controller 2.7% of the 3% budget.

Surviving mutants
-----------------

Sign-off's ``mutants`` check on the derivative (``make dual-function``, 145
seconds) drew the same 30 and 20 mutants as in D2 and caught 24 and 18. For
every survivor its proof log is empty and its row reads ``survived``: the
proof (``dprove``) and the analysis that sets aside mutants touching only a
RAM's idle pins or unused reads were both stopped by their CPU limits (20 s
and 16 s) before an answer, so sign-off's verdict is an undecided proof, with
no trace. The spread analysis of control mutant 108 alone found its change
reaching the table's pins, in frame 33. One try with ``patience = 20`` in a
copy of the configuration (``--only mutants``, 252 s against 145 s) gave the
same verdicts, because the proofs' CPU limits do not scale with it.

Each survivor was then run side by side with sign-off's mutated netlist
against the RTL on the same inputs, every output compared in every cycle,
valid or not: the twelve runs, six random stress runs of 600,000 cycles
(resets of all three domains at random times, ENABLE and LANE_EN changes,
strobes, ``hop_ready`` patterns, register and QTABLE writes, input levels up
to full scale) and directed runs for 7, 20 and 108.

.. list-table::
   :header-rows: 1

   * - mutant
     - sign-off's verdict
     - answer
   * - 7, delay buffer wrapper's ``read_q`` not reset
     - undecided
     - no output changed. Its only effect is one extra load of the read
       register at the first edge inside a reset, and everything that reads
       the register afterwards waits for a read issued after the reset. A
       directed run put 48 core resets on successive cycles of a window pass
       (21 hit ``read_q`` high). Reading and runs, no proof
   * - 15, power store wrapper's read register loaded every cycle
     - undecided
     - no output changed. Own proof (``make dual-mutant-proofs``): from
       reset with every input free, the mutated wrapper returns the same
       word as the original in every cycle that the survey takes it, both
       wrappers reading one free macro word; three planted faults fail it.
       That the survey takes the word only in those cycles, and that the
       extra loads reach no output, rests on reading the RTL
   * - 17, fine histogram counted outside FINE
     - undecided
     - no output changed. The extra counts fall in MASK, and the fine
       histogram is cleared in all 32 COARSE cycles before FINE reads it.
       Reading and runs, no proof
   * - 18, ``first_sample`` dropped from ``period_start``
     - undecided
     - no output changed. At the first sample every block index is still 2
       and the period count 0, so no job trigger can fire. Own proof
       (``make dual-mutant-proofs``): from reset with every input free, the
       sequencer and its mutated copy give the same survey and excision
       triggers in every cycle, the only readers of ``period_start``; two
       planted faults fail it
   * - 20, ``code_second`` loaded on the wrong condition
     - undecided
     - no output changed. It differs only if a period starts one cycle
       before a power bin, which needs a job to overrun its period; the
       power pass ends about 2,700 cycles into the 8,192-cycle period, and a
       stress run with samples up to four times faster than allowed showed
       nothing. Reading and runs, no proof
   * - 27, inverse twiddle valid held
     - undecided
     - no output changed. Only idle taps' coefficients change, and their
       products are never loaded into the butterfly. Reading and runs, no
       proof
   * - 106 (control), lane 0's coarse bucket 17 count inverted
     - undecided
     - caught. D2's reading was wrong: full-scale noise puts every bin's
       power near 2^18. The ``quality`` run now ends with full-scale noise
       on both lanes at THRESH 8 and wants equal outputs from the two lanes
   * - 108 (control), twiddle request held
     - undecided (spread found)
     - caught. A TWIDDLE write cut by ``rst_core_n`` after the core latched
       it is replayed at the next ENABLE. The ``reset_core`` run cuts a
       write at ten successive core edges, twice each, and the entry must
       read back the same with and without ENABLE high in between; the
       mutant fails at the 63 and 71 ns cuts

.. list-table::
   :header-rows: 1

   * - attempt
     - all modules
     - control
   * - bench of commit cb6473f (``make dual-function``)
     - 24 of 30
     - 18 of 20
   * - the same with ``patience = 20``
     - 24 of 30
     - 18 of 20
   * - full-scale noise in ``quality``, REPLACED window in ``handshake``
     - 24 of 30
     - 19 of 20
   * - cut TWIDDLE writes in ``reset_core`` (commit 64feaa3)
     - 24 of 30
     - 20 of 20

The all-modules draw stays at 24 of 30 against 26. Its six survivors change
no output that the runs could reach, sign-off's proofs of all six end
undecided, and own proofs cover two of them (``make dual-mutant-proofs``,
95 s, in CI), so the miss stands in
``signoff/pending`` as a plain miss with this figure, not as a fault of the
command. The cut-write case also showed that the interface gave no outcome
for a TWIDDLE write in flight at a core reset. The RTL writes the entry when
the cut comes 79 ns or more after the write starts, while the write ends
with PSLVERR. The interface now says so (review row C1). The four-lane
block's RTL is the same, and its locked bench does not run the case.

The new checks cost 2.5 s of simulation (10.9 s for the twelve runs, against
8.4 s) and keep the figures. Coverage rose to 99.4% of lines and 98.3% of
branches.

REPLACED window (R24)
---------------------

The ``handshake`` run has a fifth session. The time at which a CTRL write
lands in the core is measured once, on the session that withdraws a set,
and the load edge of dwell 1 on the first session. After a core reset and
programming again, three sessions drop ENABLE one core edge before the load,
at the load edge and one edge after, each write started at an exact point
against ``clk_core`` by lengthening one low phase of ``pclk``. The bench
checks that each write landed where planned, that ``hop_valid`` falls with
``hop_ch`` unchanged (or after a visible replacement for the session one
edge after), and that STATUS.REPLACED matches what the ports showed. With
``cfg_enable`` dropped from the load term (the fault of ``make
dual-flag-proof``) the run fails with "STATUS is 0x00000010 after ENABLE
fell 0 edges from the load, REPLACED expected 0", and the other eleven runs
pass. On the RTL the same session reads 0x00000000. All three sessions land
as planned in both simulators and on both netlists. The sessions count a
load only where ``hop_ch`` changes while ``hop_valid`` stays high, and they
rely on the design repeating its timing after a core reset, as the existing
load timing check does.

Closure run (D12)
-----------------

D12 is D11 taken through detailed routing, the closure stage and the GDS
(``make dual-gds``, 6 minutes), then the whole sign-off command (29 minutes)
and the derivative's own checks. Built again after a comment-only change of
the settings, the flow gave the same final DEF byte for byte.

The flow's own timing after each stage, slow corner setup / fast corner
hold, was clock tree +0.268 / +0.108 ns, global route +0.192 / +0.110 ns,
detailed route -0.137 / +0.046 ns and closure +0.158 / +0.114 ns. Detailed
routing left five setup endpoints short, all in lane 1's complex multipliers
(``u_cmul_b.as[31]`` the worst, TNS -0.181 ns), 0.33 ns below what the
global routes had given the worst path. The
closure stage on the routed database repaired them with 338 buffers and 41
resized cells, put 89 hold buffers on the one fast-corner endpoint that fell
under its margin, routed again and extracted, and its first round ended with
no pin over the limits (excerpt of the stage's log in
``tools/logs/eco_d12.log``).

Sign-off passed 28 checks. ``mutants`` stayed open on the old bench, and
``record`` failed only because the wire length (4.09 mm against 4.25 mm
recorded in D3, 3.8% shorter) moved by more than its 2% band; the release
run records the new figures. All fourteen own checks passed, the three view
comparisons and their planted faults among them.

.. list-table::
   :header-rows: 1

   * - figure
     - D3
     - D12
   * - setup slack, ``func`` slow / typical / fast
     - +0.164 / +1.721 / +2.262 ns
     - +0.236 / +1.739 / +2.264 ns
   * - setup slack, ``shift`` slow / typical / fast
     - +5.850 / +6.659 / +7.103 ns
     - +5.956 / +6.713 / +7.132 ns
   * - hold slack, slow / typical / fast (both modes)
     - +0.369 / +0.222 / +0.114 ns
     - +0.354 / +0.203 / +0.091 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - largest ``clk_core`` arrival, slow (``make dual-clock-report``)
     - 2.080 ns
     - 2.066 ns
   * - skew among unscheduled ``clk_core`` flops, slow / fast
     - 0.261 / 0.186 ns
     - 0.259 / 0.190 ns
   * - SRAM clock offsets, slow (plan -0.80 within 0.15 ns)
     - -0.887 to -0.758 ns
     - -0.880 to -0.764 ns
   * - SRAM clock offsets, fast
     - -0.391 to -0.291 ns
     - -0.371 to -0.302 ns
   * - hold-buffer share
     - 1.023%
     - 1.052%
   * - utilization at the start of placement
     - 62.14%
     - 62.15%
   * - global route overflow (routing stage)
     - 129 tracks
     - 0
   * - router violations, sign-off DRC, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.191%
     - 0.325% / 0.320%
   * - power on the workload, typical
     - 51.8 mW
     - 51.3 mW
   * - wire length
     - 4.25 m
     - 4.09 m

The worst paths of each mode and corner, from sign-off's ``setup.rpt`` and
``hold.rpt`` (recovery paths left out; they have 3.7 ns or more):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - start point
     - end point
     - arrival / required
   * - ``func`` slow setup
     - +0.236 ns
     - ``u_lane[1].u_lane.ctl_q[2]``
     - ``u_lane[1].u_lane.u_fft.u_cmul_a.bs[31]``
     - 8.692 / 8.929 ns
   * - ``func`` typical setup
     - +1.739 ns
     - ``hop_ready`` (input)
     - ``u_quality.hop_taken_set[13]``
     - 6.822 / 8.561 ns
   * - ``func`` fast setup
     - +2.264 ns
     - ``hop_ready`` (input)
     - ``u_quality.hop_taken_set[13]``
     - 6.010 / 8.274 ns
   * - ``shift`` slow / typical / fast setup
     - +5.956 / +6.713 / +7.132 ns
     - ``u_regs.held_addr[4]``
     - ``u_regs.access_addr[4]``
     - 1.528 / 7.485 ns (slow)
   * - slow hold, both modes
     - +0.354 ns
     - ``u_lane[1].u_lane.u_fft.u_cmul_a.as[4]``
     - ``u_lane[1].u_lane.u_fft.u_cmul_a.as[3]`` (scan input)
     - 1.994 / 1.640 ns
   * - typical hold, both modes
     - +0.203 ns
     - ``u_lane[1].u_lane.u_tstore1.wdata_q[61]``
     - transform store 1's ``A_DIN[61]``
     - 1.487 / 1.283 ns
   * - fast hold, both modes
     - +0.091 ns
     - ``u_lane[1].u_lane.u_tstore1.wdata_q[61]``
     - transform store 1's ``A_DIN[61]``
     - 0.996 / 0.905 ns

The slow setup path is a lane's control register into the complex
multiplier's partial product, which crosses lane 1's band; the typical and
fast setup paths start at the ``hop_ready`` port with its 4.3 ns budget. The
fast hold path is the SRAM input register of lane 1's transform store 1,
whose clock pin runs 0.35 ns early by the schedule, held by the flow's SRAM
hold margin of 0.10 ns.

Hand-off views
--------------

``make dual-views`` wrote the derivative's views into ``build/dual/views``
from D12's database (3 minutes), and ``make dual-views-check`` compared them
with the routed block (1 minute):

.. list-table::
   :header-rows: 1

   * - comparison
     - result on D12
     - planted fault (``make dual-views-fault``)
   * - timing models against flat timing, every port, three corners
     - worst difference 3.5 ps (``dm_i[29]``, slow), limit 20 ps
     - ``hop_valid``'s clock-to-output 10% slower: fails by 307 and 299 ps
       on that port alone
   * - every loaded net annotated in each SPEF
     - slow, typical and fast pass (355 spare outputs without load)
     - the slow SPEF with its hundredth net cut out: fails on that net
   * - stand-alone SDCs against sign-off's worst slacks, both modes, three
       corners
     - within 79 ps (slow ``func`` setup, 0.158 against 0.236 ns), limit 2%
       of the period
     - every mean arrival set to 0: slow ``func`` setup -0.357 ns, fails

The stand-alone SDCs read the slow ``func`` setup lower than sign-off does,
because the flow's own extraction reads about 3% more capacitance, as at
four lanes.

Release 1.4 (F15 and F16)
-------------------------

F15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit c18e1a0 with an empty ``build/`` (136 minutes). It rebuilt the
four-lane block, ECO 1 and the derivative, their views, and ran the whole
sign-off command on each and then the 37 own checks of the three levels.
The four-lane and ECO 1 final DEFs match release 1.3's checksums, and the
derivative's final DEF is D12's byte for byte
(``784d9a6a...``), so every layout figure above stands for the release.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
   * - ``hakea_ier``
     - SIGNOFF PASS
     - 29 passed, the recorded figures unchanged
   * - ``hakea_ier_eco1``
     - SIGNOFF PASS
     - 30 passed, the recorded figures unchanged
   * - ``hakea_ier_dual``
     - SIGNOFF OPEN
     - 28 passed; ``mutants`` open on its pending row (24 of 30, control
       20 of 20); 16 figures recorded in ``runs/signoff.csv``
   * - own checks
     - 37 passed, 0 failed
     - 12 on each four-lane level, 13 on the derivative with its views'
       comparisons and their planted faults

``make signoff`` then ends with an error, as it must while a level is not
SIGNOFF PASS::

    SIGNOFF OPEN hakea_ier_dual (not signed off): 28 passed; open: mutants; ...
    37 passed, 0 failed
    sign-off of hakea_ier_dual is not passed

F16 is ``signoff run signoff/hakea_ier_dual.toml --release`` on the same
database, started once F15's derivative run had recorded its figures (18
minutes). The release bars allow nothing open, so it ended as it came::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL hakea_ier_dual (not signed off): 29 passed; failed: mutants; ...

Its record comparison passed on all 18 items against F15's figures. Release
1.4 goes out with the derivative not signed off on that one check, and
release 1.3 stays the four-lane release.
