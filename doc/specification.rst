Corvallis-BSIC specification
============================

Corvallis-BSIC is the neighbor-cell BSIC and RSSI engine of a GSM/EDGE
network-scanner chip. It receives complex baseband for 32 carriers from the
channelizer, measures the power of every carrier, detects the
frequency-correction burst (FCCH) of each carrier and returns its frequency
offset to the channelizer, captures the synchronization burst (SCH) one
frame later, equalizes and decodes it, and reports the BSIC and the reduced
frame number. The block is one flat hard macro in IHP SG13G2, closed at
115 MHz at the slow corner, with five SRAM macros. Release 1.3 is a
second implementation of the same function closed at 140 MHz (Speed grade
140 MHz).

The ports, the register ring and the outcome of every contention seen at the
ports are given in the Corvallis-BSIC interface document. This
document gives the function of every unit with the exact arithmetic, so that
the Python reference model and the RTL agree bit for bit, and
the budgets, floorplan and clocking that the implementation follows.

Data flow
---------

.. code-block:: text

   smp_* --> sample_frontend <--> carrier context (64x64)
                 |  power_integrator --> RSSI reports --+
                 |  tone_detector --> arctan_cordic --> fc_*
                 v                                      |
             capture_control --> capture buffer A, B (512x32)
                 |                                      |
             burst_sequencer --> correlator (CORR_LANES lanes)
                                 channel_estimator      |
                                 equalizer (SOVA)       |
                                 decoder <--> survivor store (256x16)
                                 sb_result --> SB reports
                                                        v
                                 report_queue (64x64) --> rpt_*
   cfg_* <--> config_ring (ring_clk) <--> configuration and status

Each beat carries four consecutive samples of one carrier. The front end
reads the carrier's two context words, updates the RSSI and tone
accumulators, and writes the words back. At the end of an RSSI window a
report is queued. When the tone detector has seen K coherent blocks it
declares an FCCH, queues the accumulated lag product for the arctangent, and
asks capture control for a buffer. The carrier then counts beats down to the
SCH window, and the window's 392 samples are written to the reserved buffer.
A full buffer is handed to the back end, which correlates, estimates the
channel, equalizes, decodes and reports, one burst at a time.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``sample_frontend``
     - beat register, context read-modify-write with bypass, per-carrier valid
       flags, sample terms, capture write requests
   * - ``power_integrator``
     - RSSI accumulation over 2^N samples and the conversion to quarter-dB
   * - ``tone_detector``
     - block accumulators, coherence test, declaration and capture countdown
   * - ``arctan_cordic``
     - declaration queue and vectoring CORDIC, drives ``fc_*``
   * - ``capture_control``
     - buffer reservation, capture writes, handover of full buffers, release
   * - ``burst_sequencer``
     - order of full buffers, phase control of the back end, clock-gate
       enables, cycle counters
   * - ``correlator``, ``correlator_lane``
     - correlation of 96 offsets against the SCH training sequence
   * - ``channel_estimator``
     - window selection, surplus subtraction, tap scaling
   * - ``equalizer``, ``eq_branch_metrics``, ``acs_array``, ``sova_exchange``
     - 16-state soft-output Viterbi equalizer
   * - ``decoder``, ``dec_branch_metrics``, ``acs_array``, ``traceback``
     - 16-state soft-input Viterbi decoder of the SCH code
   * - ``sb_result``
     - CRC check and SB report entry
   * - ``report_queue``
     - FIFO of report entries on the 64x64 SRAM, output handshake
   * - ``config_ring``
     - register ring, configuration transfer, status collection
   * - ``sram_64x64``, ``sram_512x32``, ``sram_256x16``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``
     - wrappers of SRAM macros, the clock-gate cell and synchronizers

Notation
--------

Samples are complex, x = I + jQ, with I and Q signed 12-bit. ``>>`` is an
arithmetic (flooring) right shift. ``sat_n(v)`` clamps v to the signed n-bit
range. ``rnd_away(v, s)`` divides by 2^s and rounds to nearest with ties away
from zero: ``(v + 2^(s-1)) >> s`` for v >= 0 and ``-((-v + 2^(s-1)) >> s)``
for v < 0, and v itself for s = 0. Arithmetic "modulo 4096" keeps 12 bits.

Configuration
-------------

The configuration is written through the register ring (see the interface
document, section Register ring). The core uses these fields:

.. list-table::
   :header-rows: 1

   * - field
     - symbol
     - range
     - reset value
   * - carrier enable mask
     - E
     - 32 bits
     - all ones
   * - RSSI window
     - N (window 2^N samples)
     - 4 to 8
     - 8
   * - tone block length
     - B (samples)
     - 8 to 40, multiple of 4
     - 32
   * - coherent blocks to declare
     - K
     - 1 to 8
     - 5
   * - tap headroom
     - H
     - 0 to 3
     - 2
   * - FCCH search disable (from release 1.2)
     - S
     - 0 or 1
     - 0

Every configuration load restarts the carriers: all context valid flags are
cleared, reservations of buffers that are not yet full are released, and the
waiting carrier of the reservation rule is cleared. Full buffers, the back end
and the report queue are not affected.

A load also drops every beat that was accepted before it and has not yet
been declared. Such a beat writes no context and makes no RSSI entry,
declaration or capture write, and a capture that it would have ended is
not handed on. A beat whose declaration falls in the cycle before
``cfg_load`` or earlier keeps that declaration: its correction is still
sent, and its reservation is released by the load. The first beat that the
new fields govern is the first one accepted in the cycle of ``cfg_load`` or
later, and it starts its carrier's new run from an invalid context.

Search disable
~~~~~~~~~~~~~~

S serves a sweep that wants the RSSI of every carrier and nothing else.
With S set, the tone detector declares no FCCH, so no beat accepted after
the load leads to a correction, a buffer reservation or an SB entry. RSSI
entries are made exactly as with S clear. The core holds S as K = 0 (Tone
detector), so S has no register of its own in the core.

While the core is out of reset, S changes only through a configuration
load, and it takes effect together with the load's restart. In either
direction:

* a carrier in state reserved (waiting for its SCH) or capture loses its
  context and its buffer, and the partly captured buffer is not handed on;
* a full buffer, a burst in the back end, a report waiting in
  ``sb_result`` and the report queue go on, so at most three SB entries
  (one of each) can follow a load that sets S, besides entries already in
  the queue;
* the arctangent queue goes on, so at most five corrections (four queued
  and one in the CORDIC) can follow a load that sets S;
* the status counters are not cleared. While S is set, refusals and
  dropped corrections do not rise, and the SB and CRC counts rise only for
  the bursts of the second item;
* after a load that clears S, every carrier searches again from its next
  accepted beat, so an FCCH is declared only when all K of its coherent
  blocks lie after the load.

A ring reset restores the default word and with it S = 0, which reaches the
core with the transfer that follows the release. A core reset leaves the
ring's word in place, and the transfer that the ring then sends brings S
back before any beat is accepted.

Sample front end and carrier context
------------------------------------

A beat is accepted when ``smp_valid`` is high, the core is out of reset, a
configuration has been loaded since the reset, and the carrier's bit of E is
set. Other beats are dropped without any effect. The four samples of a beat
are x0 (oldest) to x3.

Context layout
~~~~~~~~~~~~~~

Each carrier c owns context words 2c and 2c+1 of the 64x64 context SRAM.
The SRAM powers up unknown, so a flip-flop per carrier marks the context
valid. It is cleared by the core reset and by every configuration load, and
set by the first write. A context read of an invalid carrier returns zeros.

.. list-table:: Word 2c
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - previous sample, I
     - signed 12
   * - 33:12
     - tone lag accumulator, real part (``lag_re``)
     - signed 22
   * - 57:34
     - RSSI accumulator (``rssi_acc``)
     - unsigned 24
   * - 63:58
     - RSSI beat count (``rssi_cnt``)
     - unsigned 6

.. list-table:: Word 2c+1
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - previous sample, Q
     - signed 12
   * - 33:12
     - tone lag accumulator, imaginary part (``lag_im``)
     - signed 22
   * - 54:34
     - tone power accumulator (``pow_acc``)
     - unsigned 21
   * - 58:55
     - tone block beat count (``blk_cnt``)
     - unsigned 4
   * - 61:59
     - coherent block count (``coh_cnt``)
     - unsigned 3
   * - 63:62
     - carrier state
     - 0 search, 1 search disarmed, 2 reserved, 3 capture

In the states reserved and capture the tone fields of word 2c+1 are
overlaid:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 21:12
     - beats until the window opens (``countdown``), state reserved
   * - 28:22
     - beats captured so far (``cap_beat``), state capture
   * - 29
     - reserved buffer (0 for A, 1 for B)
   * - 61:30
     - zero

All fields, used or not, are written with the values given here, so that the
written words are fully defined.

The widths follow from the bounds: a lag or power term is at most 2^15 in
magnitude and a block holds at most 40 of them (22 bits signed, 21 bits
unsigned), and an RSSI window holds at most 256 terms of at most 2^15
(24 bits).

Context pipeline
~~~~~~~~~~~~~~~~

The context SRAM is single-port and every accepted beat takes four accesses:
read 2c, read 2c+1, write 2c, write 2c+1. Beats arrive at least four cycles
apart, so the SRAM runs in a fixed four-cycle frame: two read slots for the
newest beat and two write slots for the beat before it. A beat waits at most
three cycles for the start of a frame. When the beat in the read slots is of
the same carrier as the beat whose words are being written, the read data is
replaced by the words being written (bypass), so back-to-back beats of one
carrier see each other's updates. The per-beat arithmetic below is
sequential in the samples of the beat, and the order in which different
carriers are processed follows the order of their beats.

Sample terms
~~~~~~~~~~~~

For each sample x_m of the beat (m = 0..3), with x_-1 the previous sample
from the context (zero for an invalid context):

* power term ``p_m = (I_m^2 + Q_m^2 + 128) >> 8``, unsigned, at most 32768;
* lag terms of ``x_m * conj(x_(m-1))``:
  ``lre_m = sat_16((I_m I_(m-1) + Q_m Q_(m-1) + 128) >> 8)`` and
  ``lim_m = sat_16((Q_m I_(m-1) - I_m Q_(m-1) + 128) >> 8)``.

The previous sample written back is x_3.

Power integrator
----------------

Each beat adds p_0 to p_3 to ``rssi_acc`` and one to ``rssi_cnt``. When
``rssi_cnt`` reaches 2^(N-2) beats, the window closes: an RSSI report is
produced and both fields restart from zero with the next beat. The
accumulated sum A is converted to quarter-dB steps:

#. If A is zero, the RSSI is 0.
#. e is the position of the leading one of A, and f the five bits below it
   (``f = (A << (5 - e)) & 31`` for e < 5, ``(A >> (e - 5)) & 31``
   otherwise).
#. ``L = 32 e + T[f]`` with ``T[f] = round(32 log2(1 + f/32))``, the base-2
   logarithm of A in steps of 1/32.
#. ``M = L - 32 N``, the logarithm of the mean term.
#. The RSSI is 0 for M <= 0 and ``min(255, (385 M + 512) >> 10)``
   otherwise.

The code is 40 log10 of the mean power term, within the table's
resolution, so one step is 0.25 dB and code 0 stands for a mean term of one
(256 squared sample units) or less.

.. list-table:: Table T
   :header-rows: 1

   * - f
     - T[f]
   * - 0 to 7
     - 0, 1, 3, 4, 5, 7, 8, 9
   * - 8 to 15
     - 10, 11, 13, 14, 15, 16, 17, 18
   * - 16 to 23
     - 19, 20, 21, 22, 22, 23, 24, 25
   * - 24 to 31
     - 26, 27, 27, 28, 29, 30, 31, 31

No entry of T lies near a half, so the rounding rule does not matter.

Tone detector
-------------

In the states search and search disarmed each beat adds its terms to the
block: ``lag_re += lre_0 + .. + lre_3``, ``lag_im += lim_0 + .. + lim_3``,
``pow_acc += p_0 + .. + p_3`` and ``blk_cnt += 1``. When ``blk_cnt`` reaches
B/4, the block ends and is coherent when

* ``pow_acc`` is not zero,
* ``2 lag_re >= pow_acc``, and
* ``2 lag_im >= pow_acc``,

all evaluated on the sums that include the current beat. A clean FCCH tone
advances by pi/4 a sample (a quarter of the symbol rate at two samples a
symbol), so its lag sum is ``pow_acc * exp(j pi/4)`` and passes with a
frequency offset of up to 15 degrees a sample. Noise gives small lag sums and
fails. A block of GMSK data still passes in about 9% of blocks at B = 8, 2%
at 16 and 0.15% at 32, so short blocks with a small K declare on data.

At the end of a block:

* in state search disarmed, a block that is not coherent moves the carrier to
  state search with ``coh_cnt = 0``;
* in state search, a coherent block either raises ``coh_cnt`` or, when
  ``coh_cnt + 1 = K``, declares an FCCH; a block that is not coherent sets
  ``coh_cnt = 0``;
* ``lag_re``, ``lag_im``, ``pow_acc`` and ``blk_cnt`` restart from zero.

``coh_cnt`` has three bits and counts modulo 8, and the test ``coh_cnt + 1
= K`` is made in four bits. K = 0, which the search disable sets, is
therefore never reached, so no block declares and the carrier never leaves
state search.

The block count runs from the carrier's first accepted beat after its
context became invalid, so blocks start at beat boundaries and the first
coherent block of the run starts at the detector's estimate of the FCCH
start. That estimate lies within one block of the true start, or a block
earlier for each block of data just before the burst that passes the test: a
block that the burst covers only in part can pass or fail, depending on how
much of it the burst covers.

Declaration
~~~~~~~~~~~

A declaration passes (tag, ``lag_re``, ``lag_im``) of the declaring block to
the arctangent queue and asks capture control for a buffer:

* granted: the carrier moves to state reserved with
  ``countdown = 613 - K B / 4`` and the granted buffer;
* refused: the carrier moves to state search disarmed with ``coh_cnt = 0``,
  so that the rest of the same burst does not declare again.

Countdown and capture
~~~~~~~~~~~~~~~~~~~~~

In state reserved each beat with ``countdown`` at zero is the first beat of
the window (the carrier moves to state capture with ``cap_beat = 0`` before
the beat is written); otherwise ``countdown`` decreases by one. In state
capture the beat's samples x_0 to x_3 are written to words 4 ``cap_beat`` + m
of the reserved buffer, and ``cap_beat`` increases. The 98th beat fills the
buffer (392 samples); the carrier then returns to state search with all tone
fields zero, and the buffer is handed to the back end.

The declaring beat ends the K-th coherent block, so the first coherent block
started K B/4 - 1 beats before it. The window therefore opens
2,500 - 48 samples after the start of the first coherent block: if that
estimate equals the FCCH start, the SCH (one frame, 1,250 symbols, after the
FCCH) starts at sample 48 of the window. The estimate can be up to 39
samples early or late, which places the SCH between samples 9 and 87 of the
window, and the correlator's search range covers all of these (see below).
A block of data that passes just before the FCCH puts the SCH one block
later in the window, where it can lie past the search range and fail its
CRC. The RSSI accumulation and the previous sample continue in every state.

Frequency correction
--------------------

``arctan_cordic`` holds a queue of four declarations. A declaration that
finds the queue full is dropped and counted in the status word. The CORDIC
takes one declaration at a time and runs 15 iterations, one a cycle, on
24-bit signed x and y:

* start: ``x = lag_re``, ``y = lag_im``, ``z = -8192``;
* iteration i = 0..14: if y >= 0, ``x' = x + (y >> i)``,
  ``y' = y - (x >> i)``, ``z' = z + A[i]``; otherwise ``x' = x - (y >> i)``,
  ``y' = y + (x >> i)``, ``z' = z - A[i]``.

``A[i] = round(atan(2^-i) * 32768 / pi)``: 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1. The result z is the angle of the lag
sum less pi/4, in units of pi/32768 radians a sample, as a 16-bit signed
word. It is sent as ``fc_data = {tag, z}`` with ``fc_valid`` high for one
cycle. Corrections leave in the order of their declarations.

z is measured on the samples as they arrive, after whatever correction the
channelizer already applies, so it is the residual offset of the carrier.
The channelizer adds it to the correction that it holds (see the interface
document, section Frequency-correction output). The block keeps no
correction of its own.

Capture control
---------------

Capture control owns the two capture buffers. A buffer is free, reserved by
one carrier (reserved or capturing), full (waiting for the back end) or in
the back end. It also keeps at most one waiting carrier.

A declaration of carrier c is granted or refused by this rule, where F is
the number of free buffers:

* the waiting carrier is c: granted if F >= 1, and the waiting carrier is
  cleared; refused otherwise;
* another carrier waits: granted if F >= 2 (one buffer stays for the waiting
  carrier); refused otherwise, and the waiting carrier is kept;
* no carrier waits: granted if F >= 1; refused otherwise, and c becomes the
  waiting carrier.

A grant takes buffer A if it is free, else B. Every refusal is counted in the
status word.

The waiting carrier expires when it stops declaring, for example because its
signal has faded or its stream pauses, so that it cannot
hold a buffer back for good. Capture control marks the frame number
(``tdma_frame[23:10]``) of the beat with which the carrier becomes the
waiting carrier, and marks it again whenever that carrier declares and is
refused. An accepted beat of any carrier whose frame number is 12 or more
frames after the mark, modulo 16,384, clears the waiting carrier before its
own declaration, if any, is decided. Twelve frames are more than the 10 or
11 frames between the FCCH bursts of a carrier. The frame timer runs for
every carrier, so the claim expires even when the waiting carrier's beats
stop. Beats of disabled carriers are not accepted and do not count. A gap
of 16,384 frames (75 s) or more with no accepted beat at all can hide the
expiry until the timer has moved on by 12 frames again.

Nothing else in the block reads the frame number, so the tone detector,
the RSSI windows and the capture windows go on unchanged through a wrap or a
jump of the timer. How a jump acts on the waiting carrier is given in the
Corvallis-BSIC interface, section Burst time.

With n carriers whose bursts are frame-aligned and declare in a fixed order,
and both buffers free again before each occasion, the first carrier in that
order is served at every occasion and the others in turn through the
waiting carrier, so each carrier is served at least once in every n - 1
occasions (every second occasion for three carriers).

Buffer sample words hold ``{8'b0, I, Q}``. The tdma_frame value of the beat
that opens a window is kept with the buffer and reported with the burst.

Burst sequencer
---------------

Full buffers are taken in the order in which they filled. A full buffer is
handed over to the correlator when the back end is idle and no SB report is
waiting to enter the report queue. The burst then runs through correlation,
channel estimation, equalization, decoding and the report, and the buffer is
released to capture control once the equalizer has read its last sample. The
next burst's correlation can start at that point, while the decoder
finishes the previous burst.

The sequencer drives the enables of the three clock gates (correlator with
channel estimator, equalizer, decoder), each high only while its phase runs,
plus the cycles that its pipeline needs to drain.

It measures three figures and keeps the largest of each since the core
reset, for the status word:

* burst cycles, from the handover to the release;
* wait cycles, from the buffer becoming full to its handover;
* latency cycles, from the registered channel estimate to the SB report
  entering the report queue.

Correlator
----------

The training sequence t_0..t_63 of the SCH is the extended training sequence
of the synchronization burst (3GPP TS 45.002, Multiplexing and multiple
access on the radio path, section 5.2.5), as the hexadecimal word
``B962040F2D45761B`` with t_0 the most significant bit. Its symbols are
``a_m = 1 - 2 t_m``. With the differential encoding of GSM, the modulated
signal of raw bits d_n is close to ``j^n (1 - 2 d_n)`` passed through a
short pulse, so the receiver's symbols are the raw bits, with the j^n
rotation removed. The reference is ``ref_m = j^m a_m``.

For an offset c (sample index in the buffer) the correlation is

``C(c) = sum over m = 0..63 of r[c + 2m] * conj(ref_m)``

with ``conj(ref_m) = j^-m a_m``, so each product is an I/Q swap and sign
change of the sample: for m mod 4 = 0, 1, 2, 3 the rotated sample is
(I, Q), (Q, -I), (-I, -Q), (-Q, I), then multiplied by a_m. C has 19-bit
signed parts.

The search covers the 96 offsets c = 84..179. A pass reads the samples
r[b + 2i], i = 0..CORR_LANES+62, one a cycle, and lane l accumulates offset
b + 2l from reads i = l..l+63. Passes take the even offsets first
(b = 84, 84 + 2 CORR_LANES, ...) and then the odd ones (b = 85, ...);
ceil(48 / CORR_LANES) passes cover each parity, and lanes that fall beyond
offset 178 (even) or 179 (odd) are discarded. With four lanes a burst takes
24 passes of 67 reads.

Channel estimator
-----------------

The energy of an offset is ``e(c) = (C_I(c) >> 6)^2 + (C_Q(c) >> 6)^2`` and
the energy of a five-tap window starting at d is
``W(d) = e(d) + e(d+2) + e(d+4) + e(d+6) + e(d+8)``. The windows are
examined in the order d = 84, 86, ..., 170, then 85, 87, ..., 171, and the
first window with the largest energy is selected.

Tap k (k = 0..4) of the selected window follows equation (1) of the
reference paper on the software/hardware codesign of the MLSE equalizer
for GSM/GPRS, section III.3.1, which sums only the 64 - k products that lie
inside the training sequence. The full correlation C(d + 2k) holds k surplus
products, which are subtracted:

``T_k = C(d + 2k) - sum over m = 64-k..63 of r[d + 2k + 2m] * conj(ref_m)``.

The surplus products use the four samples r[d + 128], r[d + 130],
r[d + 132] and r[d + 134], which are read again after the selection.

The taps are scaled by a shift s of the burst's own. M is the largest
magnitude among the ten parts of T_0 to T_4, and p the position of its
leading one (2^p <= M < 2^(p+1), with p = 0 for M = 0). The shift is
``s = max(0, p - 6 + H)``, and the taps are
``tap_k = sat_8(rnd_away(T_k, s))`` for each of I and Q. A part is at most
64 x 2048 = 2^17 in magnitude, so s is 0 to 14. Whenever s is above zero,
the largest tap part lies between 2^(6-H) and 2^(7-H) - 1 in magnitude
before rounding, so only at H = 0 can a tap saturate, and then only a
positive part that rounds to 128. The leading one of M is that of the
bitwise OR of the ten magnitudes, so no comparison is needed.

The samples keep the level differences between carriers, which can exceed
40 dB within one scan, so no single shift suits every burst. The headroom
sets the scale of the taps against the branch metric, which saturates at a
difference of 128. At H = 0 a single symbol error on the main tap already
saturates it, the reliabilities then carry no information, and noisy bursts
fail to decode. H = 2 decodes best in the model's measurements (reference
model description, section Tap headroom), and H = 3 loses precision in the
small taps.

The channel estimate is registered with the shift and the window start d.
The value ``d - 84`` (0 to 87) is reported as the burst timing.

Equalizer
---------

The equalizer runs over the 148 symbol positions n of the burst. Position n
is sampled at buffer word ``w_n = d - 84 + 2n`` (0 to 381), so position 42,
the first training symbol, falls on the selected window start.

Received samples
~~~~~~~~~~~~~~~~

The sample is derotated by ``j^-q`` with ``q = (n + 2) mod 4`` (the rotation
j^(n - 42) relative to the training sequence, as in the correlation), in
13-bit parts r, and scaled to the taps with the burst's shift:
``y = r x 2^(6 - s)`` for s < 6 and ``y = r >> (s - 6)`` otherwise, for each
part. Every expected value below has parts of at most 5 x 128 = 640 in
magnitude, and a difference of 128 or more saturates the branch metric, so
y can be clamped at any bound of 768 or more without changing a metric.

Expected values
~~~~~~~~~~~~~~~

The taps are rotated by ``j^-k``: ``h_k = tap_k * j^-k`` (9-bit parts). For
a branch index beta (five bits, b4 the newest symbol d_n down to b0 the
oldest d_(n-4)) the expected value is

``e(beta) = sum over k = 0..4 of (1 - 2 b_(4-k)) h_k``.

Flipping all five bits negates e, so a table of 16 entries (b4 = 0) holds
every value. The table is built once a burst from the registered taps.

Branch metrics
~~~~~~~~~~~~~~

``BM(beta) = min(1023, q_I^2 + q_Q^2)`` with ``q = |y - e| >> 2`` for
each of I and Q, 10 bits, saturating. This is close to the squared distance
divided by 16, and the quarter step keeps each square to five bits. At a
known position the branch metric of every branch whose newest symbol
differs from the known bit is 1023. The known positions are 0, 1, 2 (tail,
0), 42 to 105 (training, t_(n-42)) and 145, 146, 147 (tail, 0).

Once either part of the difference reaches 128 in magnitude, its quarter is
32 and the metric saturates, so an implementation needs only squares of
0 to 31, and the result is the same.

Trellis
~~~~~~~

The state after position n is ``s = 8 d_n + 4 d_(n-1) + 2 d_(n-2) +
d_(n-3)``. The new state s' has the two predecessors ``p_x = 2 (s' & 7) +
x`` (x = 0, 1, the oldest bit), and the branch from p_x to s' has the index
``beta = 2 s' + x``. The decoder's trellis is wired the same way, so both use
``acs_array``.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

State metrics are 12-bit modulo numbers, lower being better. For each s':

* candidates ``c_x = (m(p_x) + BM(2 s' + x)) mod 4096``;
* ``diff = (c_1 - c_0) mod 4096``; the decision is x = 0 when diff < 2048
  (ties included) and x = 1 otherwise;
* the metric difference is ``delta = diff`` for x = 0 and ``4096 - diff``
  for x = 1;
* clamp: with ``lim = (best(n-2) + 1024) mod 4096``, the selected candidate c
  is replaced by lim when ``(c - lim) mod 4096`` lies in 1..2047.

``best(n)`` is the metric of the best state after position n, found by
modulo comparison with ties to the lower state number, and ``arg(n)`` is
that state. Before position 0 all 16 metrics are zero, and best(-1) and
best(-2) are zero.

Proof of the bound. Let b_n be the true (unwrapped) best metric after
position n. The best state at n-1 extends with a branch metric of at most
1023, so b_n <= b_(n-1) + 1023. Every new metric is a candidate of at least
b_(n-1) (branch metrics are not negative) or the clamp value b_(n-2) + 1024,
which is above b_(n-1), so b_n >= b_(n-1). The clamp keeps every metric at
most b_(n-2) + 1024, which is at most b_n + 1024. All metrics after
position n therefore lie within [b_n, b_n + 1024], and every candidate at
n + 1 within [b_n, b_n + 2047]. Two candidates thus differ by less than 2048,
which is what the modulo compare resolves, and the clamp compare and the
search for the best metric compare numbers that differ by less than 2048 as
well. Without the clamp, five saturated branch metrics (5,115) can separate
two candidates, and the compare keeps the wrong survivor.

Soft output
~~~~~~~~~~~

Each state has a register-exchange row of 16 entries, index 0 for position
n down to index 15 for position n - 15, each a hard bit and a 4-bit
reliability. Before position 0, the row of state s holds the bits of s in
entries 0 to 3 (entry i is bit 3 - i), zero hard bits elsewhere, and
reliability 15 in every entry. For new state s' with selected predecessor p
and the other predecessor q, ``r = min(15, delta >> 5)`` and

* entry 0: hard bit d_n (bit 3 of s'), reliability 15;
* entry i = 1..15: the hard bit of entry i-1 of p; its reliability is
  ``min(rel_p, r)`` where the hard bits of entry i-1 of p and q differ,
  and rel_p otherwise.

After position n (n >= 15) the entry 15 of the row of state arg(n) gives
position n - 15. The row of a state other than the best one, such as
arg(n - 2), can belong to a path that has not merged with the best path
within 15 positions after clamped steps, and then gives wrong bits.

After position 147, positions 133 to 147 are taken from the row of state
arg(147), with one exception. Position 144 takes the reliability ``min(15,
d >> 5)``, where d is the modulo difference of m(0) and m(1) after position
147 (``(m(0) - m(1)) mod 4096``, or 4096 less that when it is 2048 or
more). States 0 and 1 are the two whose bits 145 to 147 are the tail, and
they differ only in position 144, which entry 3 of every row holds at
reliability 15 by construction.

Only the 78 coded positions are passed on, in order: c(0..38) from
positions 3 to 41 and c(39..77) from positions 106 to 144. Each leaves as a
5-bit signed soft bit, ``+rel`` for hard bit 0 and ``-rel`` for hard bit 1
(a reliability of 0 gives 0).

Decoder
-------

The SCH code (3GPP TS 45.003, Channel coding, section 4.7) carries 25
information bits d(0..24), ten parity bits and four tail bits, u(0..38), in
a rate-1/2 code of 16 states: ``c(2k) = u(k) + u(k-3) + u(k-4)`` and
``c(2k+1) = u(k) + u(k-1) + u(k-3) + u(k-4)``, modulo 2, starting from
state zero.

The decoder takes the soft bits in pairs. For step k, state ``s = 8 u(k) +
4 u(k-1) + 2 u(k-2) + u(k-3)`` and branch ``beta = 2 s' + x`` as in the
equalizer, with bits b4 = u(k), b3 = u(k-1), b1 = u(k-3), b0 = u(k-4). The
expected bits are ``g0 = b4 ^ b1 ^ b0`` and ``g1 = b4 ^ b3 ^ b1 ^ b0``, and

``BM(beta) = cost(v(2k), g0) + cost(v(2k+1), g1)``

where ``cost(v, g)`` is |v| when the sign bit of v differs from g and 0
otherwise. Branch metrics are at most 30. The add, compare and select is the
equalizer's without the clamp, starting from metric 0 for state 0 and 1023
for the others.

Proof of the bound. Every state can be reached from any state in four steps,
so after step k >= 3 no metric exceeds the best metric of step k - 4 by more
than 4 x 30 = 120. Before that the initial spread of 1023 plus at most four
branch metrics (1,143) bounds it. Candidates therefore differ by at most
1,173, under 2048, and no clamp is needed.

The 16 decisions of step k are written to word k of the survivor store
(bit s' is the decision of state s'). After step 38 the traceback starts at
state 0 (the tail bits are zero): for k = 38 down to 0, u(k) is bit 3 of the
current state s, and the next state is ``2 (s & 7) + x`` with x the bit s of
word k.

The parity check follows the same section: the remainder of
``d(0) D^34 + .. + d(24) D^10 + p(0) D^9 + .. + p(9)`` divided by
``g(D) = D^10 + D^8 + D^6 + D^5 + D^4 + D^2 + 1`` must be
``1 + D + .. + D^9``, with p(i) = u(25 + i). The SB report carries d(0..24)
as decoded, a CRC flag, the burst timing and the tdma_frame value of the
window's first beat, whatever the outcome of the check. The BSIC and the
reduced frame number are the information bits in the order of the standard.

Report queue
------------

Two writers feed the queue: RSSI reports from the power integrator and SB
reports from ``sb_result``. When both offer an entry in one cycle, the SB
report is written first. An RSSI report is dropped, and counted, when the
queue holds 62 or more entries. An SB report waits for space and is never
dropped. Entries leave in the order in which they were written.

While an SB report waits, ``sb_result`` holds it and the back end stops
behind it. The burst sequencer hands over no new buffer, and a burst that
is already in correlation runs up to its registered estimate and enters the
equalizer only once the waiting report has been written, so a report is
never overwritten. The samples cannot be stalled, so capture goes on into
free buffers, and declarations that find none are refused and counted.
Because RSSI reports stop at 62 entries, two SB reports still enter a queue
that RSSI reports have filled, so the back end stops only at the third.

The output register holds the entry shown on ``rpt_data``. ``rpt_ready``
drives its load enable directly, and a prefetch register behind it is loaded
from the SRAM, so the port can move an entry in every cycle.

Configuration ring and status
-----------------------------

The ring's shift and update registers run on ``ring_clk``. The configuration
crosses to the core by a four-phase handshake: the ring holds the word in a
transfer register and raises a request, the core loads the word and raises
an acknowledge, the ring lowers the request, and the core lowers the
acknowledge. The core also returns a loaded flag. The ring starts a transfer
when an update is pending or when the synchronized loaded flag is low, and
only when both request and synchronized acknowledge are low. So each side,
on leaving its reset, causes exactly one transfer: after a core reset the
loaded flag is low and the ring sends its current word, and after a ring
reset the ring sends its default word. Neither depends on how many updates
came before. The synchronizer flip-flops have no reset, so after a reset of
one side they still show the other side's true state.

The transfer register has no reset either. It changes only when a transfer
starts, with both request and synchronized acknowledge low, and no transfer
starts while the ring is in reset or in the cycle in which it leaves it, so
the core never loads the register while it changes. A ring reset that cuts a transfer lowers
the request at once but leaves the word in place: a request that has
already entered the core's synchronizer is still taken, with the whole word
that was sent, and otherwise the core keeps its word. The default transfer
that follows the ring reset's release replaces either.

The status word crosses the other way by a second four-phase handshake
that repeats continuously: the core copies its counters into a snapshot when
it sees the request, and the ring copies the snapshot into its status
register when it sees the acknowledge. The status that a capture shifts out
is therefore at most a few hundred nanoseconds old. The snapshot and its
acknowledge take no reset, so the handshake goes on through a core reset and
the snapshot holds from its copy until the ring has loaded it. The first copy
in or after a core reset holds the cleared counters.

Clocks and resets
-----------------

``clk`` (115 MHz) runs everything but the ring. ``ring_clk`` (20 MHz) runs
the ring and is asynchronous to ``clk``. Each reset is asserted
asynchronously and released through its own ``reset_sync`` (two flip-flops),
which ``scan_mode`` bypasses. A core reset clears all core state but the
status snapshot and its acknowledge, clears the report queue, and makes the
core wait for a configuration load. A ring reset
restores the default configuration, which then reaches the core by one
transfer. The ring crossings are the only clock-domain crossings, and all go
through ``sync_2ff``.

Unit clock gates stop the correlator with the channel estimator, the
equalizer and the decoder between bursts, and bank clock gates stop every
register bank between its loads (Clock gating).

The clock tree of ``clk`` is built to a skew of 0.15 ns, so that the
registers on port paths stay near the mean arrival from which the port
budgets count. The routed tree is held to an insertion delay of at most
1.5 ns and a skew of at most 0.3 ns at the slow corner, without derates. The
insertion bound keeps small the latency that the chip's tree must match and
the share of the 5% clock derate that falls outside the common path (75 ps
at 1.5 ns).

Clock gating
------------

Every register bank that does not load in every cycle is clocked through a
clock gate of its own, so that it draws no clock power while it holds. A
bank is the set of registers that one update condition writes. Flip-flops
clocked in every cycle draw about 4.4 uW each in the workload whether they
load or hold, and a held value costs nothing behind a closed gate.

Each gate is an instance of ``clock_gate``, which holds the kit's
latch-based integrated clock gate ``sg13g2_slgcp_1``. Its latch is open
while the clock is low, so the enable is taken in the cycle before the edge
that it passes, like any register input, and the gated clock cannot glitch.
Gates are instantiated by hand in the RTL rather than inferred by synthesis,
for three reasons. Each enable is then an expression of the RTL that this
section and the tests can name, and the test enable is wired in the RTL. In
a trial on the release 1.0 RTL, synthesis with gate inference gated only the
125 bits of the front end's held sample word and left every other enable as
a multiplexer.

The rules for every gate:

- A bank of four or more bits whose update condition is not true in every
  cycle has its own gate. Smaller banks may share a gate of the same
  condition or stay on the free clock. Registers that load in every cycle
  (pipelines and free-running counters), the synchronizers and the reset
  synchronizers stay on the free clock.
- The enable is the bank's update condition, the OR of its branches, or the
  core reset (the ring's reset for a gate on ``ring_clk``). The reset term
  makes the registers take their reset values even where the reset is
  already asserted at power-up and never shows an edge.
- The registers load on every gated edge, so the gate is the only hold. No
  condition inside the bank repeats the enable.
- The test enable of every gate is ``scan_en``, so every gate is open during
  scan shift. In capture (``scan_en`` low) the gates follow their enables.
- An SRAM wrapper registers the macro's output beside the macro. The output
  changes only in the cycle after an access, so that register is gated by a
  flag that holds the previous cycle's ``A_MEN``.
- ``A_MEN`` of every macro is high only in a cycle that reads or writes it
  (Memories), so an idle macro draws only its leakage and the small clock
  power that the macro's Liberty gives with ``A_MEN`` low.

Bank clock gates
~~~~~~~~~~~~~~~~

Every gate below but ``u_transfer_word_gate`` and ``u_snapshot_gate`` also
opens in reset. Gates in
``u_correlator`` and ``u_channel_estimator`` take the free clock and the
unit enable ``corr_clk_en``, so that no register sits behind two gates. An
enable is computed in the cycle that ends with the edge that it passes, from
the registers or ports named in the last column; ``smp_valid`` and
``rpt_ready`` arrive 3.5 and 3.9 ns into that cycle. The unit gates are in
the top level: ``u_corr_gate``, ``u_dec_gate``, and for the equalizer five
gates of one enable, so that none of their subtrees needs more levels than
the free tree. ``u_eq_gate`` clocks its control and add-compare-select
array, ``u_eq_metrics_gate`` and ``u_eq_table_gate`` its branch metrics and
their table of expected values, and ``u_eq_exchange_gate`` and
``u_eq_exchange_upper_gate`` rows 0 to 7 and 8 to 15 of its register
exchange.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 6 40 14

   * - instance
     - gate
     - registers
     - bits
     - enable
     - enable from
   * - ``u_sample_frontend``
     - ``u_held_gate``
     - held_tag, held_data, held_frame
     - 125
     - smp_valid
     - port smp_valid
   * - ``u_sample_frontend``
     - ``u_stage_gate``
     - read_tag, read_data, read_frame, write_tag, write_data, write_frame
     - 250
     - phase == 0 and (held_valid or stage_live)
     - registers
   * - ``u_sample_frontend``
     - ``u_context_valid_gate``
     - context_valid
     - 32
     - cfg_load, or phase == 3 and write_valid
     - registers
   * - ``u_sample_frontend``
     - ``u_context_even_gate``
     - context_even
     - 64
     - phase == 2
     - registers
   * - ``u_sample_frontend``
     - ``u_context_odd_gate``
     - context_odd
     - 52
     - phase == 3
     - registers
   * - ``u_sample_frontend``
     - ``u_sram_wdata_gate``
     - sram_wdata
     - 64
     - phase == 1 or phase == 2
     - registers
   * - ``u_sample_frontend.u_context``
     - ``u_rdata_gate``
     - rdata
     - 64
     - access (the request of the cycle before)
     - registers
   * - ``u_sample_frontend.u_power``
     - ``u_log_gate``
     - excess, fraction
     - 11
     - phase == 2
     - registers
   * - ``u_sample_frontend.u_power``
     - ``u_rssi_code_gate``
     - rssi_code
     - 8
     - phase == 3
     - registers
   * - ``u_capture_control``
     - ``u_frame_gate``
     - waiting_frame
     - 14
     - refused and (waiting_match or not waiting_live)
     - front-end logic
   * - ``u_capture_control``
     - ``u_tag_gate``
     - waiting_tag
     - 5
     - refused and not waiting_live and not cfg_load
     - front-end logic
   * - ``u_capture_control``
     - ``u_write_gate``
     - write_active, write_index, write_samples
     - 99
     - cfg_load or cap_valid or write_active
     - front-end logic
   * - ``u_capture_control``
     - ``u_beat_gate``
     - write_buffer, write_beat
     - 8
     - cap_valid and not cfg_load
     - front-end logic
   * - ``u_capture_control``
     - ``u_stamp_gate``
     - owner, stamp (both buffers)
     - 58
     - cap_valid and cap_beat == 0
     - front-end logic
   * - ``u_capture_control.u_buffer_a``
     - ``u_rdata_gate``
     - rdata
     - 32
     - access
     - registers
   * - ``u_capture_control.u_buffer_b``
     - ``u_rdata_gate``
     - rdata
     - 32
     - access
     - registers
   * - ``u_correlator``
     - ``u_read_gate``
     - corr_rd_en, corr_rd_addr, read_index
     - 17
     - corr_clk_en and (corr_start or corr_rd_en)
     - registers
   * - ``u_correlator``
     - ``u_read_base_gate``
     - read_base
     - 8
     - corr_clk_en and (corr_start or corr_rd_en and read_last)
     - registers
   * - ``u_correlator``
     - ``u_pass_base_gate``
     - pass_base
     - 8
     - corr_clk_en and control_pipe[1].active and control_pipe[1].first
     - registers
   * - ``u_correlator.g_lane[0..1].u_lane``
     - ``u_sum_gate``
     - sum_re, sum_im
     - 38 each
     - corr_clk_en and the lane's enable (control_pipe[lane + 1].active)
     - registers
   * - ``u_channel_estimator``
     - ``u_lane_gate``
     - lane_index, lane_stepping, lane_offset
     - 11
     - corr_clk_en and (pass_valid or lane_stepping)
     - registers
   * - ``u_channel_estimator``
     - ``u_stage1_gate``
     - offset1, value1
     - 46
     - corr_clk_en and step
     - registers
   * - ``u_channel_estimator``
     - ``u_stage2_gate``
     - offset2, square_re, square_im, history
     - 244
     - corr_clk_en and valid1
     - registers
   * - ``u_channel_estimator``
     - ``u_partial_gate``
     - partial1 to partial4, energy_count
     - 103
     - corr_clk_en and valid2
     - registers
   * - ``u_channel_estimator``
     - ``u_best_energy_gate``
     - have_best, best_energy, best_start
     - 35
     - corr_clk_en and (pass_valid and pass_base == 84, or take)
     - estimator logic
   * - ``u_channel_estimator``
     - ``u_read_gate``
     - est_rd_en, est_rd_addr, read_count
     - 12
     - corr_clk_en and (start_reads or est_rd_en)
     - registers
   * - ``u_channel_estimator``
     - ``u_best_gate``
     - best
     - 190
     - corr_clk_en and (take or sample_valid or rounding)
     - estimator logic
   * - ``u_channel_estimator``
     - ``u_magnitude_gate``
     - magnitude_or
     - 18
     - corr_clk_en and sample_valid
     - registers
   * - ``u_channel_estimator``
     - ``u_shift_gate``
     - shift
     - 4
     - corr_clk_en and taps_ready
     - registers
   * - ``u_channel_estimator``
     - ``u_estimate_gate``
     - est_taps, est_shift, est_start
     - 92
     - corr_clk_en and rounded_all
     - registers
   * - ``u_arctan_cordic``
     - ``u_queue_gate``
     - queue
     - 196
     - push
     - front-end logic
   * - ``u_arctan_cordic``
     - ``u_vector_gate``
     - busy, step, x, y, z
     - 69
     - take or busy
     - registers
   * - ``u_arctan_cordic``
     - ``u_tag_gate``
     - tag
     - 5
     - take
     - registers
   * - ``u_burst_sequencer.g_buffer[0..1]``
     - ``u_wait_gate``
     - waiting, wait_count
     - 13 each
     - fill or take or (waiting and wait_count not at its maximum)
     - capture logic
   * - ``u_burst_sequencer.g_buffer[0..1]``
     - ``u_stamp_gate``
     - waiting_tag, waiting_stamp
     - 29 each
     - fill
     - capture logic
   * - ``u_burst_sequencer``
     - ``u_front_gate``
     - front_busy, front_buffer, release_buffer, burst_count
     - 15
     - handover or eq_read_done or (front_busy and burst_count not at its maximum)
     - registers
   * - ``u_burst_sequencer``
     - ``u_burst_gate``
     - burst_tag, burst_stamp, burst_timing
     - 36
     - decode
     - registers
   * - ``u_burst_sequencer``
     - ``u_front_latency_gate``
     - front_latency
     - 9
     - est_valid or (estimated and front_latency not at its maximum)
     - registers
   * - ``u_burst_sequencer``
     - ``u_back_latency_gate``
     - back_latency
     - 9
     - decode or (back_busy and back_latency not at its maximum)
     - registers
   * - ``u_burst_sequencer``
     - ``u_max_wait_gate``
     - max_wait
     - 12
     - handover and wait_count[first_full] > max_wait
     - registers
   * - ``u_burst_sequencer``
     - ``u_max_burst_gate``
     - max_burst
     - 12
     - eq_read_done and the finished burst's count (burst_count + 1, held at its maximum) > max_burst
     - registers
   * - ``u_burst_sequencer``
     - ``u_max_latency_gate``
     - max_latency
     - 9
     - sb_written and back_busy and back_latency > max_latency
     - registers
   * - ``u_report_queue``
     - ``u_rssi_held_gate``
     - rssi_held
     - 64
     - rssi_valid
     - registers
   * - ``u_report_queue``
     - ``u_rpt_data_gate``
     - rpt_valid, rpt_data
     - 65
     - (rpt_ready or not rpt_valid) and (rpt_valid or prefetch_valid or fetched_valid)
     - port rpt_ready
   * - ``u_report_queue``
     - ``u_prefetch_gate``
     - prefetch, taken_ptr
     - 71
     - take_fetched
     - port rpt_ready
   * - ``u_report_queue``
     - ``u_write_ptr_gate``
     - write_ptr
     - 7
     - store_write
     - registers
   * - ``u_report_queue``
     - ``u_read_ptr_gate``
     - read_ptr
     - 7
     - store_read
     - port rpt_ready
   * - ``u_report_queue.u_queue_store``
     - ``u_rdata_gate``
     - rdata
     - 64
     - access
     - registers
   * - ``u_sb_result``
     - ``u_entry_gate``
     - entry_tag, entry_crc_ok, entry_info, entry_timing, entry_stamp
     - 62
     - info_valid
     - registers
   * - ``u_config_ring``
     - ``u_cfg_gate``
     - cfg_enable, cfg_rssi_log2, cfg_block_beats, cfg_coh_blocks, cfg_tap_headroom, cfg_loaded
     - 47
     - config_take
     - registers
   * - ``u_config_ring``
     - ``u_snapshot_gate``
     - snapshot
     - 64
     - status_req_sync and not status_ack, with no reset term
     - registers
   * - ``u_config_ring``
     - ``u_sb_count_gate``
     - sb_count
     - 8
     - ev_sb
     - registers
   * - ``u_config_ring``
     - ``u_crc_fail_count_gate``
     - crc_fail_count
     - 8
     - ev_crc_fail
     - registers
   * - ``u_config_ring``
     - ``u_refusal_count_gate``
     - refusal_count
     - 6
     - ev_refusal and the count below its maximum
     - registers
   * - ``u_config_ring``
     - ``u_rssi_drop_count_gate``
     - rssi_drop_count
     - 6
     - ev_rssi_drop and the count below its maximum
     - report-queue logic
   * - ``u_config_ring (ring_clk)``
     - ``u_ring_shift_gate``
     - ring
     - 64
     - capture or shift
     - ring registers
   * - ``u_config_ring (ring_clk)``
     - ``u_config_word_gate``
     - config_word
     - 45
     - update
     - ring registers
   * - ``u_config_ring (ring_clk)``
     - ``u_transfer_word_gate``
     - transfer_word
     - 45
     - config_start, with no reset term
     - ring registers
   * - ``u_config_ring (ring_clk)``
     - ``u_status_word_gate``
     - status_word
     - 64
     - status_req and status_ack_sync
     - ring registers

The 62 bank gates hold 2935 register bits. This table gives release 1.1.
Release 1.2 adds bit 45 to ``config_word`` and ``transfer_word``, 46 bits
each, and 2937 bits in all. While no beat arrives, no
burst is in the back end, no report waits and the ring's pins are quiet,
every bank gate is closed but seven. ``u_context_even_gate``,
``u_context_odd_gate`` and the two gates of ``u_power`` open once and
``u_sram_wdata_gate`` twice in each four-cycle frame of the front end,
because their words follow the frame whether a beat moves or not.
``u_snapshot_gate`` and ``u_status_word_gate`` open once in each status
transfer, which the ring repeats without a pause.

Enable timing
~~~~~~~~~~~~~

A gate sits at the root of its bank's subtree, so its clock arrives earlier
than the bank's registers' clocks by the latency of that subtree, 0.6 to
0.9 ns at the slow corner with the gate's own delay. The enable path is timed to the gate's clock pin as a clock-gating
setup check at the slow corner and a clock-gating hold check at the fast
corner. Enables that come from the sample ports (``smp_valid``) arrive 3.5 ns
into the cycle. The clock tree balances the gated branches against the free
ones within the skew bound of Clocks and resets, and the insertion bound of
1.5 ns holds for both. The subtrees behind the gates set the insertion, so
the tree aims at 80 ps of slew at the register pins, which keeps their
levels fast.

Scan
----

Every flip-flop is replaced by a scan flip-flop (``sg13g2_sdfrbp_1``) after
the floorplan and stitched by location after the first global placement
into nine chains: eight on ``clk`` (gated branches included) and one on
``ring_clk``. No chain crosses between the clocks, and no chain ends on the
first stage of a synchronizer. ``scan_en`` selects shift, ``scan_in[8:0]``
and ``scan_out[8:0]`` carry the chains, and ``scan_mode`` bypasses the reset
synchronizers. Shift runs at 25 MHz on both clocks.

Memories
--------

All five memories are single-port SRAM macros of the kit, each behind a
wrapper that ties the BIST inputs inactive, ties A_DLY to 1, writes whole
words and registers the read data beside the macro. Each unit raises the
wrapper's request, which drives A_MEN, only in a cycle that reads or writes
the macro. At the typical corner an access costs 18 to 57 pJ, depending on
the macro, and a clock edge with A_MEN low under 3 pJ.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - use
     - accesses
   * - carrier context
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - two words a carrier
     - two reads and two writes a beat
   * - capture buffers A and B
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one sample a word, 392 of 512 words
     - four writes a beat while capturing, one read a cycle in the back end
   * - survivor store
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - the decoder's decisions, one word a step, 39 words
     - one write a decoder step, one read a cycle in the traceback
   * - report queue
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 report entries
     - one write or one read a cycle

The equalizer keeps its survivors in the register-exchange rows, because the
reliabilities need them and the decoder takes the soft bits in order, so the
survivor store holds the decoder's decisions only.

Unit interfaces
---------------

The top ``corvallis_bsic`` instantiates the units below. ``sample_frontend``
contains ``power_integrator``, ``tone_detector`` and the context SRAM.
``capture_control`` contains both capture buffers. ``equalizer`` contains
``eq_branch_metrics``, one ``acs_array`` with the clamp and
``sova_exchange``. ``decoder`` contains ``dec_branch_metrics``, one
``acs_array`` without the clamp, the survivor store and ``traceback``.
``report_queue`` contains the queue SRAM. The correlator with the channel
estimator, the equalizer and the decoder run on gated clocks. All other
core units run on ``clk``.

All signals below are active high and on the core clock, except where the
ring clock is named. A pulse is high for one cycle. Every SRAM read is
registered beside its macro, so read data appears two cycles after the
request: a request in cycle t gives data in cycle t + 2.

Configuration fields leave ``config_ring`` decoded and clamped:
``cfg_enable[31:0]``, ``cfg_rssi_log2[3:0]`` (N, 4 to 8),
``cfg_block_beats[3:0]`` (B/4, 2 to 10), ``cfg_coh_blocks[3:0]``
(K, 1 to 8, or 0 with S set from release 1.2) and ``cfg_tap_headroom[1:0]`` (H, 0 to 3), with ``cfg_loaded``
(high from the first load after the core reset) and the pulse ``cfg_load``, which is high
in the cycle in which new values appear.

.. list-table:: Signals between units
   :header-rows: 1
   :widths: 26 18 56

   * - signals
     - from, to
     - meaning
   * - ``decl_valid``, ``decl_tag[4:0]``, ``decl_lag_re[21:0]``,
       ``decl_lag_im[21:0]``
     - front end to ``arctan_cordic``
     - pulse per declaration with the declaring block's lag sums
   * - ``resv_req``, ``resv_tag[4:0]``; ``resv_grant``, ``resv_buffer``
     - front end to and from ``capture_control``
     - reservation request (pulse) and its answer in the same cycle
   * - ``beat_valid``, ``beat_frame[13:0]``
     - front end to ``capture_control``
     - pulse per accepted beat, in the cycle in which its reservation
       request would be made, with its carrier on ``resv_tag`` and its
       frame number (``tdma_frame[23:10]``) on ``beat_frame``
   * - ``cap_valid``, ``cap_buffer``, ``cap_beat[6:0]``,
       ``cap_samples[95:0]``, ``cap_tag[4:0]``, ``cap_stamp[23:0]``
     - front end to ``capture_control``
     - pulse per captured beat; samples as on ``smp_data``; the stamp is the
       beat's ``tdma_frame``. Capture control writes the four words in the
       next four cycles
   * - ``rssi_valid``, ``rssi_entry[63:0]``
     - front end to ``report_queue``
     - pulse per closed RSSI window with the complete report entry
   * - ``full_valid``, ``full_buffer``, ``full_tag[4:0]``,
       ``full_stamp[23:0]``
     - ``capture_control`` to ``burst_sequencer``
     - pulse when the last word of a window is written
   * - ``release_valid``, ``release_buffer``
     - ``burst_sequencer`` to ``capture_control``
     - pulse when the buffer becomes free
   * - ``rd_en``, ``rd_buffer``, ``rd_addr[8:0]``; ``rd_data[23:0]``
     - ``burst_sequencer`` to ``capture_control``
     - buffer read port; data two cycles after the request
   * - ``corr_start``; ``corr_rd_en``, ``corr_rd_addr[8:0]``
     - sequencer to and from ``correlator``
     - start pulse, then the correlator's reads through the sequencer
   * - ``pass_valid``, ``pass_base[7:0]``, ``pass_corr[38*CORR_LANES-1:0]``,
       ``corr_done``
     - ``correlator`` to ``channel_estimator``
     - pulse at the end of each pass with the lane results (lane l in bits
       38l+37:38l, I above Q, each 19-bit signed) and the offset of lane 0;
       ``corr_done`` pulses after the last pass
   * - ``est_rd_en``, ``est_rd_addr[8:0]``
     - ``channel_estimator`` to sequencer
     - the four surplus reads
   * - ``est_valid``, ``est_taps[79:0]``, ``est_shift[3:0]``,
       ``est_start[7:0]``
     - ``channel_estimator`` to sequencer and ``equalizer``
     - pulse when the taps are registered; tap k in bits 16k+15:16k, I above
       Q, 8-bit signed; the shift is s (0 to 14) and the start d (84 to
       171). Taps, shift and start hold until the next estimate
   * - ``eq_start``; ``eq_rd_en``, ``eq_rd_addr[8:0]``; ``eq_read_done``
     - sequencer to and from ``equalizer``
     - start pulse, reads through the sequencer, pulse after the last read
   * - ``soft_valid``, ``soft_bit[4:0]``
     - ``equalizer`` to ``decoder``
     - pulse per coded bit, c(0) first, 5-bit signed
   * - ``dec_start``
     - sequencer to ``decoder``
     - pulse that resets the decoder for a new burst, at least one cycle
       before the first soft bit
   * - ``info_valid``, ``info_bits[34:0]``
     - ``decoder`` to ``sb_result``
     - pulse with u(0..34), u(k) in bit k
   * - ``burst_tag[4:0]``, ``burst_stamp[23:0]``, ``burst_timing[6:0]``
     - sequencer to ``sb_result``
     - the current burst's carrier, window stamp and d - 84, held until the
       next handover
   * - ``sb_valid``, ``sb_entry[63:0]``; ``sb_ready``
     - ``sb_result`` to and from ``report_queue``
     - SB entry offered until accepted
   * - ``sb_pending``
     - ``sb_result`` to sequencer
     - an SB entry is waiting
   * - ``sb_written``
     - ``report_queue`` to sequencer
     - pulse when an SB entry is written
   * - ``corr_clk_en``, ``eq_clk_en``, ``dec_clk_en``
     - sequencer to the clock gates
     - registered enables
   * - event pulses ``ev_sb``, ``ev_crc_fail``, ``ev_refusal``,
       ``ev_rssi_drop``, ``ev_fc_drop``; ``max_burst[11:0]``,
       ``max_latency[8:0]``, ``max_wait[11:0]``
     - units to ``config_ring``
     - status counters are kept in the core half of ``config_ring``

``acs_array`` has the parameter ``CLAMP`` and these ports: ``init`` (pulse
that loads ``init_metrics[191:0]``, state s in bits 12s+11:12s), ``step``
(pulse with ``bm[319:0]``, branch beta in bits 10 beta+9:10 beta), and the
registered results of a step, valid in the cycle after it: ``metrics``,
``decision[15:0]`` (bit s'), ``delta[175:0]`` (11 bits a state),
``best_state[3:0]`` (arg(n-2)) and ``current_best_state[3:0]`` (the
state with the best of the registered metrics, which is arg(n) once step n
is registered).

Budgets
-------

Cycles per burst
~~~~~~~~~~~~~~~~

A burst occupies the back end from the handover of its buffer to the
correlator until the release of the buffer after the equalizer's last read.
With L = ``CORR_LANES`` lanes a pass takes 63 + L reads, and each parity
takes ceil(48 / L) passes. The estimator adds about 20 cycles (window energy
of the last pass, four surplus reads, subtraction, rounding), and the
equalizer reads 148 samples after building its table.

.. list-table::
   :header-rows: 1

   * - lanes
     - passes
     - correlation reads
     - burst cycles, estimated
   * - 2
     - 48
     - 3,120
     - about 3,300
   * - 4
     - 24
     - 1,608
     - about 1,790
   * - 8
     - 12
     - 852
     - about 1,030

The first synthesis of the whole block counted about 50,000 cells, far
above the 32,000 first planned, so ``CORR_LANES`` is set to two, the lane
count nearest that size (each lane is about 330 cells). The cycle budget is
then at most 3,300 cycles a burst, against 1,900 for four lanes. Any later
change of the estimator or the sequencer must add no cycle, because the
workload takes 3,295.

Latency
~~~~~~~

From the registered channel estimate to the SB report in the queue, without
contention:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - expected-value table
     - 2
   * - first reads and branch-metric pipeline
     - 6
   * - equalizer, 148 positions
     - 148
   * - flush of positions 133 to 144
     - 14
   * - last decoder steps and the survivor store write
     - 4
   * - traceback, 39 reads and the SRAM latency
     - 41
   * - CRC and report entry
     - 2
   * - report queue write
     - 1
   * - total (limit 300)
     - 218

Clocks of the ring
~~~~~~~~~~~~~~~~~~

A configuration takes 66 ``ring_clk`` cycles to shift and update, and then
about two ring and four core cycles per handshake phase. The status copy is
renewed every six ring cycles.

Cells and area
~~~~~~~~~~~~~~

The planned size is the measured one: at two lanes the block synthesizes
to about 47,900 cells (47,853 at release 1.0), of which 5,675 are
flip-flops, and about 53,500 stand after placement, repair and the clock
trees. The run record synthesis-lanes gives the counts by unit, at 47,260
cells and 5,636 flip-flops, of which about 8,400 are buffers and
inverters. The equalizer takes about half of the logic: its 32
branch-metric units, the two 16-state add-compare-select arrays and the
register-exchange rows (960 flip-flops). Every flip-flop becomes a scan
flip-flop of 68.9 um2, so the cells of the netlist frozen for the outline
take 775,000 um2 and the five SRAMs 288,545 um2.

Floorplan
---------

North is up. The wide ports leave on the south edge, in the channelizer's
pin order (sample, timer, correction) from west to east and then the
measurement buffer's (report). Clocks, resets, the ring and the scan ports
leave on the west edge. ``flow/pin_order.py`` writes the pin order from the
port lists.

The outline is set from the synthesized cell area at 54% utilization and
1.6:1. With the figures above the core is 1,775.04 by 1,107.54 um, inside a
die of 1,795.20 by 1,122.66 um.

.. code-block:: text

   +------------------------------------------------------------------+
   |[carrier context R0]      [survivor R0]        [capture A R0     ]|
   |  front end, tone,          decoder,             120 um channel    |
   |  RSSI, CORDIC              traceback           [capture B MX     ]|
   |         equalizer: branch metrics, ACS, exchange rows            |
   |  capture control     correlator, estimator, sequencer            |
   |  ring (west)            sb_result, report  [report queue MX    ] |
   +-- smp_* tdma_frame fc_* ---- rpt_* --+---------------------------+

The north row holds the carrier context at the west corner, the survivor
store above the decoder and capture buffer A at the east corner, all R0 with
their pins facing south. Capture buffer B stands at the east edge below A,
mirrored (MX) so that its pins face A's across the channel between them,
whose west end opens towards the correlator and the channel estimator. The
report queue on the south edge at the east end, mirrored (MX) so
that its pins face north, with the report pins ending just west of it. No
macro is rotated. Every pin edge that faces another macro has a channel of
at least 120 um: two 40 um halos and 40 um of rows for the output
registers, tie cells and hold-delay cells, because a long wire from an SRAM
output breaks its load limit. The equalizer sits in the open middle, away
from the SRAM strips that block Metal2 to Metal4.

Power grid
----------

Metal1 rails in the rows, Metal5 horizontal straps over the core at a
regular pitch and over each SRAM where they cross its Metal4 supply pins
(VDD!, VDDARRAY! and VSS!; the 64x64's array supply band is 18.9 um tall),
and TopMetal1 vertical straps that carry the block's supply pins. Signals
use Metal1 to Metal5. TopMetal2 is left to the chip. The block is one flat
level, so the whole 3% static IR-drop budget per rail is its own.

Speed grade 140 MHz
-------------------

Release 1.3 is a second implementation of release 1.2's function for a
faster part: the same RTL (release 1.2's patched sources), the same pins,
pin order, outline, macro places and power grid, with its own placement,
clock tree and routing, signed off with ``clk`` at 7.142 ns (140 MHz) at
the slow corner. Release 1.2 stays the 115 MHz part. The grade's limits
differ from the block's in the period of ``clk``, in the bound of every
crossing and reset path (7.142 ns in both modes) and in power (at most
32.6 mW on the workload, the block's 26.8 mW scaled to the faster clock).
The port budgets stay in absolute time: 3.5 ns on the sample and timer
inputs, 3.9 ns on the outputs and on ``rpt_ready``, 20 ns on the ring.
Uncertainty (0.26 ns for setup), the 5% derates, scan shift at 25 MHz and
the ring at 20 MHz are unchanged.

The RTL changes only where the sign-off's setup items of a path class still
fail after three different layout attempts, each recorded in the run table.
Such a change is a patch of its own, applied to a separate copy of release
1.2's patched sources, so that release 1.2's sources and build stay as they
are. It must keep every bench result bit for bit, the 3,300-cycle burst
budget and the 300-cycle latency budget.

Period budget
~~~~~~~~~~~~~

Release 1.1's sign-off timing at the slow corner, read against a period
1.553 ns shorter, leaves 342 endpoints under zero. The classes below hold
the worst of them. Each is closed at its cause.

.. list-table::
   :header-rows: 1

   * - path class
     - short by at 7.142 ns
     - cause
     - fix
   * - equalizer, ``received_q`` to ``bm`` (236 endpoints)
     - about 0.33 ns
     - about 6.8 ns of logic, largely ripple-carry chains
     - synthesis at high effort, then timing repair after the tree and at
       global route against the grade's period
   * - capture buffers, SRAM read data to ``rdata`` (48 endpoints)
     - about 0.32 ns
     - the 512x32 macro's clock-to-output (6.38 to 6.69 ns at the slow
       corner before the derate, rising with clock slew and output load);
       no logic lies on the path
     - the two macros are clocked ahead of their read registers (SRAM read
       paths, below)
   * - ACS loop, ``u_acs.metrics`` to the metrics and the exchange rows
     - about 0.15 ns
     - add, compare and select with the clamp in one cycle, the loop that
       the requirements name
     - timing-driven placement keeps the arrays and the exchange rows
       together in the open middle, and timing repair sizes the loop
   * - front-end products, estimator ``square_im`` to ``best``, CORDIC,
       correlator control
     - up to 0.21 ns
     - adders and compares of 20 to 30 bits
     - as for the equalizer
   * - core reset to the asynchronous pins (recovery), the reset bound in
       both modes, the ring crossings
     - none expected (release 1.1 kept more than 1 ns and 5 ns)
     - reset fan-out of 5,700 flip-flops through repair buffers
     - timing repair; the bound of 7.142 ns is checked in both modes

Synthesis at high effort maps the patched RTL to 43,719 cells and
928,589 um2 against 44,843 cells and 936,951 um2 at the default effort,
and its estimate rates 0.8% better. The layout's gate is that of the
block: setup at the slow corner no worse than -0.087 ns after the repair
at global route, with global-route parasitics, before detailed routing
starts.

SRAM read paths
~~~~~~~~~~~~~~~

A read of a capture buffer leaves the macro 6.4 to 6.7 ns after its clock
at the slow corner (up to 7.0 ns with the derate), and ``rdata`` must take
it 0.26 ns of uncertainty and its own setup time (about 0.33 ns) before
the next edge. With the macro and its read registers clocked together the
path misses 7.142 ns by about 0.3 ns at any placement. The grade therefore
clocks the two 512x32 macros (``u_capture_control.u_buffer_a.u_macro``
and ``u_capture_control.u_buffer_b.u_macro``) about 0.5 ns ahead of
their read registers. The tree step asks 0.55 ns, which it estimates at
the slow corner with the derates:

- their clock pins leave ``clk``'s net before the tree is built;
- after the tree, a chain of ``sg13g2_buf_8`` drives both pins: one
  beside the macros and one every 350 um back to a buffer of the free
  ``clk`` tree (no clock gate and no ``ring_clk`` buffer ahead of it) whose
  output arrives early enough, within 150 ps, chosen nearest to the macros
  among those with room under the fanout limit of 8;
- the chain may delay the other sinks of that tree buffer by at most
  25 ps, so the registers on port paths stay near the mean arrival from
  which the port budgets count;
- the tree, its skew bound of 0.15 ns and its slew aim are otherwise
  those of releases 1.1 and 1.2.

The lead costs the paths into these macros (address, data, enables) as
much as it gains on the read: at 7.142 ns they keep about 1.1 ns before
the lead (release 1.1's slack of 2.7 ns or more, less 1.553 ns), so about
0.5 ns after it. The read registers' outgoing paths and the other three
SRAMs are not moved.

Hold at the fast corner: the macro's clock-to-output is 2.30 ns or more
there, so the read data cannot reach ``rdata`` within the lead and the
registers' hold time (about 1.8 ns of margin). Into the macros, the
launching registers are clocked after the macro, so the lead adds to the
hold margin of the address, data and enable inputs. Hold repair at both
corners runs as before.

Clock check
~~~~~~~~~~~

The project's clock report measures ``clk`` over its registers and the
three SRAMs left on the tree: insertion at most 1.5 ns and skew at most
0.3 ns at the slow corner without derates, as for release 1.2. The two
capture-buffer macros are measured apart, at the slow corner without
derates: each must lead the earliest clock arrival at its own read
registers by 0.40 to 0.80 ns. At 0.40 ns, the derates on the paths that
the clocks do not share leave the read path about 0.1 ns. At 0.80 ns, the
paths into the macros keep about 0.3 ns. The sign-off's clock check
(registers on port paths near the mean arrival, clock-pin slew) applies
unchanged.

Floorplan and settings
~~~~~~~~~~~~~~~~~~~~~~

The outline, the pins and their order, the macro places and orientations,
the power grid and the placement density are release 1.2's, so the grade
drops into the same place. The sign-off compares pins, pin order and
outline with release 1.2's routed layout, and the grade's abstract view is
compared pin by pin, supply pins included, with release 1.2's, and its
macro places with release 1.2's. What changes, by stage:

- synthesis: the grade's own constraints (functional and shift mode) at
  its period, the scan ports of the functional mode at half of 7.142 ns,
  and high effort;
- placement: the block's routability target of 80% of the routing
  capacity; at 75% and below the cells spread so far that the clock tree
  took one more level and missed the insertion bound (1.547 ns at 75%);
- clock tree: the capture-buffer clocking above;
- repair: every step works against 7.142 ns, so the cell count rises; the
  64,000-cell limit and the die area bound stay.

Each shared script takes these values through a variable whose default
gives releases 1.1 and 1.2 exactly as before: ``SYNTH_EFFORT`` (unset),
``EARLY_MACROS`` (none) and ``EARLY_MACRO_LEAD``, and for the clock report
``CLOCK_EARLY_PINS`` (none).
``make signoff`` compares the DEF and GDS of both releases with the sums of
release 1.2's sign-off run.

Power scales with the clock: release 1.2's 21.93 mW at 115 MHz gives about
26.7 mW at 140 MHz before the added repair cells, under the limit of
32.6 mW. The static IR drop scales with it from 0.08% of the supply. The
grade has its own hand-off views (GDS, abstract, Liberty at both corners,
netlist, parasitics, constraints and pin order) and its own section in the
integration notes.

At 7.142 ns the core clock is almost exactly seven ring clocks, so the
bench at the grade's period sees the ring crossings at nearly one phase.
The ring and reset cases therefore also run at 7.3 ns as an extra bench.

Compact outline
---------------

Release 1.5 is a third implementation of release 1.2's function, for the
smaller slot of the chip's second floorplan: the same RTL (release 1.2's
patched sources), the same constraints (``clk`` at 8.695 ns at the slow
corner, scan shift at 25 MHz, the ring at 20 MHz), the same five SRAMs and
the same ports on the same edges in the same order, in a die of at most
1,713,000 um2, 85% of release 1.2's. Its limits are the block's with that
die-area goal. It has its own floorplan, placement, clock tree and
routing. Releases 1.2 (115 MHz) and 1.3 (140 MHz) stay as they are.

Outline
~~~~~~~

The block's outline started from 54% utilization. The compact outline
starts from the die-area goal instead, which no outline at 54% can meet
(1.969 mm2 with release 1.2's cells). Its core is the largest at 1.6:1 on
the kit's site and row grid whose die, with release 1.2's margins of
10.08 um east and west and 7.56 um north and south, stays under the goal.
The floorplan script derives it from the cell area of release 1.2's
synthesized netlist, which is also the compact layout's (43,495 cells of
746,215 um2 with every flip-flop counted as a scan flip-flop), the SRAMs'
288,545 um2 and a utilization of 62.05%. The project's floorplan check
holds the core to exactly these settings, and the sign-off holds the die
to the goal.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.5
   * - core (um)
     - 1,775.04 x 1,107.54
     - 1,633.44 x 1,020.60 (3,403 sites, 270 rows)
   * - die (um)
     - 1,795.20 x 1,122.66
     - 1,653.60 x 1,035.72
   * - die area (um2)
     - 2,015,399
     - 1,712,667 (goal 1,713,000)
   * - utilization after scan placement
     - 54.2%
     - about 63.9%
   * - utilization after the tree and repair
     - 56.3%
     - about 66.3%

The utilization is the project's measure (cell area and SRAM area over the
core), here with release 1.2's placed and routed cell areas. One more row
would add 6,251 um2 and break the goal, so the margin of 333 um2 is fixed
by the grid. The core is 1.600:1 and the die 1.597:1.

Macros
~~~~~~

The data flow and the pins set the places as for release 1.2, and the
smaller die changes none of the reasons:

- the carrier context feeds the front end, whose outputs travel to the
  capture buffers and the correlator, so it stays at the north-west corner
  beside the ring and the west pins;
- the two capture buffers stand at the east edge, facing each other across
  one channel whose west mouth opens towards the correlator and the
  channel estimator;
- the survivor store stays above the decoder in the north row;
- the report queue stays on the south edge at the east end (MX, pins
  facing north), next to the report pins.

At 1,633 um the north row still takes the context (784.48 um), the
survivor store (236.80 um) and buffer A (416.64 um), with 97.76 um of
rows on either side of the survivor store. The second 64x64 cannot share
that row, so it stays on the south edge. No macro is rotated, since their
pins are on one long edge. The layout reads the 64x64's view from the flow
platform and the 512x32's and the 256x16's from the kit, as release 1.2
does.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - lower-left corner (um)
   * - ``u_sample_frontend.u_context.u_macro``
     - R0
     - 10.08, 963.80
   * - ``u_decoder.u_survivor_store.u_macro``
     - R0
     - 892.32, 909.38
   * - ``u_capture_control.u_buffer_a.u_macro``
     - R0
     - 1,226.88, 836.82
   * - ``u_capture_control.u_buffer_b.u_macro``
     - MX
     - 1,226.88, 525.48
   * - ``u_report_queue.u_queue_store.u_macro``
     - MX
     - 858.72, 7.56

The equalizer, about half of the logic (24,100 of 43,500 cells), keeps
the open middle between the north row, the capture buffers and the south
band.

Halos and channels
~~~~~~~~~~~~~~~~~~

A halo is a placement blockage round an SRAM. On the pin edge it must
hold the pin escape, and the rows beyond it the SRAM's output registers,
hold-delay cells and tie cells:

- output load: an SRAM output may drive 64 fF. At 0.173 fF/um of routed
  signal wire and about 3 fF for a flip-flop's input, its register may
  stand up to about 350 um away, so the load rule does not set the width;
- read timing: the 512x32 gives its data 6.38 to 6.52 ns after the clock
  at the slow corner. With 0.26 ns of uncertainty, 5% derate and the
  register's setup, about 1.0 ns is left for the wire, so the registers
  belong in the first rows past the halo, as in release 1.2;
- pin escape: the 512x32 has 188 pins on its lower edge (78 of them BIST
  and test inputs tied inactive), 2.2 um apart on average and 0.51 um at
  the closest. Each leaves on Metal2 and turns onto Metal3 within the
  halo. A halo of 40 um crosses 95 Metal3 tracks of the block's own grid
  (0.42 um), enough for every signal pin of an edge to turn on its own
  track;
- rows: release 1.2's routed netlist holds 339 delay cells on the SRAM
  inputs and 208 output registers (14,300 um2) over the five SRAMs, plus
  the tie cells of 479 test inputs. The largest share, beside a 64x64's
  784 um edge, is about 7,200 um2, five rows at 60% density (19 um).

The pin edges therefore keep halos of 40 um, and the channel between the
facing capture buffers stays at 120 um (two halos and 40 um of rows),
because about 216 nets leave it through its west mouth. The other edges
carry no pins and need only room for the tap cells and the straps, so
their halos narrow to 20 um (``MACRO_EDGE_HALO``). In the compact
floorplan that returns 29,000 um2 of rows (1,237,000 um2 are left free,
against 1,208,000 um2 with halos of 40 um all round), opens the two
pockets beside the survivor store from 17.76 um to 57.76 um, and lowers
the cells' share of the free rows from 64.3% to 62.8% at placement and
from 67.7% to 66.1% once routed, with release 1.2's cell areas.

Placement density
~~~~~~~~~~~~~~~~~

The placer's target density caps the local density. Release 1.2 placed at
0.65 with its cells at about 52% of the free rows, a cap 1.25 times the
mean. At 62.8% the block's 0.65 would leave the placer almost no room for
its routability-driven inflation. The first placements try 0.70, which
keeps the equalizer's local density near release 1.2's, and 0.78,
release 1.2's ratio, which shortens the wires. The first global route of
each decides between them, by the budget below and the worst paths.

Pins
~~~~

The 214 south pins keep release 1.2's order from west to east and end
just west of the report queue's halo. The span of 808.6 um left for them
gives a pitch of 3.36 um (seven Metal2 tracks of the block's grid at 0.48
um), against 4.32 um in release 1.2, so they stand from x = 99.84 um to
815.52 um. The 29 west pins spread below the context SRAM's halo by the
same rule as before, at 30.24 um from y = 37.80 um to 884.52 um. Every pin
lies on the block's track grid. Each keeps its edge, its layer and its
order, and the sign-off compares the edge and order of every pin with
release 1.2's routed layout. The positions differ from release 1.2's, so
the chip reconnects them at the new outline.

Power grid
~~~~~~~~~~

The grid is release 1.2's at the same pitch: Metal1 rails, Metal5 straps
of 1.2 um every 75.6 um, TopMetal1 straps of 2.2 um every 75.6 um that
carry the supply pins, and Metal5 straps of 2.0 um every 16 um over the
SRAMs. The core has 43 TopMetal1 straps for both supplies, against 47. At
the same power (21.9 mW, 20.3 mA) each strap carries about 10% more
current over a length 8% shorter, so the static drop is estimated at about
0.09% of the supply with the straps fed over their length, as the
sign-off feeds them, and about 0.15 to 0.17% with the chip's TopMetal2
feeds at 540 um (release 1.2: 0.084% and 0.140%). The block keeps well
under a fifth of the 3% budget, and the rest is the chip's.

Routing budget
~~~~~~~~~~~~~~

Release 1.1's first global route of the clock-tree database used 32.5% of
Metal2, 32.6% of Metal3, 23.6% of Metal4 and 19.2% of Metal5, each as a
share of the capacity left after the layer adjustments (0.65, 0.5 and
0.15). Its congestion report listed 19 crowded gcell edges, 13 of them
inside the box that holds the central 90% of the equalizer's flip-flops.
The SRAMs block Metal2 to Metal4 over 17.8% of the compact core, so those
layers lose that share of their tracks while the wire length falls by
about 8% with the linear size: the same routing uses about 12% more of
each, about 36.5% of Metal2 and Metal3 and 26.5% of Metal4. The budget at
the first global route of the compact layout's clock-tree database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - budget
   * - Metal2 and Metal3, share of adjusted capacity
     - 32.5%, 32.6%
     - at most 40% each
   * - Metal4 and Metal5, share of adjusted capacity
     - 23.6%, 19.2%
     - at most 30% each
   * - crowded gcell edges in the report
     - 19
     - at most 40
   * - of them in the equalizer's box
     - 13
     - at most 26
   * - overflow after the router's rounds
     - 0
     - 0

The mouth of the channel between the capture buffers is the second place
to watch: its 120 um give about 130 usable Metal3 and 240 usable Metal5
tracks for about 216 nets and the clock.

Timing budget
~~~~~~~~~~~~~

Release 1.2 signs off with +1.227 ns of setup slack at the slow corner (in
the equalizer, ``received_q`` to ``bm``), +2.153 ns of reset recovery and
+0.117 ns of hold slack at the fast corner (into the survivor store's
data inputs). The compact layout keeps release 1.2's synthesis byte for
byte, so the equivalence hints and the rtl check hold as they stand, and
it spends none of the slack on area recovery in synthesis: the outline is
set by the goal, and the cells' share of the rows is not what limits it.
The slack pays for the denser placement instead, in detours round the
equalizer. The gates before detailed routing are the block's: setup at the
slow corner no worse than -0.087 ns after the repair at global route,
with global-route parasitics and without derates, and the worst path of
each class (equalizer, front end, capture buffers, reset recovery)
reported at placement and after the tree.

Clock tree
~~~~~~~~~~

The tree is built as for release 1.2: the kit's fanout limit of 8 on every
net, the builder's own skew aim of 0.15 ns and the same buffers. The
specification's bounds, which the project's clock report checks at the
slow corner without derates, are an insertion delay of at most 1.5 ns and
a skew of at most 0.3 ns. Release 1.2's report gives 1.446 ns and 0.148
ns over 5,451 sinks. The sinks and the clock gates are the same, and the
longest run from the west clock pin to the east column is 142 um shorter,
so the insertion is expected about 0.03 ns lower. The clock gates of the
equalizer and decoder add a stage on their branches, as in release 1.2.
The margin of about 0.08 ns is thin, so the clock report runs after the
tree and on the routed layout.

Settings by stage
~~~~~~~~~~~~~~~~~

``make GRADE=compact`` reads the compact layout's settings over the
block's and builds into its own folder. What differs from release 1.2, by
stage:

- floorplan: the cell area of release 1.2's netlist (746,215 um2) and a
  utilization of 62.05%, for the outline above, and halos of 20 um on the
  edges without pins;
- placement: a target density of 0.70;
- everything else (synthesis, scan, clock tree, routing, repair margins)
  is release 1.2's.

The sign-off configuration of release 1.5 holds the edge and order of
every pin to release 1.2's routed layout. The compact layout has its own
hand-off views and its own section in the integration notes.
