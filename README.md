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

Not signed off. The design now runs on the outline fixed at RTL freeze (commit
8f169d3), a die of 3,140 x 2,243 um with the macros in lane rows; the start
outline and every figure that rested on it are retired. A whole sign-off run
on the new outline has not been made yet, so no SIGNOFF PASS stands for it.

Figures come from the flow of commit ab1b547 (run P11 in
[runs/floorplan_rows.rst](runs/floorplan_rows.rst)): the flow's own reports,
the sign-off command's `slack`, `electrical` and `clocks` checks alone, and the
project's own scripts. Later commits change design repair after global
routing (run P12, routed clean); their sign-off figures are not yet measured.

| target | limit | measured (run P11) | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, both modes | slack 0 or more | passed (`slack` check) | sign-off `--only slack` |
| hold, slow and fast corners, both modes | slack 0 or more | passed (`slack` check) | sign-off `--only slack` |
| insertion delay, slow corner | 3.0 ns or less | 2.781 ns clk_core, 1.180 ns clk_adc | `make clock-report` |
| skew among unscheduled flops | 0.6 ns or less | 0.297 ns slow, 0.204 ns fast | `make clock-report` |
| SRAM clock offsets, slow corner | -0.80 ns within 0.15 ns | **-0.833 to -0.647 ns (one missed)** | `make clock-report` |
| hold buffers | under 2% of cell area | 1.173% | `make hold-share` |
| utilization at the start of placement | 62% | 62.14% | `make utilization` |
| slew, capacitance, fanout | kit and SDC limits | **failed: 42 pins in P11, 11 in P12 (`signoff/pending`)** | sign-off `--only electrical` |
| cells | about 103,000 (limit 206,000) | 122,762 (116,948 without buffers and ties) | synthesis |

IR drop, power, DRC, LVS, gate-level simulation, equivalence and the bench
figures were measured on the start outline only (run F2) and are not repeated
here.

Closed: specification, model and review tables (the floorplan review R11 to
R15 included); RTL with its testbench and the pass-all flag check (R8);
constraints by mode; synthesis; the row floorplan at 62%, its clock tree,
routing and checks (floorplan, route with the loadless-cell count, each seen
to fail on a planted bad input); hand-off view scripts with their comparisons.

Open: the SRAM offsets of the far rows and the slew and capacitance of a few long nets after routing (both in `signoff/pending`; P12's sign-off setup slack is +0.030 ns); a whole
`make signoff` on a clean checkout with `--record`; the release run.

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
