Power recovery
==============

Release 1.1 draws 21.92 mW on the sign-off's workload run at the typical
corner, against 33.46 mW for release 1.0 (run record Power baseline) and a
goal of 26.8 mW, with the same function, clock and outline. Almost all of
the saving comes from clocks: 2,494 flip-flops of release 1.0 were clocked
in every cycle and drew 4.4 uW each whether they loaded or held. Release
1.1 clocks 5,292 of its 5,680 flip-flops through 69 clock gates (62 bank
gates and 7 unit gates), and a closed gate stops the leaf buffers of the
tree behind it too. The figures below come from the sign-off's instance
table of run release-1.1 and from ``scripts/power_breakdown.py``.

.. code-block:: text

   Power of release 1.0 and 1.1 by unit and kind (mW)

   ====================  ======  =====  ======
   unit                  before  after  change
   ====================  ======  =====  ======
   u_sample_frontend     9.39    7.87   -1.52
   (clock tree)          6.56    3.58   -2.97
   u_capture_control     5.08    4.28   -0.80
   (logic, all units)    4.03    3.69   -0.34
   u_channel_estimator   2.25    0.22   -2.02
   u_report_queue        1.25    0.11   -1.15
   u_arctan_cordic       1.21    0.21   -0.99
   u_config_ring         0.91    0.09   -0.81
   u_burst_sequencer     0.87    0.19   -0.68
   u_equalizer           0.82    0.83   +0.00
   u_correlator          0.76    0.72   -0.04
   u_sb_result           0.23    0.02   -0.21
   u_decoder             0.09    0.09   -0.00
   u_core_reset          0.01    0.01   +0.00
   unit clock gates      0.01    0.02   +0.01
   u_ring_reset          0.00    0.00   +0.00
   kind: register clock  14.98   6.63   -8.35
   kind: register data   0.47    0.46   -0.02
   kind: clock tree      6.56    3.58   -2.97
   kind: clock gates     0.01    0.16   +0.15
   kind: SRAM            7.41    7.41   -0.00
   kind: logic           4.03    3.69   -0.34
   total                 33.46   21.92  -11.53
   ====================  ======  =====  ======

The SRAMs are unchanged at 7.41 mW, since every wrapper already raised
``A_MEN`` only for an access (Memories in the specification). The
equalizer and the decoder were already behind unit gates.

Changes and the figures they moved
----------------------------------

Each change was judged on a whole layout and a sign-off power run. The
first column names the commit.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - commit
     - change
     - figure moved
   * - 6c6bb2b
     - Bank gates of the report queue (5 and its SRAM output register), the
       ring (6 on ``clk``, 4 on ``ring_clk``) and the SB result (1)
     - report queue 1.25 to 0.11 mW, ring 0.91 to 0.09 mW, SB result 0.23
       to 0.02 mW
   * - e98d35b
     - Bank gates of the capture control (5), correlator (5), estimator
       (10), arctangent (3) and burst sequencer (11)
     - estimator 2.25 to 0.22 mW, arctangent 1.21 to 0.23 mW, burst
       sequencer 0.87 to 0.19 mW, capture control 5.08 to 4.27 mW
   * - 3f6f91d, 0d3f98e, 2b906b2
     - Bank gates of the front end (8) and the SRAM output registers of
       the context and capture buffers; front-end stage words and the
       report output register gated only while a beat or an entry moves;
       correlator and estimator gates fed from the free clock with the
       unit enable
     - front end 9.39 to 7.80 mW; all the above together: 33.46 to
       20.93 mW, clock tree 6.56 to 2.69 mW, register clocks 14.98 to
       6.59 mW (first gated layout)
   * - 3d68276, b02d4a7
     - Equalizer on three, then five unit gates of one enable
     - clk insertion 1.517 to 1.616 to 1.514 ns (clock report), no power
       change
   * - 48bdb5e
     - The tree aims at 80 ps of slew at register pins
     - clk insertion 1.514 to 1.445 ns, skew 0.181 to 0.147 ns; clock tree
       2.69 to 3.58 mW, total 20.93 to 21.91 mW
   * - 882701f
     - The last repair round also runs for a hold margin under 80 ps
     - fast-corner hold +0.033 to +0.117 ns (sign-off), no power change

The goal was met at the first attempt, so no second or third attempt at
power was made. The cost of the slew aim, 0.98 mW of tree power, buys the
clock report's insertion bound.

What failed or was left
-----------------------

- Synthesis with gate inference, tried on the release 1.0 RTL, gated only
  the 125 bits of the front end's held sample word, so the gates are
  instantiated in the RTL.
- The first gated layout missed the clock report's insertion bound
  (1.517 ns against 1.5 ns), with the equalizer's registers latest behind
  their unit gate. Splitting the equalizer over three gates made it 1.616
  ns, since the tree builder placed every gate one level deeper, and over
  five gates 1.514 ns. Letting the tree builder copy clock gates copied
  none, and non-default rules on every level of the tree left the
  insertion at 1.509 ns. The slew aim passed (1.445 ns).
- A proof of the gated netlist against release 1.0's RTL did not close.
  Compared from any state, with registers free, it differs where an
  enable rests on a state that only the reset reaches (the stage words,
  the report output register and the SRAM output registers). Compared
  from the reset it ran out of its 1,200 s. Function is held by the bench
  (16 of 16, figures unchanged), the gate-level simulation of the routed
  netlist against the model (gatesim 24 of 24) and the equivalence of each
  netlist with the gated RTL.
- The SRAM output registers also load after a write, where the kit's
  model leaves the output alone, so the capture buffers' registers load
  four times a beat while capturing for nothing.
- The products and terms of the front end load in every cycle of the
  workload, which delivers a beat every four cycles. At the channelizer's
  rate of one beat in 26.5 cycles they would hold most of the time, and a
  gate on them would pay there, not in the workload.
