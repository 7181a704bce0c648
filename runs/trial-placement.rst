Trial placement at 115 MHz
==========================

The two-lane RTL (commit 7518bf4) was taken through synthesis, the
floorplan, the power grid, the scan swap, global placement, scan stitching
and detailed placement with ``make check-floorplan equivalence early`` (commit
50c10e0), on four threads.

Floorplan
---------

The outline follows from the synthesized cell area with every flip-flop
counted as a scan flip-flop (775,000 um2) and the five SRAMs (288,545 um2)
at 54% utilization and 1.6:1. The core is 1,775.04 by 1,107.54 um and the
die 1,795.20 by 1,122.66 um.

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - origin, um
   * - carrier context, 64x64
     - R0
     - 10.08, 1,050.74
   * - survivor store, 256x16
     - R0
     - 962.88, 996.32
   * - capture buffer A, 512x32
     - R0
     - 1,368.48, 923.76
   * - capture buffer B, 512x32
     - R0
     - 1,368.48, 612.42
   * - report queue, 64x64
     - MX
     - 1,000.32, 7.56

The first placement confirms the plan's arrangement. The placed cells
spread evenly (runs/placed.png), the 120 um channel between the two capture
buffers holds their output registers, and the report pins end 44 um west of
the report queue. The longest SRAM output nets, measured as half-perimeter
on the placed DEF, are 264 um (context), 258 um (report queue), 223 um
(buffer A), 103 um (survivor store) and 63 um (buffer B), well short of the
697 um of the review's failing case.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after scan swap and repair
     - 51,560
   * - scan chains
     - eight of 675 or 676 on ``clk``, one of 233 on ``ring_clk``
   * - utilization
     - 55.6%
   * - global placement overflow at the end
     - 0.0997
   * - worst setup slack, slow corner, ideal clocks
     - +0.858 ns
   * - total negative slack
     - 0
   * - equivalence of the placed netlist with the RTL
     - proved, with ``scan_en`` held low
   * - early sign-off (lock, constrained, exceptions, sdc)
     - all passed
   * - floorplan and scan target check
     - no failure

The slack includes the 5% derates, the 0.26 ns uncertainty, the scan
flip-flops and the clock gates, with ideal clocks. The worst endpoints are
the registers beside capture buffer A (+0.858 ns, the SRAM's read time of
about 6.5 ns), the clamp limit and state metrics of the equalizer's
add-compare-select (+0.897 and +0.961 ns), the read state of the register
exchange (+0.972 ns) and the CORDIC (+0.986 ns). No RTL change was needed
for the placed timing target (no worse than -0.435 ns).

Not checked at this stage: the clock trees, hold, global routing and its
congestion map, slew and capacitance after routing. These follow in the
routing run.
