Corvallis-BSIC integration notes
================================

Corvallis-BSIC is delivered as one flat hard macro in IHP SG13G2. It is
placed with its south edge against the channelizer and the measurement
buffer, which sit side by side along that edge, and its west edge towards
the clock and configuration sources.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the full layout, standard cells and SRAM macros merged
   * - abstract LEF
     - outline, pins, obstructions on Metal1 to TopMetal1
   * - Liberty, slow and fast
     - timing models at 1.08 V 125 C and 1.32 V -40 C
   * - netlist
     - the routed Verilog netlist with the scan chains
   * - SPEF
     - parasitics at the slow and fast corners
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - pin order
     - ``flow/pin_order.cfg``, written from the port lists

Pins and power
--------------

The wide ports (``smp_*``, ``tdma_frame``, ``fc_*``, ``rpt_*``) are on the
south edge in the channelizer's and the measurement buffer's port order,
from west to east. Clocks, resets, the ring and the scan ports are on the
west edge. Signal pins are on Metal2 and Metal3. The supply nets VDD and VSS
leave on TopMetal1 vertical straps, which the chip's grid joins from
TopMetal2. The block uses no routing on TopMetal2.

Channelizer and measurement buffer
----------------------------------

The channelizer must add each frequency-correction offset to the correction
that it holds for the carrier, because the offset is measured on samples
that are already corrected (interface document, section
Frequency-correction output). It streams every enabled carrier without
pause, since the block cannot stall the samples.

``tdma_frame`` should carry the scanner's frame timer in the cycle of each
beat. The block copies it without reading it: an SB entry carries the value
of the capture window's first beat, and the scanner finds the SCH at the
reported window sample after that beat (interface document, section Burst
time).

The measurement buffer may hold ``rpt_ready`` low for any time. RSSI entries
are then dropped and counted in the status word, while SB entries wait and
stop the back end, so holding the port long also costs refused
reservations, which are counted as well.

Clocks, resets and timing
-------------------------

``clk`` runs at 115 MHz and ``ring_clk`` at 20 MHz, unrelated to each other.
The port budgets of the interface document (3.5 ns input delay on the
sample and timer ports, 3.9 ns on the correction and report ports and on
``rpt_ready``, 20 ns on the ring ports) are held from the mean clock
arrival at the port registers, so the chip's clock tree must deliver
``clk`` to the block's clock pin with the latency that the block's timing
models state. Both resets may be asserted at any time and are released
inside the block through its own synchronizers.

Test
----

In scan shift ``scan_mode`` and ``scan_en`` are high and both clocks run at
up to 25 MHz. Nine chains run from ``scan_in[i]`` to ``scan_out[i]``: eight
on ``clk`` and chain 8 on ``ring_clk``. In functional mode ``scan_en`` and
``scan_mode`` must be low. The SRAMs have no BIST connection; their BIST
ports are tied inactive inside the block.
