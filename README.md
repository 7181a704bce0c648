# Corvallis-BSIC

Corvallis-BSIC is the GSM/EDGE neighbor-cell BSIC and RSSI engine of a
network-scanner chip. It takes complex baseband for 32 carriers from the
channelizer, reports each carrier's RSSI in quarter-dB steps, detects the
frequency-correction burst and returns its frequency offset, captures the
synchronization burst one frame later, equalizes it with a 16-state
soft-output Viterbi equalizer, decodes it, checks its CRC and reports the
BSIC and reduced frame number. It is one flat IHP SG13G2 hard macro of
1,795.20 by 1,122.66 um, closed at 115 MHz at the slow corner, with five
SRAM macros.

![Routed layout](runs/layout.png)

## Release

Release 1.2 adds the FCCH search disable, configuration bit 45, to release
1.1 by an ECO on release 1.1's routed layout: two scan flip-flops and four
gates in free sites, 20 nets rerouted and no cell of release 1.1 moved. With
the bit clear, the block behaves as release 1.1. Its layout
(`build/eco1/flow/final`) is the hand-off. Release 1.2 is commit 3bdbfb2:
release 1.1's frozen sources with the patches of `eco/`, which make applies
to a copy, and the ECO script. The commits after it change only documents
and run records. Its figures come from `make release` in a
clean checkout of 3bdbfb2 (record [ECO 1](runs/eco1-search-disable.rst),
107 minutes), which rebuilt release 1.1's layout byte for byte and gave
**SIGNOFF PASS** for both releases, in the whole sign-off and in the release
runs, and 17 of 17 in the views' check of each.

Release 1.1 is the design of release 1.0 with 62 bank clock gates and the
equalizer spread over five unit gates, at the same function, clock and
outline, drawing 21.9 mW on the workload run against 33.5 mW. It holds the
design, constraints, scripts and tests of commit 8e5fa68; the commits that
add its run records and this README change only documents and one comment
of the gate-watch bench. Its figures
come from `make release` in a clean checkout of 8e5fa68 (run release-1.1,
45 minutes): the whole sign-off run gives **SIGNOFF PASS**, the release
run (`signoff run signoff/corvallis_bsic.toml --release`) gives **SIGNOFF
PASS** with the release bars (nothing open or pending), and the hand-off
views pass their own check (17 of 17).

Release 1.0 is commit 4a17819, the design of 4785fd8 with its documents.
A clone carries no tags, so releases are named by commit.

The requirements end the job when the final run signs off at 115 MHz and
the netlist matches the reference model bit for bit on a back-to-back
workload of 32 synchronization bursts. The first half is the verdict above,
with the clock checked at 8.695 ns in the sign-off's timing (setup slack
+1.227 ns at the slow corner). The second half is the sign-off's gatesim
check: the bench's `workload` run plays 32 carriers, each with one SCH
burst, back to back through the final routed netlist, from three random
starts and from all ones, and compares every report entry with the
reference model's (gatesim, 24 of 24 items). All 32 bursts decode.

## Targets and results

| target | specification | release 1.0 | release 1.1 | release 1.2 (ECO of 1.1) |
|---|---|---|---|---|
| core clock | 8.695 ns (115 MHz) at the slow corner | setup slack +1.168 ns slow, +3.214 ns fast | +1.227 ns slow, +3.360 ns fast | +1.227 ns slow, +3.360 ns fast |
| hold | not negative, slow and fast | +0.201 ns slow, +0.074 ns fast | +0.346 ns slow, +0.117 ns fast | +0.346 ns slow, +0.117 ns fast |
| ring clock, scan shift | 50 ns; 25 MHz | met in both modes (shift setup +2.827 ns slow) | met (shift setup +2.604 ns slow) | met (shift setup +2.604 ns slow) |
| port budgets | 3.5, 3.9 and 20 ns from the mean clock arrival | met; port skew 0.034 ns | met; port skew 0.055 ns | met; port skew 0.055 ns |
| burst cycles | at most 3,300 | 3,295 | 3,295 | 3,295 |
| latency, estimate to report | at most 300 cycles | 210 | 210 | 210 |
| power, workload run, typical corner | at most 26.8 mW (from 1.1) | 33.5 mW | 21.9 mW | 21.9 mW (21.93 against 21.92) |
| die area | at most 2,015,400 um2 | 2,015,399 um2 (1,795.20 x 1,122.66 um) | the same | the same |
| cells | ceiling 64,000 | 47,853 synthesized, 53,495 placed | 43,539 synthesized, 50,077 placed | 43,495 synthesized from the patched RTL; release 1.1 with 6 cells added by the ECO, none moved |
| clock gates | (reported) | 3 unit gates | 62 bank and 7 unit gates; 5,292 of 5,680 flip-flops behind a gate | the same gates; 5,294 of 5,682 flip-flops behind a gate |
| static IR drop | at most 3% per rail | 0.070% over the TopMetal1 pins (0.113% with crossings every 540 um) | 0.082% (0.140% with crossings every 540 um) | 0.082% |
| DRC, LVS, antennas, routing | clean | clean (extra DRC rules left out) | clean; the kit's extra DRC rules clean too (run once, 862 rules) | clean (extra DRC rules not run) |
| clock tree (own check) | insertion at most 1.5 ns, skew at most 0.3 ns | 1.444 ns, 0.133 ns | 1.446 ns, 0.148 ns | 1.446 ns, 0.148 ns |
| scan (own check) | every chain shifts | nine chains, 680 or 681 on `clk`, 234 on `ring_clk` | the same, every clock gate open in shift | chain 8 of 236 on `ring_clk`, the others as in 1.1 |
| reset (own check) | no control output unknown after reset | passes from unknown flip-flops and SRAM words | passes | passes |
| coverage | 90% of lines and branches | 99.6%, 98.9% | 99.6%, 98.9% | 99.6%, 98.9% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 (29 and 19 in the release run, which counts the design's own bench alone) | 29 of 30, 20 of 20 (29 and 19 in the release run) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (with the frozen check) |

The power figure is the sign-off's, on the activity of the bench's
`workload` run (a beat every four cycles and 32 SCH bursts back to back)
on the routed netlist. Release 1.0's figures come from run release-1.0 on
commit 4785fd8, release 1.1's from run release-1.1 on 8e5fa68; the [run
table](runs/index.rst) lists the runs that led there, and `runs/signoff.csv`
holds the sign-off's own figures of release 1.1.

## Status

**Signed off as release 1.2, which is the hand-off.** The hand-off layout
is release 1.2's (`build/eco1/flow/final` and the views in
`build/eco1/flow/views`). One `make release` from a clean checkout of
3bdbfb2 gives SIGNOFF PASS with nothing pending for release 1.1
(`signoff/corvallis_bsic.toml`) and for its ECO, release 1.2
(`signoff/corvallis_bsic_eco1.toml`, which also holds release 1.2's pins,
pin order, outline and the place of every cell of release 1.1 to release
1.1's layout), in the whole sign-off and in the release runs. The project's
own checks pass on both layouts: scan shift through the nine chains, the
four-state reset simulation, the floorplan and scan targets, clock
insertion and skew, utilization, the timing exceptions and the clock gates
against the specification's table. The equivalence checker proves release
1.2's routed netlist equal to the patched RTL. The gate-watch bench
(`tests/bench`) holds every bank gate to its enable cycle by cycle in the
sign-off's coverage check; in its mutant check, which flattens the design,
only the bench's idle rule acts.

Left open, and written down in the run records:

- The cell count is about 43,500 at two correlator lanes, against the
  32,000 first planned for four.
- The density check was not run.
- The rtl check rests part of its compare points on random cycles.
- Mutant survivors and the gate-watch bench's limits: see the run record
  Release 1.1.
- No proof relates the gated netlist to release 1.0's RTL; function rests
  on the bench, gatesim and the equivalence of each netlist with the RTL.
- Release 1.2: no case has corrections queued or a report waiting at a
  load that sets the search disable, so the bounds that the specification
  gives for them rest on reasoning; the extra DRC rules were not run on its
  layout (record ECO 1).

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Hand-off views

`make views` builds and checks the views from the routed database into
`build/flow/views/`: the GDS (`build/flow/final/`), an abstract LEF with the
signal pins on Metal2 and Metal3, the supplies on TopMetal1 and obstructions
on Metal1 to TopMetal1, Liberty at the slow and the fast corner with the
port arcs of both clocks, the routed netlist, SPEF at both corners, the SDC
of each mode and the pin order file. Its own check holds every Liberty arc
to the routed timing within the larger of 10 ps and 1%, the LEF's pins to
the pin order file and the routed DEF, and fails first on damaged copies.
The [integration notes](doc/integration.rst) give placement, power, clocks,
port timing, resets, the ring and scan hookup.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's tests,
a check that the test cases rebuild byte for byte, the testbench with
mutants and coverage through the sign-off command, the flow through
placement with its checks, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan and scan target
check, the synthesized netlist's clock gates against the specification's
table, the scan shift and four-state reset simulations of the placed
netlist, and for release 1.2 the testbench with mutants and coverage on the
patched copy and the equivalence of the patched RTL with its synthesized
netlist.

| target | what it does |
|---|---|
| `make cases` | rebuilds `tests/cases` from the reference model |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each rerun only when its inputs change |
| `make equivalence`, `make early`, `make check-floorplan` | the checks of the placed design |
| `make layout` | the whole flow from the RTL to the GDS, with the congestion map |
| `make signoff` | the layout, the project's own checks and the whole sign-off run |
| `make views` | the hand-off views and their check |
| `make release` | `make signoff`, the release run and `make views` |
| `make ir-feeds` | the IR drop with the supplies fed only at TopMetal2 crossings |
| `make check-gates` | the synthesized netlist's clock gates against the specification's table |
| `make extra-drc` | the kit's extra DRC rules through the sign-off's drc check (about 50 minutes) |
| `make picture` | a picture of a stage's DEF |
| `make eco-src` | the patched copy of the sources for release 1.2, with its cases |
| `make eco-layout` | release 1.2: the ECO script on release 1.1's final layout, and its GDS |
| `make eco-signoff` | release 1.2: the ECO, its equivalence, the project's own checks and the whole sign-off run |
| `make eco-mutants`, `make eco-views` | release 1.2: bench, mutants and coverage on the patched copy; the hand-off views |

Results go to `build/`, which may be a link to a cache folder.

Release 1.2 is an ECO, so release 1.1's RTL, model, tests and scripts stay
as they are and `make` rebuilds release 1.1's layout from them. The changes
of release 1.2 are patches in `eco/` (RTL, model and cases, the extra bench,
the specification's table of clock gates and the floorplan check), which
`make eco-src` applies to a copy in `build/eco1/src`. `make eco-layout` runs
the ECO script (`flow/eco_search_disable.tcl`) on release 1.1's final DEF:
it adds the new cells in free sites, stitches them into the ring chain and
routes only the nets whose pins changed, without moving any cell of release
1.1. `make signoff` signs off release 1.1 and then runs `make eco-signoff`,
which signs off release 1.2 with its own configuration, and `make release`
adds the release runs and the views of both. CI adds the bench, mutants and
coverage on the patched copy and the equivalence of the patched RTL with its
synthesis. The [ECO plan](eco/README.rst) gives the change step by step.

## Tools

The project needs the sign-off command `signoff`, which judges the design
and is not part of this repository, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps they run are described in the [tool notes](tools/README.rst).

## Documents

| document | content |
|---|---|
| [Specification](doc/specification.rst) | units, formats, arithmetic, budgets, clocking, floorplan |
| [Interface](doc/interface.rst) | ports, register ring, report formats, resets, contention |
| [Integration notes](doc/integration.rst) | placement, power, clocks, port timing, resets, ring, scan |
| [Design review](doc/design_review.rst) | the review findings R1 to R41 and their coverage |
| [Reference model](model/README.rst) | the model and the test cases |
| [Layout flow](flow/README.rst) | the layout flow's stages and settings |
| [Runs](runs/index.rst) | the runs and their records |
