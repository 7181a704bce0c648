Release 1.4
===========

Release 1.4 changes no RTL and no layout. It closes gaps that a reading of
the records of releases 1.2 and 1.3 found in the testbench, its cases and
the sign-off configurations (design review R55 to R62), and signs the
layouts of releases 1.1, 1.2 and 1.3 off again with them.
``make release SIGNOFF_ARGS=--record`` ran once on a clean checkout of
2775793, from an empty build folder, in 167 minutes. Beside the whole
runs, ``make signoff`` ran the further mutant draws, two at a time on three
cores each.

Verdicts
--------

.. code-block:: text

   release 1.1, make signoff:  SIGNOFF PASS corvallis_bsic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 1.2, make signoff:  SIGNOFF PASS corvallis_bsic_eco1: 31 passed; not applicable: rebuilt, levels, record
   release 1.3, make signoff:  SIGNOFF PASS corvallis_bsic_140: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.1, --release:     SIGNOFF PASS corvallis_bsic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.2, --release:     SIGNOFF PASS corvallis_bsic_eco1: 32 passed; not applicable: rebuilt, levels
                               (PASS  equiv        6 of 6 items passed, 203 s; PASS  faults  4 of 4)
   release 1.3, --release:     SIGNOFF PASS corvallis_bsic_140: 31 passed; not applicable: rebuilt, levels, faults
   make views, eco-views, grade-views: views: 17 passed, 0 failed (each)
   grade-views against release 1.2: pins: 245 compared with 245, 0 differences; macros: 5 compared with 5

Every draw met both bars of the mutants check (26 of 30, 14 of 20):

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.1's RTL
     - release 1.2's patched copy
   * - default (whole runs)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``--seed 1``
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - ``--seed 2``
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - ``--seed 3``
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The survivors, the tests that now catch the others and the arguments are in
the run record Mutant draws 1 to 3.

Layouts
-------

``make layout-sums`` held the rebuilt layouts to the sums of the earlier
release runs, after failing on a copy with one sum changed:

.. code-block:: text

   build/flow/final/corvallis_bsic.def: OK           a0955a289915841f7ae2f456974abdee
   build/flow/final/corvallis_bsic.gds: OK           b32a6e29eeb551ddf16ba8c5957ac5f0
   build/eco1/flow/final/corvallis_bsic.def: OK      da2c2170fb665bd4a40f25724e3a5605
   build/eco1/flow/final/corvallis_bsic.gds: OK      a61c33cc68ce96d4c9122d3fcbe5db16
   build/grade_140/flow/final/corvallis_bsic.def: OK cf7d581fdf206bb278d038855fcf8353
   build/grade_140/flow/final/corvallis_bsic.gds: OK 27cba0ef38dfc23ba589a7cca44fc93e

Figures
-------

The timing, area and IR figures equal those of run release-1.3, since the
layouts are the same bytes. The bench figures are unchanged too (3,295
burst cycles, a latency of 210). Power moved with the workload's new
``tdma_frame`` values:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - release 1.3
   * - power, workload (goal)
     - 21.90 mW (26.8)
     - 21.90 mW (26.8)
     - 26.74 mW (32.6)
   * - power in run release-1.3
     - 21.93 mW
     - 21.93 mW
     - 26.76 mW
   * - setup slack, slow
     - +1.227 ns
     - +1.227 ns
     - +0.198 ns
   * - hold slack, fast
     - +0.117 ns
     - +0.117 ns
     - +0.118 ns
   * - coverage, lines and branches
     - 99.6%, 98.9%
     - 99.8%, 99.3%
     - 99.8%, 99.3%
   * - rtl check, compare points on random cycles
     - 899 of 18,151
     - 908 of 18,157
     - 915 of 18,157

The project's own checks passed in the same run on all three layouts: scan
9 of 9, reset 104 of 104, the floorplan and scan targets, the exceptions of
both modes (12 and 14), the clock gates (62 bank gates and 7 unit gates
against the table), and the clock report (release 1.3's early SRAMs 0.457
and 0.472 ns ahead of their read registers). The equivalence checker proved
release 1.3's routed netlist equal to release 1.2's patched RTL, reading
the RTL from the grade's own synthesis folder. Release 1.2's synthesis kept
its bytes (3c94f569) through the grade's sign-off, and release 1.2's
release run read them.

Release 1.2's release run
-------------------------

Release 1.3's record gave release 1.2's release run as failing twice on
the equivalence check, with the 31 registers of
``u_sample_frontend.product_iq`` undecided, while the whole run of the same
checkout proved all 5,683, and ``signoff/pending`` held it as a fault of the
sign-off command. The logs of that checkout (build folder of fd69b31) show
another cause. The check's inputs, which each run lists with their SHA-256
in ``report.json``, differ in one file:

.. code-block:: text

   whole run,   equiv pass  248 s:  build/eco1/flow/synth/corvallis_bsic.v  3c94f569a5ce...
   release run, equiv error 911 s:  build/eco1/flow/synth/corvallis_bsic.v  7d44013ef791...

The first is release 1.2's synthesis (43,500 cells). The second has 43,719
cells, and its log gives the high effort and a clock of 7.14 ns: it is a
synthesis of the same patched RTL at the speed grade's effort and period. ``make signoff`` runs release 1.2's whole
run first and ``make grade-signoff`` after it, and the grade's equivalence
target named release 1.2's synthesis as a prerequisite. Under the grade's
settings (``SYNTH_EFFORT`` and the grade's constraints, both in the stage's
input stamp) that rule made the netlist again in release 1.2's folder, at
00:21 in that run, between release 1.2's whole run and its release run.

In the passing run the proof's first pass (a conflict limit of 1,000 on
the whole miter) left nothing, and ``points.txt`` is empty. In the failing
runs the folder holds the last pass only: a remainder of 17,774 bytes, a
conflict limit of 50,000, an empty ABC log and 31 undecided points written
about 600 s later. A proof between two syntheses of different effort is
harder than between a synthesis and its own layout, and the multiplier is
where they differ most. Load, thread count and run mode had no part in it,
and ``patience`` was not needed.

The grade's equivalence target now reads the RTL from its own synthesis
folder and no longer names release 1.2's synthesis, and ``make release``
makes release 1.2's synthesis again by its own settings before release
1.2's release run (a no-op when nothing replaced it). The synthesis is
deterministic: made again in the working build it gave 3c94f569 once more.
The pending row was dropped.

Frame timer
-----------

The model now gives every beat one scanner timer that never steps back: a
carrier that streams behind the others takes the later timer value. The
bench moves each chained case by whole frames, so that its first beat falls
in the frame after the previous case's last beat, and moves the frame field
(bits 23:10) of the expected RSSI and SB entries alike. The block takes only
differences of frame numbers modulo 16,384 and copies the rest, so the shift
changes no behaviour. The built-in sequences ``ring_cut`` and
``status_age`` stream on the same timer. A beat whose ``tdma_frame`` steps
back without a jump that its case declares fails the run:

.. code-block:: text

   BENCH FAIL: tdma_frame steps back from 3c3a2f (frame 3854) to 3c3a2e (frame 3854) with no declared jump (test marginal, ...)

That line is from the cases as they were before the change. Only the
pipelined cases changed (``workload``, ``fcch_offsets``, ``marginal``,
``levels``, ``queue_full``, and one bit of ``expiry``), and the workload's
figures stayed at 3,295 burst cycles and a latency of 210. Two new cases,
chained after ``expiry``, show what the interface document now states for
a jump and a wrap. ``timer_jumps`` moves the timer 20 frames forward and
later 3 frames back to before the mark while a carrier waits and two
capture windows are open: the first beat after each jump clears the waiting
carrier, and the SB entries carry the values from before the jump.
``timer_wrap`` wraps the timer while a carrier marked in frame 16,382 or
16,383 waits and two windows are open: the wrap does not clear it, and the
entries carry frame 16,383. A forward jump of fewer than 12 frames and a
backward jump that stays at or after the mark are covered by the model's
tests only.

Bounds of releases 1.2 and 1.3 at a load that sets S
----------------------------------------------------

Two cases of the patched copy reach the bounds of the specification (design
review R57 and R58). In ``search_queued`` six carriers declare in six
consecutive beat slots during the ring write, from beats that the bench
gives out of the case's ``edge.hex`` (the module ``search_edge``), the last
12 cycles before the load: four corrections are queued and one is in the
CORDIC at the load, and all five follow it. In ``search_held``
``rpt_ready`` is low, so that two SB entries are queued, a third waits in
``sb_result``, a burst is in correlation and a buffer is full at the load:
all five SB entries leave after ``rpt_ready`` rises, and an FCCH after the
load declares nothing. An extra bench watches the units and fails unless
the run reaches exactly five corrections and three SB stages at such a
load. Each case was seen to fail on a broken copy of the patched RTL:

.. code-block:: text

   S missing from bit 0 of K:        BENCH FAIL: unexpected fc_data 020008 (carrier 2 offset 8) after all 6 expected values
   the load flushes the queue:       BENCH FAIL: fc value 2 of 6 never came: expected 070030
   the load drops the waiting report: search_held fails its status check (differing bits 0000000c00000000)

Bit 2 of K without S fails ``search_sweep``, ``search_core_reset`` and the
load-edge bench. S missing from each of the four bits of K is now a planted
fault of release 1.2's sign-off (``eco/faults``), which each whole and
release run of release 1.2 must catch.

Chip-feed IR drop and layout sums
---------------------------------

``make ir-feeds`` ran once on releases 1.2 and 1.3 in the working build,
with the workload as it was before the frame timer:

.. list-table::
   :header-rows: 1

   * - feed
     - release 1.2
     - release 1.3
   * - TopMetal2 straps every 180 um
     - 0.084% (1.00 mV)
     - 0.114% (1.37 mV)
   * - TopMetal2 straps every 540 um
     - 0.140% (1.68 mV)
     - 0.153% (1.84 mV)

``make layout-sums`` now holds release 1.3's final DEF and GDS as well.

CI
--

``.ci/run`` passed with an empty HOME on a clean clone of 870d842 in 27.4
minutes, beside the whole runs of this release, and on a clean clone of
093edda in 22.7 minutes, beside release 1.3's release run (22.6 minutes
for release 1.3, on an idle machine). An earlier clone, of
bd3be2d, failed in the model's tests: case ``faint`` streams carriers
behind the timer as the workload does, which the test of timer positions
did not yet allow. 870d842 changes only that test.

Not checked or open
-------------------

* Three survivors of the further draws (2/99, 3/6 and 3/102) are shown at
  a port by scratch cases that the bench does not hold yet. Draw 1 catches
  26 of 30, exactly the bar, so one more survivor there would fail it.
* Mutant 26 of the default draw rests on a bench assertion of its
  invariant, not on a proof. Mutant 97 is caught only by the gate-watch
  bench, since no port shows it. The two watcher benches of release 1.4
  bind to the units, so they judge nothing in the mutant check's flattened
  design.
* ``search_edge`` expects the load 157.5 ns after ``cfg_update`` rises, as
  measured at 8.695 ns. The cases pass at 7.142 ns as well, and the watcher
  bench checks that the bounds are reached, but other periods were not
  tried.
* A forward jump of the timer by fewer than 12 frames and a backward jump
  to a frame at or after the mark are covered by the model's tests only.
* The chip-feed IR drop ran with the workload as it was before the frame
  timer, in the working build, not in this run.
* The extra DRC rules and the density check were not run again. The GDS
  files are the bytes on which they ran (record DRC and density).
