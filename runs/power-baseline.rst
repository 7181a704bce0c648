Power baseline of release 1.0
=============================

The locked limits now hold power to at most 26.8 mW on the workload run at
the typical corner, 20% below release 1.0. This record breaks release 1.0's
power down before any change, from the sign-off's own instance table
(``power/instances.tsv``) of a whole ``make signoff`` on a clean checkout of
4a17819 with the new lock copied in. That run gave 33.46 mW, as the release
did: 26.73 mW internal, 6.72 mW switching and 0.01 mW leakage. Its verdict
was SIGNOFF FAIL on the power goal alone, with every figure of the release
(setup +1.168 ns, hold +0.074 ns, 47,853 cells, 27 minutes). The
breakdown is made by ``scripts/power_breakdown.py``, which takes a
register's internal power as clock power, since a register that holds
draws nearly all of it at its clock pin, and its output net's power as data.
Logic cells carry no unit name in the flat netlist, so logic is one row.

.. code-block:: text

   Power of release 1.0 by unit and kind (mW)

   ===================  ==============  =============  ==========  ===========  ====  =====  =====
   unit                 register clock  register data  clock tree  clock gates  SRAM  logic  total
   ===================  ==============  =============  ==========  ===========  ====  =====  =====
   u_sample_frontend    5.59            0.33           0.00        0.00         3.46  0.00   9.39
   (clock tree)         0.00            0.00           6.56        0.00         0.00  0.00   6.56
   u_capture_control    1.17            0.02           0.00        0.00         3.89  0.00   5.08
   (logic, all units)   0.00            0.00           0.00        0.00         0.00  4.03   4.03
   u_channel_estimator  2.24            0.01           0.00        0.00         0.00  0.00   2.25
   u_report_queue       1.19            0.00           0.00        0.00         0.06  0.00   1.25
   u_arctan_cordic      1.21            0.00           0.00        0.00         0.00  0.00   1.21
   u_config_ring        0.91            0.00           0.00        0.00         0.00  0.00   0.91
   u_burst_sequencer    0.87            0.00           0.00        0.00         0.00  0.00   0.87
   u_equalizer          0.77            0.06           0.00        0.00         0.00  0.00   0.82
   u_correlator         0.71            0.05           0.00        0.00         0.00  0.00   0.76
   u_sb_result          0.23            0.00           0.00        0.00         0.00  0.00   0.23
   u_decoder            0.08            0.00           0.00        0.00         0.00  0.00   0.09
   u_core_reset         0.01            0.00           0.00        0.00         0.00  0.00   0.01
   u_corr_gate          0.00            0.00           0.00        0.00         0.00  0.00   0.00
   u_dec_gate           0.00            0.00           0.00        0.00         0.00  0.00   0.00
   u_eq_gate            0.00            0.00           0.00        0.00         0.00  0.00   0.00
   u_ring_reset         0.00            0.00           0.00        0.00         0.00  0.00   0.00
   total                14.98           0.47           6.56        0.01         7.41  4.03   33.46
   ===================  ==============  =============  ==========  ===========  ====  =====  =====

By kind, registers draw 15.45 mW, the clock tree 6.56 mW (4.95 mW in the
424 buffers of ``clk`` itself and 1.61 mW in the 529 behind the three unit
gates), the SRAMs 7.41 mW and other logic 4.03 mW.

Registers
---------

Of the 5,675 flip-flops, 2,494 are clocked in every cycle and draw
12.74 mW, 5.1 uW each, of which 4.4 uW is internal power whether they load
or hold. The other 3,181 sit behind the unit gates of the correlator,
estimator, equalizer and decoder, or on ``ring_clk``, and draw 2.71 mW
together. The registers clocked in every cycle by unit, with and without a
load condition:

.. list-table::
   :header-rows: 1

   * - unit
     - with a condition
     - mW
     - loading in every cycle
     - mW
   * - sample front end
     - 610
     - 2.97
     - 350
     - 2.96
   * - arctangent
     - 274
     - 1.08
     - 26
     - 0.13
   * - report queue
     - 214
     - 0.92
     - 68
     - 0.28
   * - capture control
     - 191
     - 0.90
     - 51
     - 0.29
   * - burst sequencer
     - 188
     - 0.79
     - 16
     - 0.08
   * - channel estimator
     - 169
     - 0.66
     - 7
     - 0.03
   * - register ring
     - 142
     - 0.68
     - 7
     - 0.03
   * - correlator
     - 95
     - 0.59
     - 19
     - 0.13
   * - SB result
     - 63
     - 0.22
     - 2
     - 0.01

The largest banks with a condition are the arctangent's correction queue
(196 bits, 0.80 mW), the capture sample word (96, 0.52), the estimator's
tap history and best taps (190 each, 0.52 and 0.49), and the front end's
held, read and write sample words (96 each, 0.49, 0.46 and 0.44). Most
conditions are rare in the workload: a beat every four cycles in the front
end, a declaration or burst in the others. The registers that load in every
cycle are mostly the front end's products and terms, which carry a sample
in every cycle of the workload, and the SRAM wrappers' output registers
(64 bits at the context, 64 at the report queue, 48 at the capture
buffers).

SRAMs and clock tree
--------------------

The carrier context draws 3.46 mW, four accesses a beat, and the capture
buffers 1.94 mW each. The report queue's SRAM draws 0.06 mW and the
survivor store less. Each wrapper's request, which drives ``A_MEN``, is
raised only for a read or a write that its unit asks for, so the SRAM
power follows the accesses of the workload.

The tree's leaf buffers of ``clk`` toggle in every cycle. Every bank that
goes behind a gate also takes its leaf buffers off the free clock, so the
tree's 4.95 mW on ``clk`` is the second place where gating saves power.

Unchecked
---------

The split of a register's power into clock and data is an approximation,
since the instance table gives internal and switching power per cell, not
per pin. Glitch power is left out, as the sign-off's note says.
