Review changes: layout and the whole sign-off
=============================================

Cases R14 to R18 of the design review changed the channel estimator, the
equalizer's sample scaling, capture control and the ring's tap field (see
the design review document). This record covers the layouts that followed
and the sign-off runs of commits 6e07f73 and a10e410, each made by
``make signoff SIGNOFF_ARGS=--record`` in a clean checkout.

Parallel rounding overflowed global routing
-------------------------------------------

The first version of the burst shift rounded all ten tap parts in one cycle,
with the shift register fanning out to ten rounders. Synthesis grew from
47,260 to 48,528 cells, and the clock tree step ended at +0.872 ns, but
global routing stopped on two gcell edges beside the estimator:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   comment: capacity:19 usage:20 congestion:1
   bbox = (1303.2000, 396.0000) - (1310.4000, 403.2000) on Layer -
   srcs: ... net:u_channel_estimator.best\[1\]\[1\] ...

The estimator now rounds one tap a cycle while its five places rotate, as it
did before with the ring's shift, so only one rounder pair remains. A burst
takes five cycles more (3,295 in the workload). Synthesis gave 47,646
cells, and global routing ended without overflow.

Clock insertion delay
---------------------

The run of 6e07f73 gave SIGNOFF OPEN, but the project's clock report found
1.601 ns of insertion delay on ``clk`` against its bound of 1.5 ns (1.453 ns
in the first sign-off). Every register lay between 1.446 and 1.601 ns. The
latest were the read registers of capture buffer B at the east edge, eight
levels from the clock pin on the west edge, and the trunk to them ran
through fanout-one ``sg13g2_buf_4`` repeaters (0.23 and 0.16 ns) and two
``sg13g2_buf_2`` levels (0.21 and 0.18 ns).

A trial tree built only from ``sg13g2_buf_4`` and larger cells had nine
levels and 915 buffers instead of eight and 855, and its global routing
overflowed by one track on one edge, so it was not kept. With
``sg13g2_buf_16`` on the tree's own levels and the builder's choice at the
leaves, the tree has 845 buffers and ten levels, and the insertion delay fell
to 1.446 ns with 0.149 ns of skew. Global routing ended without overflow,
and the fast-corner hold margin grew from 39 to 76 ps at the route stage.
That hook setting is in a10e410.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first-signoff (a3b5420)
     - 6e07f73
     - second-signoff (a10e410)
   * - synthesized cells
     - 47,255
     - 47,641
     - 47,641
   * - cells after routing, fill left out
     - 52,979
     - 53,784
     - 53,612
   * - setup, slow corner
     - +1.044 ns
     - +1.056 ns
     - +1.041 ns
   * - hold, slow and fast
     - +0.189, +0.028 ns
     - +0.177, +0.030 ns
     - +0.218, +0.064 ns
   * - clock insertion and skew on ``clk``, clock report
     - 1.453, 0.125 ns
     - 1.601, 0.155 ns
     - 1.446, 0.149 ns
   * - utilization, clock report
     - 56.6%
     - 57.0%
     - 57.0%
   * - wire length
     - 2.43 m
     - 2.57 m
     - 2.57 m
   * - power on the workload run
     - 32.5 mW
     - 32.5 mW
     - 33.1 mW
   * - static IR drop, VDD
     - 0.07%
     - 0.07%
     - 0.07%
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - burst, latency and wait cycles
     - 3,289, 210, 606
     - 3,295, 210, 612
     - 3,295, 210, 612

Excerpt of the sign-off output of a10e410:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 24 s
   PASS  crossings    6 of 6 items passed, 160 s
   PASS  slack        39 of 39 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 670 s
   PASS  routing      6 of 6 items passed, 772 s
   PASS  ir           2 of 2 items passed, 910 s
   PASS  mutants      2 of 2 items passed, 1115 s
   PASS  lvs          12 of 12 items passed, 1190 s
   PASS  rtl          7 of 7 items passed, 1473 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_burst_cycles: 3295 (at most 1900) [open: ...]
   SIGNOFF OPEN corvallis_bsic (not signed off): 28 passed; open: goals

The worst setup path is again the read of capture buffer A into the
registers beside it. The thinnest hold margin is 64 ps at the fast corner,
from ``sb_result`` into the report queue's SRAM. The scan shift simulation
moved a 64-bit pattern through nine chains (eight of 680 flip-flops, one of
233), the four-state reset simulation kept ``fc_valid``, ``rpt_valid``,
``cfg_so`` and 101 registers known, and the clock report passed. The whole
``make signoff`` took 27 minutes on eight cores.

Not checked or left open
------------------------

The DRC deck's extra rules were left out and density was not checked, as in
the first sign-off. The IR drop is fed over the whole TopMetal1 pin shapes.
The rtl check rests 907 of 18,130 compare points on random cycles. Four
mutants survived this run: the three of the first sign-off, and one that
clears bit 1 of the reliability bound into entry 14 of the exchange row of
state 1. Commit 36c3ef5 adds a noisy burst to the ``marginal`` case whose
decoded bits that mutant changes, and the mutant check of its CI run then
caught 28 of 30 and 19 of 20. The layout does not depend on the cases, so
the rest of this run stands for that commit.
