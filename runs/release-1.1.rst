Release 1.1
===========

Release 1.1 was made from a clean checkout of commit 8e5fa68 with one
command, ``make release SIGNOFF_ARGS=--record``, which lays out the block
from the RTL, runs the project's own checks and the whole sign-off, then the
release run and the hand-off views. It took 45 minutes on this
machine. The design is release 1.0's with 62 bank clock gates and the
equalizer spread over five unit gates (run record Power recovery); the
function, the clocks, the outline and the pins are unchanged.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS corvallis_bsic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release:     SIGNOFF PASS corvallis_bsic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make views:    views: 17 passed, 0 failed

The project's own checks of the same run passed: scan shift through the
nine chains (680 or 681 flip-flops on ``clk``, 234 on ``ring_clk``, every
clock gate open in shift), the four-state reset simulation (104 of 104),
the floorplan and scan targets, the clock report below, the timing
exceptions of both modes (12 and 14) and the 69 clock gates against the
specification's table. A run on 882701f, which differs only in the
``interference`` case and documents, gave the same layout byte for byte and
the same verdicts (51 minutes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow / fast
     - +1.168 / +3.214 ns
     - +1.227 / +3.360 ns
   * - hold slack, slow / fast
     - +0.201 / +0.074 ns
     - +0.346 / +0.117 ns
   * - shift setup, slow
     - +2.827 ns
     - +2.604 ns
   * - port skew
     - 0.034 ns
     - 0.055 ns
   * - worst hold path (fast)
     - front end ``read_tag`` to the context SRAM
     - front end ``sram_wdata`` to the context SRAM
   * - power (workload, typical)
     - 33.46 mW
     - 21.92 mW
   * - clock / sequential / combinational / macro power
     - 6.56 / 15.45 / 4.03 / 7.41 mW
     - 3.74 / 7.09 / 3.69 / 7.41 mW
   * - clock gates
     - 3
     - 69 (62 bank, 7 unit)
   * - flip-flops behind a gate
     - 3,237 of 5,675
     - 5,292 of 5,680
   * - cells synthesized / placed
     - 47,853 / 53,495
     - 43,539 / 50,077
   * - cell area
     - 833,238 um2
     - 817,204 um2
   * - wire length
     - 2.40 m
     - 2.30 m
   * - IR drop (VDD)
     - 0.070%
     - 0.082%
   * - burst / latency / wait cycles
     - 3,295 / 210 / 612
     - 3,295 / 210 / 612
   * - coverage, lines / branches
     - 99.6 / 98.9%
     - 99.6 / 98.9%
   * - RTL simulation time of the bench
     - 5.9 s
     - 12.8 s
   * - timed / excepted endpoints
     - 34,138 / 11,693
     - 34,114 / 11,565

The power is the sign-off's, on the activity of the bench's ``workload``
run on the routed netlist at the typical corner; the run record Power
recovery breaks it down by unit and kind.

Clock tree
----------

The project's clock report on the routed block (slow corner, no derates):

.. code-block:: text

   clk: 5451 registers and SRAMs, insertion delay min 1.298 max 1.446 mean 1.393 ns
   clk insertion (ns)               1.446 <=   1.500  pass
   clk skew (ns)                    0.148 <=   0.300  pass
   ring_clk: 234 registers and SRAMs, insertion delay min 1.014 max 1.036 mean 1.025 ns
   ring_clk insertion (ns)          1.036 <=   1.500  pass
   ring_clk skew (ns)               0.022 <=   0.300  pass
   utilization (%)                 56.246 >=  50.000  pass

The gates put the latest registers of ``clk`` behind the equalizer's unit
gates and the larger bank gates, 0.6 to 0.8 ns after the gate's own clock
pin. The tree aims at 80 ps of slew at the register pins, which took the
insertion from 1.514 to 1.446 ns. ``ring_clk`` now reaches its registers
through four gates, at about 1.0 ns against 0.57 ns in release 1.0.

Extra DRC rules
---------------

The kit's extra DRC rules ran once on the release layout, through the
sign-off's drc check with ``extra_rules`` set (``make extra-drc``, 2,850 s
on one core). The GDS of that run is byte for byte the one of this release:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2850 s
         deck: ran 862 KLayout rules (590 without the extra rules); 0 markers
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
               RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
         note: density was not checked

They had run only on the first routed layout of the block before. An
earlier run on the gated layout before the last repair round passed too
(3,058 s).

Mutants
-------

The whole sign-off run draws 30 mutants over all modules and 20 in
control logic from the gated RTL. It catches 29 of 30 (two more proved
equivalent) and 20 of 20:

.. code-block:: text

   26,all,survived,,rtl/channel_estimator.sv:205: u_channel_estimator.best_start is never reset
   97,control,caught,"tb.test=expiry,ring_status,queue_full","rtl/sram_512x32.sv:48: '!rst_n' stuck at 1
      in 'access | !rst_n', in the logic of u_capture_control.u_buffer_a.u_rdata_gate.enable"
   31,all,caught,"test=saturation,marginal,interference","rtl/acs_array.sv:47: bit 3 of
      'result |= values[12*i +: 12] & {12{onehot[i]}}' stuck at 1 ... u_equalizer.u_acs.group_metrics"

Six of the drawn mutants sit on a gate's enable. Four change the function
and the design's own bench catches them. Mutant 97 holds the gate of
capture buffer A's output register open, which changes only power, and the
gate-watch bench (``tests/bench``) catches it: its idle rule sees the gate
open while the block is idle. Mutants 3 and 22 were proved equivalent by
the sign-off. The release run counts the design's own bench alone, as the
sign-off does at a release, so there mutant 97 survives (19 of 20 in
control logic, against a bar of 14).

Mutant 31 survived the first draw. The new case ``interference`` catches
it: an SCH burst with strong noise over positions 20 to 44 that decodes only
while the clamp taken from the group's best metric stays right (the
reference model's ``late_group_biased`` builds the faulty clamp and the case
generator fails if the burst stops telling the two apart). It runs chained
after ``marginal``. No burst was found that shows the mutant through the
choice of the exchange's read row alone, in about 11,000 noisy bursts of
the model.

Mutant 26 removes the reset of the estimator's best window start. No port
can show it: the start is read only by the channel estimate's reads, which
begin after a pass, and the first window of every pass is taken, which
loads the start, because ``have_best`` is cleared at the first pass. This
is reasoned from the RTL and not proved.

Unchecked or open
-----------------

- The density check was not run, as at every release of this block.
- The rtl check rests 899 of 18,151 compare points on 20,000 random cycles.
- No proof relates the gated netlist to release 1.0's RTL (run record
  Power recovery); function rests on the bench with unchanged figures,
  gatesim and the equivalence of each netlist with the gated RTL.
- The gate-watch bench's per-gate checks bind to the RTL's units. The
  sign-off's mutant check simulates a flattened design, where only its
  idle rule can act; the bench says so in its log and passes. Extra
  benches do not count at a release.
- 28 enable terms of the table are never seen to matter by any run
  (terms that other terms imply, such as ``corr_clk_en`` in the correlator
  and estimator gates, and counters that never saturate).
- Nothing was checked at chip level.
