Release 1.2: FCCH search disable
================================

Release 1.2 is a functional ECO on the routed layout of release 1.1. It
turns configuration bit 45, unused until now, into the FCCH search disable
S of the specification (section Configuration). With S set, the tone
detector declares no FCCH, and RSSI entries are made as before. The
default word 0x0000_0A44_FFFF_FFFF has S clear, so every configuration
with bit 45 clear behaves as in release 1.1.

Release 1.1's RTL and scripts take only changes that every release
shares, and ``make`` rebuilds its routed layout from them. The model, testbench and cases
serve every release and change only for verification. Every change of the
RTL, the model, the cases and the specification that belongs to release 1.2
is a patch in this folder, which make applies to a copy of the tree in
``build/eco1/src``. The layout of release 1.2 is made by a script on the
routed database of release 1.1, not by a new implementation.

RTL change
----------

Only ``config_ring`` changes:

* ``config_word`` and ``transfer_word`` grow from 45 to 46 bits, and the
  default word keeps bit 45 clear;
* ``cfg_coh_blocks`` loads zero when ``transfer_word[45]`` is set, and
  ``1 + transfer_word[41:39]`` otherwise.

K = 0 is a count that the tone detector never reaches, since it compares K
with ``coh_cnt + 1``, which runs from 1 to 8. The tone detector, capture
control and everything after them are untouched. S needs no register in
the core and no new clock gate: the two new bits sit behind the gates of
their banks, ``u_config_word_gate`` and ``u_transfer_word_gate``.

Netlist change
--------------

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - inputs
     - output
   * - ``u_config_ring.config_word[45]``
     - scan flip-flop with reset, as ``config_word[44]``
     - D ``ring[45]``, clock of ``u_config_word_gate``, ring reset
     - ``config_word[45]``
   * - ``u_config_ring.transfer_word[45]``
     - scan flip-flop, reset tied off, as ``transfer_word[44]``
     - D ``config_word[45]``, clock of ``u_transfer_word_gate``
     - ``transfer_word[45]``
   * - four two-input gates
     - Y = A and not S, or Y = A or S
     - A the net at the D pin of ``cfg_coh_blocks[k]``, S ``transfer_word[45]``
     - D pin of ``cfg_coh_blocks[k]``, k = 0 to 3

Bits 0 and 2 of ``cfg_coh_blocks`` reset to 1 (K = 5), and the kit's scan
flip-flop resets only to 0, so synthesis stores their complement, which the
register names show by the suffix of their reset value. Zero is loaded into
such a register by forcing its D input high, so those two bits take the OR
gate.

The new flip-flops take their names from synthesis of the patched RTL, so
that the equivalence checks pair them by name. Clock, reset and
``scan_en`` come from the nets that already serve the neighbouring bits,
choosing a net that stays within the fanout limit of 8.

Layout steps
------------

The script (``flow/eco_search_disable.tcl``) reads the final DEF of release
1.1 and finds every object by name or connection:

1. Remove the fill cells.
2. Create the cells of the table and connect them.
3. Place each new cell on the free sites nearest the register that it
   serves (``config_word[44]``, ``transfer_word[44]``, or the bit of
   ``cfg_coh_blocks`` that a gate feeds) where no wire or via of another net
   on Metal1 or Metal2, the layers through which its pins are reached,
   covers its footprint widened by one Metal2 pitch. Every cell of release
   1.1 is locked, so that no start cell moves, and the router reaches the
   new pins without moving a neighbour's wires.
4. Stitch both flip-flops into the ``ring_clk`` chain (chain 8): the
   configuration bit after the flip-flop of the chain nearest to it that is
   not the chain's last, so that ``scan_out[8]`` keeps its driver, and the
   transfer bit right after the configuration bit, which changes one net of
   the chain less. That chain grows from 234 to 236.
5. Route incrementally: only nets whose pins changed lose their wires.
6. Put the fill back, write the DEF and the netlist, and stream the GDS.
7. Read the constraints, which then also match the new bit of the transfer
   word, and report timing on the extracted wires, with the paths through
   the new cells apart. The run fails where a path or a limit misses, since
   a repair round would then be due; none was needed.

Paths and checks
----------------

* ``ring[45]`` to ``config_word[45]`` and on to ``transfer_word[45]`` are
  ``ring_clk`` paths of 50 ns, like those of the other 45 bits.
* ``transfer_word[45]`` to ``cfg_coh_blocks`` crosses to ``clk`` under the
  existing qualified scheme: the word holds still from the request to the
  acknowledge, and the core loads it only under the synchronized request.
  The constraint of the transfer word (a maximum delay of one ``clk``
  period) and the sign-off's crossing entry match the new bit by name.
* The equivalence checker proves the netlist after the ECO equal to the
  patched RTL, and the netlist from synthesis of the patched RTL equal to
  it as well.

Tests
-----

The model gets S as K = 0, and new cases check the RTL against it. Each is
chained into an existing run of the bench, which takes at most twelve runs,
and each case of a run starts from both resets. No new case goes into the
workload run, whose figures stay those of release 1.1.

* ``search_sweep``: S set from the start, all 32 carriers streamed with FCCH
  and SCH bursts, at B = 32 and again at B = 8, where one FCCH wraps
  ``coh_cnt`` several times. Every RSSI entry equals the model's,
  ``fc_valid`` never rises and no SB entry appears.
* ``search_set``: two loads that set S, since two buffers cannot hold a
  reserved carrier, a capture, a full buffer and a burst in the back end at
  once. At the first one carrier is capturing, one is reserved and one is
  the waiting carrier; at the second one buffer is in the back end, the
  other is full and a carrier waits. Exactly two SB entries follow the
  second load.
* ``search_clear``: a load that clears S after three coherent blocks of an
  FCCH (B = 8, K = 2); the carrier declares exactly at the K-th block after
  the load, and FCCH declarations and SB decoding resume.
* ``search_ring_reset`` and ``search_core_reset``: each reset in mid-traffic
  with S set. After the ring reset the default word clears S; after the
  core reset the resent word keeps it.
* ``search_queued``: six carriers (B = 8, K = 2) declare in six
  consecutive beat slots just before a load that sets S. At the load the
  CORDIC holds the second correction and the queue the other four, so five
  corrections follow the load, the bound of the specification. The block
  holds five only after the first correction has left, because beats come
  at most every four cycles and the CORDIC needs 15 cycles for each
  correction.
* ``search_held``: ``rpt_ready`` is low while the RSSI entries fill the
  queue. Two SB reports are queued, the third waits in ``sb_result``, one
  burst is in correlation and one buffer is full when a load sets S. All
  five SB entries leave after the rise, three besides the two queued,
  which is the bound of the specification, and an FCCH after the load
  declares nothing.

The locked bench holds traffic back for 3 us after each update, so its cases
cannot place a beat next to a load. The extra bench ``load_edge_tb``
(``tests/bench/load_edge.sv`` in the patched copy) drives the block itself,
streams tone beats of one carrier across loads that set and clear S, and
finds each load's cycle inside the block. It checks that beats accepted
before the load are dropped, that the first beat accepted in the load's
cycle or later starts the new run, and that the first declaration after a
clearing load comes from exactly the K-th block of that run.

The cases that need beats next to a load give them in ``edge.hex``. The
patched copy holds a copy of the locked bench with one added instance,
``search_edge`` (``tests/bench/search_edge.sv``), which gives those beats
while the ring write shifts, timed to the load that follows it. The bench
of ``eco/design.json`` runs that copy, and release 1.1 keeps its own. The
extra bench with ``search_watch`` (``tests/bench/search_watch.sv``) runs
``search_queued`` and ``search_held`` with the block's inside in view. It
fails on a declaration at or after a load that sets S, on more than five
corrections or three SB stages at such a load, and when its run does not
reach the figures that its arguments name (5 and 3).

The ``ring_status`` case is the only case of release 1.1 that writes bit 45
(its first and second words, 0xB4B4_A50E_FFFF_FDDF and 0xFFFF_F068_FFFF_FFFF),
to show that the unused field is ignored. The patch clears bit 45 in those
words, so the case still shows that bits 63:46 are ignored, with its
reports unchanged. No other case and no sequence of the locked bench sets
bit 45.

Sign-off
--------

``signoff/corvallis_bsic_eco1.toml`` includes the same limits as release
1.1, names its own design file (``eco/design.json``, which points into the
patched copy), and holds a ``[frozen]`` table whose start is the routed DEF
of release 1.1. It keeps the pins, the pin order, the outline and the
placement of every start cell, and sets goals on the number of cells added
and moved and of nets rerouted.

The configuration also plants four faults, each of which drops S from one
bit of K in the patched RTL (``eco/faults/``), and the bench must fail on
each. Bit 2 is caught by ``search_sweep`` and ``search_core_reset``, whose
K fields of 3 and 5 give K = 4 and 6 with S clear, and by ``load_edge_tb``.
The other cases load K field 0, 1 or 2 with S set, so bit 2 of K stays
clear there. The faults check takes about two minutes at four jobs.
