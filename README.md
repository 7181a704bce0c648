# Corvallis-BSIC

Corvallis-BSIC is the GSM/EDGE neighbor-cell BSIC and RSSI engine of a
network-scanner chip. It takes complex baseband for 32 carriers from the
channelizer, reports each carrier's RSSI in quarter-dB steps, detects the
frequency-correction burst and returns its frequency offset, captures the
synchronization burst one frame later, equalizes it with a 16-state
soft-output Viterbi equalizer, decodes it, checks its CRC and reports the
BSIC and reduced frame number. It is one flat IHP SG13G2 hard macro with
five SRAM macros, delivered in three implementations of one function, all
at the slow corner: release 1.2 at 115 MHz and release 1.3 at 140 MHz on
the same pins and outline of 1,795.20 by 1,122.66 um, and release 1.5 at
115 MHz on the same pins and pin order in a compact outline of 1,653.60 by
1,035.72 um, 85% of the area.

| release 1.2, 115 MHz | release 1.3, 140 MHz | release 1.5, 115 MHz, compact |
|---|---|---|
| ![Routed layout of release 1.2](runs/layout.png) | ![Routed layout of release 1.3](runs/layout-140.png) | ![Routed layout of release 1.5](runs/layout-compact.png) |

## Release

Releases 1.2 (115 MHz), 1.3 (140 MHz) and 1.5 (115 MHz, compact) are the
hand-offs, in the layouts of release 1.7 (commit 5f5b782): releases 1.3 and
1.5 as release 1.6 laid them out, release 1.2 by its ECO placed anew. The
figures come from one `make release SIGNOFF_ARGS=--record` on a clean
checkout of 5f5b782 (run [release-1.7](runs/release-1.7.rst)), which ran
from start to end. Its `make signoff` gave SIGNOFF PASS for releases 1.1,
1.2, 1.3 and 1.5, with release 1.2's ECO goals met (18 nets rerouted, at
most 20), held all eight layout sums and passed the further mutant draws;
and the release runs that followed gave SIGNOFF PASS for all four, with
the views' check passing on each.

- **Release 1.7** (commit 5f5b782, record [release-1.7](runs/release-1.7.rst))
  places release 1.2's new cells where no wire of another net on Metal1 or
  Metal2 covers them, so that the router moves no neighbour, and holds the
  ECO's goal of rerouted nets at 20 again. Release 1.2's DEF and GDS
  change; the other layouts and every figure but the wire stay.
- **Release 1.6** (commit 74ccdb7, record [release-1.6](runs/release-1.6.rst))
  gives c(77), burst position 144, the reliability of the metric
  difference of the two states that end in the tail, where it always
  left the equalizer at 15 (case `tail_tie`); keeps the status snapshot
  and its acknowledge out of the core reset, so that a core reset can no
  longer tear the status word that the ring loads (bound checker
  `tests/bench/snapshot_watch.sv`, case `status_reset`); and adds arcs
  from each reset pin to the outputs that it clears to the Liberty views
  at both corners, which the views' check requires. The integration notes
  state the rule for asserting the resets while the neighbours run. On the
  way, release 1.3's early SRAM clocks take their tap from the free `clk`
  tree and release 1.3 places at the block's routability target of 80%.
  The interface and the
  specification also state or correct nine rules (ring controls after a
  ring reset, load times, SB counts, a stopped `ring_clk`, correction
  latency, headroom of a burst in flight, carriers that pause, and the tone
  detector on GMSK data).
- **Release 1.5** (commit 473ca3b, records
  [compact outline](runs/compact-outline.rst) and
  [release-1.5](runs/release-1.5.rst)) builds release 1.2's patched sources
  and constraints into the compact outline (plan in the specification,
  section Compact outline; design review R63 to R76): release 1.2's
  synthesized netlist, the same macro arrangement in a core of 1,633.44 by
  1,020.60 um, halos narrowed to 20 um on the SRAM edges without pins, a
  target density of 0.70 and a routability target of 75%, chosen from
  three attempts at the first global route. Its layout, made again by
  release 1.6, is `build/grade_compact/flow/final`. It also adds case `correction_drops`
  with a model of dropped corrections, and a fifth window of case `faint`,
  which catch two survivors of the further mutant draws.
- **Release 1.4** (commit 2775793, record [release-1.4](runs/release-1.4.rst))
  drives `tdma_frame` as the chip's timer, one timer for all carriers that
  never steps back, across chained cases too, with cases of a timer jump
  and a wrap; tests the bounds of a load that sets the search disable with
  corrections queued and a report waiting; plants S missing from each bit
  of K as a fault; adds a checker of the top's ports, case `faint` and an
  assertion bound to the estimator from three further mutant draws (record
  [mutant draws](runs/mutant-draws.rst)); and finds the cause of release
  1.2's failed release run in the build, not in the sign-off command
  (design review R55).
- **Release 1.3** (140 MHz, commit fd69b31) is release 1.2's function laid
  out anew for `clk` at 7.142 ns: release 1.2's patched sources, its own
  constraints (`constraints/grade_140`), synthesis at high effort, the two
  capture-buffer SRAMs clocked about 0.46 ns ahead of their read registers,
  and its own placement, tree and routing (plan in the specification,
  section Speed grade 140 MHz; record [grade-140](runs/grade-140.rst)). Its
  pins, pin order and outline equal release 1.2's, and so do its abstract
  view's pins and its SRAM places. Its layout is `build/grade_140/flow/final`.
- **Release 1.2** (115 MHz, commit 3bdbfb2) adds the FCCH search disable,
  configuration bit 45, to release 1.1 by an ECO on release 1.1's routed
  layout (record [ECO 1](runs/eco1-search-disable.rst)). Its layout is
  `build/eco1/flow/final`.
- Release 1.1 (commit 8e5fa68, record [release-1.1](runs/release-1.1.rst))
  added clock gating to release 1.0 and is the layout that release 1.2
  edits.
- Release 1.0 is commit 4a17819 (record [release-1.0](runs/release-1.0.rst)).

A clone carries no tags, so releases are named by commit. The commits
after 5f5b782 change only documents and run records (with
`runs/signoff.csv`).

The requirements end the job when the final run signs off and the netlist
matches the reference model bit for bit on a back-to-back workload of 32
synchronization bursts. For each release the second half is the sign-off's
gatesim check: the bench's `workload` run plays 32 carriers, each with one
SCH burst, back to back through the final routed netlist, from three random
starts and from all ones, and compares every report entry with the
reference model's (gatesim, 24 of 24 items). All 32 bursts decode.

## Targets and results

| target | specification | release 1.2 (115 MHz) | release 1.3 (140 MHz) | release 1.5 (115 MHz, compact) |
|---|---|---|---|---|
| core clock, slow corner | 8.695 ns (1.2, 1.5), 7.142 ns (1.3) | setup slack +1.233 ns slow, +3.387 ns fast | +0.239 ns slow, +2.025 ns fast | +1.189 ns slow, +3.421 ns fast |
| hold | not negative, slow and fast | +0.349 ns slow, +0.121 ns fast | +0.350 ns slow, +0.101 ns fast | +0.367 ns slow, +0.115 ns fast |
| ring clock, scan shift | 50 ns; 25 MHz | met (shift setup +6.607 ns slow) | met (shift setup +5.862 ns slow) | met (shift setup +7.270 ns slow) |
| port budgets | 3.5, 3.9 and 20 ns from the mean clock arrival | met; port skew 0.070 ns | met; port skew 0.076 ns | met; port skew 0.052 ns |
| burst cycles | at most 3,300 | 3,295 | 3,295 | 3,295 |
| latency, estimate to report | at most 300 cycles | 210 | 210 | 210 |
| power, workload run, typical corner | at most 26.8 mW (1.2, 1.5), 32.6 mW (1.3) | 22.00 mW | 26.94 mW (about 191 pJ a cycle for both) | 21.95 mW |
| die area | at most 2,015,400 um2 (1.2, 1.3), 1,713,000 um2 (1.5) | 2,015,399 um2 (1,795.20 x 1,122.66 um) | the same outline and pins | 1,712,667 um2 (1,653.60 x 1,035.72 um; goal at most 1,713,000) |
| cells | ceiling 64,000 | 43,747 synthesized from the patched RTL; 50,462 in the final layout, fill aside | 44,076 synthesized at high effort; 51,946 | 43,747 (release 1.2's netlist); 50,686 |
| clock gates | (reported) | 62 bank and 7 unit gates | the same | the same |
| static IR drop | at most 3% per rail | 0.073%; 0.081% and 0.119% fed at TopMetal2 straps every 180 and 540 um | 0.089%; 0.098% and 0.122% | 0.080%; 0.090% and 0.108% |
| DRC, LVS, antennas, routing | clean | clean; the kit's extra DRC rules clean too (run once, 1,709 s) | clean; the kit's extra DRC rules clean too (run once, 2,275 s) | clean; the kit's extra DRC rules clean too (run once, 2,178 s) |
| density (kit's rules, block alone) | (run once each) | 12 rules under their minimum: the block has no fill | the same 12 rules | the same 12 rules |
| clock tree (own check) | insertion at most 1.5 ns, skew at most 0.3 ns | 1.385 ns, 0.156 ns | 1.494 ns, 0.221 ns; capture-buffer SRAMs 0.491 and 0.488 ns ahead of their read registers (0.40 to 0.80) | 1.412 ns, 0.229 ns |
| scan (own check) | every chain shifts | nine chains, 681 or 682 on `clk`, 236 on `ring_clk` | the same | the same |
| reset (own check) | no control output unknown after reset | passes | passes | passes |
| coverage | 90% of lines and branches | 99.9%, 99.5% (release 1.1's RTL: 99.8%, 99.1%) | 99.9%, 99.5% | 99.9%, 99.5% |
| mutants, default draw | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (29 and 19 by the design's own bench) | 29 of 30, 20 of 20 (29 and 19 by the design's own bench) | 29 of 30, 20 of 20 (29 and 19 by the design's own bench) |
| mutants, draws 1, 2 and 3 (`--seed`) | each within both bars | 26, 29 and 28 of 30; 17, 18 and 19 of 20 (release 1.1's RTL: 27, 29, 28; 17, 18, 19) | release 1.2's RTL, as for release 1.2 | release 1.2's RTL, as for release 1.2 |
| drop-in | pins, pin order and outline of 1.2 | (reference) | equal (frozen check); abstract pins and SRAM places equal | pin edges and order of 1.2 (frozen check, 0 changes); abstract pins in 1.2's order, 243 of 243 |
| sign-off | SIGNOFF PASS | whole run SIGNOFF PASS, 31 checks; release run SIGNOFF PASS, 32 checks | whole run SIGNOFF PASS, 30 checks; release run SIGNOFF PASS, 31 checks | whole run SIGNOFF PASS, 30 checks; release run SIGNOFF PASS, 31 checks |

The power figure is the sign-off's, on the activity of the bench's
`workload` run (a beat every four cycles and 32 SCH bursts back to back)
on the routed netlist, with `clk` at the configuration's period; since
release 1.4 the workload's `tdma_frame` counts as the chip's timer does.
Every figure comes from run release-1.7, except the extra DRC rules, the
density check and the IR drop with the chip's feeds, which ran once on the
same DEF and GDS bytes in a working build (records release-1.6 for
releases 1.3 and 1.5, release-1.7 for release 1.2). The [run table](runs/index.rst)
lists the runs that led there, and `runs/signoff.csv` holds the sign-off's
own figures of each configuration.

## Status

**Releases 1.2 (115 MHz), 1.3 (140 MHz) and 1.5 (115 MHz, compact) are
the hand-offs, in the layouts of release 1.7.** One `make release
SIGNOFF_ARGS=--record` from a clean checkout of 5f5b782 (record
release-1.7) ran from start to end and gave SIGNOFF PASS for release 1.1
(`signoff/corvallis_bsic.toml`), release 1.2
(`signoff/corvallis_bsic_eco1.toml`, whose faults check plants S missing
from each bit of K and whose frozen check holds release 1.1's placement,
pins and outline), release 1.3 (`signoff/corvallis_bsic_140.toml`, whose
frozen check holds its pins, pin order and outline to release 1.2's
layout) and release 1.5 (`signoff/corvallis_bsic_compact.toml`, whose
frozen check holds its pin order to release 1.2's layout and whose goal is
a die of at most 1,713,000 um2), in the whole sign-off and in the release
runs, with release 1.2's goal of at most 20 rerouted nets met (18).
`signoff/pending` is empty. The mutants check passed on
the default draw in each run and on draws 1, 2 and 3 of release 1.1's RTL
and release 1.2's patched copy. The project's own checks pass on all four
layouts: scan shift through the nine chains, the four-state reset
simulation, the floorplan and scan targets, clock insertion and skew (and
the lead of the early SRAM clocks on release 1.3), utilization, the timing
exceptions and the clock gates against the specification's table. `make
layout-sums` holds the rebuilt DEF and GDS of all four releases to their
sums. The equivalence checker proves the routed netlists of releases 1.2,
1.3 and 1.5 equal to the patched RTL. The views' check passes on all four
releases' views, reset arcs included.

Left open, and written down in the run records:

- Reset-to-output paths: the block's own constraints bound no path from a
  reset pin to an output. The views carry them, and at the slow corner the
  latest takes 6.754 ns in release 1.2 (6.872 ns in release 1.5, 5.446 ns
  in release 1.3), which leaves about 1.9 ns of a `clk` cycle to the chip
  (1.7 ns at 140 MHz) for the register that asserts the reset, the wires
  and the sampling register (integration notes, Resets).
- Release 1.3's clock insertion is 1.494 ns against the bound of 1.5 ns
  (6 ps of margin), at the block's routability target of 80%, with a tap
  of the free `clk` tree 1,020 um from the SRAMs.
- Mutants: survivor 3/6 of the further draws (a load in the cycle of a
  capture's last write) has no case in `tests/cases`, because the locked
  bench gives every case's events alone. Draw 1 of release 1.1's RTL and of
  release 1.2's patched copy each catch 26 of 30, exactly the bar. Mutant 26 of the default draw
  rests on a bench assertion, not a proof, and mutant 97 is caught only by
  the gate-watch bench, since no port shows it (record
  [mutant draws](runs/mutant-draws.rst)).
- Release 1.5: the first global route of its new layout had 45 crowded
  gcell edges against the plan's budget of 40 (routing converged and is
  clean); the outline is sized from the area goal, not from the
  requirements' starting utilization of 54%, which would need 15% more
  area (record [compact outline](runs/compact-outline.rst), design review
  R64).
- Density: the block carries no fill, so on its own it misses the kit's
  minimum densities on Activ, Metal1 to Metal5 and TopMetal1 (and
  TopMetal2, which it leaves to the chip), in all three hand-offs. The
  chip's fill must cover it (integration notes, Placement). The kit's
  density rules are not among the sign-off's checks, which note that
  density was not checked.
- Timer jumps forward by fewer than 12 frames, and back to a frame at or
  after the mark, are covered by the model's tests only, not by a bench
  case.
- The cell count is about 43,700 at two correlator lanes, against the
  32,000 first planned for four.
- The rtl check rests part of its compare points on random cycles (in run
  release-1.7's whole runs: 892 of 18,163 on release 1.1, 886, 910 and 890
  of 18,169 on releases 1.2, 1.3 and 1.5, against 105, 119 and 103 on the
  same netlists in run release-1.6; the cause was not looked into).
- No proof relates the gated netlist to release 1.0's RTL; function rests
  on the bench, gatesim and the equivalence of each netlist with the RTL.

The block is one flat level, so flat timing across a hierarchy does not
apply.

## Hand-off views

`make views` builds and checks the views from the routed database into
`build/flow/views/`: the GDS (`build/flow/final/`), an abstract LEF with the
signal pins on Metal2 and Metal3, the supplies on TopMetal1 and obstructions
on Metal1 to TopMetal1, Liberty at the slow and the fast corner with the
port arcs of both clocks and the arcs from each reset to the outputs that
it clears, the routed netlist, SPEF at both corners, the SDC
of each mode and the pin order file. Its own check holds every Liberty arc
to the routed timing within the larger of 10 ps and 1%, requires the reset
arcs at both corners, holds the LEF's pins to
the pin order file and the routed DEF, and fails first on damaged copies.
`make eco-views` builds release 1.2's views into `build/eco1/flow/views/`,
`make grade-views` release 1.3's into `build/grade_140/flow/views/` and
`make compact-views` release 1.5's into `build/grade_compact/flow/views/`,
by the same rules. Release 1.5's pin order file equals release 1.2's, and
its abstract's pins are compared with release 1.2's by edge and order. The latter also compares release 1.3's abstract view pin by
pin, supply pins included, and its SRAM places with release 1.2's, after a
first run on a damaged view and a moved SRAM. The
[integration notes](doc/integration.rst) give placement, power, clocks,
port timing, resets, the ring and scan hookup, and what releases 1.3 and
1.5 change for the chip.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the model's tests,
a check that the test cases rebuild byte for byte, the testbench with
mutants and coverage through the sign-off command, the flow through
placement with its checks, equivalence of the placed netlist with the RTL,
the early sign-off run on the placed DEF, the floorplan and scan target
check, the synthesized netlist's clock gates against the specification's
table, the scan shift and four-state reset simulations of the placed
netlist, for release 1.2 the testbench with mutants and coverage on the
patched copy and the equivalence of the patched RTL with its synthesized
netlist, for release 1.3 its synthesis and placement, the early sign-off
run and the equivalence of its placed netlist with the patched RTL, and,
on four cores beside all that, for release 1.5 its synthesis and
placement, its floorplan check and the equivalence of its placed netlist.

| target | what it does |
|---|---|
| `make cases` | rebuilds `tests/cases` from the reference model |
| `make bench` | the testbench on the RTL (`signoff run --only lock,design,bench`) |
| `make synth`, `make floorplan`, `make place` | the flow's stages, each rerun only when its inputs change |
| `make equivalence`, `make early`, `make check-floorplan` | the checks of the placed design |
| `make layout` | the whole flow from the RTL to the GDS, with the congestion map |
| `make signoff` | the layouts, the project's own checks, the whole sign-off runs of releases 1.1, 1.2, 1.3 and 1.5, the layout sums and the further mutant draws |
| `make views` | the hand-off views and their check |
| `make release` | `make signoff`, the release runs and the views of the four releases |
| `make ir-feeds` | the IR drop with the supplies fed only at TopMetal2 crossings (`FEED_CONFIG`, `FEED_DEF` and `FEED_OUT` name another release) |
| `make check-gates` | the synthesized netlist's clock gates against the specification's table |
| `make extra-drc` | the kit's extra DRC rules through the sign-off's drc check (about 50 minutes; `EXTRA_DRC_CONFIG` names the release's configuration) |
| `make picture` | a picture of a stage's DEF |
| `make eco-src` | the patched copy of the sources for release 1.2, with its cases |
| `make eco-layout` | release 1.2: the ECO script on release 1.1's final layout, and its GDS |
| `make eco-signoff` | release 1.2: the ECO, its equivalence, the project's own checks and the whole sign-off run |
| `make eco-mutants`, `make eco-views` | release 1.2: bench, mutants and coverage on the patched copy; the hand-off views |
| `make grade-ci`, `make grade-layout` | release 1.3: synthesis, placement and their checks; the whole layout (`make GRADE=140 TARGET` runs any flow target for it) |
| `make grade-checks`, `make grade-signoff` | release 1.3: the project's own checks on its layout; with the equivalence of its routed netlist and the whole sign-off run |
| `make grade-views`, `make grade-mutants` | release 1.3: the hand-off views with the comparison against release 1.2's; bench, mutants and coverage |
| `make compact-ci`, `make compact-layout` | release 1.5: synthesis, placement, the floorplan check with its own settings and the equivalence of the placed netlist; the whole layout (`make GRADE=compact TARGET` runs any flow target for it) |
| `make compact-checks`, `make compact-signoff` | release 1.5: the project's own checks on its layout; with the equivalence of its routed netlist and the whole sign-off run |
| `make compact-views` | release 1.5: the hand-off views, with the pin order file and the abstract's pin edges and order held to release 1.2's |
| `make layout-sums` | the DEF and GDS of each release against the sums of its release run |
| `make mutant-draws` | the mutants check with `--seed 1`, `2` and `3` on the RTL and on release 1.2's patched copy, each held to both bars |
| `make density` | the kit's density rules on a GDS (`DENSITY_GDS`), with a report of each rule |

Results go to `build/`, which may be a link to a cache folder.

Release 1.2 is an ECO, so release 1.1's RTL and scripts take only changes
that every release shares and `make` rebuilds release 1.1's layout from
them, while the model, bench and cases, which serve every release, change
only for verification. The changes
of release 1.2 are patches in `eco/` (RTL, model and cases, the extra bench,
the specification's table of clock gates and the floorplan check), which
`make eco-src` applies to a copy in `build/eco1/src`. `make eco-layout` runs
the ECO script (`flow/eco_search_disable.tcl`) on release 1.1's final DEF:
it adds the new cells in free sites, stitches them into the ring chain and
routes only the nets whose pins changed, without moving any cell of release
1.1. `make eco-signoff` signs off release 1.2 with its own configuration.
CI adds the bench, mutants and
coverage on the patched copy and the equivalence of the patched RTL with its
synthesis. The [ECO plan](eco/README.rst) gives the change step by step.

Release 1.3 builds with every rule of the flow: `make GRADE=140` reads
`flow/grade_140.mk` over `flow/config.mk`, so that the flow takes release
1.2's patched sources and the grade's constraints and settings, and writes
to `build/grade_140`. The shared scripts take the grade's values only
through variables whose defaults leave releases 1.1 and 1.2 as they were.
`make signoff` signs off releases 1.1 and 1.2, runs `make grade-signoff`,
checks the layout sums of all three and, beside all that, the further
mutant draws, and `make release` adds the release runs and views of all
three. Before release 1.2's release run it makes release 1.2's synthesis
again by its own settings, which is a no-op unless another target has
replaced it.

Release 1.5 builds the same way: `make GRADE=compact` reads
`flow/grade_compact.mk`, takes release 1.2's patched sources and
constraints, and writes to `build/grade_compact`. `make signoff` runs
`make compact-signoff` after release 1.3's, and `make release` its release
run and views.

## Tools

The project needs the sign-off command `signoff`, which judges the design
and is not part of this repository, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, and the IHP SG13G2 PDK under `$PDK_ROOT`. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps they run are described in the [tool notes](tools/README.rst).

## Documents

| document | content |
|---|---|
| [Specification](doc/specification.rst) | units, formats, arithmetic, budgets, clocking, floorplan, the 140 MHz grade, the compact outline |
| [Interface](doc/interface.rst) | ports, the frame timer, register ring, report formats, resets, contention |
| [Integration notes](doc/integration.rst) | placement, power, clocks, port timing, resets, ring, scan, and what releases 1.3 and 1.5 change |
| [Design review](doc/design_review.rst) | the review findings R1 to R76 and their coverage |
| [Reference model](model/README.rst) | the model and the test cases |
| [Layout flow](flow/README.rst) | the layout flow's stages and settings |
| [Runs](runs/index.rst) | the runs and their records |
