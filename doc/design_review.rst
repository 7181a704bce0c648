Design review
=============

The plan of Corvallis-BSIC was reviewed against the requirements before any
design work, by working concrete cases through it. Each finding below gives
the failing case, its severity, the fix that the specification now carries
(or the reason for none) and the test or run that covers it. Bench cases
are named by their folders under ``tests/cases``, and a bench run can chain
several of them.

A second reading of the plan against the requirements found R14 to R18.
A reading of the design at its first full sign-off found R19 to R23, which
concern the design and its layout rather than the plan. A reading of the
clock-gating plan for release 1.1 (Clock gating in the specification)
against the requirements, before its RTL, found R24 to R31; its cases were
worked on the release 1.0 design, the kit's gate cell and small trial
trees, since no gated design existed yet. A reading of the release 1.2 ECO
(the search disable S in the specification and the ECO plan in
``eco/README.rst``) against the requirements, before its patch, found R32
to R41; its cases were worked on the documents alone, and R32 and R34 were
then settled against the release 1.1 RTL. A reading of the plan of the
140 MHz speed grade (Speed grade 140 MHz in the specification) against the
requirements and the grade's limits found R42 to R54. Its cases were
worked on the documents, the kit's SRAM Liberty and the logs of trial
layouts of the grade, which had been placed, clocked and in part routed
to size the path classes. The grade's layout of record was built after
the fixes. A reading of the run records of releases 1.2 and 1.3 found R55
to R62, gaps in the testbench, its cases and the sign-off configurations
rather than in the design. Release 1.4 closes them with no change of RTL
or layout. A reading of the compact outline's plan (Compact outline in the
specification) against the requirements and the compact limits, before
its first placement, found R63 to R76. Its cases were worked on the
documents and the kit's SRAM views and Liberty, and the plan was fixed
before the first placement.
Each case was worked through the design as it then stood, and a test that
shows it was added and run. R14 failed and R15 failed in part, so the
design was changed for them. R16 to R18 were left open by the plan and were
already settled by the specification, which now states them in full.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Equalizer state metrics wrap. Two candidates can differ by five
       saturated branch metrics (5,115), past the 2,047 that a 12-bit modulo
       compare resolves. Taps (40, 40, 40, 0, 0) without noise keep the wrong
       survivor.
     - serious
     - Each new metric is clamped to the best metric of two steps earlier
       plus 1,024, compared beside the candidate compare. The bound is
       proved in the specification, section Equalizer, for both trellises.
     - Bench case ``saturation`` (clean bursts at the largest taps decode
       with a correct CRC). Model test of the clamped equalizer against a
       wide-metric Viterbi on the same bursts.
   * - R2
     - A registered ``rpt_ready`` acts one cycle late: a falling ready loses
       an entry and a rising ready duplicates one.
     - serious
     - ``rpt_ready`` is the one unregistered input. It drives the output
       register's load enable, with the prefetch register as second stage.
     - Bench case ``backpressure`` with ``rpt_ready`` in single-cycle pulses
       and drops, long stalls and random patterns, against a scoreboard.
   * - R3
     - The context SRAM powers up unknown, so the first beat of each carrier
       reads X in four-state simulation, or random state in silicon, which
       can start a spurious capture.
     - serious
     - A valid flip-flop per carrier, cleared by the core reset and by
       every configuration load. An invalid context reads as zeros.
     - Bench cases ``core_reset_even`` and ``core_reset_odd`` (beat in the
       first cycle after the reset); gate-level runs from random memory
       contents (sign-off gatesim); the four-state reset simulation.
   * - R4
     - The toggle handshake from ring to core depends on the parity of the
       update count: after an even number of updates a core reset leaves
       the core on defaults while the ring holds programmed values.
     - serious
     - Four-phase handshakes with a loaded flag. Each side, leaving its
       reset, causes exactly one transfer, and the core ignores samples
       until its first load lands.
     - Bench cases ``core_reset_even``, ``core_reset_odd``,
       ``ring_reset_even`` and ``ring_reset_odd``, each checking the
       configuration in effect through the outputs.
   * - R5
     - A capture window timed from the declaration, or from a late first
       block, opens after the SCH has started and misses its training
       sequence.
     - serious
     - The detector's estimate is the start of the first coherent block.
       The window opens at that estimate plus 2,500 less 48 samples, and
       the correlator searches offsets 84 to 179, which covers an estimate
       up to 39 samples early or late.
     - Bench case ``fcch_offsets`` (an FCCH at every sample offset within a
       detector block, each SCH decoded).
   * - R6
     - The carrier context does not fit: full-precision fields need 147 bits
       of the 128 that two words hold.
     - serious
     - Lag and power terms are rounded to 16 bits before accumulating, the
       RSSI window is at most 256 samples, and the capture fields overlay
       the tone fields. The specification gives the layout of both words.
     - Bench case ``saturation`` at B = 40 and N = 8 with full-scale
       samples; layout tables in the specification.
   * - R7
     - Frame-aligned carriers starve: three co-sited carriers open their
       windows within one beat round, and the third is refused at every
       occasion because the timing repeats.
     - serious
     - A buffer is reserved at the declaration, one frame ahead. A refused
       carrier becomes the waiting carrier and is served at the next
       occasion. Refusals are counted in the status word.
     - Bench case ``aligned`` (three frame-aligned carriers over several
       occasions, each reported at least every second occasion); model
       test of the rule.
   * - R8
     - The two 64x64 macros (784.48 um wide) cannot share the north row with
       halos at the planned width.
     - serious
     - The report queue's 64x64 stands on the south edge at the east end,
       mirrored (MX). The north row holds context, survivor store and
       capture buffer A, and capture buffer B stands at the east edge.
     - First placement (macros legal, congestion and SRAM pin wire
       lengths, in the run record); floorplan target check in CI.
   * - R9
     - A 60 um channel under the top row lies inside the halos, so SRAM
       outputs, tie and hold cells have no rows, and a 697 um wire from an
       output pin breaks its 64 fF load limit.
     - serious
     - Channels below pin edges that face a macro are at least 120 um.
     - Floorplan target check in CI (channel widths); sign-off electrical
       check on the SRAM output nets after routing.
   * - R10
     - Two lanes give 48 passes of 68 cycles plus 178 (3,442 cycles), and
       counting from a full buffer includes the wait for the correlator
       (3,690 at four lanes in a queued case).
     - serious
     - Passes run back to back. Burst cycles count from the handover to the
       release, and the wait is kept apart in the status word. The first
       synthesis set ``CORR_LANES`` to two, and the goal is 3,300 cycles
       at two lanes (1,900 at four); the workload takes 3,295.
     - Bench case ``workload`` (``FIGURE burst_cycles``,
       ``FIGURE wait_cycles``); sign-off goals.
   * - R11
     - Equation (1) of the reference sums 64 - k products for tap k, while a
       full correlation adds k products from past the training sequence
       (tap 4 off by up to 3.9 LSB).
     - moderate
     - The surplus products are subtracted after the window selection, from
       four extra reads.
     - Model test of the taps against equation (1) computed directly; bench
       runs against the model.
   * - R12
     - SRAM input hold binds at the slow corner too (data hold 0.97 ns
       against 0.35 ns clock-to-output), about 260 inputs needing 0.66 ns
       each.
     - moderate
     - Hold is repaired at both corners. About 300 delay cells are budgeted
       and placed in the 120 um channels.
     - Sign-off slack, hold at slow and fast, after routing.
   * - R13
     - The whole 3% IR-drop budget goes to the block, though the drops of
       levels add.
     - moderate
     - None. The requirements set 3% per rail for this block, and the block
       is one flat level, so the sharing rule between levels does not apply.
     - Sign-off ir.
   * - R14
     - One tap shift from the ring cannot serve carriers of different
       levels in one scan. At amplitude 1,600 the taps need a shift of 10;
       a carrier 47 dB weaker then gets taps of zero and never decodes,
       while a shift that suits it saturates the strong carrier's taps.
     - serious
     - Each burst derives its own shift from the largest of its ten tap
       parts, and the equalizer scales its samples by the same shift. The
       ring's tap-shift field becomes a headroom (default 2, which puts the
       largest tap between 16 and 31), because taps at full scale saturate
       the branch metrics of noisy bursts.
     - Bench case ``levels`` (SCH bursts at amplitudes about 1,600 and 7 in
       one scan, each decoded). Model tests of the shift rule on chosen tap
       sums, of every fixed shift failing one burst of that scan, and of
       decoding against noise at each headroom.
   * - R15
     - A refused carrier that keeps its claim after its signal fades holds a
       buffer back for good. With the waiting-carrier rule, every later
       occasion grants one buffer instead of two until the next
       configuration load. (Marking every carrier that gives way, as the
       plan's wording allows, starves carriers 4 and 5 of six; the waiting
       carrier rule does not.)
     - serious
     - The waiting carrier is cleared twelve frames after it was last
       refused (R20 replaced the first rule, 7,500 of its own beats).
     - Bench cases ``expiry`` and ``turns`` (six frame-aligned carriers,
       each served). Model tests of the expiry and of the bound of n - 1
       occasions for 3 to 8 carriers.
   * - R16
     - The plan does not say whether the correction word is a residual or a
       total. A channelizer that loads each word as its correction undoes
       it at the next FCCH, and every second SCH is captured with the full
       offset.
     - moderate
     - The interface document defines the offset as a residual that the
       channelizer adds to its held correction, with sign, unit and range.
     - Bench case ``closed_loop`` (stimulus corrected by the words that the
       block returns, over several occasions, every later SCH decoded).
       Model test of the loading reading failing.
   * - R17
     - No unit uses the frame timer, so the time of a reported burst is
       undefined. Sampled at report time, two bursts that arrived together
       get different times, and one near a frame boundary the next frame.
     - moderate
     - The timer value of the window's first beat is kept with the buffer
       and reported with the burst timing. The interface document, section
       Burst time, defines both.
     - Model test that frame-aligned bursts of one occasion carry equal
       frames and that timer value and timing locate the SCH; every bench
       run compares both fields with the model.
   * - R18
     - The outcome of an SB report at a full report queue is undefined, so a
       decoded cell could be lost without any indication.
     - moderate
     - RSSI reports stop at 62 entries and are counted. An SB report is
       never dropped: it waits, the back end stops behind it, and capture
       goes on until declarations are refused and counted.
     - Bench case ``queue_full`` (``rpt_ready`` held low while RSSI reports
       fill the queue and SCH bursts complete, every SB entry delivered
       afterwards, the drops counted).
   * - R19
     - A ring reset in the few core cycles of a configuration load reset the
       transfer word while the core could be loading it, so the core could
       hold the default or a mixed word until the default transfer that
       follows the release. That is a transfer accepted while the logic
       behind it is in reset.
     - serious
     - The transfer register has no reset, and no transfer starts while the
       ring is in reset or in the cycle in which it leaves it. A cut load is
       taken whole or not at all, and the default follows the release.
     - Bench sequence ``ring_cut`` in the ring-reset run: the ring reset at
       every core cycle 0 to 63 after an update, the held word classified
       from RSSI reports. It failed on the old design at cycle 6 (default
       held) and passes now (old word at 0 to 5, new word at 6 to 63).
   * - R20
     - The waiting carrier expired after 7,500 of its own beats. A carrier
       that the channelizer stops streaming without a configuration load
       gives no beats, so it kept its claim, and every occasion granted one
       buffer instead of two until the next load.
     - moderate
     - The claim is marked with the frame number (``tdma_frame[23:10]``) of
       the refusal and cleared by any accepted beat 12 or more frames later,
       before that beat's own declaration. The interface document requires
       the timer's frame field.
     - Bench case ``expiry`` (the waiting carrier stops streaming in the
       last frame before the timer wraps, a refusal at the last beat of mark
       + 11, a frame-aligned pair served together at mark + 12). Model tests
       of 11 against 12 frames, the wrap and disabled beats.
   * - R21
     - The timing exceptions were given only as a total of excepted
       endpoints (11,785 of 34,218), so it was not shown that each covers
       only what its comment says. The shift mode's false paths removed the
       hold check from every functional port.
     - moderate
     - See the run record Closure, section Exceptions, for the breakdown by
       exception and mode and the narrowed exceptions.
     - The project's exception check (``make exceptions``), seen to fail on
       a widened copy of the constraints.
   * - R22
     - Global routing cleared its overflow only in its extra rounds (2,034
       gcell edges at the first routes, 164 after the main phases), so the
       layout had little room for later repairs.
     - moderate
     - Capture buffer B mirrored so that its pins face the channel towards
       its readers, and placement that swells cells where the router's
       demand passes 80% of its capacity.
     - Congestion map of the first global route (``make congestion``) and
       the usage per layer, run record Closure.
   * - R23
     - Mutants survived the sign-off's draw: gated clocks kept running, a
       capture buffer read during its own writes, the status snapshot
       renewed in every cycle of a request, and after the closure's RTL
       changes one stuck bit of an exchange reliability.
     - minor
     - None in the design. The interface document states how old an event
       must be to show in the status. For the gated clocks and the buffer
       read, the run record Closure, section Mutants, gives why no port
       can show them (no finished proof).
     - Bench sequence ``status_age`` (60 status loads across the
       handshake, both age bounds) and a burst of ``marginal`` that decodes
       only while c(48) stays at -2. Mutants check 28 of 30 and 20 of 20.
   * - R24
     - Gates open while the block is idle. In 2,000 idle cycles of the
       release 1.0 RTL the report output register's condition
       (``rpt_ready`` or not ``rpt_valid``) held in every cycle, the front
       end's stage words' (read slot) in 500 and the status snapshot's in
       58, so the plan's claim that every gate closes while idle was false.
     - moderate
     - The report output register loads only while an entry is shown or
       waits; without one it already holds zeros. The stage words load in
       a read slot only while a new beat moves through (a one-bit flag).
       Both enables are exact, so no register takes another value. The
       gates that still open while idle are named in the specification
       (the front end's frame words and the status snapshot).
     - Gate-watch bench (``tests/bench``), which checks every gate's enable
       cycle by cycle. Bench 16 of 16 with unchanged figures.
   * - R25
     - The plan named a table of bank gates that did not exist, so no
       enable could be checked against it.
     - moderate
     - The table Bank clock gates lists all 62 gates with their registers,
       bits, enable and its source.
     - ``make check-gates`` holds the synthesized netlist's gates to the
       table, seen to fail on a copy without one row; the gate-watch bench
       reads its enables.
   * - R26
     - A bank gate behind a unit gate adds a gate level. On the sign-off's
       own parasitics the release 1.0 tree already reached 1.497 ns at the
       slow corner without derates, and in a trial tree one gate behind
       another raised insertion from 0.645 to 0.841 ns and skew from 0.017
       to 0.089 ns.
     - serious
     - The bank gates of the correlator and the estimator take the free
       clock, with the unit enable ``corr_clk_en`` in their enable, which
       passes the same edges as the two gates in series. The decoder's
       traceback and survivor store keep no bank gate.
     - Clock report of the routed block (insertion at most 1.5 ns, skew at
       most 0.3 ns) and the sign-off's clocks check, run record Power
       recovery.
   * - R27
     - A gate's clock arrives 0.8 to 1.0 ns before its registers' at the
       slow corner (0.35 to 0.4 ns at the fast), not the 0.2 to 0.4 ns of
       the plan, so every enable has that much less time. No path failed on
       the release 1.0 figures.
     - minor
     - The specification gives the measured figure. Enables are timed as
       clock-gating checks after the tree is built.
     - The sign-off's slack check (clock-gating setup and hold at both
       corners).
   * - R28
     - ``scan_en`` is held by case analysis in both modes, so no path
       through a gate's test enable or a flip-flop's scan select is timed.
     - minor
     - None in the design: ``scan_en`` is static during shift and capture.
       The integration notes give how long it must be stable before the
       first and after the last shift edge.
     - Not covered by a run (written reason).
   * - R29
     - The reset term of a gate's enable rises asynchronously. A runt pulse
       on the gated clock at reset entry was suspected.
     - note
     - None needed. The gate's latch passes the enable only while the
       clock is low, when the gated clock is low too, and holds it while
       the clock is high, so a change of the enable cannot cut a pulse.
     - Reasoned only, not run.
   * - R30
     - The reset term on the gate of the ring's transfer register, which
       has no reset, would load the default word during a ring reset while
       the core may be taking a cut load (R19).
     - moderate
     - ``u_transfer_word_gate`` has no reset term.
     - Bench sequence ``ring_cut``.
   * - R31
     - ``rpt_ready`` becomes a gate enable beside ``smp_valid``, so the
       integration notes' port timing no longer follows from the plan.
     - minor
     - The port table of the integration notes is taken again from the
       routed block's timing.
     - The hand-off views' check (``make views``), which holds the Liberty
       arcs to the routed port timing.
   * - R32
     - A beat in flight when ``cfg_load`` rises: the documents did not say
       which K it sees, whether its context write sets the valid flag again,
       or whether a capture that it ends is handed on. Either reading broke
       a sentence of the new text on S.
     - major
     - None in the design. The front end drops every beat accepted before
       the load that has not been declared (no context write, RSSI entry,
       declaration or capture write), and a declaration made before the
       load keeps its correction. The specification now says so, and that
       the first beat governed by the new fields is the first one accepted
       in the cycle of ``cfg_load`` or later.
     - Extra bench ``load_edge_tb`` (beats at every offset from the load).
   * - R33
     - "Up to two SB entries can follow a load that sets S" misses a report
       waiting in ``sb_result`` while ``rpt_ready`` is low.
     - moderate
     - The bound is three (a full buffer, a burst in the back end and a
       waiting report), besides entries already queued.
     - Case ``search_set`` (a full buffer and a burst in the back end at a
       load that sets S, and exactly two SB entries after it). A report
       waiting in ``sb_result`` at the load was first covered in release
       1.4, by case ``search_held`` (R57).
   * - R34
     - K = 0 never declares only if the test ``coh_cnt + 1 = K`` is made in
       four bits; in three bits it would declare on the eighth coherent
       block, which an FCCH covers at B = 32 but not at B = 40.
     - moderate
     - The release 1.1 RTL compares in four bits, and ``coh_cnt`` wraps
       modulo 8. The specification states both.
     - Case ``search_sweep`` at B = 32 and B = 8 (the FCCH wraps
       ``coh_cnt``).
   * - R35
     - A case that writes bit 45 for another reason changes meaning and still
       passes against the patched model.
     - moderate
     - The cases of release 1.1 were searched: only ``ring_status`` sets bit
       45 (two words), and the patch clears it there. The ECO plan lists
       the words.
     - Every bench run of release 1.1 on the patched copy, with its figures.
   * - R36
     - New cases chained into an existing run can move its figures, and a
       case after one that leaves bursts in the back end sees SB entries.
     - moderate
     - No new case goes into the workload run, and each case of a run
       starts from both resets.
     - Workload run on the patched copy: burst 3,295 and latency 210.
   * - R37
     - The planned cases could not show a beat next to a load (the locked
       bench holds traffic for 3 us after an update), left out stages of
       ``search_set``, and put no FCCH across a clearing load.
     - moderate
     - ``search_set`` covers every stage, ``search_clear`` splits an FCCH
       at the load, and an extra bench streams beats across loads.
     - Cases ``search_set`` and ``search_clear``; extra bench
       ``load_edge_tb``.
   * - R38
     - No test covered a ring or core reset while S is set; an RTL that
       gave the new bit no reset would pass the planned cases.
     - moderate
     - Two cases added.
     - Cases ``search_ring_reset`` and ``search_core_reset``.
   * - R39
     - "At most five corrections within about 100 cycles" gave no bound that
       a test can check.
     - minor
     - The bound is five (four queued, one in the CORDIC), and no
       declaration is made at or after the load (R32). The cycle figure is
       dropped.
     - Until release 1.4 no case had corrections queued at a load, since
       the bench holds beats back for 3.2 us before an update and
       ``load_edge_tb`` streams one carrier. Case ``search_queued`` (R58)
       now reaches the bound.
   * - R40
     - The insertion of the new flip-flops into chain 8 was not defined,
       and the last flip-flop of the chain could have been chosen.
     - minor
     - The configuration bit goes after the nearest flip-flop of the chain
       that is not its last, and the transfer bit right after it. Chain 8
       grows from 234 to 236.
     - Scan shift through the nine chains of the ECO netlist.
   * - R41
     - The bank table's total (2,935 bits) did not follow the two new bits,
       "S changes only through a load" ignored the core reset, and the
       specification and interface document would describe different
       releases.
     - minor
     - The table's patch gives 2,937 bits; the text says "while the core is
       out of reset"; the specification and the interface document give S
       with the release that brings it.
     - The clock gates against the patched table (``check-gates``).
   * - R42
     - The lead of the early SRAM clock was bounded against the mean
       arrival at all registers, while the read data is captured by the
       SRAM's own read registers behind their clock gate, and the derates
       act on the clock paths that the two do not share. In a trial, a
       reported lead of 0.497 ns gave the read path 0.381 ns and +0.18 ns
       of slack, so the planned lower bound of 0.3 ns would have passed the
       clock report and failed sign-off. The plan's shortfall (0.22 ns) and
       clock-to-output (6.38 to 6.52 ns) were too low: the table reaches
       6.69 ns with clock slew and load.
     - major
     - The lead is asked and measured against the earliest clock arrival
       at the SRAM's own read registers, and must lie between 0.40 and
       0.80 ns at the slow corner without derates. The shortfall is given
       as about 0.3 ns and the clock-to-output as 6.38 to 6.69 ns.
     - Clock report of the grade's routed layout (both leads); sign-off
       setup at the slow corner on the capture buffers' ``rdata``.
   * - R43
     - The rule for the tap had no bound on distance or on the other sinks
       of the tapped buffer. A trial took a trunk buffer 1,075 um away, and
       another got 0.342 ns of lead where 0.45 ns was asked.
     - major
     - A chain of ``sg13g2_buf_8``, one beside the SRAMs and one every
       350 um back to the tap, with each stage counted in the choice of the
       tap; the chain may delay the tap's other sinks by at most 25 ps, or
       the tree step stops.
     - The tree step's report of the tap, its chain and the delay at its
       other sinks; sign-off clock check of the registers on port paths.
   * - R44
     - The plan did not state how releases 1.1 and 1.2 keep their layouts
       while shared scripts change, and no check compared their rebuilt
       layouts.
     - major
     - Every shared script takes the grade's values through a variable
       whose default reproduces the old run (listed in the plan), and
       ``make signoff`` compares the final DEF and GDS of both releases
       with the sums of release 1.2's sign-off run, seen first to fail on a
       changed sum.
     - ``make layout-sums``.
   * - R45
     - The insertion bound of 1.5 ns had 54 ps of margin in release 1.1, and
       trial trees of the grade read later.
     - moderate
     - The grade keeps the bound; the clock report judges it on the routed
       layout, and a miss would change the tree's settings before the bound.
     - Clock report of the grade's routed layout.
   * - R46
     - The budget left out reset recovery and removal, the reset bound in
       both modes and the ring crossings, all tightened by the shorter
       period.
     - moderate
     - A row for them in the period budget; timing repair covers the reset
       fan-out, and the bounds are checked in both modes.
     - Sign-off slack (recovery, removal) and the constrained and exceptions
       checks in both modes; the project's exceptions check.
   * - R47
     - The rule for an RTL change named no report or number of attempts,
       and a patch on release 1.2's patched copy would change release 1.2's
       build.
     - moderate
     - The decision is the sign-off's setup items of a class after three
       recorded layout attempts, and a patch goes on a separate copy.
     - None needed: no RTL change was made.
   * - R48
     - Routability at the fixed outline was not budgeted, and a placement
       setting appeared in trials that the plan did not list.
     - moderate
     - The plan lists every changed setting by stage, with the routability
       target and its reason, and gives the synthesis figures behind high
       effort.
     - The flow's overflow check at global route.
   * - R49
     - The plan named no hand-off views or integration notes for the grade,
       whose Liberty, insertion, port timing and power differ from release
       1.2's.
     - moderate
     - The grade has its own views, built by the same rules, and its own
       section in the integration notes.
     - The views check on the grade's layout.
   * - R50
     - The drop-in check covered pins, pin order and outline only, not the
       supply straps or the macro places.
     - moderate
     - The grade's abstract view is compared pin by pin with release 1.2's,
       supply pins included, and the SRAM places and orientations in the
       two DEF files, seen first to fail on a damaged view and a moved SRAM.
     - ``make grade-views``.
   * - R51
     - The power limit's reason was misstated, an instance path lacked its
       prefix, and the corner of the lead window was not given.
     - minor
     - Corrected: 32.6 mW is the block's 26.8 mW at the faster clock; full
       instance paths; slow corner.
     - None beyond reading; the power goal is the sign-off's.
   * - R52
     - "Setup within 1% at global route" did not say the figure, stage or
       parasitics.
     - minor
     - The gate is stated: setup no worse than -0.087 ns at the slow corner
       after the repair at global route, with global-route parasitics.
     - The route step's own gate.
   * - R53
     - At 7.142 ns the core clock is 7.0008 ring clocks, so the bench at the
       grade's period sees the ring crossings at nearly one phase.
     - minor
     - The ring and reset cases also run at 7.3 ns as an extra bench.
     - Extra bench of the grade's sign-off configuration.
   * - R54
     - Records and CI of the grade were not planned.
     - minor
     - CI adds the grade's synthesis, placement, early sign-off and
       equivalence; ``runs/signoff.csv`` gets the grade's figures.
     - CI; the sign-off's record check in the grade's release run.
   * - R55
     - Release 1.2's release run failed twice on the sign-off's equivalence
       check, with 31 registers of ``u_sample_frontend.product_iq``
       undecided, while the whole run of the same commit proved all 5,683.
       ``signoff/pending`` held it as a fault of the sign-off command.
     - major
     - The runs' inputs differ in the synthesised netlist: the whole run
       read release 1.2's (43,500 cells, sha256 3c94f569), the release runs
       one of 43,719 cells at high effort and 7.14 ns (7d44013e). The grade's
       equivalence target had named release 1.2's synthesis as a
       prerequisite, and under the grade's settings that rule made it again
       in release 1.2's folder. Against the right netlist the proof's first
       pass (conflict limit 1,000) left nothing; against the grade's, its
       last pass (limit 50,000) ran out of time at about 600 s. The grade's
       target now reads its own synthesis folder, the release target makes
       release 1.2's synthesis again before its release run, and the pending
       row is dropped. A longer ``patience`` was not needed.
     - Release run of release 1.4.
   * - R56
     - Cases that bring carriers up one after another let ``tdma_frame``
       step back by up to a frame between carriers, and chained cases began
       at their own timer positions, so the timer also jumped between
       cases. The chip's TDMA timer only counts up and wraps.
     - moderate
     - The model gives every beat one timer that never steps back, and the
       bench moves each chained case by whole frames (frame fields of the
       expected entries alike) so that it starts in the frame after the
       previous case. The bench fails any beat whose frame steps back
       without a declared jump. The interface document states the block's
       behaviour at a wrap and at a jump during a search and a capture.
     - Every bench run of the three configurations; cases ``timer_jumps``
       and ``timer_wrap``.
   * - R57
     - R33's bound of three SB entries after a load that sets S was not
       tested with a report waiting in ``sb_result``.
     - moderate
     - Case ``search_held`` holds ``rpt_ready`` low so that two SB entries
       are queued, a third waits in ``sb_result``, a burst is in
       correlation and a buffer is full at the load. All three leave after
       the load, and an FCCH after it declares nothing.
     - Case ``search_held`` (releases 1.2 and 1.3), and the watcher bench,
       which fails unless exactly three SB stages are held at the load.
   * - R58
     - R39's bound of five corrections after a load that sets S was not
       tested with corrections queued in the arctangent unit.
     - moderate
     - Case ``search_queued`` gives six declaring beats during the ring
       write, the last 12 cycles before the load, so that four corrections
       are queued and one is in the CORDIC at the load. All five are
       delivered and no declaration follows the load.
     - Case ``search_queued`` (releases 1.2 and 1.3), and the watcher
       bench, which fails unless exactly five corrections are held.
   * - R59
     - Bit 2 of K without S had not been tried as a fault.
     - minor
     - Tried: ``search_sweep``, ``search_core_reset`` and ``load_edge_tb``
       fail on it. S missing from each of the four bits of K is now a
       planted fault of release 1.2's sign-off.
     - The faults check of release 1.2.
   * - R60
     - The chip-feed IR drop was not run on releases 1.2 and 1.3, and the
       layout sums held releases 1.1 and 1.2 only.
     - minor
     - ``make ir-feeds`` ran on both, and release 1.3's DEF and GDS sums
       joined the list.
     - Runs recorded in run release-1.4; ``make layout-sums``.
   * - R61
     - Further draws of mutants (``--seed 1``, ``2`` and ``3``) missed the
       bar of 26 of 30 on the RTL and on release 1.2's patched copy, with
       23, 25 and 25 caught, so the default draw's 29 overstated the bench.
     - moderate
     - A checker of the top's ports (a shadow of the ring against
       ``cfg_so``, the status figures against a burst's reads and the
       latency table), the ring's two ignored edges after each ring reset,
       and case ``faint`` catch eleven survivors. Thirteen more are proved
       or argued to change no output. A model that counts dropped
       corrections with case ``correction_drops``, and a fifth window in
       ``faint``, catch 2/99 and 3/102. 3/6 stays open, because the bench
       gives no case a load in the cycle of a capture's last write. The
       draws now catch 26, 29 and 28 of 30, and 16 to 19 of 20 in control
       logic, on both.
     - ``make signoff`` runs the three draws on both (run record Mutant
       draws 1 to 3).
   * - R62
     - The default draw's mutant 26 (the estimator's ``best_start``
       without reset) stood on a written argument, and its mutant 97
       (capture buffer A's output gate held open) was caught only by the
       gate-watch bench, which does not count at a release.
     - minor
     - The invariant behind 26, every read of ``best_start`` after a load
       since the last reset, is a bench assertion bound to the estimator,
       seen to fail on a copy whose first window is never taken. 97 changes
       no value at any port, so the design's bench, which watches only the
       ports, cannot catch it. The argument is in the run record, and the
       gate-watch bench still catches it.
     - Extra bench of each configuration (estimator watch); gate-watch
       bench.
   * - R63
     - The outline was derived from a cell area and a utilization, with one
       margin for every side. The platform's margin of 17.5 um gives
       1,761,207 um2, over the goal, and one more row adds 6,251 um2 against
       a margin of 333 um2.
     - major
     - The plan gives the core and die as fixed figures on the site and row
       grid (1,633.44 by 1,020.60 um inside 1,653.60 by 1,035.72 um, release
       1.2's margins of 10.08 and 7.56 um, no ring). The settings reproduce
       them, and the utilization is a check.
     - The floorplan check of the compact settings (core size, in CI), seen
       to fail on a copy of the settings at 54%; the sign-off's die-area
       goal.
   * - R64
     - The requirements start the outline from 54% utilization, which gives
       1.969 mm2 with release 1.2's cells, 15% over the compact goal. The
       plan moved to 62% without saying so.
     - major
     - The plan states that the compact outline starts from the goal, not
       from 54%, and why. The floorplan check holds the compact layout to its
       own target of 62.05%.
     - Floorplan check of the compact layout (CI and ``make compact-
       checks``).
   * - R65
     - The halos set the density of the free rows: with 40 um on every edge
       the cells fill 64.3% of them at placement, against 62.8% with 20 um on
       the edges without pins.
     - major
     - The edges without pins get halos of 20 um (``MACRO_EDGE_HALO``), which
       the floorplan script and the floorplan check both read. The pin edges
       keep 40 um and the capture buffers' channel 120 um.
     - Floorplan check (keep-outs by edge); attempts at placement and global
       route in the run record Compact outline.
   * - R66
     - A target density of 0.74, meant to pack the middle, lets the placer
       crowd the equalizer, which the plan itself expects to be the first to
       overflow.
     - major
     - The density is chosen at the first global route between 0.70 (the
       equalizer near release 1.2's local density) and 0.78 (release 1.2's
       ratio of cap to mean), by the routing budget and the worst paths.
     - Attempts A and B in the run record Compact outline.
   * - R67
     - The routing budget of the equalizer's region named no region,
       threshold or baseline, and mixed raw and adjusted capacity.
     - major
     - The budget gives shares of adjusted capacity by layer, the crowded
       edges of the congestion report in total and in a named box (the
       central 90% of the equalizer's flip-flops), with release 1.1's counts
       (19 and 13), and no overflow after the rounds.
     - The congestion map and report of each attempt, counted in the run
       record.
   * - R68
     - The scale-up of routing demand took 15.2% fewer tracks, but the SRAMs
       block Metal2 to Metal4 over 17.8% of the compact core.
     - minor
     - The estimate uses 17.8%: about 36.5% of Metal2 and Metal3 and 26.5% of
       Metal4. Strap widths are given.
     - First global route of each attempt.
   * - R69
     - The pin-escape count took 110 signal pins on the 512x32's edge. It has
       188, 78 of them BIST and test inputs, as close as 0.51 um, and the
       five SRAMs have 479 test inputs to tie.
     - minor
     - The plan counts every pin and the tie cells. The escape uses the
       block's own Metal3 grid (0.42 um), 95 tracks across a 40 um halo.
     - Detailed routing's pin-access errors (none allowed) and the sign-off's
       DRC.
   * - R70
     - The channel's derivation left out the SRAM read path: the 512x32 gives
       its data 6.38 to 6.52 ns after the clock, about 1.0 ns before setup
       with the derate. Its hold arithmetic counted the 208 output registers
       of all five SRAMs beside one edge.
     - minor
     - The read path is part of the derivation, and the output registers
       belong in the first rows past the halo. The row figures are split by
       SRAM.
     - The sign-off's setup at the slow corner (SRAM read paths among the
       worst paths of the run record).
   * - R71
     - The clock bounds had no corner or derate: with the 5% late derate
       release 1.2's 1.446 ns of insertion reads 1.518 ns.
     - major
     - The plan states the specification's bounds as the project's clock
       report measures them (slow corner, no derate, insertion at most 1.5
       ns, skew at most 0.3 ns). The builder's 0.15 ns is its own aim, not
       the bound. The report runs on the routed layout.
     - ``make compact-checks`` (clock report).
   * - R72
     - The timing budget named no path class and would accept the loss of
       1.31 ns without warning.
     - major
     - The plan names the classes that hold release 1.2's slack (equalizer
       branch metrics at +1.227 ns, reset recovery at +2.153 ns, hold into
       the survivor store at +0.117 ns) and reports the worst path of each
       class at placement and after the tree.
     - Worst paths of each attempt in the run record; the sign-off's timing.
   * - R73
     - The mouth of the capture buffers' channel carries about 216 nets and
       the clock through about 130 usable Metal3 and 240 Metal5 tracks, and
       the pockets beside the survivor store were 17.76 um wide.
     - minor
     - The mouth is named as the second place to watch. The narrower halos
       widen the pockets to 57.76 um.
     - Congestion map of each attempt.
   * - R74
     - Pins judged against the platform's tracks (0.42 um in x on Metal2)
       fall off the grid.
     - minor
     - The plan names the block's own track grid (0.48 um in x, 0.42 um in y,
       no offset), on which every pin lies.
     - Detailed routing's pin-access errors; the views' check of pin layers.
   * - R75
     - The IR estimate with the chip's feeds was low (0.166% by the
       reviewer's arithmetic against 0.15%), and strap widths and the chip's
       share were missing.
     - note
     - The plan gives 0.15 to 0.17%, the strap widths, and leaves the chip
       the rest of the 3%.
     - The sign-off's IR check; ``make ir-feeds`` on the compact layout.
   * - R76
     - Smaller points: the die's aspect (1.597) against the core's (1.600),
       mixed baselines, the clock gates among the sinks, and where the 512x32
       and 256x16 views come from.
     - note
     - The plan states each.
     - Reading of the plan after the fixes.
