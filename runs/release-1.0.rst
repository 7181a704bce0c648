Release 1.0
===========

Release 1.0 was made from a clean checkout of commit 4785fd8 with one
command, ``make release SIGNOFF_ARGS=--record``, which lays out the block
from the RTL, runs the project's own checks and the whole sign-off, then the
release run and the hand-off views. It took 50 minutes on this
machine. Release 1.0 is commit 4a17819, which adds this record and the
README to 4785fd8 and changes a few lines of the specification, the design
review and the integration notes, and nothing else. The tag ``v1.0`` marks
it in the repository where it was made, but a clone does not carry tags, so
the release is named by its commit.

Verdicts
--------

.. code-block:: text

   make signoff:  SIGNOFF PASS corvallis_bsic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release:     SIGNOFF PASS corvallis_bsic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make views:    views: 17 passed, 0 failed

The sign-off run wrote its figures to ``runs/signoff.csv``, where they
equal the committed ones, and the release run compared them with that file
(record: 18 of 18). Its report gives ``release`` true and nothing not run.
The project's own checks passed in the same command: nine chains shift, 104
control registers and outputs stay known after reset, the floorplan and
scan targets hold, the clock report gives 1.444 ns of insertion and
0.133 ns of skew on ``clk``, and the exceptions stay in their classes.
Survivors of the mutants check were 21 and 23 (see the run record
Closure).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock
     - 8.695 ns (115 MHz), setup +1.168 ns slow, +3.214 ns fast
   * - hold
     - +0.201 ns slow, +0.074 ns fast
   * - die
     - 1,795.20 x 1,122.66 um (2,015,399 um2)
   * - cells
     - 47,853 synthesized, 53,495 placed and routed
   * - workload
     - 32 SCH bursts back to back, each decoded, 3,295 cycles a burst,
       latency 210 cycles
   * - power
     - 33.5 mW at the workload (typical corner)
   * - static IR drop
     - 0.070%
   * - coverage and mutants
     - 99.6% lines, 98.9% branches; 28 of 30 and 20 of 20
   * - views
     - 1,348 Liberty tables at each corner held to the routed timing; the
       largest difference 5.0 ps (slow) and 2.9 ps (fast), within the larger
       of 10 ps and 1%; 243 LEF pins in the pin order

The job's criterion
-------------------

The requirements end the job when the final run signs off at 115 MHz and the
netlist matches the reference model bit for bit on a back-to-back workload
of 32 synchronization bursts. The sign-off above times the block at
8.695 ns in both modes at the slow, typical and fast corners (timing
checks slack and corners). Its gatesim check runs every bench run, the
``workload`` run among them, on the synthesized and on the final routed
netlist from three random starts and from all ones, and the bench compares
every report entry and correction with the model's, bit for bit
(gatesim: 24 of 24 items). The ``workload`` case streams 32 carriers whose
SCH bursts follow each other through the back end, and the model requires
all 32 to decode.

Not run
-------

The kit's extra DRC rules and the density check are left out, as the
release bars allow. The rtl check rests 898 of 18,136 compare points on
random cycles. The views were not checked against a chip-level timing run
or LVS, neither of which exists here. The IR drop at coarser chip feeds
comes from build runs (``make ir-feeds``), not from the sign-off.
