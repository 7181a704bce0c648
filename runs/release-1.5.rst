Release 1.5
===========

Release 1.5 is a third layout of release 1.2's function: release 1.2's
patched sources and constraints, laid out anew in a compact outline of
1,653.60 by 1,035.72 um (1,712,667 um2, goal at most 1,713,000 um2) on
release 1.2's pin edges and pin order. The plan is in the specification,
section Compact outline; the attempts and the layout of record are in the
run record Compact outline.

``make release SIGNOFF_ARGS=--record`` ran once on a clean checkout of
8d7be44, from an empty build folder. It stopped after 138 minutes, when
release 1.2's release run failed on its planted faults (see below). The
cause lay in release 1.2's configuration, which 473ca3b mends. The rest of
the release target (release 1.2's release run and views, then those of
releases 1.3 and 1.5) then ran by hand in the same checkout at 473ca3b,
with the same build folder, in 73 minutes. A second whole run from a
clean checkout of 473ca3b was not made: it takes about 200 minutes.

Verdicts
--------

.. code-block:: text

   release 1.1, make signoff:  SIGNOFF PASS corvallis_bsic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 1.2, make signoff:  SIGNOFF PASS corvallis_bsic_eco1: 31 passed; not applicable: rebuilt, levels, record
   release 1.3, make signoff:  SIGNOFF PASS corvallis_bsic_140: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.5, make signoff:  SIGNOFF PASS corvallis_bsic_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.1, --release:     SIGNOFF PASS corvallis_bsic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.2, --release:     SIGNOFF FAIL corvallis_bsic_eco1 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels
                               (8d7be44: FAIL  faults  3 of 4 items passed, 87 s)
   release 1.2, --release:     SIGNOFF PASS corvallis_bsic_eco1: 32 passed; not applicable: rebuilt, levels
                               (473ca3b: PASS  faults  4 of 4 items passed, 97 s; PASS  equiv  6 of 6 items passed, 274 s)
   release 1.3, --release:     SIGNOFF PASS corvallis_bsic_140: 31 passed; not applicable: rebuilt, levels, faults
   release 1.5, --release:     SIGNOFF PASS corvallis_bsic_compact: 31 passed; not applicable: rebuilt, levels, faults
                               (PASS  frozen  1 of 1 items passed; PASS  record  18 of 18 items passed)
   make views, eco-views, grade-views, compact-views: views: 17 passed, 0 failed (each)
   grade-views against release 1.2:   pins: 245 compared with 245, 0 differences; macros: 5 compared with 5
   compact-views against release 1.2: pin order file equal (cmp); pin order: 243 signal pins compared with 243, 0 differences

The whole run of release 1.5 wrote the configuration's first 16 figures to
``runs/signoff.csv`` (``record`` not applicable), and its release run
compared them.

Release 1.2's planted faults
----------------------------

Release 1.2's release run at 8d7be44 caught three of its four planted
faults:

.. code-block:: text

   FAIL  faults       3 of 4 items passed, 87 s
           fail coh_blocks_bit3: no item of bench went from pass to fail
           note: the project is over 3 GB, so its copies lack 240 built files of over 1 MB; a fault's needs = [paths] adds some

The sign-off command plants each fault in a copy of the project and its
build. Past 3 GB it copies built files of over 1 MB only where a run names
them. The patched copy's case files ``search_sweep/events.hex`` (1.96 MB)
and ``turns/events.hex`` (1.45 MB) are built by ``make eco-src`` and read
by the bench through ``+cases``, which names a folder, not the files. In
the copies both were missing, so the clean copy's bench failed on
``search_sweep`` and ``turns`` as well, and a fault that fails only
``search_sweep`` (K's bit 3 without S) turned no passing item into a
failing one. The other three also fail ``search_core_reset`` or the
load-edge bench. Release 1.5's build took the project past 3 GB: with it
moved aside, the same run caught 4 of 4. In release 1.2's whole run of
the same checkout the compact layout was not yet built, and 4 of 4 were
caught in 47 s.

473ca3b names the two files under ``needs`` in each of release 1.2's
four faults. Nothing else in release 1.2's configuration changed: its
checks, bars, benches and faults are the same. On the full build the
faults check then caught 4 of 4 in 82 s, before the release run.

Layouts
-------

The layouts of releases 1.1, 1.2 and 1.3 rebuilt byte for byte
(``make layout-sums``, after failing on a copy with one sum changed), and
release 1.5's equalled the working build on which the extra DRC, the
density rules and the chip-feed IR drop ran:

.. code-block:: text

   build/flow/final/corvallis_bsic.def: OK               a0955a289915841f7ae2f456974abdee
   build/flow/final/corvallis_bsic.gds: OK               b32a6e29eeb551ddf16ba8c5957ac5f0
   build/eco1/flow/final/corvallis_bsic.def: OK          da2c2170fb665bd4a40f25724e3a5605
   build/eco1/flow/final/corvallis_bsic.gds: OK          a61c33cc68ce96d4c9122d3fcbe5db16
   build/grade_140/flow/final/corvallis_bsic.def: OK     cf7d581fdf206bb278d038855fcf8353
   build/grade_140/flow/final/corvallis_bsic.gds: OK     27cba0ef38dfc23ba589a7cca44fc93e
   build/grade_compact/flow/final/corvallis_bsic.def: OK 98d3b2efdbaead72f95f665b9e74f644
   build/grade_compact/flow/final/corvallis_bsic.gds: OK 9c330da8e1cb964d6bafd9bbac10369f

Release 1.5's two sums were added to ``tests/cases/layout_sums/releases.md5``
after this run; ``make layout-sums`` held all eight in the same checkout.

Figures of release 1.5
----------------------

From the whole run of release 1.5 in this run (its release run gave the
same figures):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.2 (this run)
   * - setup slack, slow / fast
     - +0.876 / +3.377 ns (``u_sample_frontend.phase[1]`` to ``product_ii[22]``)
     - +1.227 / +3.360 ns
   * - hold slack, slow / fast
     - +0.388 / +0.114 ns
     - +0.346 / +0.117 ns
   * - shift setup, slow
     - +2.624 ns
     - +2.604 ns
   * - power, workload, typical corner (goal 26.8 mW)
     - 22.05 mW
     - 21.90 mW
   * - static IR drop (at most 3%)
     - 0.115% (1.38 mV)
     - 0.082%
   * - die area (goal 1,713,000 um2 for 1.5)
     - 1,712,667 um2
     - 2,015,399 um2
   * - cells, synthesized / placed
     - 43,495 / 50,261
     - 43,495 / 50,083
   * - utilization (sign-off's figure)
     - 66.3%
     - 56.3%
   * - wire
     - 2.248 m, 378,884 vias
     - 2.298 m
   * - burst cycles, latency
     - 3,295, 210
     - 3,295, 210
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.5% (release 1.1's RTL: 99.8%, 99.1%)
   * - mutants, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The project's own checks passed on release 1.5's layout in the same run
(``make compact-checks``): scan 9 of 9 (chains of 680 or 681 on ``clk``,
236 on ``ring_clk``), reset 104 of 104, clock insertion 1.491 ns and skew
0.149 ns on ``clk`` (bounds 1.5 and 0.3), ``ring_clk`` 1.002 and 0.037 ns,
exceptions 12 and 14, 62 bank gates and 7 unit gates against the table,
and the floorplan check with the compact settings on the placed and final
DEF. The equivalence checker proved release 1.5's routed netlist equal to
release 1.2's patched RTL.
``make compact-views`` gave 17 of 17 in the views' check, a pin order
file equal to release 1.2's, and the abstract's 243 signal pins on release
1.2's edges in release 1.2's order.

Further mutant draws
--------------------

Every draw met both bars of the mutants check (26 of 30, 14 of 20):

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.1's RTL
     - release 1.2's patched copy
   * - ``--seed 1``
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - ``--seed 2``
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - ``--seed 3``
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Against run release-1.4, control mutants rose by one in draws 2 and 3 on
both RTLs, from case ``correction_drops`` and the fifth window of case
``faint`` (run record Mutant draws 1 to 3). Draw 1 still sits at the bar.

CI
--

``.ci/run`` passed with an empty HOME on a clean clone of 8d7be44 in 1,151
s (19.2 minutes), beside this release run, and on a clean clone of
fb6cf03, after the fix and the records, in 1,121 s (18.7 minutes) on an
otherwise idle machine. It runs release 1.5's
synthesis, placement, floorplan check and equivalence of the placed
netlist on four cores beside the rest.

Not checked or open
-------------------

* No single ``make release`` on a clean checkout ran from start to end:
  the one at 8d7be44 stopped at release 1.2's release run, and its rest ran
  by hand at 473ca3b in the same checkout.
* Release 1.2's configuration gained the ``needs`` lines. The faults check
  of release 1.2 depends on the size of the build: a case file over 1 MB
  that a later change adds to the patched copy must be named too.
* Survivor 3/6 of the further draws (a load in the cycle of a capture's
  last write) has no case: the locked bench gives every case's events
  alone, so no load meets a capture's last write (run record Mutant draws
  1 to 3).
* Release 1.5's clock insertion is 1.491 ns against 1.5, 9 ps of margin.
* The routing budget of the plan was met within one crowded edge and 0.1
  point of Metal4, not in full.
* The IR drop (0.115%) lies above the plan's estimate of about 0.09%.
* The extra DRC rules, the density rules and ``make ir-feeds`` ran on the
  working build's GDS, whose bytes this run rebuilt; they were not run
  again here. Density misses the same 12 rules as releases 1.2 and 1.3,
  since the block has no fill.
* The rtl check of release 1.5 rests 895 of 18,157 compare points on
  random cycles (releases 1.1, 1.2 and 1.3: 899 of 18,151, 908 and 915 of
  18,157), with 0 differences in 64 random runs of 20,000 cycles.
* The compact outline does not start from the requirements' 54%
  utilization: at 54% release 1.2's cells need 1.969 mm2, 15% over the
  goal (design review R64).
