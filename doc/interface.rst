Corvallis-BSIC interface
========================

This document specifies what is seen at the ports of ``corvallis_bsic`` and
in its register ring, fully enough to verify the block from it. The function
behind the ports, with its exact arithmetic, is in the Corvallis-BSIC
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 11 8 50

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - south
     - a beat is offered in this cycle
   * - ``smp_tag``
     - in
     - 5
     - clk
     - south
     - carrier of the beat, 0 to 31
   * - ``smp_data``
     - in
     - 96
     - clk
     - south
     - four samples, oldest in bits 23:0; each sample is I in its upper 12
       bits and Q in its lower 12, signed
   * - ``tdma_frame``
     - in
     - 24
     - clk
     - south
     - frame timer, sampled with every beat and copied into reports (see
       Burst time)
   * - ``fc_valid``
     - out
     - 1
     - clk
     - south
     - a frequency correction is shown in this cycle
   * - ``fc_data``
     - out
     - 21
     - clk
     - south
     - carrier tag in bits 20:16, offset in bits 15:0
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - south
     - a report entry is shown
   * - ``rpt_data``
     - out
     - 64
     - clk
     - south
     - the report entry
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - south
     - the measurement buffer takes the entry in this cycle
   * - ``cfg_si``
     - in
     - 1
     - ring_clk
     - west
     - ring serial input
   * - ``cfg_shift``
     - in
     - 1
     - ring_clk
     - west
     - shift the ring by one bit
   * - ``cfg_update``
     - in
     - 1
     - ring_clk
     - west
     - copy the ring into the configuration register
   * - ``cfg_capture``
     - in
     - 1
     - ring_clk
     - west
     - load the status word into the ring
   * - ``cfg_so``
     - out
     - 1
     - ring_clk
     - west
     - ring serial output
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable; low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - west
     - test mode, bypasses the reset synchronizers; low in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - west
     - scan chain inputs (bit 8 is the ring chain)
   * - ``scan_out``
     - out
     - 9
     -
     - west
     - scan chain outputs

Every input is registered at the boundary except ``rpt_ready``, and every
output comes straight from a flip-flop. ``fc_data`` is zero in every cycle
in which ``fc_valid`` is low, and ``rpt_data`` is zero in every cycle in
which ``rpt_valid`` is low. All values below refer to the port
pins, cycle by cycle of the clock named.

Port timing budgets (functional mode):

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``smp_*``, ``tdma_frame``
     - input delay 3.5 ns of the 8.695 ns ``clk`` period
   * - ``fc_*``, ``rpt_valid``, ``rpt_data``
     - output delay 3.9 ns
   * - ``rpt_ready``
     - input delay 3.9 ns
   * - ``cfg_*``
     - 20 ns each way of the 50 ns ``ring_clk`` period

Sample input
------------

A beat is offered by holding ``smp_valid`` high for one cycle with
``smp_tag`` and ``smp_data``. There is no back-pressure. Consecutive beats
must be at least four cycles apart (``smp_valid`` high in cycles t and t + 4
at the closest), whatever their carriers, and two beats of one carrier may
be that close. ``tdma_frame`` of the same cycle belongs to the beat.
An enabled carrier may pause but must not stop for good. A carrier is
stopped by clearing its enable bit in a configuration load, because a
buffer that it has reserved is held until its window is written or the
next load.

A beat is ignored when the core is in reset, when no configuration has been
loaded since the core reset, or when its carrier is disabled. Beats of each
carrier are processed in the order in which they arrive.

Frequency-correction output
---------------------------

``fc_valid`` is high for one cycle for each FCCH declaration, with
``fc_data = {tag, offset}``. The offset is the measured phase advance a
sample less pi/4, in units of pi/32768 radians, signed. It appears 20 to
100 cycles after the declaring beat, queued or not, and corrections keep
the order of their declarations. When four
declarations are already waiting, a further one gives no correction and is
counted in the status word.

The offset is a residual. It is measured on the samples as the channelizer
delivers them, after the correction that the channelizer already applies to
the carrier, and the channelizer must add it to that correction. A carrier
that is corrected this way gives offsets near zero at its later FCCH bursts.
Loading each offset as the new correction instead would undo the previous
one, so the corrections would alternate and every second SCH would be
captured with the full error.

.. list-table::
   :header-rows: 1

   * - offset
     - meaning
   * - positive
     - the carrier lies above its nominal frequency, and the channelizer
       must lower its frequency by the amount
   * - one unit
     - pi/32768 radians a sample at 541,667 samples a second (two a
       symbol), that is 8.265 Hz
   * - range
     - -32,768 to 32,767 units, about -270.8 to +270.8 kHz

Report output
-------------

An entry moves in every cycle in which ``rpt_valid`` and ``rpt_ready`` are
both high. While ``rpt_valid`` is high and ``rpt_ready`` low, ``rpt_valid``
and ``rpt_data`` hold. ``rpt_ready`` may change in any cycle and is not
required to wait for ``rpt_valid``. In reset ``rpt_valid`` is low, and the
entries in the queue are lost.

.. list-table:: RSSI entry
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 01
   * - 61:57
     - carrier tag
   * - 56:49
     - RSSI, quarter-dB steps
   * - 48:24
     - zero
   * - 23:0
     - ``tdma_frame`` of the beat that closed the window

.. list-table:: SB entry
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 10
   * - 61:57
     - carrier tag
   * - 56
     - CRC correct
   * - 55:31
     - information bits d(0) (bit 55) to d(24) (bit 31): BSIC and reduced
       frame number in the order of 3GPP TS 45.003, section 4.7
   * - 30:24
     - burst timing: the window sample of the first tap of the channel
       estimate (d - 84 in the specification), up to four symbols before the
       SCH burst's strongest path
   * - 23:0
     - ``tdma_frame`` of the first beat of the capture window

Entries of one carrier and type leave in the order in which they were made.
An RSSI entry and an SB entry made in the same cycle leave SB first. Entries
of different carriers leave in the order in which they were made, which
follows from beat order and processing time, so a testbench should match
RSSI entries per carrier and SB entries per carrier rather than in one
global order.

The queue holds 64 entries in its SRAM, plus the prefetch and output
registers. An RSSI entry made while 62 or more entries are in the SRAM is
dropped and counted. An SB entry is never dropped. While it waits, the
back end takes no new buffer and no burst enters the equalizer, so the sample
input goes on into free capture buffers and further declarations are
refused and counted. Nothing is lost without a count.

Burst time
~~~~~~~~~~

``tdma_frame`` is sampled with every beat. Its bits 23:10 must count TDMA
frames, modulo 16,384, and its bits 9:0 may hold any position within the
frame. The block reads the frame number only for the expiry of the waiting
carrier (see the specification, section Capture control) and otherwise copies
the whole value. The capture window opens with a beat, and the value that came with that beat
is kept with the buffer and reported in the SB entry together with the burst
timing. Sample 0 of the window is the oldest sample of that beat, and the
SCH burst's first symbol lies from one sample before to eight samples after
the window sample given by the timing (two samples a symbol). Both fields
are fixed when the window opens, so bursts that arrive together carry the
same timer value even though the second is reported one burst time (about
3,300 cycles) later, and a report made after the timer has moved on still
carries the value of the window. An RSSI entry
carries the value of the beat that closed its window.

The timer is expected to count up, one frame after another, and to wrap
from frame 16,383 to frame 0. The wrap is a step of one frame like any
other, because the expiry compares frame numbers modulo 16,384. A carrier
marked in frame 16,380 is cleared by the first accepted beat in frame 8 or
later, and a capture window that spans the wrap is captured and reported as
any other, with the value of its first beat.

A jump of the timer, when the chip resynchronises it forward or back, is
neither detected nor counted. The block sees it only in the frame numbers
of the beats that follow, with the effects below. The age of the mark is
the frame number of the beat less the mark, modulo 16,384.

.. list-table:: Timer jumps
   :header-rows: 1

   * - state at the jump
     - effect
   * - a carrier waits, jump forward by 12 frames or more
     - the first accepted beat after the jump clears the waiting carrier,
       before its own declaration is decided
   * - a carrier waits, jump forward by fewer than 12 frames
     - the waiting carrier is cleared at age 12 in the new count, that is,
       sooner than without the jump
   * - a carrier waits, jump back to a frame 1 to 16,372 frames before the
       mark
     - the age is 12 or more, so the first accepted beat after the jump
       clears the waiting carrier
   * - a carrier waits, jump back to the mark or later
     - the waiting carrier is cleared at age 12 in the new count, that is,
       later than without the jump
   * - tone search, no carrier waits
     - none; the tone detector and the RSSI windows count beats, not frames
   * - a capture window is open
     - none on the capture; the SB entry carries the value of the window's
       first beat, from before the jump

A carrier that a jump clears loses its claim on the next free buffer and
is served again like any other carrier, and a refusal after the jump marks
the new frame number. RSSI and SB entries made after a jump carry the
values of their own beats as stated above, so frame numbers of entries
from before and after the jump cannot be compared.

Register ring
-------------

The ring is a 64-bit shift register ``ring[63:0]`` on ``ring_clk``, with
``cfg_so = ring[0]``. The control inputs are registered, so each acts on the
ring one ``ring_clk`` cycle after it is sampled at the pin. For a control
sampled high at edge t, at edge t + 1:

* ``cfg_capture``: ``ring`` is loaded with the status word;
* ``cfg_shift`` (without ``cfg_capture``):
  ``ring <= {cfg_si as sampled at edge t, ring[63:1]}``;
* ``cfg_update``: the configuration register takes the value that ``ring``
  holds at edge t, before any shift or capture of edge t + 1.

So a configuration is written by 64 shifts, bit 0 first, followed by an
update, and the status is read by a capture followed by 64 shifts, bit 0
first on ``cfg_so``. A shift and an update may not be given in the same
cycle. In ring reset ``cfg_so`` is low and the controls are ignored.
``ring_clk`` may stop while ``clk`` runs. The core keeps its configuration,
and the status age rule counts ``ring_clk`` edges.

Configuration word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - coding
     - default
   * - 31:0
     - carrier enable, bit c for carrier c
     -
     - all ones
   * - 34:32
     - RSSI window
     - N = 4 + value, 4 to 8; values above 4 read as 4
     - 4 (256 samples)
   * - 38:35
     - tone block
     - B = 4 x value samples; values below 2 read as 2, above 10 as 10
     - 8 (32 samples)
   * - 41:39
     - coherent blocks
     - K = 1 + value
     - 4 (K = 5)
   * - 44:42
     - tap headroom
     - H = value, 0 to 3; values above 3 read as 3
     - 2
   * - 45
     - FCCH search disable S (from release 1.2; ignored by releases 1.0
       and 1.1)
     - 1: no FCCH is declared, RSSI as with 0
     - 0
   * - 63:46
     - unused, ignored
     -
     - zero

The default word is ``0x0000_0A44_FFFF_FFFF``. Each burst's taps are scaled
by a shift derived from the burst itself, and the headroom sets how far the
largest tap stays below full scale (see the specification, section Channel
estimator). A burst takes the headroom in effect when its estimate is
registered, so a load that changes H while a burst's buffer is full or in
the back end may or may not apply to that burst.

The configuration reaches the core within 6 ``ring_clk`` and 6 ``clk``
cycles after the ``ring_clk`` edge that samples ``cfg_update`` high
(400 ns), and usually within about 100 ns. A
configuration load restarts every carrier (see the specification). A further
update given before the previous one has reached the core is sent when that
transfer ends, so only the last value is sure to take effect.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - largest burst cycles since the core reset, handover to release,
       saturating
   * - 20:12
     - largest latency cycles, channel estimate to report entry, saturating
   * - 32:21
     - largest wait cycles, full buffer to handover, saturating
   * - 40:33
     - SB reports made, modulo 256, counted when the entry is made, before
       it waits for room in the queue
   * - 48:41
     - SB reports with a CRC error, modulo 256, counted as bits 40:33
   * - 54:49
     - refused buffer reservations, saturating at 63
   * - 60:55
     - dropped RSSI reports, saturating at 63
   * - 63:61
     - dropped frequency corrections, saturating at 7

All counters are cleared by the core reset. The copy goes on through a core
reset, so a capture shows either a copy from before the reset or the
cleared counters. A capture shows a copy that is renewed every six
``ring_clk`` cycles (with ``clk`` faster than three times
``ring_clk``). The ring loads the status at the ``ring_clk`` edge after the
one that samples ``cfg_capture`` high, and the loaded status counts every
event made 9 ``ring_clk`` cycles less 2 ``clk`` cycles (433 ns) or more
before that edge, and no event made less than 4 ``ring_clk`` cycles less 2
``clk`` cycles (183 ns) before it. After a ring reset the status reads zero
until the first copy arrives.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - core state, report queue, buffers, counters and context valid flags
       cleared; ``fc_valid`` and ``rpt_valid`` low; beats ignored. The ring
       keeps its configuration.
   * - ``rst_n`` rises
     - the core leaves reset two ``clk`` cycles later and waits for a
       configuration load, which the ring sends unasked. The load lands
       within 6 ``ring_clk`` and 6 ``clk`` cycles after the rise, also
       after a short reset that cuts a transfer. Beats before the load
       lands are ignored, including one in the first cycle after the
       rise.
   * - ``ring_rst_n`` low
     - ring, configuration register and ring status cleared to defaults;
       ``cfg_so`` low; ring controls ignored. The core keeps running with
       its current configuration. A load that the reset cuts is either
       taken whole, with the word that was sent, or not at all; the core
       never holds part of a word, or the default, until the release.
   * - ``ring_rst_n`` rises
     - the ring leaves reset two ``ring_clk`` cycles later and, one cycle
       after that, sends the default configuration to the core, which
       restarts its carriers. A control sampled at the first or second
       ``ring_clk`` edge after the rise is ignored, and one sampled at the
       third acts at the fourth.

The number of updates given before either reset does not matter.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome
   * - context SRAM, two beats of one carrier four cycles apart
     - the second beat sees the first beat's update (bypass)
   * - context SRAM, beats of different carriers
     - each carrier's words are independent; order is free
   * - capture buffers, declarations
     - granted or refused by the reservation rule of the specification
       (waiting carrier first, then buffer A before B)
   * - capture buffers, two full buffers
     - the back end takes them in the order in which they filled
   * - capture buffer, capture and read
     - cannot meet: a buffer is read only once full, and written only while
       reserved
   * - survivor store, decoder and traceback
     - cannot meet: the traceback runs after the burst's last decoder step
   * - report queue, RSSI and SB entry in one cycle
     - SB first, the RSSI entry one cycle later
   * - report queue, full
     - RSSI entries dropped at 62 or more and counted, SB entries wait and
       stop the back end
   * - capture buffers, waiting carrier silent or paused
     - the waiting carrier is cleared by the first accepted beat, of any
       carrier, 12 or more frames after its mark
   * - configuration load, ring reset
     - the core takes the whole word or keeps its own; the default follows
       the release
   * - back-pressure
     - ``rpt_valid`` and ``rpt_data`` hold while ``rpt_ready`` is low
   * - configuration load during traffic
     - carriers restart; full buffers, back end and queue go on
   * - arctangent queue, full
     - declaration's correction dropped and counted; the buffer reservation
       is not affected
