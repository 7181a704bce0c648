Speed grade 140 MHz: closure (release 1.3)
==========================================

Release 1.3 builds release 1.2's patched sources into a layout of its own,
signed off with ``clk`` at 7.142 ns (plan in the specification, section
Speed grade 140 MHz). This record covers the trial layouts that set the
plan and the layout of record, commit 2b1987a, whose flow figures are
below. Each trial ran from synthesis to placement, the clock tree or
routing in a scratch folder of the build tree, with the flow of the commit
it names and the settings given.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - trial
     - settings
     - result
   * - base
     - release 1.2's flow at 7.142 ns
     - Placement WNS -0.204 ns, 50 endpoints: 48 capture-buffer reads
       (``u_macro/A_DOUT`` to ``rdata``) and two ``bm`` bits of the
       equalizer (-0.155 ns). After the tree, repair took the equalizer
       past zero and left exactly the 48 reads at -0.219 ns (TNS -9.18):
       the path holds no logic, only the SRAM's clock-to-output.
   * - try1
     - the tree builder's latency-as-skew, with -0.45 ns of latency on the
       two SRAM clock pins
     - Setup +0.094 ns after the tree, but the tree came out about 0.3 ns
       later at every register (estimated mean 2.09 ns against 1.79 ns for
       release 1.1's tree, same estimate). Dropped for the insertion bound.
   * - try2
     - high synthesis effort; SRAM pins hung after the tree on one buffer
       fed from a tap, 0.45 ns ahead of the mean register arrival
     - Lead 0.342 ns, setup +0.100 ns after the tree; global routing ended
       one track over on Metal4 in the equalizer.
   * - try3, try4
     - default and high effort (try4 at a routability target of 75%);
       lead 0.5 ns against the mean
     - Routed: setup +0.241 and +0.263 ns, fast hold +0.086 and
       +0.082 ns; but the taps stood 1,075 and 768 um from the SRAMs.
   * - first grade run
     - after the review: lead asked against the SRAMs' own read registers,
       a buffer chain every 350 um, 75%
     - Three-buffer chain from 943 um, lead 0.413 ns (the stages were
       slower than the 0.12 ns assumed); global routing one track over on
       Metal2.
   * - tryA (and a second run)
     - stages taken as 0.17 ns, routability target 70%
     - One buffer from 326 um, lead 0.501 and 0.520 ns, setup +0.251 ns,
       fast hold +0.100 ns after the ECO round; but clock insertion
       1.566 ns against the bound of 1.5 ns. The spread placement gave the
       tree one more level (path depth 10 to 11 against 9 to 10).
   * - distance trials
     - on tryA's placement, ``-distance_between_buffers`` 400 and 800 um
     - 400 um took the depth to 12 to 14; 800 um built the same tree as
       the default. Distance was not the cause.
   * - tryC, the layout of record
     - 75%, stages 0.17 ns, tap window 100 ps
     - Routed and repaired (below).

High effort gave 43,719 cells and 928,589 um2 at synthesis against 44,843
cells and 936,951 um2 at the default effort, and 48,221 cells after
placement against 49,078. The clock tree at 75% has the depth of release
1.1's (9 to 10) and 1,458 to 1,558 ps of latency in the builder's own
estimate.

The layout of record
--------------------

The capture buffers' SRAM clock pins hang on a chain of four
``sg13g2_buf_8`` from ``clkbuf_2_0__f_clk``, a trunk buffer 1,320 um away,
which its other three sinks see 10 ps later. From the tree step's report:

.. code-block:: text

   read registers: earliest clock arrival 1.623 ns (slow corner, derated); lead asked 0.550 ns
   tap: clkbuf_2_0__f_clk (sg13g2_buf_16), arrival 0.492 ns, 1320 um from the SRAM clock pins, 4 buffers
   tap's other sinks: 3, arrival later by up to 0.010 ns

.. list-table::
   :header-rows: 1

   * - stage (flow figures, slow corner)
     - setup, ns
     - hold, ns (slow, fast)
   * - placement (ideal clocks, no repair of setup)
     - -0.201
     - not timed
   * - clock tree and repair
     - +0.179
     - +0.301, +0.100
   * - global route, before and after its repair
     - +0.113, +0.113
     - -0.017 and -0.024, then +0.284 and +0.100
   * - detailed route, extracted
     - +0.160
     - +0.264, +0.079
   * - after the ECO round (hold margin 80 ps)
     - +0.160
     - +0.312, +0.117

Global routing started with 1,269 tracks of overflow and cleared them in
its extra rounds. Detailed routing ended with no marker. The final layout
has 50,960 cells besides fill (release 1.2: 50,088).

The project's checks on the routed layout (``make grade-checks``):

.. code-block:: text

   scan: 9 passed, 0 failed
   reset: 104 passed, 0 failed
   clk insertion (ns)               1.458 <=   1.500  pass
   clk skew (ns)                    0.141 <=   0.300  pass
   u_capture_control.u_buffer_a.u_macro/A_CLK lead (ns)     0.457 >=   0.400  pass
   u_capture_control.u_buffer_b.u_macro/A_CLK lead (ns)     0.472 >=   0.400  pass
   func exceptions pass: 12
   shift exceptions pass: 14
   gates: 62 bank gates match the table, 7 unit gates
   check_floorplan: 0 failures in build/grade_140/flow/final/corvallis_bsic.def

The clock report ran once with a lead window of 0.90 to 1.20 ns, which no
layout of this plan meets, and failed on both SRAMs as it must. The
equivalence checker proved the placed netlist and the routed netlist equal
to release 1.2's patched RTL.

The hand-off views passed their own check (``views: 17 passed, 0
failed``), and the abstract view equals release 1.2's in size and in all
245 pins, supply pins included, and the five SRAMs stand where they stand
in release 1.2 (``macros: 5 compared with 5``, ``pins: 245 compared with
245, 0 differences``). The comparison failed first on release 1.2's damaged
view and a copy of the grade's DEF with capture buffer B moved.

Not done
--------

- The insertion bound holds with 42 ps to spare, and only at the
  routability target of 75%. At 80% global routing ended one track over
  the adjusted capacity. At 75% the result rests on one run of a
  deterministic flow, which repeats byte for byte.
- The tap is a trunk buffer 1,320 um from the SRAMs. The chain keeps its
  edges sharp, but the lead rests on the chain's wires and would move with
  any change of the tree.
