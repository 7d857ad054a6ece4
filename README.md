# Hakea-IER

Hakea-IER is the interference excision receiver of a four-receiver gateway for
frequency-hopping field links. Each of its four lanes takes complex samples
from a quad ADC at 8 MS/s, surveys its band with windowed 512-point transforms
at the start of every dwell, masks the bins that stand above the median power
by a programmed threshold, and streams the excised samples to the
demodulators, 2,048 samples later. The surveys also score the channels in a
quality table, from which the block offers the next hop set to the radio
sequencer. It is one flat level, `hakea_ier`, in IHP SG13G2 at 128 MHz, with 15
SRAMs and 122,762 synthesized cells, and its SRAM clocks run 0.80 ns early by a
scheduled skew.

<img src="doc/layout.png" alt="routed layout" width="480">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration are [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The sign-off command gives SIGNOFF PASS on the routed design
(run F2, every check passed), but the project's utilization check misses its
target (below). RTL freeze is declared at commit 8f169d3, the last change of
`rtl/`.

Figures come from the layout of commit 83dc52f (later commits change no RTL
and no layout stage): the full sign-off runs F1 (29 checks passed, `record`
had no row yet) and F2 (SIGNOFF PASS, which wrote `runs/signoff.csv`), and the
project's own scripts on the same database. The runs are recorded in
[runs/](runs/).

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, both modes | slack 0 or more | +0.395 ns | sign-off F1 |
| hold, slow and fast corners, both modes | slack 0 or more | +0.038 ns | sign-off F1 |
| uncertainty | setup 0.23 ns, hold 50 ps | as limited | sign-off F1 (`sdc`) |
| insertion delay to flops and macros, slow corner | 3.0 ns or less | 2.51 ns (5% late derate, flow extraction) | `make clock-report` |
| skew among unscheduled flops | 0.6 ns or less | 0.23 ns slow, 0.14 ns fast | `make clock-report` |
| SRAM clock offsets, slow corner | -0.80 ns within 0.15 ns | -0.66 to -0.80 ns, mean -0.76 ns | `make clock-report` |
| hold buffers | under 2% of cell area | 1.54% | `make hold-share` |
| utilization at the start of placement | 62% | **45.5% (missed)** | `make utilization` |
| static IR drop | 3% per rail | 0.08% VDD, 0.09% VSS (fed over the block's TopMetal2 straps, at 124 mW) | sign-off F1 (`ir`) |
| output interval, every lane | 16 core cycles or less | 16 | bench workload |
| mask and hop set after the last survey sample | 8,192 core cycles or less | 4,116 | bench workload |
| cells | about 103,000 (limit 206,000) | 122,762 (116,948 without buffers and ties) | synthesis |

The utilization misses because the measured cell area (2.05 mm2 at the start
of placement, against the estimated 3.55) is much smaller than the plan's, and
the four lane columns of 784 um macros fix the core width at 3.28 mm or more.
At 1.4:1 the smallest outline that holds them (a die of 3.36 x 2.40 mm) starts
at about 54%.

Closed: specification, model and review table; full RTL with its testbench
(twelve runs, coverage 99% of lines and 98% of branches, mutants 26 of 30 and
20 of 20); four-state reset check; constraints by mode; synthesis, floorplan,
power grid, scan (18 chains) with its shift simulation, placement, clock trees
with the skew schedule, routing, GDS and hand-off views; equivalence of the
routed netlist with the RTL; and a full sign-off run that passes.

Open: the utilization target (see `signoff/pending`); the outline of RTL
freeze, which joins the limits once it is chosen; one inverter left by timing
repair drives nothing (`rebuffer25535`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the four-state reset check and its planted fault,
the testbench with coverage and mutants under the sign-off command, the flow
at full size through detailed routing (about eight minutes on eight threads),
the floorplan and route checks with their planted faults, the early sign-off
run on the placed design, the scan shift simulation and the equivalence check
on the routed netlist, and closes with a count of passed and failed steps.
`make views` builds the hand-off views (GDS, LEF, Liberty at three corners,
netlist, SPEF, SDC and the skew schedule) into `build/views`, and `make signoff`
rebuilds what changed, runs the whole sign-off and the project's own checks.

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
| `flow/` | floorplan, macros, pins, power grid, scan, placement, clock tree, routing and views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | floorplan, route, clock, hold-buffer and utilization checks, GDS merge |
| `runs/` | table of runs and a record of each run that decided something |
