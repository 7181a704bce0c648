Release 1.7
===========

Release 1.7 lays release 1.2's ECO out again so that it meets its goal of
at most 20 rerouted nets, which had been raised to 21 after run
release-1.6 missed it. Only the ECO script's placement of its new cells
changed; release 1.1's layout and releases 1.3 and 1.5 are the bytes of
run release-1.6.

``make release SIGNOFF_ARGS=--record`` ran once, on a clean checkout of
5f5b782 with an empty build folder, from start to end: it ended
with exit status 0 after 10,122 s (169 minutes), of which ``make signoff``
took 93 minutes (from the folder's start to the first release run's
start, by file times).

Verdicts
--------

.. code-block:: text

   release 1.1, make signoff:  SIGNOFF PASS corvallis_bsic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 1.2, make signoff:  SIGNOFF PASS corvallis_bsic_eco1: 31 passed; not applicable: rebuilt, levels, record
                               (PASS  goals  7 of 7: nets_rerouted: 18 (at most 20), cells_added: 6 (at most 6), cells_moved: 0 (at most 0))
   release 1.3, make signoff:  SIGNOFF PASS corvallis_bsic_140: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.5, make signoff:  SIGNOFF PASS corvallis_bsic_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.1, release run:   SIGNOFF PASS corvallis_bsic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.2, release run:   SIGNOFF PASS corvallis_bsic_eco1: 32 passed; not applicable: rebuilt, levels
   release 1.3, release run:   SIGNOFF PASS corvallis_bsic_140: 31 passed; not applicable: rebuilt, levels, faults
   release 1.5, release run:   SIGNOFF PASS corvallis_bsic_compact: 31 passed; not applicable: rebuilt, levels, faults
   views of releases 1.1, 1.2, 1.3 and 1.5:  views: 19 passed, 0 failed (each)
   release 1.5's abstract against release 1.2's:  pin order: 243 signal pins compared with 243, 0 differences

Every whole run wrote its figures to ``runs/signoff.csv`` (``record`` not
applicable), and the release runs compared them.

The ECO's placement
-------------------

On release 1.1's layout the ECO script had put the two new flip-flops on
the nearest fill to ``config_word[44]`` and ``transfer_word[44]``, under
Metal2 wires of other nets. A diagnostic run that stopped the router after
its first pass (not part of the flow) showed where its violations lay: six
markers, which the log counts as five violations, all on Metal2 and all
inside the two flip-flops' footprints:

.. code-block:: text

   Short          ring[44] / ring[45]        (559.10, 255.22) - (559.29, 255.93)  (twice)
   Short          net1685 / net1688          (563.90, 255.22) - (564.10, 255.51)
   Short          net280 / config_word[44]   (575.90, 262.82) - (576.10, 263.49)  (twice)
   Metal Spacing  net280 / ring[16]          (575.90, 262.60) - (576.11, 262.78)

The router cleared them by moving ``ring[44]``, ``config_word[44]`` and
``net1688``: 21 nets. The script now places each new cell at the nearest
site on a run of fill where no wire or via of another net on Metal1 or
Metal2 covers its footprint widened by one Metal2 pitch. For the flip-flops the
nearest such places lie 19 and 20 um (x plus y) from the anchors. The
gates of bits 1 and 2 keep their places, and those of bits 0 and 3 move by
15 and 4 um.

.. code-block:: text

   added u_config_ring.config_word\[45\]$_DFF_PN0_ sg13g2_sdfrbp_1 at 552.96 275.94 um     (was 556.80 253.26)
   added u_config_ring.transfer_word\[45\]$_DFF_P_ sg13g2_sdfrbp_1 at 574.56 283.50 um    (was 575.04 260.82)
   stitched u_config_ring.config_word\[45\]$_DFF_PN0_ after u_config_ring.config_word\[42\]$_DFF_PN0_ (was [17])
   nets rerouted: 18

The router's first pass now ends with no violation, and the sign-off
counts 18 rerouted nets: those whose pins change, and no neighbour. This was the first attempt; it met the goal, so no other was made.
Two runs of the ECO gave the same DEF and netlist. Against run
release-1.6 the layout changed by 51 um of wire and 7 vias; setup and hold
slack, power (22.00 mW), IR drop, port skew and clock insertion agree to
the reported digits.

``make layout-sums`` held the eight sums, two of them new:

.. code-block:: text

   build/flow/final/corvallis_bsic.def: OK               61960f8e4a802a274e621c22f726496c
   build/flow/final/corvallis_bsic.gds: OK               6f428dc25a0cd0d960d1189bdff95c84
   build/eco1/flow/final/corvallis_bsic.def: OK          70128b0dadf64980851fe4f5b1909c03
   build/eco1/flow/final/corvallis_bsic.gds: OK          58262101b8ac1a3dcddaee3be2c4ff1b
   build/grade_140/flow/final/corvallis_bsic.def: OK     5747e21342d96a395d8ba426576aa0bc
   build/grade_140/flow/final/corvallis_bsic.gds: OK     db0d461acdb092e0601e96df85e3a1ed
   build/grade_compact/flow/final/corvallis_bsic.def: OK c445b0f05c8ed70206a50b27119e6eae
   build/grade_compact/flow/final/corvallis_bsic.gds: OK ea4506f5c55882b35c21c470c6eab822

Figures
-------

The whole runs of releases 1.1, 1.3 and 1.5 gave every figure of run
release-1.6 again. Release 1.2's differ only in its nets rerouted (18),
wire (2,336,631 um against 2,336,580) and vias (382,601 against 382,594),
and below the reported digits elsewhere: setup slack +1.233 ns slow and
+3.387 ns fast, hold +0.349 ns slow and +0.121 ns fast, power 22.00 mW,
static IR drop 0.073%, port skew 0.070 ns, 43,747 cells synthesized,
coverage 99.9% and 99.5%, mutants 29 of 30 and 20 of 20, 3,295 burst
cycles and a latency of 210. The project's own checks passed on all four
layouts in the same run, on release 1.2 scan 9 of 9 (chain 8 of 236) and
reset 104 of 104.

The further mutant draws met both bars (26 of 30, 14 of 20), counted as
30 and 20 less the survivors that each run lists: release 1.1's RTL and
release 1.2's patched copy each 26, 29 and 28 of 30 and 17, 18 and 19 of
20 for draws 1, 2 and 3. Draw 1 of release 1.1's RTL lists four survivors
(9, 11, 12 and 18), against three in run release-1.6 (27 of 30) on the
same RTL; it now sits at the bar, like draw 1 of the patched copy.

The rtl check's compare points on random cycles came out at 892 of
18,163 on release 1.1 and 886, 910 and 890 of 18,169 on releases 1.2, 1.3
and 1.5 in the whole runs, against 105, 119 and 103 for releases 1.2 to
1.5 in run release-1.6 on the same netlists. The cause was not looked
into; the check passed in every run.

Run once on release 1.2's new bytes
-----------------------------------

In the working build, whose release 1.2 DEF and GDS have this run's sums:

* the kit's extra DRC rules (``make extra-drc``): ``PASS drc 3 of 3 items
  passed, 1709 s``;
* density (``make density``): the same 12 rules under their minimum,
  because the block has no fill (Activ 32.58%, TopMetal1 5.68%);
* ``make ir-feeds``: 0.081% and 0.119% at feeds every 180 and 540 um, as
  before.

CI
--

``bash .ci/run`` on a clean clone of 108bca2, with an empty HOME and a
minimal environment, passed (exit 0) in 861 s.

Not checked or open
-------------------

* The placement rule looks only at Metal1 and Metal2 over the footprint.
  A new net could still meet another net elsewhere on its way; on this
  layout none did.
* Release 1.3's insertion of 1.494 ns leaves 6 ps under the bound.
* Release 1.5's first global route had 45 crowded gcell edges against the
  plan's budget of 40.
* The block bounds no reset-to-output path in its own constraints.
* Carried over: survivor 3/6 without a case, draw 1 of the patched copy at
  the bar (26 of 30), mutant 26 on a bench assertion, mutant 97 caught only
  by the gate-watch bench, timer jumps covered by model tests only, the rtl
  check's random compare points (892 of 18,163 on release 1.1, 886, 910 and
  890 of 18,169 on releases 1.2, 1.3 and 1.5), and no fill.
* Draw 1 of release 1.1's RTL catches 26 of 30 in this run, exactly the
  bar, against 27 in run release-1.6 on the same RTL.
