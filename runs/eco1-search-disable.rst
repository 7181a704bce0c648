ECO 1: search disable (release 1.2)
===================================

Release 1.2 adds the FCCH search disable S, configuration bit 45, to
release 1.1 by an ECO on release 1.1's routed layout (ECO plan in
``eco/README.rst``). ``make release SIGNOFF_ARGS=--record`` on a clean
checkout of 3bdbfb2 rebuilt release 1.1's layout, which came out byte for
byte equal to that of run release-1.1, signed it off, applied the ECO,
signed that off, ran both release runs and built both sets of hand-off
views, in 107 minutes.

Verdicts
--------

.. code-block:: text

   release 1.1, make signoff:  SIGNOFF PASS corvallis_bsic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release 1.2, make signoff:  SIGNOFF PASS corvallis_bsic_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   release 1.1, --release:     SIGNOFF PASS corvallis_bsic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release 1.2, --release:     SIGNOFF PASS corvallis_bsic_eco1: 31 passed; not applicable: rebuilt, levels, faults
   make views, make eco-views: views: 17 passed, 0 failed (each)

Both sign-off runs renewed ``runs/signoff.csv``, which now holds the
figures of both configurations. The project's own checks of the ECO's
layout passed in the same run: scan
shift through the nine chains (chain 8 now 236 flip-flops), the four-state
reset simulation (104 of 104), the floorplan and scan targets (with the
patched check, which leaves out fill and follows inverter pairs on a
chain), the clock report, the exceptions of both modes (12 and 14) and the
69 clock gates against the patched table. The equivalence checker proved
the netlist after the ECO equal to the patched RTL, and the patched RTL's
synthesized netlist equal to it too.

The patch
---------

Only ``config_ring`` changes in the RTL (``eco/search_disable_rtl.patch``):
``config_word`` and ``transfer_word`` grow to 46 bits, and
``cfg_coh_blocks`` loads K = 0 when ``transfer_word[45]`` is set. The other
patches add S to the model, the five cases ``search_*``, the extra bench
``load_edge_tb``, the table of bank gates (2,937 bits) and the floorplan
check's reading of a routed layout, and clear bit 45 in the two words of
the ``ring_status`` case that set it.

The patched RTL's synthesis has 43,495 cells against 43,539, because the
mapping moves everywhere with any change of the RTL. The registers differ
by the two new flip-flops, and the fan-in of ``cfg_coh_blocks`` grew from
4 to 8 cells. From that difference the ECO's goals were set before the
first ECO run: at most 6 cells added, none moved, and at most 20 nets
rerouted (the 19 nets whose pins change in the plan, and one that the
router may move).

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - place, um
   * - ``u_config_ring.config_word[45]``
     - ``sg13g2_sdfrbp_1``
     - 729.60, 309.96
   * - ``u_config_ring.transfer_word[45]``
     - ``sg13g2_sdfrbp_1``
     - 749.76, 298.62
   * - ``eco_search_disable.coh_blocks_or_0``
     - ``sg13g2_or2_1``
     - 531.36, 412.02
   * - ``eco_search_disable.coh_blocks_nor_1``
     - ``sg13g2_nor2b_1``
     - 527.04, 412.02
   * - ``eco_search_disable.coh_blocks_or_2``
     - ``sg13g2_or2_1``
     - 508.80, 404.46
   * - ``eco_search_disable.coh_blocks_nor_3``
     - ``sg13g2_nor2b_1``
     - 516.96, 400.68

The new cells took 20 fill cells' room, and the fill came back around them.
``config_word[45]`` was stitched after ``transfer_word[42]`` and
``transfer_word[45]`` right after it, ahead of ``transfer_word[44]``. The
script took the wires off 18 nets: the six new ones, ``ring[45]``, the D
nets of the four ``cfg_coh_blocks`` bits, two clock leaves, two
``scan_en`` buffers, the ring reset net and the tie net of the transfer
word, and the two chain nets. The router then moved two neighbouring nets
as well (a ``scan_en`` buffer net and ``status_word[46]``).

.. code-block:: text

   frozen: placement, pins, pin_order, outline: 0 changes
   figures: cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20

The sign-off's crossings check finds the new bit's four crossings under the
transfer word's existing scheme (137 crossings of that entry, against 133
in release 1.1):

.. code-block:: text

   func  u_config_ring.transfer_word[45]  ring_clk  u_config_ring.cfg_coh_blocks[0]  clk  qualified/u_config_ring.transfer_word
   func  u_config_ring.transfer_word[45]  ring_clk  u_config_ring.cfg_coh_blocks[1]  clk  qualified/u_config_ring.transfer_word
   func  u_config_ring.transfer_word[45]  ring_clk  u_config_ring.cfg_coh_blocks[2]  clk  qualified/u_config_ring.transfer_word
   func  u_config_ring.transfer_word[45]  ring_clk  u_config_ring.cfg_coh_blocks[3]  clk  qualified/u_config_ring.transfer_word

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow / fast (sign-off)
     - +1.227 / +3.360 ns
     - +1.227 / +3.360 ns
   * - hold slack (sign-off)
     - +0.117 ns
     - +0.117 ns
   * - flow's extracted timing, setup / hold, slow
     - +0.917 / +0.325 ns
     - +0.917 / +0.325 ns
   * - flow's extracted timing, setup / hold, fast
     - +3.270 / +0.117 ns
     - +3.270 / +0.117 ns
   * - worst path through a new cell
     -
     - setup +7.114 ns (``transfer_word[40]`` to ``cfg_coh_blocks[2]``, within the transfer word's 8.695 ns), hold +0.125 ns fast (``config_word[45]`` to ``transfer_word[45]``)
   * - shift-mode setup through the transfer word (max delay)
     - +7.299 ns (``transfer_word[40]`` to ``cfg_coh_blocks[2]``)
     - +7.107 ns, the same path through the new OR gate
   * - clock insertion and skew, clk / ring_clk
     - 1.446 / 0.148, 1.036 / 0.022 ns
     - the same
   * - routed port timing (views)
     -
     - within 0.6 ps of release 1.1 (``scan_out[8]``)
   * - power (workload, typical)
     - 21.92 mW
     - 21.93 mW
   * - static IR drop
     - 0.082% VDD, 0.068% VSS
     - the same

No path needed a repair, so the script's repair step did nothing.

What failed
-----------

The first ECO runs went wrong in four ways, each mended in the script:

* The chain trace followed the first buffer on a flip-flop's output, which
  was a port buffer (``rpt_data[5]``), and then stopped at an inverter pair
  that timing repair had put on chain 1. It now searches through buffers
  and inverters for the next scan input.
* With only the fill within 12 um of each anchor removed, the legalizer
  moved ``config_word[45]`` by 327 um. Each cell now takes the nearest run
  of fill that is wide enough for it.
* With the constraints read before the edit, the transfer word's maximum
  delay, which matches cells by name, missed the new bit, so its paths into
  ``cfg_coh_blocks`` were timed as a one-cycle crossing (setup +0.351 ns
  slow, hold +0.045 ns fast). Sign-off reads the final netlist and matches
  the new bit. The script now reads the constraints after the edit, and the
  same paths show +7.114 ns.
* Stitching each new flip-flop after its own nearest chain flip-flop took
  the wires off 19 nets, and the router moved two more, 21 against the goal
  of 20. Stitching the transfer bit right after the configuration bit
  spares one chain net, and the run gave 20.

Tests
-----

The bench on the patched copy passed 16 of 16 runs (13.1 s of
simulation), with the workload run's figures unchanged (burst 3,295 cycles,
latency 210, wait 612). Mutants and coverage on the patched RTL: 29 of 30 and 20 of 20 in the whole sign-off run (29 and 19 in the release run, which counts the design's own bench alone, as for release 1.1), lines 99.6% and branches 98.9%.
The new logic drew no mutant in the default draw. A second draw
(``--seed 2``) gave 25 of 30 and 16 of 20, under the first bar, with its
survivors in the equalizer, the burst sequencer and the dropped-correction
counter, all logic of release 1.1; it was not followed up.

Each new test was seen to fail on a copy of the RTL without the K = 0 term
(every ``search_*`` case and ``load_edge_tb``), and on hand-made faults: an
in-flight beat kept at a load (``load_edge_tb``), bit 45 kept through a ring
reset (``search_ring_reset``), and S missing from bits 0, 1 or 3 of K (the
cases named in the design review). The model without S refuses all five
cases. The equivalence check of the ECO's netlist against release 1.1's RTL
fails, as it must (NOT-EQUIVALENT).

Not checked
-----------

* No case has corrections queued in the arctangent unit at a load, and none
  a report waiting in ``sb_result``, so the bounds of five corrections and
  three SB entries after a load that sets S rest on reasoning and on the
  bench's beats around a load.
* Bit 2 of K without S was not tried as a fault.
* The kit's extra DRC rules and the density check were not run on the ECO's
  layout.
* The rtl check rests 908 of 18,157 compare points on random cycles.
