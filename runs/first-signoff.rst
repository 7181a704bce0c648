First routed layout and the whole sign-off
==========================================

``make signoff SIGNOFF_ARGS=--record`` was run in a clean checkout of
commit a3b5420, with the frozen RTL. It rebuilt the block from the RTL to
the GDS (about four minutes), ran the project's own checks on the routed
netlist and then the whole sign-off run (23 minutes on eight cores). The
verdict is SIGNOFF OPEN: 28 checks passed, and the one open item is the
burst-cycle goal, which stands in signoff/pending.

Layout
------

The clock tree of ``clk`` has 822 buffers through the three clock gates,
and the tree of ``ring_clk`` 41. Without a skew bound the tree builder
spread ``clk`` over 1.17 ns, so the tree is bounded to 0.15 ns. Global
routing ended without overflow, at 26% of the tracks (Metal2 37%, Metal3
32%). The detailed router's markers fell from 325 to 16 to 0. It fixed 77
antenna nets with metal jumpers, and the ECO round had nothing to repair.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - slow setup, ns
     - slow hold, ns
     - fast setup, ns
     - fast hold, ns
   * - placement, ideal clocks
     - 51,560
     - +0.858
     -
     -
     -
   * - clock trees and repair
     - 52,621
     - +0.950
     - +0.246
     - +2.867
     - +0.100
   * - routed, extracted by the flow
     - 52,984
     - +1.006
     - +0.127
     - +3.177
     - +0.041
   * - sign-off, extracted
     - 52,979
     - +1.044
     - +0.189
     - +3.313
     - +0.028

Excerpt of the sign-off output:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 24 s
   PASS  crossings    6 of 6 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  slack        39 of 39 items passed, 269 s
   PASS  clocks       16 of 16 items passed, 649 s
   PASS  routing      6 of 6 items passed, 681 s
   PASS  gatesim      22 of 22 items passed, 726 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  lvs          12 of 12 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  rtl          7 of 7 items passed, 1223 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_burst_cycles: 3289 (at most 1900) [open: ...]
   SIGNOFF OPEN corvallis_bsic (not signed off): 28 passed; open: goals

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 1,795.20 x 1,122.66 um, 1,775.04 x 1,107.54 um
   * - utilization
     - 56.6%
   * - clock insertion at the slow corner, skew, port skew
     - 1.47 ns, 0.097 ns, 0.044 ns
   * - power on the workload run
     - 32.5 mW (clock 5.8 mW, SRAMs 7.4 mW)
   * - static IR drop
     - 0.82 mV (0.07%), fed over the TopMetal1 pin shapes
   * - wire length, vias
     - 2.43 m, 401,518
   * - router markers, DRC, LVS
     - 0, 0, clean
   * - coverage, lines and branches
     - 99.7%, 99.2%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20

The worst setup path is the read of capture buffer A into the registers
beside it. The thinnest hold margin is 28 ps at the fast corner, on an input
of the context SRAM.

The project's own checks on the routed netlist passed: the scan shift
simulation moved a 64-bit pattern through each of the nine chains (675 or
676 flip-flops on ``clk``, 233 on ``ring_clk``) at 40 ns and failed as
expected on a copy with a cut chain; the four-state reset simulation kept
``fc_valid``, ``rpt_valid``, ``cfg_so`` and 101 control registers known for
16,000 cycles and failed on a copy with one reset removed; the clock report
gave 1.453 ns insertion and 0.125 ns skew on ``clk`` against 1.5 and
0.3 ns.

Not checked or left open
------------------------

The DRC deck's extra rules are left out, as at a release; they ran once on
the routed layout of the same flow (48 minutes) and found nothing. Density
was not checked. The static IR drop is fed over the whole length of the
TopMetal1 pin shapes, which is more generous than a chip grid that joins
them only where its TopMetal2 straps cross. The rtl check rests 892 of
18,019 compare points on random cycles rather than a proof. The mutants
that survive (the gated clocks kept running in reset, a capture buffer read
during its own writes, and the status snapshot renewed in every cycle of a
request) change no port in any test.
