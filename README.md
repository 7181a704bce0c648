# Corvallis-BSIC

Corvallis-BSIC is the GSM/EDGE neighbor-cell BSIC and RSSI engine of a
network-scanner chip. It takes complex baseband for 32 carriers from the
channelizer, reports each carrier's RSSI in quarter-dB steps, detects the
frequency-correction burst and returns its frequency offset, captures the
synchronization burst one frame later, equalizes it with a 16-state
soft-output Viterbi equalizer, decodes it, checks its CRC and reports the
BSIC and reduced frame number. It is one flat IHP SG13G2 hard macro closed at
115 MHz at the slow corner, with five SRAM macros.

![Routed layout](runs/layout.png)

## Targets and results

Figures from the whole sign-off run of commit a10e410 (run second-signoff)
and the other runs of the [run table](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | setup slack +1.041 ns slow, +3.370 ns fast | second-signoff |
| hold, slow and fast | not negative | +0.218 ns slow, +0.064 ns fast | second-signoff |
| ring clock | 50 ns | met in both modes | second-signoff |
| scan shift | 25 MHz | met (setup +3.737 ns slow); nine chains shift | second-signoff |
| port budgets | 3.5, 3.9 and 20 ns | held from the mean clock arrival; port skew 0.046 ns | second-signoff |
| cells | about 32,000 | 47,641 synthesized, 53,612 placed and routed | second-signoff |
| correlator lanes | 2 to 8, planned 4 | 2, nearest the planned size | synthesis-lanes |
| burst cycles | at most 1,900 (set for four lanes) | 3,295 at two lanes, missed | second-signoff |
| latency, estimate to report | at most 300 cycles | 210 | second-signoff |
| outline | 1.6:1 from 54% utilization | die 1,795.20 x 1,122.66 um, core 1,775.04 x 1,107.54 um | second-signoff |
| static IR drop | at most 3% per rail | 0.07%, fed over the TopMetal1 pins | second-signoff |
| layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | as set; no wire above Metal5 | second-signoff |
| DRC, LVS, antennas | clean | clean (extra DRC rules left out, as at a release) | second-signoff |
| clock tree (own check) | insertion at most 1.5 ns, skew at most 0.3 ns | 1.446 ns, 0.149 ns | second-signoff |
| coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.6%, 98.9%; 28 of 30, 19 of 20 (27 of 30 before the burst added in 36c3ef5) | second-signoff |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the burst-cycle goal is open | second-signoff |

## Status

**Not signed off.** The whole sign-off run from a clean checkout gives
SIGNOFF OPEN: every check passes except the burst-cycle goal, which stands
in `signoff/pending`, and the project's own checks pass. The goal of 1,900
cycles was set for four correlator lanes; the first synthesis came to about
50,800 cells against the planned 32,000, so the lane count nearest that size
is two, which takes 3,295 cycles a burst. The goal needs to be set again for
two lanes.

The RTL was frozen at commit a3b5420 and changed after it for the cases R14
and R15 of the design review: each burst now scales its taps by a shift of
its own, with a headroom from the ring, and a waiting carrier that stops
declaring expires. The outline stays that of the freeze, derived from its
scan-inserted netlist: 47,255 cells of 775,121 um2 with 5,636 scan
flip-flops, plus 288,545 um2 of SRAMs, at 54% starting utilization and
1.6:1, which gives a core of 1,775.04 by 1,107.54 um (1,965,928 um2) and a
die of 1,795.20 by 1,122.66 um (2,015,399 um2).

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's tests,
a check that the test cases rebuild byte for byte, the testbench with
mutants and coverage through the sign-off command, the flow through
placement with its checks, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan and scan target
check, and the scan shift and four-state reset simulations of the placed
netlist.

| target | what it does |
|---|---|
| `make cases` | rebuilds `tests/cases` from the reference model |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each rerun only when its inputs change |
| `make equivalence`, `make early`, `make check-floorplan` | the checks of the placed design |
| `make views` | the hand-off views: abstract LEF, Liberty and SPEF at slow and fast, netlist, SDC |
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
| [Design review](doc/design_review.rst) | the review findings R1 to R18 and their coverage |
| [Reference model](model/README.rst) | the model and the test cases |
| [Layout flow](flow/README.rst) | the layout flow's stages and settings |
| [Runs](runs/index.rst) | the runs and their records |
