Release 1.3
===========

Release 1.3 is the 140 MHz grade of release 1.2 (record grade-140).
``make release SIGNOFF_ARGS=--record`` on a clean checkout of fd69b31
rebuilt the layouts of releases 1.1 and 1.2, signed both off, built and
signed off release 1.3 and ran the release run of release 1.1 and its
views. The release run of release 1.2 then failed (below), which ended
``make`` after 123 minutes. The remaining commands of the release target
ran by hand in the same checkout: release 1.2's release run again (27
minutes, the same failure), ``make eco-views``, release 1.3's release run
(31 minutes) and ``make grade-views``.

Verdicts
--------

.. code-block:: text

   release 1.1, make signoff:  SIGNOFF PASS corvallis_bsic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 1.2, make signoff:  SIGNOFF PASS corvallis_bsic_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.3, make signoff:  SIGNOFF PASS corvallis_bsic_140: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.1, --release:     SIGNOFF PASS corvallis_bsic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.2, --release:     SIGNOFF FAIL corvallis_bsic_eco1 (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
                               (twice; ERROR equiv 5 of 6 items passed, 857 s and 911 s)
   release 1.3, --release:     SIGNOFF PASS corvallis_bsic_140: 31 passed; not applicable: rebuilt, levels, faults
   make views, eco-views, grade-views: views: 17 passed, 0 failed (each)

Release 1.2's failing item reads:

.. code-block:: text

   registers: 31 of 5683 registers' next states are undecided: u_sample_frontend.product_iq[10],
   u_sample_frontend.product_iq[11], u_sample_frontend.product_iq[12], u_sample_frontend.product_iq[13],
   u_sample_frontend.product_iq[14] and 26 more

The whole run of the same checkout proved every register of the same
netlists (``equiv 6 of 6``, 248 s, with none left after its first pass), and
so did release 1.2's release run on 3bdbfb2, whose layout has the same
bytes. When the first pass leaves the multiplier's registers, the proof
goes on with a larger conflict limit and ends undecided. A partial run of
the check on the working build of fd69b31 ended the same way (660 s).
Nothing in the design changed between these runs, so the row
``corvallis_bsic_eco1:equiv:registers`` in ``signoff/pending`` holds it as
a fault of the tool. The equivalence checker's proof of release 1.2's
routed netlist against the patched RTL (``make eco-equivalence``) passed in
the same run and stands in. Release 1.2 is therefore signed off by its
release run on 3bdbfb2 and by this run's whole sign-off, not by this run's
release run.

The cause given here is wrong. The release runs read another synthesised
netlist than the whole run, which the grade's sign-off had made again in
release 1.2's folder at the grade's settings (run record Release 1.4,
design review R55).

The three sign-off runs renewed ``runs/signoff.csv``, which now holds the
figures of all three configurations.

Layouts
-------

``make layout-sums`` compared the rebuilt layouts of releases 1.1 and 1.2
with the sums of release 1.2's sign-off run, after failing on a copy with
one sum changed:

.. code-block:: text

   a0955a289915841f7ae2f456974abdee  build/flow/final/corvallis_bsic.def: OK
   b32a6e29eeb551ddf16ba8c5957ac5f0  build/flow/final/corvallis_bsic.gds: OK
   da2c2170fb665bd4a40f25724e3a5605  build/eco1/flow/final/corvallis_bsic.def: OK
   a61c33cc68ce96d4c9122d3fcbe5db16  build/eco1/flow/final/corvallis_bsic.gds: OK

Release 1.3's final DEF has MD5 cf7d581fdf206bb278d038855fcf8353 and its
GDS 27cba0ef38dfc23ba589a7cca44fc93e, the same bytes as the working build
of record grade-140, on which the extra DRC rules and the density check ran
(record DRC and density).

Release 1.3 against release 1.2
-------------------------------

Sign-off figures, slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (8.695 ns)
     - release 1.3 (7.142 ns)
   * - setup slack, slow and fast
     - +1.227, +3.360 ns
     - +0.198, +2.044 ns
   * - hold slack, slow and fast
     - +0.346, +0.117 ns
     - +0.337, +0.118 ns
   * - shift-mode setup slack
     - +2.604 ns
     - +2.079 ns
   * - clock latency and skew (sign-off)
     - 1.446 ns, 0.148 ns (clock report)
     - 1.461 ns, 0.118 ns
   * - port skew
     - 0.055 ns
     - 0.056 ns
   * - power, workload
     - 21.93 mW
     - 26.76 mW
   * - IR drop
     - 0.082%
     - 0.109%
   * - cells synthesized, placed
     - 43,495, 50,083
     - 43,714, 50,955
   * - mutants, whole run (the design's own bench alone)
     - 29 of 30, 20 of 20 (29, 19)
     - 29 of 30, 20 of 20 (29, 19)

The project's own checks of release 1.3 in the same run:

.. code-block:: text

   scan: 9 passed, 0 failed
   reset: 104 passed, 0 failed
   clk: 5449 registers and SRAMs, insertion delay min 1.316 max 1.458 mean 1.408 ns
   ring_clk: 236 registers and SRAMs, insertion delay min 0.754 max 0.796 mean 0.778 ns
   u_capture_control.u_buffer_a.u_macro/A_CLK lead (ns)     0.457 >=   0.400  pass
   u_capture_control.u_buffer_b.u_macro/A_CLK lead (ns)     0.472 >=   0.400  pass
   func exceptions pass: 12
   shift exceptions pass: 14
   gates: 62 bank gates match the table, 7 unit gates
   check_floorplan: 0 failures in build/grade_140/flow/final/corvallis_bsic.def

The equivalence checker proved release 1.3's placed and routed netlists
equal to release 1.2's patched RTL. The frozen check held release 1.3's
pins, pin order and outline to release 1.2's final DEF (3 of 3 items), and
``make grade-views`` found its abstract view equal to release 1.2's in size
and all 245 pins, and its five SRAMs in release 1.2's places.

Not checked
-----------

- ``make ir-feeds`` was not run on release 1.3.
- The density rules fail on the block alone (record DRC and density).
- The rtl check leaves 915 of 18,157 compare points of release 1.3 to
  random cycles.
