# Hakea-IER

Hakea-IER is the interference excision receiver of a four-receiver gateway for
frequency-hopping field links. Each of its four lanes takes complex samples
from a quad ADC at 8 MS/s, surveys its band with windowed 512-point transforms
at the start of every dwell, masks the bins that stand above the median power
by a programmed threshold, and streams the excised samples to the
demodulators, 2,048 samples later. The surveys also score the channels in a
quality table, from which the block offers the next hop set to the radio
sequencer. It is one flat level, `hakea_ier`, in IHP SG13G2 at 128 MHz, with 15
SRAMs and 114,949 synthesized cells (release 1.6's patched RTL), and its SRAM
clocks run 0.80 ns early by a scheduled skew.

<img src="doc/layout.png" alt="routed layout" width="480">

Release 1.6 mends a defect of every earlier release: a hop set taken in the
cycle before `hop_sync` now serves the dwell that `hop_sync` announces. The
four-lane release is ECO 2 (`hakea_ier_eco2`), a change in the metal layers of
release 1.3, and the dual-lane derivative, `hakea_ier_dual` (section below),
carries the same RTL in a new run of its flow. The derivative is not signed
off on one check, the mutant score.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.6 ([runs/eco2.rst](runs/eco2.rst),
[runs/release_1_6.rst](runs/release_1_6.rst)) closes review finding R31.
Releases 1.2 and 1.3 latch a dwell's channels in the cycle before
`hop_sync`, one cycle before a set taken in that cycle reaches the
sequencer, so the dwell was scored against the set accepted before. ECO 2
loads the announced channels again in the cycle of `hop_sync`, and a new
register, `late_take`, reloads the channels of a dwell that started with its
sync (HOP_LEAD 0). The RTL change is `eco/eco2_rtl.patch`, after ECO 1's; the
layout change connects 17 spare cells of release 1.2 in Metal1 to Metal4 on
release 1.3's routed database, with no cell added, removed, moved or
resized, 49 changed nets and 52 nets routed again. The block's worst slacks
are release 1.3's. The derivative's RTL patch carries the same change, and
its flow ran again. The handshake run of both benches now takes a set two
cycles, one cycle and no cycle before `hop_sync`, at HOP_LEAD 64 and 0, and
checks all 256 quality records; `make eco2-hop-take` and `make
dual-hop-take` (in CI) see it fail on the RTL without the mend and on a copy
with `late_take` held at 0. The interface, specification and integration
notes also settle fifteen sentences that a verifier could not decide, and
the shift SDC's comment now says that the tester strobes `scan_out` in the
last quarter of the cycle.

Figures for release 1.6 come from commit 3696291. One `make signoff` in a
fresh clone with an empty `build/` and `SIGNOFF_FLAGS=--record` (run F21,
191 minutes on eight threads, a CI dry run sharing the machine for 45 of
them) gave SIGNOFF PASS for `hakea_ier` (28 checks), `hakea_ier_eco1` (29)
and `hakea_ier_eco2` (29), and SIGNOFF OPEN for `hakea_ier_dual` (27 checks
passed, `mutants` open on its pending row), with all four final DEFs
matching the committed checksums and all 51 own checks passed. The
derivative's release run on the same database (F22, 21 minutes) ended
SIGNOFF FAIL on `mutants` alone, with 28 checks passed, its record
comparison (18 of 18) included. Later commits add the survivor 27 proof's
two new registers, the records, the pictures and the pending row's wording,
and change no input of the layouts or of the bench.

Closed in release 1.6: the hop set taken before `hop_sync` (R31) and the
review of ECO 2 (R32 to R37). Open: the derivative's mutant score (24 of 30,
survivor 7 unproved), density, which waits for the top's fill, and the
kit's extra DRC rules on release 1.6's two GDS files (`make full-drc`, not
run). Release 1.4's derivative layout rebuilds at commit 9f0aeb2, the last
with its RTL patch and its checksum (`tests/cases/release_1_4.sha256`).

Release 1.3 is ECO 1 on release 1.2's base layers: STATUS bit 4, REPLACED,
tells the radio sequencer's firmware that an offered hop set was replaced
before it was taken. The change is made in Metal1 to Metal4 alone, with 8 of
the spare cells that release 1.2 placed; no cell is added, removed, moved or
resized, and Metal5, Via4 and the grid layers are unchanged
([runs/eco1.rst](runs/eco1.rst)). The RTL and testbench changes are patches
in `eco/` that `make` applies to copies, so `make` still rebuilds release
1.2's database exactly (the same DEF, byte for byte, as run F11's).

Release 1.4 is the dual-lane derivative (its own section below), and
release 1.3 stays the four-lane release. The four-lane figures below come
from commit a05804f. One `make signoff` in a fresh
clone (run F13) rebuilt release 1.2 and signed it off with
`signoff/hakea_ier.toml`, applied ECO 1 and signed it off with
`signoff/hakea_ier_eco1.toml`, and ran the project's own checks on both;
the ECO's release run on the same database (F14) followed. F13 gave SIGNOFF
PASS for `hakea_ier` (29 checks) and for `hakea_ier_eco1` (30 checks), and
all 24 own checks passed, 12 on each level (86 minutes). F14 gave SIGNOFF PASS with 31 checks, its record comparison (17 of 17)
included.
The release 1.4 run (F15, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone, 136 minutes) rebuilt both four-lane levels from
commit c18e1a0 with the same final DEFs, byte for byte, and signed them off
again with the same figures. The layout picture shows release 1.3.

| release | commit | runs | verdict | power | largest `clk_core` arrival | setup / hold slack |
|---|---|---|---|---|---|---|
| 1.6 (ECO 2 and the derivative) | 3696291 | H1 to H6, D13, D14, F21, F22 | `hakea_ier_eco2` SIGNOFF PASS; `hakea_ier_dual` SIGNOFF OPEN (mutants), release run FAIL on that check | 94.2 mW; 51.2 mW | 2.602 ns; 2.156 ns | +0.127 / +0.105 ns; +0.327 / +0.056 ns |
| 1.5 (all three levels, no layout change) | 7c20e96 | F17, F18, F19, F20 | `hakea_ier` and `hakea_ier_eco1` SIGNOFF PASS; `hakea_ier_dual` SIGNOFF OPEN (mutants), release run FAIL on that check; full DRC deck clean on both released layouts | as 1.3 and 1.4 | as 1.3 and 1.4 | as 1.3 and 1.4 |
| 1.4 (`hakea_ier_dual`) | c18e1a0 | F15, F16 | SIGNOFF OPEN (mutants), release run FAIL on that check | 51.3 mW | 2.066 ns | +0.236 / +0.091 ns |
| 1.3 (ECO 1) | a05804f | F13, F14 | SIGNOFF PASS | 94.1 mW | 2.602 ns | +0.127 / +0.105 ns |
| 1.2 | bb0da20 | F11, F12 | SIGNOFF PASS | 94.1 mW | 2.602 ns | +0.127 / +0.105 ns |
| 1.1 | 343049f | F6, F7 | SIGNOFF PASS | 128.3 mW | 2.982 ns | +0.110 / +0.107 ns |

| target | limit | measured on release 1.6, ECO 2 (run F21) | source |
|---|---|---|---|
| setup, slow corner, 5% OCV | slack 0 or more | +0.127 ns `func`, +3.926 ns `shift` | sign-off `slack` |
| hold, slow and fast corners | slack 0 or more | +0.105 ns (fast), +0.359 ns (slow), `func` | sign-off `slack` |
| insertion delay | 3.0 ns or less (release goal 2.85 ns) | 2.602 ns `clk_core` slow (1.214 ns fast), 1.012 ns `clk_adc` (limit 1.5 ns) | `make eco2-clock-report` |
| skew among unscheduled flops | 0.6 ns or less | 0.233 ns slow, 0.176 ns fast | `make eco2-clock-report` |
| SRAM clock offsets, slow corner | -0.80 ns within 0.15 ns | -0.890 to -0.769 ns (farthest 0.090 ns from plan); fast corner -0.409 to -0.272 ns | `make eco2-clock-report` |
| hold buffers | under 2% of cell area | 1.165% | `make eco2-hold-share` |
| utilization at the start of placement | 62% within 2 points | 61.42% (release 1.2's placement) | `make utilization` |
| static IR drop, fed at the strap ends | 3% per rail | 0.306% VDD, 0.308% VSS | sign-off `ir` |
| power on the workload, typical corner | 110 mW or less (aim 105 mW) | 94.2 mW | sign-off `power`, `goals` |
| ECO 2: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 (17 spare cells connected) | sign-off `frozen`, `goals` |
| ECO 2: nets routed again | twice the 49 nets the patch changes, 98 | 52 | sign-off `frozen`, `goals` |
| ECO 2: layers held | Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged | sign-off `frozen` |
| slew, capacitance, fanout | kit and SDC limits | met | sign-off `electrical` |
| DRC, LVS, antennas, router | clean | 0 violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| throughput and hop latency | 16 cycles, 8,192 cycles | 16, 4,116 | sign-off `bench`, `goals` |
| mutants | 26 of 30, 14 of 20 | 26 of 30, control 19 of 20 | sign-off `mutants` |
| cells | about 103,000 (ceiling 206,000) | 114,949 in the resynthesized patched RTL, 137,537 placed (release 1.2's) | sign-off `size`, final DEF |

The cell count stands 12% over the estimate of 103,000. It is reported, not
changed.

Closed: ECO 1 (STATUS.REPLACED): its interface and plan section with their
review (E1 to E4, and R17 to R19 of release 1.2's), the RTL and testbench
patches, the ECO script on release 1.2's final database (taps and spares
found by query, held routing, splice), its sign-off configuration with the
frozen table and goals, the own checks on the ECO, release 1.3's views and
integration notes. Release 1.2 and everything before it, as the table shows.

Open: no item of release 1.2 or 1.3 stands in `signoff/pending` (its one
row is the derivative's). A TWIDDLE write cut by `rst_core_n` can still
write its entry while it ends with PSLVERR; the interface says so for both
levels. Release 1.2's locked bench runs neither that case nor the REPLACED
window, so on `hakea_ier` control mutant 108 stays a survivor; ECO 1's bench
patch runs both since release 1.5. The flag register has no scan input, so
scan does not test it or its fan-in. The default mutant draw put no mutant
in the new logic. What sign-off leaves out (density, the
inside of the SRAMs, and the compare points of its `rtl` check that rest on random cycles,
the complex multipliers' products, 1,105 of 55,707 on the ECO in run F19) is
listed in the integration notes, with the kit's extra DRC rules, which ran
outside it; the project's own equivalence check proved
the ECO's routed netlist equal to the patched RTL, through its synthesized
netlist, with both steps EQUIVALENT. The survivors of the mutant draws are
release 1.2's ([runs/mutants.rst](runs/mutants.rst)), and no run goes through
2^25 samples.

Release 1.2 ([runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst))
brought the workload power from 128.3 to 94.1 mW and the largest `clk_core`
arrival from 2.982 to 2.602 ns with new clock gates, gate copies by region
and sized clusters ([runs/clock_tree_1_2.rst](runs/clock_tree_1_2.rst)), and
placed the 138 spare groups that ECO 1 and ECO 2 use.

## Dual-lane derivative (releases 1.4 and 1.6)

`hakea_ier_dual` is the same receiver with two lanes for the two-receiver
gateway, a product and sign-off level of its own with release 1.3's function
and ECO 2's as ordinary RTL (the registers of STATUS.REPLACED, `sync_q` and
`late_take` are scan flops). It has nine
SRAMs, the power store on a 512x32, and its own outline of
2,310 x 1,650 um. `make dual-sources` builds its sources from release 1.2's
RTL and testbench with ECO 1's patches, ECO 2's bench patch and its own
(`dual/`), and its flow runs the same stage scripts with
`flow/dual/settings.tcl`. The four-lane final DEF and ECO 1's keep release
1.3's checksums, and ECO 2's and the derivative's have release 1.6's (`make
release-defs`, `make dual-release-def`).

<img src="doc/layout_dual.png" alt="routed layout of the derivative" width="400">

Release 1.4 is the derivative closed and handed off
([runs/dual_closure.rst](runs/dual_closure.rst)). Closure moved the three
shared macros to the bottom of the shared band, facing north, so that the
survey and quality logic lies on one side of their row, sized the gaps
between them from the nets that cross it, and gave the derivative's grid
two-column via stacks from the rails to the straps: global routing now ends
with no overflow, where the first full pass left 129 tracks. The bench
gained checks for two control mutants and for the REPLACED flag's load
term, and the interface now gives the outcome of a TWIDDLE write cut by the
core reset. The derivative's views build with `make dual-views`, and the
integration notes have a section on it.

Release 1.6 carries ECO 2's RTL in the derivative's patch, and its flow ran
again from synthesis with the same scripts and settings (run D13). Figures
below come from run F21 (commit 3696291), which rebuilt the derivative's
final DEF byte for byte, and its release run F22 on the same database ended
SIGNOFF FAIL on `mutants` alone, with 28 checks passed
([runs/release_1_6.rst](runs/release_1_6.rst)). Release 1.4's figures stand
in [runs/dual_closure.rst](runs/dual_closure.rst).

| target | limit | measured on release 1.6 (F21, commit 3696291) | source |
|---|---|---|---|
| setup, 5% OCV, every corner | slack 0 or more | `func` +0.327 / +1.936 / +2.417 ns (slow / typical / fast), `shift` +5.873 / +6.669 / +7.105 ns, TNS 0 | sign-off `slack` |
| hold, every corner | slack 0 or more | +0.292 / +0.143 / +0.056 ns (slow / typical / fast), both modes | sign-off `slack` |
| insertion delay | 3.0 ns or less | 2.156 ns `clk_core` slow (1.014 ns fast), 0.728 ns `clk_adc`, 0.745 ns `pclk` | `make dual-clock-report` |
| skew among unscheduled flops | 0.6 ns or less | 0.255 ns slow, 0.204 ns fast | `make dual-clock-report` |
| SRAM clock offsets, slow corner | -0.80 ns within 0.15 ns | -0.838 to -0.730 ns, 9 macros; fast corner -0.353 to -0.271 ns | `make dual-clock-report` |
| hold buffers | under 2% of cell area | 1.067% | `make dual-hold-share` |
| utilization at the start of placement | 62% within 2 points | 62.22% | `make dual-utilization` |
| static IR drop, fed at the strap ends | 3% per rail | 0.283% VDD, 0.302% VSS | sign-off `ir` |
| power on the workload, typical corner | 110 mW or less | 51.2 mW | sign-off `power`, `goals` |
| die | 1.395 to 1.405 wide over high, 3,800,000 to 3,825,000 um2 | 1.400, 3,811,500 um2 (2,310 x 1,650 um) | sign-off `goals` |
| DRC, LVS, antennas, router | clean | 0 violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| throughput and hop latency | 16 cycles, 8,192 cycles | 16, 4,112 | sign-off `bench`, `goals` |
| cells | about 59,000 (setting 118,000) | 61,508 synthesized (4.3% over) | sign-off `size` |
| mutants | 26 of 30, 14 of 20 | 24 of 30 (open), control 20 of 20 | sign-off `mutants` |

The derivative is not signed off on one check. Its all-modules mutant
draw catches 24 of 30 against 26, the one row in `signoff/pending`. The six
survivors changed no output in the twelve runs, in side-by-side random
stress runs of the RTL against each mutated netlist or in directed runs;
sign-off's own proofs of all six end undecided at their fixed CPU limits
(also with `patience = 20`). Since release 1.5 the project's proofs
(`make dual-mutant-proofs`) show that five of them, 15, 17, 18, 20 and 27,
change no output. Survivor 7, the delay buffer wrapper's read register left
without a reset, rests on reading the RTL and on runs: its induction still
fails in the cycles after a core reset or a lane enable
([runs/release_1_5.rst](runs/release_1_5.rst)). The draw and the RTL stay as
they are.

Closed for the derivative: routing without overflow (R23), closure at every
mode and corner, the REPLACED window run (R24, the planted fault now fails
the bench), the run names (R25: its first synthesis is run D0), the views
and their comparisons with planted faults, and the integration notes. All
own checks pass on it: clock report, hold share, utilization, scan shift
(18 chains), floorplan and route checks, the two-step equivalence,
four-state, flag, count-wrap and merge count checks, and the views' three
comparisons. The kit's extra DRC rules found no marker on its GDS (run F17,
release 1.5; not run on release 1.6's). Open: the mutant score above, with
survivor 7 unproved; density is not run, as at four lanes.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the four-state reset check, the pass-all flag
check, the count-wrap runs and the merge count check, each with its planted
fault, the testbench with coverage and mutants under the sign-off command, the flow
at full size through detailed routing and the closure stage, the floorplan
and route checks with their planted faults, the early sign-off run on the
placed design, the scan shift simulation and the two-step equivalence check
of the routed netlist. For ECO 1 it runs the patched testbench with coverage
and mutants, the four-state, pass-all flag, count-wrap and merge count checks
on the patched RTL, the `handshake` run against the planted REPLACED flag
fault, the ECO on the routed base, the route check and the
two-step equivalence of the ECO's netlist against the patched RTL. For ECO 2
it runs the patched testbench with coverage and mutants, the hop take
sessions against the RTL without the mend and with `late_take` held at 0,
the ECO on ECO 1's routed database, its route check and its two-step
equivalence. It compares the four-lane final DEF and ECO 1's with release
1.3's checksums and ECO 2's with release 1.6's, and searches the tree outside
`tools/` for tool names, each with its planted fault. Beside it, at six threads, it runs the derivative's testbench with
coverage and mutants, its four-state, flag, count-wrap and merge count
checks, the proof on the REPLACED flag and the proofs on mutant survivors
15, 17, 18, 20 and 27, the hop take sessions against its RTL without the
mend and with `late_take` held at 0, its flow at full size through detailed
routing and the closure stage, its floorplan check with its planted faults,
its early sign-off run, its route check, the comparison of its final DEF
with release 1.6's checksum (with a planted moved cell) and its two-step
equivalence.
Both logs close with each step's time and a count of passed and failed steps
(60 steps; a dry run of commit 9362a4a in a clean clone with an empty HOME
passed all of them in 45 minutes, 42 on the four-lane side and 18 on the
derivative's, while `make signoff` ran on eight threads beside it; later
commits change only documents, records, the pictures and the pending row's
reason).

`make signoff` rebuilds whatever changed, builds the hand-off views of all
four levels, runs the whole sign-off command on
release 1.2, on ECO 1, on ECO 2 and on the derivative, and then the project's
own checks on all four (191 minutes on eight threads from an empty
`build/`, run F21). `make full-drc` runs sign-off's `drc` with the kit's extra
rules on ECO 2's and the derivative's GDS, each from a generated copy of the
level's configuration (on release 1.5's layouts, 91 and 32 minutes on four
threads, runs F18 and F17); it stays out of CI. `make eco1` alone takes ECO 1
from release 1.2's final DEF to its GDS and synthesizes the patched RTL, and
`make eco2` takes ECO 2 from ECO 1's final DEF.
`make power-estimate POWER_STAGE=6_grt` gives the typical-corner power of a
layout stage on the workload's own activity (about 9 minutes).
`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`, and
a release run is `signoff run signoff/hakea_ier_eco2.toml --release` (or
`signoff/hakea_ier_dual.toml`) on the same database.

## Hand-off views

`make views` builds release 1.6's views into `build/eco2/views`, release
1.3's into `build/eco1/views` and release 1.2's into `build/views` from a
clean checkout, and `make dual-views` the derivative's (release 1.6) into
`build/dual/views`, with the same file names under `hakea_ier_dual`. `make
eco2-views-check`, `make eco1-views-check`, `make views-check` and `make
dual-views-check` compare them with the routed blocks, and
`make dual-views-fault` sees each comparison fail on a planted fault. The
integration notes describe them and say which changed.

| view | files | make target |
|---|---|---|
| GDS, merged with the kit's cells and SRAMs | `hakea_ier.gds` | `gds` |
| LEF abstract | `hakea_ier.lef` | `views` |
| Liberty timing model, `func`, three corners | `hakea_ier_{slow,typ,fast}.lib` | `views`, checked by `views-abstract` |
| routed netlist | `hakea_ier.v` | `final` |
| SPEF, maximum and minimum RC (and typical) | `hakea_ier_{slow,fast,typ}.spef` | `final`, checked by `views-spef` |
| stand-alone SDC, each mode and corner | `hakea_ier_{func,shift}_{slow,typ,fast}.sdc` | `views`, checked by `views-slack` |
| skew schedule | `skew_schedule.rpt` | `clock-report` |

## Requirements

The project needs the installed `signoff` command (sign-off), the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst),
OpenROAD for pictures and KLayout for the GDS merge, the IHP SG13G2 kit under
`$PDK_ROOT`, the flow scripts' IHP platform under `$FLOW_HOME`, and Python 3
with NumPy and pytest. `build/` holds every product.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, four-state reset check, scan shift bench |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, closure, views, ECO 1 and ECO 2; `flow/dual/` the derivative's settings, macros and taps |
| `signoff/` | sign-off configurations of release 1.2, ECO 1, ECO 2 and the derivative, locked limits and open items |
| `eco/` | ECO 1's and ECO 2's RTL and testbench patches |
| `dual/` | the derivative's RTL, testbench and monitor patches, its new SRAM wrapper, and the proofs on the REPLACED flag and on mutant survivors 15, 17, 18, 20 and 27 |
| `scripts/` | floorplan, route, clock, hold-buffer and utilization checks, GDS merge |
| `runs/` | table of runs and a record of each run that decided something |
