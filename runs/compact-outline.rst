Compact outline: layout of release 1.5
======================================

Release 1.5 builds release 1.2's patched sources into a die of 1,653.60 by
1,035.72 um (1,712,667 um2, goal 1,713,000 um2) on release 1.2's pins and
pin order (plan in the specification, section Compact outline; design
review R63 to R76). This record covers the attempts that set the placement
and the layout of record. Each attempt ran from synthesis to the first
global route of the clock-tree database in a scratch folder of the build
tree, with the flow of commit 5ac260c and the settings given. Synthesis is
release 1.2's netlist byte for byte (43,495 cells).

Attempts
--------

All three used the plan's outline and halos (40 um on the pin edges, 20 um
elsewhere). The budget is the plan's: at most 40% of the adjusted capacity
of Metal2 and Metal3 and 30% of Metal4 and Metal5, at most 40 crowded
gcell edges in the congestion report and 26 of them in the equalizer's box
(the central 90% of its flip-flops), and no overflow after the router's
rounds.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - attempt
     - settings
     - result
   * - A
     - target density 0.70, routability target 80% (the block's)
     - Setup +0.493 ns placed and +0.788 ns after the tree. Metal2 to
       Metal5 at 38.9%, 37.7%, 30.0% and 21.1%. 59 crowded edges, 28 in the
       equalizer's box, 7 over capacity; first routes 1,457 tracks over on
       1,229 edges. Over the budget in crowded edges. Routed in a scratch
       run with no overflow left: setup +0.843 ns slow, hold +0.057 ns
       fast before the ECO round, clock insertion 1.475 ns.
   * - B
     - target density 0.78 (release 1.2's ratio of cap to mean)
     - Setup +0.091 ns placed, +0.916 ns after the tree. 3.4% less wire
       (Metal2 35.4%, Metal3 36.6%), but 61 crowded edges, 35 in the
       equalizer's box, 10 over capacity, and 1,882 tracks over at the
       first routes. Dropped: the denser middle crowds Metal2 more.
   * - C
     - target density 0.70, routability target 75%
     - Setup +0.466 ns placed, +0.810 ns after the tree. Metal2 to Metal5 at
       38.8%, 37.3%, 30.1% and 21.5%. 41 crowded edges, 21 in the
       equalizer's box, 6 over capacity; 1,453 tracks over on 1,136 edges
       at the first routes. Within the budget but for one edge and 0.1
       point of Metal4. Taken as the layout of record.

At placement the worst paths of every attempt ended in the equalizer's
branch metrics (``bm[113]``, ``bm[232]`` and ``bm[123]`` for A, B and C),
the class that holds release 1.2's worst slack, at +0.493, +0.091 and
+0.466 ns. The router's first report gave the same worst overflow by layer
for all three, two tracks on Metal2 and one on Metal3 and Metal4 (C also
one on Metal5), and totals of 61, 63 and 42 congested edges. The rounds
that followed removed every overflow.

The crowded edges of A lay mostly on Metal2, in two places that the plan's
review had named: round the front end at the south-west, behind the
``smp_*`` pins, and at the west mouth of the capture buffers' channel
(x = 1,209 um, y = 684 to 712 um), and scattered over the equalizer. A
routability target of 75%, as the 140 MHz grade uses, inflated the cells
there and cut the crowded edges by a third for 0.3% more wire. The
congestion maps of A and of the layout of record are
``runs/congestion-compact-a.png`` and ``runs/congestion-compact.png``.

Layout of record
----------------

``make compact-layout`` at commit 650561f (attempt C's settings) gave:

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack, slow
     - hold slack, fast
     - other
   * - placement
     - +0.466 ns
     - (no tree)
     - 47,667 cells, 63.9% utilization
   * - clock tree
     - +0.810 ns
     - +0.100 ns
     - 1,028 clock buffers and inverters
   * - routing
     - +0.646 ns
     - +0.074 ns
     - no overflow; wire 2.243 m (release 1.1: 2.294 m)
   * - ECO round
     - +0.646 ns
     - +0.117 ns
     - 66.3% utilization

The wire is only 2.2% shorter than release 1.1's, against the 8% that the
plan's linear scaling gave: the detours round the denser middle take back
most of the shorter distances.

The clock tree came out later than the plan expected. The project's clock
report gives 1.341 to 1.491 ns of insertion (mean 1.437 ns) and 0.149 ns
of skew at the slow corner without derates, against 1.298 to 1.446 ns
(mean 1.393 ns) for release 1.2. The whole distribution moved by about
0.044 ns. The tree has the same depth as release 1.1's (path depth 9 to
10 on ``clk``, 981 buffers against 964), so the added delay lies in
the levels themselves and not in an extra level. A trace of the latest
sink's clock path (a scratch script on the routed DEF and the clock
report's parasitics, at the slow corner without derates) shows where:

.. code-block:: text

   release 1.5: u_equalizer.u_branch_metrics.expected_i[1][0] 1.491 ns
     clkbuf_2_0__f_clk (844.8, 457.4) 0.463 -> clkbuf_3_0__f_clk (1395.8, 366.7) 0.628
     -> clkbuf_leaf_6_clk (1319.0, 419.6) 0.755 -> u_eq_table_gate (1103.0, 491.4) 0.979
     -> clkbuf_0__00346_ (1094.4, 502.7) 1.179 -> clkbuf_3_1__f__00346_ (1066.6, 536.8) 1.336
     -> clkbuf_leaf_8__00346_, sg13g2_buf_4 (931.2, 517.9) 1.490
   release 1.2: u_capture_control.write_samples[66] 1.446 ns, behind u_write_gate

The latest registers of release 1.5 sit behind the equalizer table's
clock gate, fed from a trunk branch that first runs about 550 um east. The
trunk reaches the last buffer before the gate at 0.755 ns (release 1.2:
0.765 ns before its write gate), and both subtrees spend about 0.51 ns from
the gate to the leaves. The difference lies in the hop into the gate:
216 um west and 72 um north to a gate that stands about 170 um east of
its registers, 0.224 ns against 0.175 ns. Placing the gate next to its
registers, or feeding it from the west branch, would likely recover the
margin. Neither was tried, since the bound is met. Attempt A's routed tree read 1.475 ns. The bound of
1.5 ns is met with 9 ps to spare.

The ECO round on the routed database (``flow/eco.tcl``, the block's
scripted last repair) took fast-corner hold from +0.074 ns to +0.117 ns
and left setup unchanged.

Own checks
----------

``make compact-checks`` on the layout of record:

.. code-block:: text

   scan: 9 passed, 0 failed            (chains of 680 or 681 on clk, 236 on ring_clk)
   reset: 104 passed, 0 failed
   clk insertion (ns)     1.491 <= 1.500  pass
   clk skew (ns)          0.149 <= 0.300  pass
   ring_clk insertion (ns) 1.002 <= 1.500  pass
   utilization (%)        66.301 >= 50.000 pass
   func exceptions pass: 12
   shift exceptions pass: 14
   gates: 62 bank gates match the table, 7 unit gates
   check_floorplan: 0 failures (placed and final DEF)

The floorplan check reads the compact settings, which give the core size,
the utilization target and the narrower halos. It was seen to fail on a
copy of the settings at 54% (``the core is 1633.44 x 1020.60 um, but the
settings give ...``), and its keep-outs by edge passed on the layouts of
releases 1.1 and 1.3 and on the check's own bad case, unchanged.

Sign-off in the working build
-----------------------------

``signoff run signoff/corvallis_bsic_compact.toml`` on the layout of
record, before its first ``--record``:

.. code-block:: text

   SIGNOFF FAIL corvallis_bsic_compact (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   ERROR record  runs/signoff.csv has no row for corvallis_bsic_compact: run once with --record, and commit it
   PASS  frozen  pin_order | 0 changes
   PASS  slack   setup/func/slow 0.87626 ns, u_sample_frontend.phase[1] to u_sample_frontend.product_ii[22]
   PASS  slack   hold/func/fast 0.11435 ns
   PASS  power   22.05 mW on the run test=workload, corner typ_1p20V_25C
   PASS  ir      drop/VDD 0.11508 % (at most 3), 1.38 mV at u_sample_frontend.product_ii[7] (19.597, 170.619)

Every other check passed, the record check only lacks the configuration's
first row, which the release run writes. The sign-off's worst setup path
is now in the front end (+0.876 ns) rather than in the equalizer (release
1.2: +1.227 ns in ``received_q`` to ``bm``), since the front end sits at
the crowded south-west corner behind the ``smp_*`` pins. The IR drop of
0.115% is higher than the plan's estimate of about 0.09%: its worst point
lies 9.5 um from the core's west edge, among the front end's product
registers, outside the stretch of rows that the first TopMetal1 strap
serves best. The estimate scaled release 1.2's drop by the strap count and
length only.

Further checks on the layout of record
--------------------------------------

In the same working build, on the GDS of MD5 9c330da8e1cb964d6bafd9bbac10369f:

.. code-block:: text

   make ir-feeds (FEED_CONFIG=signoff/corvallis_bsic_compact.toml)
       TopMetal2 straps every 180 um, static IR drop 0.125% (1.50 mV)
       TopMetal2 straps every 540 um, static IR drop 0.143% (1.72 mV)
   make extra-drc: PASS  drc  3 of 3 items passed, 2282 s (862 KLayout rules, 0 markers)
   make density: 19 rules, 12 violated, 40 markers (the same 12 rules as releases 1.2 and 1.3)
   make compact-views: views: 17 passed, 0 failed
                       pin order: 243 signal pins compared with 243, 0 differences

The figures with the chip's feeds came out close to the plan's 0.15 to
0.17% at 540 um, because the shorter straps get two crossings each. The
density record is DRC and density.

Not checked or open
-------------------

* The clock insertion of 1.491 ns leaves 9 ps under the bound, and the
  plan's estimate (about 0.03 ns below release 1.2's) was wrong by 0.075
  ns. The latest path runs behind the equalizer table's clock gate, fed
  from a branch that detours east; no fix was tried.
* The routing budget was met within one crowded edge and 0.1 point of
  Metal4, not in full.
