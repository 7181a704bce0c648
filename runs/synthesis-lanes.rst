Synthesis counts and the correlator lane count
==============================================

The whole block was synthesized at the slow corner against the functional
constraints (``make synth``), with flip-flops counted at the area of their
scan twins. The first full synthesis, at four lanes and with the
equalizer's branch metrics built from eight-bit squares, gave about 50,800
cells (36,255 logic, 5,731 flip-flops, 8,844 buffers and inverters) and
815,616 um2. The plan had estimated 32,400 cells.

.. list-table:: First full synthesis, four lanes, by unit
   :header-rows: 1

   * - unit
     - logic
     - flip-flops
     - buffers
   * - equalizer
     - 20,739
     - 2,049
     - 4,119
   * - sample front end
     - 5,395
     - 960
     - 1,281
   * - channel estimator
     - 3,446
     - 738
     - 940
   * - decoder
     - 2,331
     - 305
     - 465
   * - correlator
     - 1,217
     - 214
     - 232
   * - CORDIC
     - 1,155
     - 300
     - 422
   * - others
     - 1,972
     - 1,165
     - 1,385

The equalizer's 32 branch-metric units held most of the excess. The
specification then took the metric from quarter-step distances, which keeps
every square to five bits (commit a8a1c9a). At four lanes the count fell to
48,090.

The lane count was then set from a synthesis at two, four and eight lanes
on the same RTL:

.. list-table::
   :header-rows: 1

   * - ``CORR_LANES``
     - cells
     - flip-flops
     - area with scan flip-flops, um2
   * - 2
     - 47,260
     - 5,636
     - 774,876
   * - 4
     - 48,090
     - 5,723
     - 788,070
   * - 8
     - 49,627
     - 5,896
     - 813,489

A lane costs about 415 cells, so no lane count brings the block near the
planned 32,000, and two lanes come nearest. ``CORR_LANES`` is therefore 2
(commit 7518bf4). The workload run of the testbench then gives 3,289 burst
cycles, against 1,779 at four lanes. The goal of 1,900 burst cycles in the
limits was set for four lanes and is missed. It stands in signoff/pending.

Not measured: the cell counts after scan insertion and repair, which the
placement record gives.
