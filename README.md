# Corvallis-BSIC

Corvallis-BSIC is the GSM/EDGE neighbor-cell BSIC and RSSI engine of a
network-scanner chip. It takes complex baseband for 32 carriers from the
channelizer, reports each carrier's RSSI in quarter-dB steps, detects the
frequency-correction burst and returns its frequency offset, captures the
synchronization burst one frame later, equalizes it with a 16-state
soft-output Viterbi equalizer, decodes it, checks its CRC and reports the
BSIC and reduced frame number. It is one flat IHP SG13G2 hard macro closed at
115 MHz at the slow corner, with five SRAM macros.

![Placed layout](runs/placed.png)

## Targets and results

Figures from commit 47597f7 (RTL at 7518bf4) and the runs named in the
[run table](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns | +0.858 ns setup slack after placement, ideal clocks | trial-placement |
| ring clock | 50 ns | constrained and timed; no tree yet | trial-placement |
| cells | about 32,000 | 47,260 synthesized, 51,560 placed with scan and repair | synthesis-lanes |
| correlator lanes | 2 to 8, planned 4 | 2, nearest the planned size | synthesis-lanes |
| burst cycles | at most 1,900 (set for four lanes) | 3,289 at two lanes, missed | bench, workload |
| latency, estimate to report | at most 300 cycles | 210 | bench, workload |
| outline | 1.6:1 from 54% utilization | die 1,795.20 x 1,122.66 um, core 1,775.04 x 1,107.54 um | trial-placement |
| placed timing | within 5% of the period (-0.435 ns) | +0.858 ns | trial-placement |
| static IR drop | at most 3% per rail | not yet run | |
| layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as set, held by the floorplan check | trial-placement |
| sign-off | SIGNOFF PASS | not signed off: no routed layout yet | |

## Status

The RTL, the reference model and the self-checking testbench are complete,
and all ten bench runs pass on the RTL. The layout flow runs through
detailed placement with scan, and the placed netlist is proved equal to the
RTL. The block is **not signed off**: the clock trees, routing, GDS and the
full sign-off run are not done yet. Open items stand in `signoff/pending`.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's tests,
a check that the test cases rebuild byte for byte, the testbench with
mutants through the sign-off command, the flow through placement with its
checks, equivalence of the placed netlist with the RTL, the early sign-off
run on the placed DEF and the floorplan and scan target check.

| target | what it does |
|---|---|
| `make cases` | rebuilds `tests/cases` from the reference model |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each rerun only when its inputs change |
| `make equivalence`, `make early`, `make check-floorplan` | the checks of the placed design |
| `make picture` | a picture of a stage's DEF |
| `make signoff` | the whole sign-off run |

Results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the sign-off command `signoff`, which judges the design
and is not part of this repository, OpenROAD, Verilator, Python 3 with
NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`. The synthesis,
layout, simulation and equivalence tools, their versions and the steps they
run are described in the [tool notes](tools/README.rst).

## Documents

| document | content |
|---|---|
| [Specification](doc/specification.rst) | units, formats, arithmetic, budgets, clocking |
| [Interface](doc/interface.rst) | ports, register ring, report formats, resets, contention |
| [Design review](doc/design_review.rst) | the review findings R1 to R13 and their coverage |
| [Reference model](model/README.rst) | the model and the test cases |
| [Layout flow](flow/README.rst) | the layout flow's stages and settings |
| [Runs](runs/index.rst) | the runs and their records |
