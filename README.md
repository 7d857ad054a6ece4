# Hakea-IER

Hakea-IER is the interference excision receiver of a four-receiver gateway for
frequency-hopping field links. Each of its four lanes takes complex samples
from a quad ADC at 8 MS/s, surveys its band with windowed 512-point transforms
at the start of every dwell, masks the bins that stand above the median power
by a programmed threshold, and streams the excised samples to the
demodulators, 2,048 samples later. The surveys also score the channels in a
quality table, from which the block offers the next hop set to the radio
sequencer. It is one flat level, `hakea_ier`, in IHP SG13G2 at 128 MHz, with 15
SRAMs and 114,875 synthesized cells, and its SRAM clocks run 0.80 ns early by a
scheduled skew.

<img src="doc/layout.png" alt="routed layout" width="480">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 is signed off. Every figure below comes from commit bb0da20, on
which one `make signoff` in a fresh clone (run F11 in
[runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)) rebuilt the
design from the RTL to GDS and gave SIGNOFF PASS, with all twelve of the
project's own checks passing, and the release run on the same database (F12)
passed. Later commits change only documents, records and the script that
sorts sign-off's power table into the records' groups. Release 1.1 (tag
`release-1.1`, commit 343049f) is the release before it.

Release 1.2 brings the workload power from 128.3 to 94.1 mW and the largest
`clk_core` arrival from 2.982 to 2.602 ns. The transform engines and the
sequencer's job pipeline stop between jobs behind new clock gates, every
region of a gate's registers has its own copy of the gate, the clusters of the
tree are sized from their loads, and the latest regions are sped up before
balancing ([runs/clock_tree_1_2.rst](runs/clock_tree_1_2.rst),
[runs/power_release_1_1.rst](runs/power_release_1_1.rst)). The base layers
carry 138 groups of spare cells for metal-only fixes, and the static drop is
computed from supply feed points at the ends of the TopMetal2 straps.

| release | commit | runs | verdict | power | largest `clk_core` arrival | setup / hold slack |
|---|---|---|---|---|---|---|
| 1.2 | bb0da20 | F11, F12 | SIGNOFF PASS | 94.1 mW | 2.602 ns | +0.127 / +0.105 ns |
| 1.1 | 343049f | F6, F7 | SIGNOFF PASS | 128.3 mW | 2.982 ns | +0.110 / +0.107 ns |

| target | limit | measured (run F11) | source |
|---|---|---|---|
| setup, slow corner, 5% OCV | slack 0 or more | +0.127 ns `func`, +3.926 ns `shift` | sign-off `slack` |
| hold, slow and fast corners | slack 0 or more | +0.105 ns (fast), +0.359 ns (slow), both modes | sign-off `slack` |
| insertion delay | 3.0 ns or less (release goal 2.85 ns) | 2.602 ns `clk_core` slow (1.214 ns fast), 1.011 ns `clk_adc` (limit 1.5 ns) | `make clock-report` |
| skew among unscheduled flops | 0.6 ns or less | 0.233 ns slow, 0.176 ns fast | `make clock-report` |
| SRAM clock offsets, slow corner | -0.80 ns within 0.15 ns | -0.889 to -0.768 ns (farthest 0.089 ns from plan); fast corner -0.409 to -0.272 ns | `make clock-report` |
| hold buffers | under 2% of cell area | 1.165% | `make hold-share` |
| utilization at the start of placement | 62% within 2 points | 61.42% | `make utilization` |
| static IR drop, fed at the strap ends | 3% per rail | 0.305% VDD, 0.308% VSS | sign-off `ir` |
| power on the workload, typical corner | 110 mW or less (aim 105 mW) | 94.1 mW (clock network 23.1 mW) | sign-off `power`, `goals` |
| slew, capacitance, fanout | kit and SDC limits | met | sign-off `electrical` |
| DRC, LVS, antennas, router | clean | 0 violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| cells | about 103,000 (ceiling 206,000) | 114,860 synthesized, 137,537 placed | sign-off `size`, final DEF |

The cell count stands 12% over the estimate of 103,000, 7% fewer cells than
in release 1.1, because the engines' registers lost their hold multiplexers
behind the new gates. It is reported, not changed.

Closed: specification with the review of the job clock gates (G1 to G4) and
of the supply feed (R16); RTL with the new gates, its testbench, the pass-all
flag check, the count-wrap runs and the merge count check; constraints by
mode; synthesis; the row floorplan at 62% with its spare cells, the clock tree
with gate copies and sized clusters, routing and the closure stage; the power
record and the stage power estimate; sign-off of release 1.2 with its release
run; the integration notes.

Open: nothing stands in `signoff/pending`. What sign-off leaves out (the
kit's extra DRC rules, density, the inside of the SRAMs, and 832 of 55,704
compare points of its `rtl` check, the complex multipliers' products, which
rest on random cycles) is listed in the integration notes. For those points the
project's own equivalence check proved the same routed netlist equal to the
RTL, through the synthesized netlist, with both steps EQUIVALENT. Four
mutants of the default draw survive, read as unobservable, and two of the
control draw, one unobservable and one (109) caught only by the project's
merge count check, since the testbench is locked
([runs/mutants.rst](runs/mutants.rst)). The count-wrap runs move the
sequencer's count ahead inside a bench run, and no run goes through 2^25
samples.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the four-state reset check, the pass-all flag
check, the count-wrap runs and the merge count check, each with its planted
fault, the testbench with coverage and mutants under the sign-off command, the flow
at full size through detailed routing and the closure stage (about ten
minutes on eight threads), the floorplan and route checks with their planted
faults, the early sign-off run on the placed design, the scan shift
simulation and the two-step equivalence check of the routed netlist, and
closes with a
count of passed and failed steps.

`make signoff` rebuilds whatever changed, builds the hand-off views, runs the
whole sign-off command and then the project's own checks (about 47 minutes on
eight threads from an empty `build/`). `make power-estimate POWER_STAGE=6_grt`
gives the typical-corner power of a layout stage on the workload's own
activity (about 9 minutes). `SIGNOFF_FLAGS=--record` writes the
run's figures to `runs/signoff.csv`, and a release run is
`signoff run signoff/hakea_ier.toml --release` on the same database.

## Hand-off views

`make views` builds every view into `build/views` from a clean checkout, and
`make views-check` compares them with the routed block. The integration notes
describe them.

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
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing, closure and views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | floorplan, route, clock, hold-buffer and utilization checks, GDS merge |
| `runs/` | table of runs and a record of each run that decided something |
