Corvallis-BSIC integration notes
================================

Corvallis-BSIC is delivered as one flat hard macro in IHP SG13G2, 1,795.20 by
1,122.66 um, with five SRAM macros inside. It runs on ``clk`` at 115 MHz
(release 1.2) or 140 MHz (release 1.3) and on the register-ring clock
``ring_clk`` at 20 MHz, and it takes its supply
from TopMetal1 straps that the chip's TopMetal2 grid crosses. These notes
give what chip integration needs beside the views. The ports and their
behaviour are specified in the Corvallis-BSIC interface document, and the
function in the Corvallis-BSIC specification. Figures below come from run
release-1.6, each taken on its own release's layout; the densities and the
IR drop with the chip's feeds come from the same layouts, byte for byte, in
a working build. Those of sections Clocks, Port timing and Power are
release 1.1's, and release 1.2's differ from them by the amounts stated in
section Release 1.2.

Release 1.2
-----------

Release 1.2 is an ECO of release 1.1 and the 115 MHz release to integrate. It
adds the FCCH search disable, bit 45 of the configuration word (interface
document, section Configuration word), with two flip-flops and four gates
placed in free sites of release 1.1's layout. Nothing changes at the pins:
ports, pin shapes, pin order, outline, supply pins and every cell of
release 1.1 stay where they were, which the ECO's sign-off holds to release
1.1's layout. The routed port timing of the two releases differs by at most
13 ps at ``scan_in[8]`` and by at most 1.9 ps at every other port (the clock
to output of ``fc_data[3]``), the insertion delays and skews below are the
same, and the power figure rose by less than 0.001 mW. Chain 8
grows from 234 to 236 flip-flops, so scan patterns must be generated on the
release 1.2 netlist. A chip whose software never sets bit 45 sees the
behaviour of release 1.1.

Release 1.3, 140 MHz
--------------------

Release 1.3 is release 1.2's function laid out anew for ``clk`` at
7.142 ns (140 MHz), with its own views in ``build/grade_140/flow/views``.
It drops into release 1.2's place. Its sign-off holds its pins, pin order
and outline to release 1.2's final layout, its abstract view equals release
1.2's in size and in every pin shape, supply pins included, and the five
SRAMs stand where they stand in release 1.2. Only the antenna figures of the
abstract differ, because the wires behind the pins are new. The ring, the
resets, the scan hookup (the same chain lengths as release 1.2) and the
interface document hold unchanged, as do the placement rules and the power
straps below.

What differs for the chip is timing and power. The Liberty views of release
1.3 carry its own port arcs and insertion delays, and the chip must time the
block with them and with ``func.sdc`` of release 1.3, whose ``clk`` is
7.142 ns. The port budgets are the same absolute times as release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports, release 1.3 (release 1.2 in brackets)
     - slow corner
     - fast corner
   * - ``smp_*``, ``tdma_frame``
     - setup 0.474 (0.158), hold 0.831 (0.723)
     - setup 0.073 (-0.033), hold 0.429 (0.399)
   * - ``rpt_ready``
     - setup 1.029 (1.670), hold 0.423 (0.594)
     - setup 0.318 (0.550), hold 0.344 (0.353)
   * - ``cfg_si``, ``cfg_shift``, ``cfg_update``, ``cfg_capture``
     - setup -0.043 (0.049), hold 0.347 (0.282)
     - setup -0.068 (-0.021), hold 0.191 (0.156)
   * - ``scan_in[7:0]``
     - setup 0.306 (0.544), hold 0.740 (0.742)
     - setup -0.035 (0.030), hold 0.415 (0.380)
   * - ``scan_in[8]``
     - setup 0.102 (0.623), hold 0.221 (-0.214)
     - setup -0.029 (0.148), hold 0.162 (0.013)
   * - ``fc_valid``, ``fc_data``
     - 1.993 to 2.702 (1.964 to 2.493)
     - 0.865 to 1.143 (0.858 to 1.117)
   * - ``rpt_valid``, ``rpt_data``
     - 1.953 to 3.312 (1.927 to 2.354)
     - 0.863 to 1.333 (0.849 to 1.044)
   * - ``cfg_so``
     - 1.634 to 1.947 (1.424 to 1.701)
     - 0.663 to 0.792 (0.585 to 0.701)
   * - ``scan_out[7:0]``
     - 2.135 to 3.517 (2.015 to 3.289)
     - 0.906 to 1.442 (0.843 to 1.362)
   * - ``scan_out[8]``
     - 1.773 to 2.110 (1.814 to 2.196)
     - 0.712 to 0.849 (0.703 to 0.857)

The figures are those of the Port timing section below, taken the same
way from each release's views. At 7.142 ns the channelizer keeps 7.142 less
3.5 ns for its own clock to output and wire.

``clk`` reaches the registers 1.272 to 1.494 ns after the clock pin at the
slow corner (mean 1.416 ns, skew 0.221 ns), and ``ring_clk`` 0.948 to
0.982 ns (project's clock report, no derates). The two capture-buffer SRAMs
are clocked about 0.49 ns ahead of their read registers on purpose
(Speed grade 140 MHz in the specification), so the Liberty's shortest clock
tree path of ``clk`` (0.86 ns at the slow corner, 0.41 ns at the fast) is
theirs; the latest is 1.469 ns and 0.696 ns. Nothing outside the block
depends on these two pins.

Release 1.3 draws 26.9 mW on the workload run at 140 MHz at the typical
corner (1.20 V, 25 C), about 22 mA, of which 9.0 mW in the SRAMs and 4.8 mW
in the clock trees, against 22.0 mW for release 1.2 at 115 MHz: per cycle
the two releases take about the same energy, 192 and 191 pJ. Its static IR
drop over the TopMetal1 pins is 0.089% (1.07 mV), against 0.073%. With the
chip's crossings it is given in the table of section Power.

Release 1.5, compact outline
----------------------------

Release 1.5 is release 1.2's function at 115 MHz in a smaller outline, for
the chip's second floorplan, with its own views in
``build/grade_compact/flow/views``. Its die is 1,653.60 by 1,035.72 um
(1,712,667 um2) and its core 1,633.44 by 1,020.60 um, inset by 10.08 um
east and west and 7.56 um north and south. Every port stays on release
1.2's edge, on the same layer, in the same order, which its sign-off holds
to release 1.2's layout and the views' pin order file repeats unchanged.
The positions are new:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - pins
     - positions (um from the die's lower-left corner)
   * - south, Metal2
     - 214, ``smp_*`` at the west end to ``rpt_*`` at the east end
     - x = 99.84 to 815.52, every 3.36 um (release 1.2: 36.00 to 956.16,
       every 4.32 um)
   * - west, Metal3
     - 29, clocks, resets, ring and scan
     - y = 37.80 to 884.52, every 30.24 um (release 1.2: 40.74 to 969.78,
       every 33.18 um)

The five SRAMs keep release 1.2's arrangement and orientations, moved with
the outline: the carrier context (R0) at the north-west corner with its
lower-left corner at (10.08, 963.80), the survivor store (R0) at
(892.32, 909.38), capture buffer A (R0) at the north-east corner at
(1,226.88, 836.82), capture buffer B (MX) below it at (1,226.88, 525.48)
and the report queue (MX) at the south-east corner at (858.72, 7.56). The
supply straps keep their layers, widths and pitch: 43 TopMetal1 straps of
2.2 um every 75.6 um, against 47 in release 1.2. The ring, the resets, the
scan hookup (the same chain lengths as release 1.2) and the interface
document hold unchanged.

The chip times the block with release 1.5's Liberty views and release 1.2's
constraints. Its port timing stays within 0.38 ns of release 1.2's at the
functional ports and within 0.52 ns at the scan ports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports, release 1.5 (release 1.2 in brackets)
     - slow corner
     - fast corner
   * - ``smp_*``, ``tdma_frame``
     - setup 0.076 (0.158), hold 0.701 (0.723)
     - setup -0.040 (-0.033), hold 0.365 (0.399)
   * - ``rpt_ready``
     - setup 1.555 (1.670), hold 0.381 (0.594)
     - setup 0.515 (0.550), hold 0.290 (0.353)
   * - ``cfg_si``, ``cfg_shift``, ``cfg_update``, ``cfg_capture``
     - setup 0.112 (0.049), hold 0.312 (0.282)
     - setup -0.058 (-0.021), hold 0.217 (0.156)
   * - ``scan_in[7:0]``
     - setup 0.290 (0.544), hold 0.652 (0.742)
     - setup -0.020 (0.030), hold 0.367 (0.380)
   * - ``scan_in[8]``
     - setup 0.927 (0.623), hold -0.429 (-0.214)
     - setup 0.235 (0.148), hold -0.041 (0.013)
   * - ``fc_valid``, ``fc_data``
     - 1.935 to 2.364 (1.964 to 2.493)
     - 0.854 to 1.044 (0.858 to 1.117)
   * - ``rpt_valid``, ``rpt_data``
     - 1.844 to 2.726 (1.927 to 2.354)
     - 0.816 to 1.118 (0.849 to 1.044)
   * - ``cfg_so``
     - 1.639 to 1.951 (1.424 to 1.701)
     - 0.669 to 0.800 (0.585 to 0.701)
   * - ``scan_out[7:0]``
     - 2.107 to 2.911 (2.015 to 3.289)
     - 0.891 to 1.220 (0.843 to 1.362)
   * - ``scan_out[8]``
     - 2.245 to 2.710 (1.814 to 2.196)
     - 0.880 to 1.065 (0.703 to 0.857)

``clk`` reaches the registers 1.183 to 1.412 ns after the clock pin at the
slow corner (mean 1.341 ns, skew 0.229 ns), and ``ring_clk`` 0.865 to
0.913 ns (project's clock report, no derates), so the mean insertion of
``clk`` equals release 1.2's within 1 ps and its skew is 0.073 ns larger.
Release 1.5 draws 21.9 mW on the workload run at the typical corner, of
which 7.4 mW in the SRAMs and 3.7 mW in the clock trees, against 22.0 mW
for release 1.2: the cells are the same, the wires about 2% shorter and
the tree has 92 more buffers. Its static IR drop over the TopMetal1
pins is 0.080% (0.96 mV), against 0.073%, because each of its 43 straps
carries more current. With the chip's crossings it is given in the table
of section Power.

Views
-----

``make views`` builds every view from the routed database and checks it.
No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - content
   * - GDS
     - the full layout, standard cells and SRAM macros merged
   * - abstract LEF
     - outline, signal pins on Metal2 (south edge) and Metal3 (west edge),
       supply pins VDD and VSS on TopMetal1, obstructions on Metal1 to
       Metal5 and TopMetal1 over the whole block
   * - Liberty, slow and fast
     - port arcs at 1.08 V 125 C and 1.32 V -40 C: setup and hold at each
       input, clock to output at each output, and the insertion delay of
       each clock pin
   * - netlist
     - the routed Verilog netlist with the scan chains, without fill cells
   * - SPEF
     - parasitics at the slow and the fast corner
   * - SDC
     - ``func.sdc`` (functional mode) and ``shift.sdc`` (scan shift)
   * - pin order
     - ``pin_order.cfg``, written from the interface document's port table

The views' own check compares the LEF's pins with the pin order file and the
routed DEF, the Liberty's ports with the interface document, each Liberty
arc with the routed block's timing at that corner under the functional
constraints, the SPEF nets with the routed nets, and the netlist with the
routed netlist. A Liberty arc may differ from the routed timing by at most
the tolerance that the check prints (the larger of 10 ps and 1%). The check
is run once on damaged copies of the views first, and every damage must be
reported. The views were not checked against a chip-level timing run or a
chip-level LVS, neither of which exists here.

Placement
---------

The block is placed in R0, with its south edge against the channelizer and
the measurement buffer and its west edge towards the clock, reset and ring
sources. It must not be rotated or mirrored, because its pin order follows
the channelizer's and the measurement buffer's port order from west to
east. The chip keeps its standard cells 10 um from the outline, so that the
wires from the block's edge pins can turn before they meet the chip's rows.
The block uses Metal1 to Metal5 and TopMetal1 everywhere inside its outline,
and the chip may route only TopMetal2 across it.

The block carries no fill. The kit's density rules, run on the GDS of
releases 1.2, 1.3 and 1.5 alone (``make density``), find the global
densities under their minimum of 35% (Activ 32.6 to 33.9%, Metal1 27.5 to
30.3%, Metal2 to Metal5 10.7 to 16.4%), the coverage of 800 um windows
under 25% on Metal2 to Metal5 (7.3 to 19.3%), and TopMetal1 at 5.6 to 5.7%
and TopMetal2 at 0% against 25%.
The chip's fill step must bring the block's area up to these densities on
the merged layout.

Pins
----

The wide ports (``smp_*``, ``tdma_frame``, ``fc_*``, ``rpt_*``) are on the
south edge on Metal2 at a pitch of 4.32 um, in the port order of the
channelizer and the measurement buffer, and end 44 um west of the report
queue's halo. Clocks, resets, the ring and the scan ports are on the west
edge on Metal3. The pin order file lists every pin with its edge.

Power
-----

VDD and VSS leave the block as vertical TopMetal1 straps, 2.2 um wide, over
the full height of the core, one of each net every 75.6 um (23 of VDD and
24 of VSS). The chip's TopMetal2 straps run horizontally across the block and
must be joined by vias to every TopMetal1 strap that they cross. The block
draws 22.0 mW at the workload's activity at the typical corner (1.20 V,
25 C), about 18 mA, of which 7.4 mW in the SRAMs and 3.8 mW in the clock
trees (sign-off power figures).

The sign-off's static IR drop assumes that every TopMetal1 strap is fed
along its whole length. A chip grid joins the straps only where its
TopMetal2 straps cross them, which drops more inside the block
(``make ir-feeds``, ideal supplies at the crossings):

.. list-table::
   :header-rows: 1

   * - feed
     - releases 1.1 and 1.2
     - release 1.3
     - release 1.5
   * - every TopMetal1 strap over its whole length (sign-off)
     - 0.073% (0.88 mV)
     - 0.089% (1.07 mV)
     - 0.080% (0.96 mV)
   * - TopMetal2 straps every 180 um, joined to every strap they cross
     - 0.081% (0.98 mV)
     - 0.098% (1.18 mV)
     - 0.090% (1.09 mV)
   * - TopMetal2 straps every 540 um (three crossings on each strap, two
       on release 1.5's shorter straps)
     - 0.119% (1.43 mV)
     - 0.122% (1.46 mV)
     - 0.108% (1.29 mV)

Release 1.2's figures with the crossings were computed on its own layout
and equal release 1.1's. All of them were taken in a working build that
holds the layouts of run release-1.6 byte for byte, with that run's
workload.

Every TopMetal1 strap must be joined at least once near each end and once
near the middle. The drop in the chip's own grid up to the crossings comes on
top and is the chip's to analyse.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay, slow corner (min, mean, max)
     - skew
   * - ``clk``
     - 8.695 ns
     - 1.229, 1.342, 1.385 ns
     - 0.156 ns
   * - ``ring_clk``
     - 50 ns
     - 0.864, 0.882, 0.900 ns
     - 0.036 ns

Most of the block's registers are clocked through its own clock gates
(Clock gating in the specification). The figures include the gates, and the
clock tree balances the gated branches against the free ones, so the chip
sees one insertion delay for each clock pin. The gates on the ring's
registers put ``ring_clk`` at about 0.9 ns, against 0.57 ns in release 1.0.
The figures are the project's clock report on the routed block.

The port budgets of the interface document (3.5 ns input delay on the
sample and timer ports, 3.9 ns on the correction and report ports and on
``rpt_ready``, 20 ns on the ring ports) are counted from the mean clock
arrival at the block's registers, so the chip's clock tree must deliver the
clock edge at the clock pin that much earlier than it reaches the chip's
own registers on these interfaces. The Liberty views state the insertion
delay of each clock pin. The skew among the port registers themselves is
0.070 ns (sign-off port skew). ``clk`` and ``ring_clk`` are unrelated, and
the block needs no phase relation between them.

Port timing
-----------

The Liberty views hold the port arcs at both corners. The table gives the
worst of each group of ports, in ns, against the clock edge at the block's
clock pin: the setup and hold requirement at the input pins, and the clock
to output delay at the output pins from the earliest to the latest. The
figures are the routed timing with the block's 5% derates, at an input
transition of 0 and a load of 20 fF (the constraints' point); the Liberty
tables give them at other transitions and loads, and their clock-to-output
and insertion arcs carry no derates, so the chip applies its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - slow corner
     - fast corner
   * - ``smp_*``, ``tdma_frame``
     - setup 0.159, hold 0.723
     - setup -0.033, hold 0.399
   * - ``rpt_ready``
     - setup 1.670, hold 0.594
     - setup 0.550, hold 0.353
   * - ``cfg_si``, ``cfg_shift``, ``cfg_update``, ``cfg_capture``
     - setup 0.049, hold 0.282
     - setup -0.021, hold 0.156
   * - ``scan_in[7:0]``
     - setup 0.544, hold 0.742
     - setup 0.030, hold 0.380
   * - ``scan_in[8]``
     - setup 0.610, hold -0.202
     - setup 0.144, hold 0.017
   * - ``fc_valid``, ``fc_data``
     - 1.963 to 2.493
     - 0.858 to 1.117
   * - ``rpt_valid``, ``rpt_data``
     - 1.927 to 2.354
     - 0.849 to 1.044
   * - ``cfg_so``
     - 1.424 to 1.701
     - 0.585 to 0.701
   * - ``scan_out[7:0]``
     - 2.015 to 3.289
     - 0.843 to 1.362
   * - ``scan_out[8]``
     - 1.814 to 2.196
     - 0.703 to 0.857

The chip must meet the outside part of each budget. At the slow corner a
channelizer register's clock to output and the wire must leave the setup
requirement before the next edge at the block's clock pin, and at the fast
corner the data must not change within the hold requirement after it. The
scan ports are timed in functional mode too, at half the chain clock's
period outside the block; they carry no functional traffic.

Each output pin of the Liberty views carries the block's own wire from its
output buffer to the pin as pin capacitance (up to 3.8 fF), and the delay
tables count it in the load. A tool that leaves a driver pin's capacitance
out of the load reads clock to output up to 18 ps short at the slow corner
and 5.5 ps at the fast corner.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Each is
asserted asynchronously and released inside the block through its own
two-flip-flop synchronizer, so the release needs no timing to the clock.
The release takes effect in the block two cycles of its clock after the pin
rises, so the clock must run then.

The assertion clears output registers at once: ``rst_n`` clears
``rpt_valid``, ``rpt_data``, ``fc_valid`` and ``fc_data`` (and scan
outputs whose chains end on core registers, which carry no functional
traffic), and ``ring_rst_n`` clears ``cfg_so``. While the channelizer or the measurement
buffer runs, ``rst_n`` must therefore be asserted from a register on
``clk``, and while the ring master runs, ``ring_rst_n`` from one on
``ring_clk``. The Liberty views carry these paths as arcs from each reset
pin to the outputs that it clears, at both corners, so the chip times them
as paths from that register to its neighbours' registers. Where no
neighbour samples the outputs, either reset may be asserted at any time.

The latest reset-to-output arcs at the slow corner, taken as in section
Port timing, are 6.754 ns from ``rst_n`` and 2.470 ns from ``ring_rst_n``
in releases 1.1 and 1.2, 5.446 ns and 2.650 ns in release 1.3, and
6.872 ns and 2.687 ns in release 1.5. At the fast corner they are 2.633 and
0.972 ns, 2.133 and 1.036 ns, and 2.669 and 1.053 ns. The latest arc from
``rst_n`` ends on ``rpt_data[61]`` in releases 1.1 and 1.2 and on
``scan_out[7]`` in releases 1.3 and 1.5, whose latest arcs to a functional
output are 5.268 ns and 6.621 ns. After the latest arc one ``clk`` cycle
leaves 1.941 ns in releases 1.1 and 1.2 and 1.823 ns in release 1.5 at
115 MHz (8.695 ns), and 1.696 ns in release 1.3 at 140 MHz (7.142 ns), for
the clock to output of the register that asserts the reset, the wires and
the setup of the register that samples the output.

A core reset clears the core's state, buffers, counters and report queue,
and the core then waits for a configuration, which the ring sends by
itself. A ring reset restores the default configuration word and sends it
to the core, which restarts its carriers; a load that the ring reset cuts is
taken whole or not at all. The status copy goes on through a core reset, so
the ring never loads part of a copy. Neither reset disturbs the other side, so the
resets may be released in either order. After power-up both resets must be
asserted once.

Register ring
-------------

The ring is written by 64 shifts on ``cfg_si`` with ``cfg_shift`` high,
bit 0 first, followed by one cycle of ``cfg_update``, and read by one cycle
of ``cfg_capture`` followed by 64 shifts on ``cfg_so``. A configuration
restarts every carrier once it reaches the core (interface document,
section Configuration word). A further update given before then is sent
when the transfer ends, so only the last value is sure to take effect.
The status that a capture reads is at most a few hundred nanoseconds old.
The default word, ``0x0000_0A44_FFFF_FFFF``, enables all 32 carriers.

Channelizer and measurement buffer
----------------------------------

The channelizer offers one beat of four samples of a carrier at a time,
with at least four cycles between beats, and streams the carriers without
stopping an enabled carrier, since the block cannot stall the samples.

Each frequency-correction word on ``fc_data`` is a residual offset measured
on samples that are already corrected. The channelizer must add it to the
correction that it holds for the carrier (unit 8.265 Hz, positive when the
carrier lies above its nominal frequency); loading it as the whole
correction undoes the previous one. See the interface document, section
Frequency-correction output.

``tdma_frame`` must carry the scanner's frame timer in the cycle of each
beat, with the TDMA frame number, modulo 16,384, in bits 23:10. The block
reads that field to let a waiting carrier's buffer claim expire after twelve
frames and copies the whole value into its reports: an SB entry carries the
value of the capture window's first beat, and the SCH lies at the reported
window sample after that beat (interface document, section Burst time).
The timer is expected to count up and to wrap from frame 16,383 to 0.
When the chip resynchronises it, the next beats can clear a waiting carrier
at once or hold its claim longer, as the same section gives, and entries
from before and after the jump carry frame numbers that cannot be compared.

The measurement buffer may hold ``rpt_ready`` low for any time. The report
queue then fills: RSSI entries are dropped from 62 entries on and counted in
the status word, while an SB entry waits and stops the back end, so a long
hold also costs refused buffer reservations, which are counted too.
``rpt_valid`` and ``rpt_data`` hold while ``rpt_ready`` is low.

Test
----

In scan shift ``scan_mode`` and ``scan_en`` are high and both clocks run at
up to 25 MHz. Nine chains run from ``scan_in[i]`` to ``scan_out[i]``: chains
0 to 7 on ``clk`` with 680 or 681 flip-flops each, and chain 8 on
``ring_clk`` with 236 (234 in release 1.1). ``scan_mode`` also routes each reset pin around its synchronizer, so
the tester controls the resets directly. In functional mode ``scan_en`` and
``scan_mode`` must be held low. ``scan_en`` also holds every clock gate of
the block open, so in shift every flip-flop takes every edge, and in capture
the gates follow their functional enables. Its paths are not timed in
either mode, since the constraints hold it constant in each, so it must be
stable for one period of the slower clock in use (40 ns in shift) before the
first edge after it changes. The SRAMs have no BIST connection; their
BIST ports are tied inactive inside the block.
