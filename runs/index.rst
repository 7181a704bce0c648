Runs
====

One row for each run that decided something. Slack is the worst at the slow
corner in the functional mode; hold is the worst hold slack over the slow
and fast corners where the run had a clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area, um2
   * - synthesis-lanes
     - 7518bf4
     - synthesis
     - \+0.22 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 774,876 (cells)
   * - trial-placement
     - 50c10e0
     - detailed placement
     - +0.858
     - 0
     - not run
     - not run
     - not run
     - 1,965,928 (core)
   * - first-signoff
     - a3b5420
     - sign-off (SIGNOFF OPEN)
     - +1.044
     - 0
     - +0.028 (fast)
     - 0
     - 0
     - 2,015,399 (die)
   * - second-signoff, parallel rounding
     - 9a9e7c6 and the headroom, not committed
     - global route
     - +0.872 (clock tree)
     - 0
     - +0.100 (fast)
     - 2 edges
     - not run
     - 1,965,928 (core)
   * - second-signoff, strong clock buffers
     - 6e07f73 and a tree hook, not committed
     - global route
     - +0.941 (clock tree)
     - 0
     - +0.100 (fast)
     - 1 edge
     - not run
     - 1,965,928 (core)
   * - second-signoff, builder's tree
     - 6e07f73
     - sign-off (SIGNOFF OPEN, clock report failed)
     - +1.056
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 2,015,399 (die)
   * - second-signoff
     - a10e410
     - sign-off (SIGNOFF OPEN)
     - +1.041
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 2,015,399 (die)
   * - closure, routability-driven placement at 0.8
     - a87bd68 and a placement setting, not committed
     - global route
     - +0.977 (clock tree)
     - 0
     - +0.100 (fast)
     - 80 edges after the main phases
     - not run
     - 1,965,928 (core)
   * - closure, buffer B mirrored
     - a87bd68 and 77bc7a5's flow, not committed
     - global route
     - +0.782 (clock tree)
     - 0
     - +0.100 (fast)
     - 26 edges after the main phases
     - not run
     - 1,965,928 (core)
   * - closure, half-density bands at the SRAM pin edges
     - c1aedc6 and a placement setting, not committed
     - clock tree (failed: 11 SRAM outputs over their capacitance limit)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 1,965,928 (core)
   * - closure
     - 4785fd8
     - sign-off (SIGNOFF PASS)
     - +1.168
     - 0
     - +0.074 (fast)
     - 0 (1 extra round)
     - 0
     - 2,015,399 (die)
   * - release-1.0
     - 4785fd8
     - release run (SIGNOFF PASS)
     - +1.168
     - 0
     - +0.074 (fast)
     - 0 (1 extra round)
     - 0
     - 2,015,399 (die)
   * - power-baseline
     - 4a17819
     - sign-off (SIGNOFF FAIL: power goal, 33.46 mW)
     - +1.168
     - 0
     - +0.074 (fast)
     - 0 (1 extra round)
     - 0
     - 2,015,399 (die)
   * - power-recovery, first gated layout
     - 2b906b2
     - layout and sign-off power, slack, clocks (power 20.93 mW; clk insertion 1.517 ns, over the clock report's bound)
     - +1.068
     - 0
     - +0.067 (fast)
     - 1 edge (1 extra round)
     - not run
     - 2,015,399 (die)
   * - power-recovery, equalizer on three gates
     - 3d68276
     - layout (clk insertion 1.616 ns)
     - +0.762 (clock tree)
     - 0
     - +0.100 (fast, clock tree)
     - not noted
     - not run
     - 2,015,399 (die)
   * - power-recovery, equalizer on five gates
     - b02d4a7
     - layout (clk insertion 1.514 ns)
     - +1.022 (clock tree)
     - 0
     - +0.100 (fast, clock tree)
     - not noted
     - not run
     - 2,015,399 (die)
   * - power-recovery, slew aim of 80 ps
     - 8e7b989
     - sign-off (SIGNOFF FAIL: record only; power 21.91 mW, clk insertion 1.445 ns)
     - +1.227
     - 0
     - +0.033 (fast)
     - 0 (19 edges before the extra round)
     - 0, extra rules 0
     - 2,015,399 (die)
   * - release-1.1
     - 8e5fa68 (882701f gave the same layout and verdicts)
     - release run (SIGNOFF PASS)
     - +1.227
     - 0
     - +0.117 (fast)
     - 0 (19 edges before the extra round)
     - 0
     - 2,015,399 (die)
   * - eco1, first ECO runs (record ECO 1)
     - 6adc799, with the ECO script not yet committed
     - ECO on release 1.1's layout, frozen check (21 nets rerouted)
     - +0.351 (flow's extraction; new bit timed as a one-cycle crossing)
     - 0
     - +0.045 (fast, flow's extraction)
     - 0
     - 0
     - 2,015,399 (die)
   * - eco1, layout checks (record ECO 1)
     - 6115f00
     - sign-off of the layout (SIGNOFF PARTIAL, 23 passed)
     - +1.227
     - 0
     - +0.117 (fast)
     - 0
     - 0
     - 2,015,399 (die)
   * - release-1.2 (record ECO 1)
     - 3bdbfb2
     - release runs of releases 1.1 and 1.2 (SIGNOFF PASS)
     - +1.227
     - 0
     - +0.117 (fast)
     - 0
     - 0
     - 2,015,399 (die)
   * - grade-140, base (record grade-140)
     - 0724821 with the grade's constraints, not committed
     - clock tree and repair
     - -0.219 (48 SRAM reads, flow's estimate)
     - -9.18
     - not judged
     - not run
     - not run
     - 1,965,928 (core)
   * - grade-140, early-clock trials try1 to try4 (record grade-140)
     - between 0724821 and 791e46c, not committed
     - clock tree (try1, try2) or routing (try3, try4)
     - +0.094 (try1, tree) to +0.263 (try4, routed, flow's extraction)
     - 0
     - +0.082 (try4, fast, flow's extraction)
     - try2: 1 track over (Metal4)
     - 0 (try3, try4)
     - 1,965,928 (core)
   * - grade-140, first runs after the review (record grade-140)
     - ad5ed0d and its working tree
     - global route (75%, overflow), routing (70%), sign-off stopped for the clock report's insertion (1.566 ns)
     - +0.251 (70%, flow's extraction)
     - 0
     - +0.100 (fast, flow's extraction)
     - 75%: 1 track over (Metal2); 70%: 0
     - 0
     - 1,965,928 (core)
   * - grade-140, layout of record (record grade-140)
     - 2b1987a (layout), fd69b31 (sign-off)
     - whole sign-off (SIGNOFF FAIL on record alone, before the grade's rows existed)
     - +0.198
     - 0
     - +0.118 (fast)
     - 0 (1,269 tracks before the extra rounds)
     - 0
     - 2,015,399 (die)
   * - release-1.3 (record release-1.3)
     - fd69b31
     - whole sign-off of releases 1.1, 1.2 and 1.3 (SIGNOFF PASS each); release runs of 1.1 and 1.3 (SIGNOFF PASS), of 1.2 (SIGNOFF FAIL on an undecided equivalence proof, against a synthesised netlist that the grade's sign-off had replaced; record release-1.4)
     - +0.198 (1.3), +1.227 (1.1, 1.2)
     - 0
     - +0.118 (1.3, fast), +0.117 (1.1, 1.2, fast)
     - 0
     - 0, extra rules 0 (1.2, 1.3; record DRC and density)
     - 2,015,399 (die)
   * - mutant draws (record mutant draws)
     - f09cfba (before the new tests), 2775793 (after, in run release-1.4)
     - mutants check, ``--seed 1``, ``2`` and ``3`` on release 1.1's RTL and release 1.2's patched copy: 23, 25 and 25 of 30 before the new tests, 26, 29 and 28 after
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
     - (not run)
   * - release-1.4 (record release-1.4)
     - 2775793
     - whole sign-off and release runs of releases 1.1, 1.2 and 1.3 (SIGNOFF PASS each), draws 1 to 3 of the mutants check on releases 1.1 and 1.2 (PASS each), layouts byte for byte
     - +0.198 (1.3), +1.227 (1.1, 1.2)
     - 0
     - +0.118 (1.3, fast), +0.117 (1.1, 1.2, fast)
     - 0
     - 0 (extra rules not run again)
     - 2,015,399 (die)
   * - compact attempt A (record compact outline)
     - 5ac260c
     - first global route of the clock-tree database; routed in a scratch run
     - +0.788 (tree), +0.843 (routed)
     - 0
     - +0.057 (fast, before the ECO round)
     - 7 edges over at the first route, 59 crowded; 0 after the rounds
     - not run
     - 1,712,667 (die)
   * - compact attempt B (record compact outline)
     - 5ac260c
     - first global route of the clock-tree database
     - +0.916 (tree)
     - 0
     - +0.100 (fast)
     - 10 edges over at the first route, 61 crowded
     - not run
     - 1,712,667 (die)
   * - compact attempt C, layout of record (record compact outline)
     - 650561f
     - routing, ECO round and whole sign-off in the working build (SIGNOFF FAIL on the record check only: no row yet)
     - +0.876 (sign-off)
     - 0
     - +0.114 (fast)
     - 6 edges over at the first route, 41 crowded; 0 after the rounds
     - 0, extra rules 0 (record DRC and density)
     - 1,712,667 (die)
   * - release-1.5 (record release-1.5)
     - 8d7be44; 473ca3b from release 1.2's release run on
     - whole sign-off of releases 1.1, 1.2, 1.3 and 1.5 (SIGNOFF PASS each); release run of 1.1 (SIGNOFF PASS); release run of 1.2 at 8d7be44 (SIGNOFF FAIL, faults 3 of 4: the fault copies of a project over 3 GB lacked two case files); release runs of 1.2, 1.3 and 1.5 at 473ca3b in the same checkout (SIGNOFF PASS each); views 17 of 17 each; layouts byte for byte, 1.5 equal to the working build
     - +0.876 (1.5), +0.198 (1.3), +1.227 (1.1, 1.2)
     - 0
     - +0.114 (1.5, fast), +0.118 (1.3, fast), +0.117 (1.1, 1.2, fast)
     - 0
     - 0 (extra rules not run again)
     - 1,712,667 (1.5 die), 2,015,399 (1.1 to 1.3 die)
   * - release-1.6 (record release-1.6)
     - 5ff223f; 74ccdb7 from release 1.2's second whole run on
     - whole sign-off of releases 1.1, 1.3 and 1.5 (SIGNOFF PASS each) and of 1.2 at 5ff223f (SIGNOFF FAIL, goals: 21 nets rerouted against 20); release 1.2's whole run and the release runs of all four at 74ccdb7 in the same checkout (SIGNOFF PASS each); views 19 of 19 each; layouts byte for byte
     - +1.189 (1.5), +0.239 (1.3), +1.233 (1.1, 1.2)
     - 0
     - +0.115 (1.5, fast), +0.101 (1.3, fast), +0.121 (1.1, 1.2, fast)
     - 0
     - 0, extra rules 0 on 1.2, 1.3 and 1.5
     - 1,712,667 (1.5 die), 2,015,399 (1.1 to 1.3 die)
   * - release-1.7 (record release-1.7)
     - 5f5b782
     - whole sign-off of releases 1.1, 1.2, 1.3 and 1.5 (SIGNOFF PASS each; 1.2 with 18 nets rerouted, at most 20) and the release runs of all four, in one run
     - +1.189 (1.5), +0.239 (1.3), +1.233 (1.1, 1.2)
     - 0
     - +0.115 (1.5, fast), +0.101 (1.3, fast), +0.121 (1.1, 1.2, fast)
     - 0
     - 0, extra rules 0 on 1.2
     - 1,712,667 (1.5 die), 2,015,399 (1.1 to 1.3 die)
