# Hakea-IER

Hakea-IER is the interference excision receiver of a four-receiver gateway for
frequency-hopping field links. Each of its four lanes takes complex samples
from a quad ADC at 8 MS/s, surveys its band with windowed 512-point transforms
at the start of every dwell, masks the bins that stand above the median power
by a programmed threshold, and streams the excised samples to the
demodulators, 2,048 samples later. The surveys also score the channels in a
quality table, from which the block offers the next hop set to the radio
sequencer. It is one flat level, `hakea_ier`, in IHP SG13G2 at 128 MHz, with 15
SRAMs and 123,396 synthesized cells, and its SRAM clocks run 0.80 ns early by a
scheduled skew.

<img src="doc/layout.png" alt="routed layout" width="480">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

Release 1.1, signed off. Every figure below comes from commit 343049f, on
which one `make signoff` in a fresh clone (run F6 in
[runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)) rebuilt the
design from the RTL to GDS and gave SIGNOFF PASS, with all eleven of the
project's own checks passing. The release run of the sign-off command on the
same database (run F7) also gave SIGNOFF PASS, with its figures within 2% of
those that F6 recorded in [runs/signoff.csv](runs/signoff.csv). Later commits
change only documents and records.

Release 1.1 mends two faults of the sequencer that release 1.0 carried: when
the 25-bit sample count wrapped, every 4.2 s at 8 MS/s, the block restarted
dwell 0 and dropped a period's jobs, and a strobe that came 2.1 to 4.2 s after
the last dwell start waited for the next wrap
([runs/count_wrap.rst](runs/count_wrap.rst)). The closure stage now also
repairs hold to a margin of 0.05 ns. Release 1.0's record is
[runs/signoff_release_1_0.rst](runs/signoff_release_1_0.rst).

| target | limit | measured (run F6) | source |
|---|---|---|---|
| setup, slow corner, 5% OCV | slack 0 or more | +0.110 ns `func`, +5.258 ns `shift` | sign-off `slack` |
| hold, slow and fast corners | slack 0 or more | +0.107 ns (fast), +0.361 ns (slow), both modes | sign-off `slack` |
| insertion delay | 3.0 ns or less | 2.982 ns `clk_core` slow (1.464 ns fast), 0.960 ns `clk_adc` (limit 1.5 ns) | `make clock-report` |
| skew among unscheduled flops | 0.6 ns or less | 0.433 ns slow, 0.343 ns fast | `make clock-report` |
| SRAM clock offsets, slow corner | -0.80 ns within 0.15 ns | -0.844 to -0.711 ns (farthest 0.089 ns from plan); fast corner -0.405 to -0.282 ns | `make clock-report` |
| hold buffers | under 2% of cell area | 1.302% | `make hold-share` |
| utilization at the start of placement | 62% | 62.19% | `make utilization` |
| static IR drop | 3% per rail | 0.085% VDD, 0.087% VSS | sign-off `ir` |
| slew, capacitance, fanout | kit and SDC limits | met | sign-off `electrical` |
| DRC, LVS, antennas, router | clean | 0 violations | sign-off `drc`, `lvs`, `antenna`, `routing` |
| power on the workload | | 128.3 mW (typical corner) | sign-off `power` |
| cells | about 103,000 (ceiling 206,000) | 123,396 synthesized (117,662 logic cells), 145,293 placed | sign-off `size`, final DEF |

The cell count stands 20% over the estimate of 103,000, as it has since RTL
freeze, and under the ceiling. Global routing ends with 555 edges over the
adjusted capacity, all within their free tracks, and detailed routing is
clean. The largest `clk_core` arrival is only 18 ps inside its target (221 ps
in release 1.0), at lane 1's delay-buffer read registers.

Closed: specification, model and review tables (the floorplan review R11 to
R15 included); RTL with its testbench, the pass-all flag check (R8) and the
count-wrap runs;
constraints by mode; synthesis; the row floorplan at 62%, its clock tree,
routing and the closure stage on the routed design; sign-off of the whole
design; the hand-off views with their comparisons; the integration notes.

Open: nothing is listed in `signoff/pending`. What sign-off leaves out (the
kit's extra DRC rules, density, the inside of the SRAMs, the complex
multipliers' products, which its `rtl` check compares over random cycles) is
listed in the integration notes. Four mutants of the default draw survive,
each read as unobservable at the ports ([runs/mutants.rst](runs/mutants.rst)).
The count-wrap runs move the sequencer's count ahead inside a bench run, and
no run goes through 2^25 samples.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the four-state reset check, the pass-all flag
check and the count-wrap runs, each with its planted fault, the testbench with coverage and mutants under the sign-off command, the flow
at full size through detailed routing and the closure stage (about ten
minutes on eight threads), the floorplan and route checks with their planted
faults, the early sign-off run on the placed design, the scan shift
simulation and the equivalence check on the routed netlist, and closes with a
count of passed and failed steps.

`make signoff` rebuilds whatever changed, builds the hand-off views, runs the
whole sign-off command and then the project's own checks (about 50 minutes on
eight threads from an empty `build/`). `SIGNOFF_FLAGS=--record` writes the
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
