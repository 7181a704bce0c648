Mutant draws 1 to 3
===================

The sign-off's mutants check passes on its default draw (29 of 30 and 20
of 20). Three further draws (``--seed 1``, ``2`` and ``3``) were run on the
RTL and on release 1.2's patched copy, and each missed the bar of 26 of 30
over all modules, with 23, 25 and 25 caught. The control-logic bar of 14 of
20 held in every draw. The patched copy drew the same mutants as the RTL
and left the same survivors, except in control logic of draw 1, where it
left two of the four. The RTL was not changed. The survivors were applied
one at a time to the draw's mutated netlist and run through all twelve
bench runs.

Two additions catch eleven of them: a checker in the bench that watches
the top's ports, and a new case, ``faint``. Both belong to the design's own
bench, which is what counts at a release, and the bench stays at twelve
runs. Thirteen more are proved or argued to change no output. Three were
left open at first (2/99, 3/6 and 3/102). A further case,
``correction_drops``, and a fifth window of ``faint`` now catch 2/99 and
3/102 (section Dropped corrections and table entry 0). 3/6 stays open,
because no case that the bench can run places a load where it shows.

Checker on the ports
--------------------

``tb/corvallis_bsic_checks.sv`` is instantiated by the bench and reads only
the top's ports. It keeps a shadow of the configuration ring, which leaves
its reset two ``ring_clk`` edges after the rise, as the interface document
gives, and compares ``cfg_so`` with every bit that the shadow knows. Bits
that a capture loads are collected into the status word as they leave.

When an SB entry has left the report port at least 1 us before the status
was loaded, and the ring left its reset at least 1 us before that, the
status figures must lie within these bounds:

.. list-table::
   :header-rows: 1

   * - field
     - bound
     - from
   * - burst cycles
     - at least 3,268
     - 48 correlator passes of 65 reads and the equalizer's 148 reads
       (specification, sections Correlator and Equalizer)
   * - latency cycles
     - at least 187
     - the equalizer's 148 positions and the traceback's 39 reads
   * - latency cycles
     - at most 218, while ``rpt_ready`` has stayed high since the core reset
     - the total of the latency table (specification, section Latency)

The bench now holds ``cfg_shift`` and ``cfg_si`` high for the two
``ring_clk`` edges after each ring reset's release, in the ``ring_reset``
events as before and now also in the ``ring_cut`` sequence, whose next
shift shows the ring's content on ``cfg_so``. The interface document
requires the ring to ignore both.

Case faint
----------

``faint`` holds five SCH windows at headroom 0, with amplitudes of 10 to
26 and noise of 53 to 77% of the amplitude, drawn from fixed seeds of the
model's linear channel. Four decode with CRC errors and one cleanly. The
case builder (``model/faint_cases.py``) runs each window through the model
with the fault that it must show, and fails unless the SB entry changes:

* the exchange's read row from a wrong best state: bit 3 held high outside
  group 3, bit 1 of a group-3 winner cleared, or bit 0 of a group-3 winner
  swapped;
* the flush reading the row of the state eight away;
* branch 29 squaring its Q quarter with bit 0 held high;
* the decoder's state 9 deciding on its metric difference with bit 1
  inverted;
* bit 0 of the odd correlator lane's Q sum read inverted, which moves the
  clean window's taps by one step and fails its CRC;
* table entry 0 with the Q part of entry 12 at position 0, in the fifth
  window (seed ``[4343, 3414]``).

The case runs chained after ``interference``. The run record Release 1.1
found no burst that shows a wrong read row in about 11,000 noisy bursts.
Faint windows have small taps and soft values, and searches of a few
hundred of them found several that show each of these faults.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - unit
     - change
     - answer
   * - 2
     - 4
     - add-compare-select
     - bit 3 of the best state from the inverted group-3 term
     - case ``faint``
   * - 2
     - 9
     - burst sequencer
     - bit 8 of the burst count's increment stuck at 0
     - checker, burst cycles
   * - 2
     - 21
     - ring reset synchronizer
     - first stage never reset
     - checker, ring shadow, with the probe in ``ring_cut``
   * - 2
     - 28
     - add-compare-select clamp
     - bit 10 of the clamp sum stuck at 1
     - proof below
   * - 2
     - 32
     - equalizer branch metrics
     - bit 2 of branch 29's Q magnitude stuck at 1 in its square
     - case ``faint``
   * - 2
     - 93
     - equalizer
     - ``row_position`` never reset
     - argument below
   * - 2
     - 99
     - configuration ring
     - dropped-correction count not saturating
     - case ``correction_drops``
   * - 2
     - 103
     - burst sequencer
     - ``back_latency`` increment of 0
     - checker, latency at least 187
   * - 2
     - 108
     - burst sequencer
     - ``eq_tail`` cleared except at ``decode``
     - argument below
   * - 3
     - 6
     - capture control
     - ``full_valid`` raised by a last write in the cycle of a load
     - open: no case can reach it, below
   * - 3
     - 13
     - correlator lane 1
     - bit 0 of the Q sum inverted
     - case ``faint``
   * - 3
     - 16
     - correlator
     - bit 6 of ``next_base`` stuck at 0 in the pass compare
     - proof below
   * - 3
     - 26
     - add-compare-select
     - bit 0 of a group-3 winner from its inverted second term
     - case ``faint``
   * - 3
     - 33
     - add-compare-select
     - bit 1 of a group-3 winner cleared
     - case ``faint``
   * - 3
     - 90
     - add-compare-select clamp
     - ``limit`` renewed in every cycle, not only at a step
     - argument below
   * - 3
     - 102
     - equalizer branch metrics
     - table entry 0's Q part written except at its own write
     - case ``faint``, fifth window
   * - 1
     - 0
     - burst sequencer
     - bit 4 of ``back_latency``'s start value inverted
     - checker, latency at most 218
   * - 1
     - 1
     - decoder add-compare-select
     - bit 1 of state 9's metric difference inverted
     - case ``faint``
   * - 1
     - 9, 11, 12
     - equalizer, correlator, channel estimator
     - a valid pipeline register never reset
     - argued below
   * - 1
     - 18
     - survivor store
     - read enable held high during writes
     - argued below
   * - 1
     - 30
     - soft-output exchange
     - bit 2 of the flush's read row inverted
     - case ``faint``
   * - 1
     - 91, 107, 110, 111
     - correlator lane, channel estimator, decoder, burst sequencer (control)
     - gate enable held, ``est_valid`` never reset, load held, ``dec_tail``
       cleared
     - argued below

Failures on the mutants, from the runs of the sign-off's draws:

.. code-block:: text

   2/4    wrong report entry: expected 9669fa2ab068b431 (SB carrier 11 crc 0 bits 0d3f455 ...), got 96e00a2bb068b431 (... bits 1c01457 ...)
   2/9    status 000000084c8d20df gives 223 burst cycles, under the 3268 that a burst's reads take
   2/21   cfg_so 1, the ring's bit 0 should be 0 (81 ring_clk edges after the ring reset's release)
   2/32   wrong report entry: expected 9669fa2ab068b431 (... bits 0d3f455 ...), got 96e00a2ab068b431 (... bits 1c01455 ...)
   2/103  status 000000084c801cdf gives a latency of 1 cycles, under the 187 of the equalizer and traceback
   3/13   wrong report entry: expected 9a08348d2a68b4e8 (SB carrier 13 crc 0 bits 010691a ...), got 9a080c8d2a68b4e8 (... bits 010191a ...)
   3/26   wrong report entry: expected 9669fa2ab068b431 (... bits 0d3f455 ...), got 9669f2dab068b431 (... bits 0d3e5b5 ...)
   3/33   wrong report entry: expected 98c27203ae68b473 (SB carrier 12 crc 0 bits 184e407 ...), got 98c29203ae68b473 (... bits 1852407 ...)
   1/0    status 000000084c8e2cdf gives a latency of 226 cycles, over 218 with rpt_ready high since the core reset
   1/1    wrong report entry: expected 98c27203ae68b473 (SB carrier 12 crc 0 bits 184e407 ...), got 98c28a03ae68b473 (... bits 1851407 ...)
   1/30   wrong report entry: expected 9a08348d2a68b4e8 (SB carrier 13 crc 0 bits 010691a ...), got 9a0a61e0aa68b4e8 (... bits 014c3c1 ...)

Mutant 3/13 fails first on the third window, whose taps the odd lane's Q
sum moves as well, before the fourth window that the case builder checks.

Proofs and arguments
--------------------

Mutant 2/28 changes no output. The clamp compares a 12-bit sum with 2,048,
and ``x < 2048`` reads only bit 11 of x, so bit 10 does not take part.

Mutant 3/16 changes no output. ``read_base`` is 0 after the reset, 84 at
``corr_start``, and otherwise takes ``next_base = read_base + 4`` while
that is below 180, or 85 after the last even pass. It therefore holds 0 or
one of 84 to 177, and ``next_base`` holds 4 or one of 88 to 181. Clearing
a bit only lowers a value, so a compare below 180 can change only for a
value of 180 or more with bit 6 set, and 180 and 181 have bit 6 clear. The
compare of ``read_base``'s own register is not mutated.

Mutant 2/93 changes no output. ``row_position`` is read only under
``row_update``, in ``last_row`` and ``coded_row``. ``row_update`` is
``bm_valid`` a cycle later, and ``bm_valid`` follows ``eq_rd_en`` through
a fixed pipeline whose registers are all reset. After a reset,
``eq_rd_en`` rises only at ``eq_start``, which clears ``row_position`` in
the same cycle, so every read of the register follows a clear, as in the
design.

Mutant 3/90 changes no output. Between ``eq_start`` and the burst's last
step the equalizer reads one sample in every cycle (``read_count`` runs
from 0 to 147 with ``eq_rd_en`` held), so ``bm_valid`` and hence ``step``
are high in every cycle from the first step to the 148th. In those cycles
the design renews ``limit`` too. In the cycles between ``eq_start`` and
the first step the mutant loads the best of the metrics that ``eq_start``
cleared, plus 1,024, which is the value that ``eq_start`` loaded. After the
last step ``limit`` is read by nothing until the next ``eq_start`` reloads
it.

Mutant 2/108 keeps ``eq_tail`` at zero, because ``decode`` is never high
in two cycles running (it sets ``back_busy``). ``eq_clk_en`` then stays
high from the first burst on, so the equalizer's gated clocks run between
bursts. This is the case of the default draw's gated clocks kept running
by ``in_reset``, which the run record Closure (section Mutants) argues
changes no port: the units see the extra edges only while no start, read
or valid pulse is pending, and the soft-output rows forget everything
older than 12 steps before the first soft bit of a burst is read at step
18. That argument rests on reasoning, one lemma proved with Yosys and
simulation, not on a finished proof, and the same holds here.

Counts
------

.. list-table::
   :header-rows: 1

   * - draw
     - before, all
     - before, control
     - after, all
     - after, control
   * - default, RTL
     - 29 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - default, patched copy
     - 29 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
   * - 1, RTL
     - 23 of 30
     - 16 of 20
     - 26 of 30
     - 16 of 20
   * - 1, patched copy
     - 23 of 30
     - 18 of 20
     - 26 of 30
     - 17 of 20
   * - 2, RTL
     - 25 of 30
     - 16 of 20
     - 29 of 30
     - 17 of 20
   * - 2, patched copy
     - 25 of 30
     - 16 of 20
     - 29 of 30
     - 17 of 20
   * - 3, RTL
     - 25 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - 3, patched copy
     - 25 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20

Every draw now passes both bars. The design's own bench alone catches 24,
27 and 27 of 30 in draws 1 to 3 and 29 in the default draw. In control
logic, draw 1 on the patched copy lost one: that run set aside one control
mutant and drew another in its place, and the new one (111, ``dec_tail``
cleared) survives as it does on the RTL.

The twelve runs took 11.4 and 12.5 s before and 12.7 and 13.2 s after,
run one at a time on this machine. The sign-off's bench check, which runs
them in parallel beside other jobs, reported 12.4 to 15.3 s before and 11.9
to 14.3 s after on the RTL, and 16.7 to 18.9 s before and 14.6 to 16.3 s
after on the patched copy.

Dropped corrections and table entry 0
-------------------------------------

The model now follows the arctangent unit cycle by cycle. The CORDIC takes
a correction every 15 cycles and four more can wait, so a declaration that
finds four waiting is dropped unless the head leaves in that very cycle.
The model counts the drops into the status word's 3-bit field, which holds
at 7. Because a case does not fix the phase of the read slots, the queue
is followed for all four phases, and the model refuses a case whose
outcome depends on it. The bench compares the fc values in order and the
status word under its mask, so a case can leave the dropped corrections
out of ``fc.hex`` and check the count without a change to the bench.
Every other case but ``faint`` came out byte for byte as before.

Case ``correction_drops`` streams twenty frame-aligned carriers whose FCCH
declarations fall in one round, four cycles apart. Ten corrections are
dropped and ten leave in order, the status check reads 7 in bits 63:61, and
the two carriers granted a buffer decode their SCH. It runs chained after
``closed_loop`` on all three releases, so the bench stays at twelve runs.
Before the draws it passed on the RTL alone and chained after ``levels``,
``faint``, ``queue_full`` and ``closed_loop``, which start it at other
slot phases, and failed on a copy of the RTL whose count wraps, with the
field at 2.

Mutant 3/102 writes table entry 0's Q part in every cycle but its own, so
beta 0 at position 0 takes the Q part of entry 12 and only state 0's first
step changes. Of 4,020 faint windows drawn as case ``faint`` draws them,
the model with this fault changed the SB entry of one (seed
``[4343, 3414]``). It is now the fifth window of ``faint``, and the case
builder fails unless the fault changes its entry.

Draws 2 and 3 were run again with both cases, each on two cores
(``signoff run CONFIG --only lock,design,bench,mutants --seed N``,
outputs ``build/draw2-rtl``, ``build/draw3-rtl``, ``build/draw2-eco`` and
``build/draw3-eco``). Their lock check failed on a locked limits file of
another configuration (``corvallis_bsic_compact``) that this tree does not
hold. The design, bench and mutants checks passed in all four.

.. code-block:: text

   2/99   status check (events.hex line 2784): read 402400059b8d2cdf, expected e024000400000000 under mask fffffffe00000000, differing bits a000000000000000 (test correction_drops)
   3/102  wrong report entry: expected 9eb18ce02a3c814e (SB carrier 15 crc 0 bits 16319c0 timing 42 frame 3c814e), got 9e491ee02a3c814e (... bits 0923dc0 ...) (test faint)

.. list-table::
   :header-rows: 1

   * - draw
     - before, all
     - before, control
     - with the cases, all
     - with the cases, control
   * - 2, RTL
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 18 of 20
   * - 2, patched copy
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 18 of 20
   * - 3, RTL
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
   * - 3, patched copy
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20

Both mutants count as control logic. The design's own bench alone now
catches 27 of 30 in draws 2 and 3, and 18 and 19 of 20 in control logic.
The draws left the survivors above, less 2/99 and 3/102, and 3/6 is the
one that no proof or argument covers. The bench check passed in each of
these runs and in bench-only runs of all three releases (``make bench``,
and ``--only lock,design,bench`` on the configurations of releases 1.2 and
1.3), with the workload's figures unchanged (burst cycles 3,295, latency
210).

Not checked or open
-------------------

* 3/6 (``full_valid`` raised by a capture's last write in the cycle of a
  load) hands a cut capture to the back end, so an extra SB entry leaves.
  A scratch copy of the bench that writes the ring during a one-carrier
  case showed it: with the load in the cycle of the last write the RTL sent
  no SB entry and a copy with the change sent ``96b18ce02a68b431``. The
  design's bench cannot place a load there, whatever a case holds, because
  it gives the events of a case one at a time. A load comes only from a
  ring write, a ring reset or the first transfer after a core reset:

  * A ring write shifts for 64 ``ring_clk`` periods (3.2 us) after the
    last beat before ``cfg_update`` rises, and the next event waits 3 us
    after that, which covers the load.
  * A ring reset holds the ring for at least one period, and the load
    follows the release through the ring's reset synchronizer, its request
    and the core's synchronizer. The next event again waits 3 us. In
    scratch runs of case ``levels`` with a ring reset of one period put one
    cycle after a beat, at 15 places, the load came 29 to 34 cycles after
    the last accepted beat.
  * After a core reset no beat is accepted before the first load, so no
    capture is open then.
  * The sequences ``ring_cut`` and ``status_age`` stream samples whose Q
    part is zero. They never declare, so they capture nothing.

  A capture's last write came at most 10 cycles after the acceptance of
  the window's last beat in all twelve bench runs, seen by a watch in a
  scratch build. This agrees with the RTL, where the write frame follows
  the read slot by four cycles and the four writes of the beat follow it.
  Catching 3/6 needs a bench that writes the ring while beats flow, and
  the bench is locked. Open.
* 1/9, 1/12 and 1/107 (``read_pipe``, ``valid1`` and ``est_valid`` without
  reset) change no output with ``scan_mode`` low. Their inputs are held
  constant by reset registers during a reset, the core reset lasts at
  least two ``clk`` edges (``reset_sync``), and every unit clock gate
  passes the edges of a reset, so each register leaves the reset at its
  reset value and follows the design's next-state function. Argued from
  the RTL, not proved by a tool.
* 1/11 (the correlator's ``control_pipe`` without reset) can leave lane 1's
  stage active after a reset and clock lane 1's sum once when
  ``corr_clk_en`` rises. The first entry of every pass replaces the sum,
  and ``pass_corr`` is read only after the pass's last entry. Argued.
* 1/18 (the survivor store's read enable held high) lets a write show
  through on the macro's output. The traceback uses the output only two
  cycles after its own reads, and no write falls in such a cycle, since the
  next burst's writes follow ``decode``, which waits for the SB entry.
  Argued.
* 1/91 (lane 0's sum gate opened by an active entry alone) differs only
  while an entry is active with ``corr_clk_en`` low, which the order of
  handover, ``corr_start``, ``corr_done`` and ``est_valid`` excludes.
  Argued.
* 1/110 (the decoder's branch metrics loaded in every cycle) changes no
  output: every use of ``bm`` (``step`` and ``store_write``) falls in the
  cycle after a ``pair_valid`` cycle, after the load that the design makes
  too. Argued from the decoder's RTL alone.
* 1/111 (``dec_tail`` held at zero) keeps the decoder's clock running
  between bursts, where every register holds because its condition is low
  and the survivor store is not accessed. Argued, as 2/108 for the
  equalizer.
* A watch bound to the top in scratch runs of all twelve bench runs
  supported these arguments: every core reset gave at least 21 edges of
  ``corr_clk`` and ``eq_clk``, no active lane entry came with the
  correlator gate closed (872,448 checked), no store write fell in the
  cycle of a traceback read (5,538 and 4,970), and the decoder was at rest
  at all 1,215,021 edges that its gate held back. Its lane and decoder
  checks were seen to fail on broken copies; the store check and the reset
  edge counts were not. These runs are evidence, not proofs, and the watch
  is not part of the project.
* The default draw no longer draws the gated clocks and the read enable
  of the run record Closure (its mutants 21 and 23 are now other, caught
  faults), and its one survivor is still 26, the estimator's
  ``best_start`` without reset. No port shows it: every read of
  ``best_start`` (the surplus reads at ``start_reads`` and the copy into
  ``est_start``) follows ``corr_done`` of a burst whose first pass, at base
  84, cleared ``have_best``, and the first ready window after that is taken
  while ``have_best`` is low, which loads ``best_start``. A core reset
  restarts from the handover, so the register is always loaded since the
  last reset before it is read. This invariant is now a bench assertion,
  ``tests/bench/estimator_watch.sv``, an extra bench of each configuration
  bound to the estimator (workload, and the two core-reset cases). It
  watched 265 loads, 32 surplus reads and 32 copies in the workload and 48,
  6 and 6 in the reset cases, each after a load. On a copy of the RTL in
  which the first window after a clear is never taken it fails with
  ``estimator_watch: surplus reads from best_start before a window loaded
  it since the reset (test workload, cycle 6833, 59.409 us)``. The
  assertion is not a proof, and it binds to the estimator, so it judges
  nothing in the mutant check's flattened design.
* Mutant 97 of the default draw (capture buffer A's output gate held open)
  is still caught only by the gate-watch bench. The gate decides which
  edges clock buffer A's output register, which takes the macro's output.
  That output moves only on the edge that ends an access, after which the
  design clocks the register as well. Before the first access both hold
  an unknown start value, and each reader takes the register exactly two
  cycles after its own read. No port can show the open gate,
  so the design's bench, which may watch only the ports, cannot catch it.
