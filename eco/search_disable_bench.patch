--- a/tests/bench/load_edge.sv
+++ b/tests/bench/load_edge.sv
@@ -0,0 +1,588 @@
+`timescale 1ns / 1ps
+
+package load_edge_pkg;
+
+  int watchers = 0;
+  bit failed = 1'b0;
+  string failure = "";
+
+  // word of the next load, set before each update
+  bit next_search = 1'b0;
+  int next_blocks = 5;
+  int next_block_beats = 8;
+
+  // tone beats start at this beat id; earlier beats since the last zero stretch carry zeros
+  int tone_start = 0;
+
+  // run of the carrier, one per load
+  int run = 0;
+  bit run_search = 1'b0;
+  int run_blocks = 5;
+  int run_block_beats = 8;
+  int run_first = 0;
+  int run_last = 0;
+  bit run_declared = 1'b0;
+  bit run_expects = 1'b0;
+  realtime load_time [$];
+  int load_first [$];
+  int run_of [int];
+  realtime accept_time [int];
+  realtime declare_time [int];
+
+  function automatic void miss(string text);
+    if (!failed) begin
+      failed = 1'b1;
+      failure = text;
+    end
+  endfunction
+
+  function automatic void note_load(realtime now);
+    if (run_expects && !run_declared)
+      miss($sformatf("run %0d (K %0d, B %0d) made no declaration before the load at %0.3f ns", run, run_blocks,
+                     4 * run_block_beats, now));
+    run++;
+    run_search = next_search;
+    run_blocks = next_blocks;
+    run_block_beats = next_block_beats;
+    run_first = 0;
+    run_last = 0;
+    run_declared = 1'b0;
+    run_expects = 1'b0;
+    load_time.push_back(now);
+    load_first.push_back(0);
+  endfunction
+
+  function automatic void note_accept(int id, realtime now);
+    if (run_last != 0 && id != run_last + 1)
+      miss($sformatf("beat %0d accepted after beat %0d in run %0d", id, run_last, run));
+    if (run_first == 0) begin
+      run_first = id;
+      load_first[load_first.size() - 1] = id;
+    end
+    run_last = id;
+    run_of[id] = run;
+    accept_time[id] = now;
+  endfunction
+
+  function automatic void note_write(int id, realtime now);
+    if (!run_of.exists(id))
+      miss($sformatf("beat %0d is written at %0.3f ns, but was never accepted", id, now));
+    else if (run_of[id] != run)
+      miss($sformatf("beat %0d, accepted at %0.3f ns before the load at %0.3f ns, is written after it at %0.3f ns", id,
+                     accept_time[id], load_time[load_time.size() - 1], now));
+  endfunction
+
+  function automatic void note_declaration(int id, realtime now);
+    int coherent_from;
+    int expected;
+
+    declare_time[id] = now;
+    if (!run_of.exists(id) || run_of[id] != run) begin
+      miss($sformatf("beat %0d, accepted before the load at %0.3f ns, declares at %0.3f ns", id, load_time[load_time.size() - 1],
+                     now));
+      return;
+    end
+    if (run_search) begin
+      miss($sformatf("beat %0d declares at %0.3f ns with S set", id, now));
+      return;
+    end
+    if (run_declared) begin
+      miss($sformatf("beat %0d declares a second time in run %0d", id, run));
+      return;
+    end
+    coherent_from = tone_start > run_first ? tone_start : run_first;
+    expected = coherent_from + run_blocks * run_block_beats - 1;
+    if (id != expected)
+      miss($sformatf("run %0d from beat %0d, K %0d, B %0d: beat %0d declares, expected beat %0d", run, run_first, run_blocks,
+                     4 * run_block_beats, id, expected));
+    run_declared = 1'b1;
+  endfunction
+
+endpackage
+
+module load_edge_watch (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        cfg_load,
+  input logic        accept,
+  input logic [23:0] held_frame,
+  input logic        beat_valid,
+  input logic        decl_valid,
+  input logic [23:0] cap_stamp
+);
+
+  initial
+    load_edge_pkg::watchers++;
+
+  // a beat accepted in the load's cycle belongs to the new run
+  always @(posedge clk)
+    if (rst_n === 1'b1) begin
+      if (cfg_load === 1'b1)
+        load_edge_pkg::note_load($realtime);
+      if (accept === 1'b1)
+        load_edge_pkg::note_accept(int'(held_frame), $realtime);
+      if (beat_valid === 1'b1)
+        load_edge_pkg::note_write(int'(cap_stamp), $realtime);
+      if (decl_valid === 1'b1)
+        load_edge_pkg::note_declaration(int'(cap_stamp), $realtime);
+    end
+
+endmodule
+
+bind sample_frontend load_edge_watch u_load_edge_watch (
+  .clk        (clk),
+  .rst_n      (rst_n),
+  .cfg_load   (cfg_load),
+  .accept     (accept),
+  .held_frame (held_frame),
+  .beat_valid (beat_valid),
+  .decl_valid (decl_valid),
+  .cap_stamp  (cap_stamp)
+);
+
+module load_edge_tb;
+
+  localparam real RING_HALF_NS = 25.0;
+  localparam real LOAD_BOUND_NS = 400.0;
+  localparam int CORRECTION_CYCLES = 150;
+  localparam int ROUNDS = 24;
+  localparam int EXTRA_ROUNDS = 12;
+  localparam int TAG = 13;
+  localparam real WATCHDOG_NS = 2.0e6;
+
+  // set: S set; clear: S clear, tone across the load; armed: S clear, zeros after the load, and a
+  // tone that the next load cuts at its K-th block
+  localparam int SET = 0;
+  localparam int CLEAR = 1;
+  localparam int ARMED = 2;
+  localparam int PATTERN [6] = '{ARMED, SET, CLEAR, SET, ARMED, CLEAR};
+  localparam int BLOCK_COUNTS [8] = '{1, 2, 4, 8, 5, 3, 6, 7};
+  localparam int BLOCK_BEATS [8] = '{2, 3, 4, 10, 8, 6, 5, 9};
+
+  logic clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic ring_rst_n = 1'b0;
+  logic smp_valid = 1'b0;
+  logic [4:0] smp_tag = '0;
+  logic [95:0] smp_data = '0;
+  logic [23:0] tdma_frame = '0;
+  logic fc_valid;
+  logic [20:0] fc_data;
+  logic rpt_valid;
+  logic [63:0] rpt_data;
+  logic rpt_ready = 1'b1;
+  logic cfg_si = 1'b0;
+  logic cfg_shift = 1'b0;
+  logic cfg_update = 1'b0;
+  logic cfg_capture = 1'b0;
+  logic cfg_so;
+  logic [8:0] scan_out;
+
+  corvallis_bsic dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .ring_clk   (ring_clk),
+    .ring_rst_n (ring_rst_n),
+    .smp_valid  (smp_valid),
+    .smp_tag    (smp_tag),
+    .smp_data   (smp_data),
+    .tdma_frame (tdma_frame),
+    .fc_valid   (fc_valid),
+    .fc_data    (fc_data),
+    .rpt_valid  (rpt_valid),
+    .rpt_data   (rpt_data),
+    .rpt_ready  (rpt_ready),
+    .cfg_si     (cfg_si),
+    .cfg_shift  (cfg_shift),
+    .cfg_update (cfg_update),
+    .cfg_capture(cfg_capture),
+    .cfg_so     (cfg_so),
+    .scan_en    (1'b0),
+    .scan_mode  (1'b0),
+    .scan_in    (9'h0),
+    .scan_out   (scan_out)
+  );
+
+  real period_ns = 8.695;
+  real high_ns = 4.348;
+  bit failed = 1'b0;
+
+  task automatic fail(string reason);
+    if (!failed) begin
+      failed = 1'b1;
+      $display("BENCH FAIL: %s (%0.3f us)", reason, $realtime / 1000.0);
+      $finish;
+    end
+  endtask
+
+  // clocks
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
+    forever begin
+      #(period_ns - high_ns) clk = 1'b1;
+      #(high_ns) clk = 1'b0;
+    end
+  end
+
+  initial begin
+    #7.3;
+    forever #(RING_HALF_NS) ring_clk = !ring_clk;
+  end
+
+  initial begin
+    #(WATCHDOG_NS);
+    fail("watchdog");
+  end
+
+  // tone beats of one carrier, pi/4 a sample, every four cycles
+
+  localparam logic [23:0] TONE [8] = '{
+    {12'sd1000, 12'sd0}, {12'sd707, 12'sd707}, {12'sd0, 12'sd1000}, {-12'sd707, 12'sd707},
+    {-12'sd1000, 12'sd0}, {-12'sd707, -12'sd707}, {12'sd0, -12'sd1000}, {12'sd707, -12'sd707}
+  };
+
+  bit streaming = 1'b0;
+  int beat_id = 0;
+  int zeros_from = 1 << 30;
+  int stretch = 0;
+  int wait_cycles = 0;
+  realtime last_negedge = 0.0;
+  realtime beat_time [int];
+  realtime last_port_beat = 0.0;
+
+  function automatic logic [95:0] beat_data(int id);
+    logic [95:0] data = '0;
+    if (id >= zeros_from && id < load_edge_pkg::tone_start)
+      return data;
+    for (int m = 0; m < 4; m++)
+      data[24 * m +: 24] = TONE[(4 * id + m) % 8];
+    return data;
+  endfunction
+
+  always @(negedge clk) begin
+    last_negedge = $realtime;
+    smp_valid <= 1'b0;
+    if (streaming && wait_cycles <= 0 && stretch == 0) begin
+      beat_id++;
+      smp_valid <= 1'b1;
+      smp_tag <= TAG;
+      smp_data <= beat_data(beat_id);
+      tdma_frame <= beat_id;
+      wait_cycles = 3;
+    end
+    else if (stretch > 0)
+      stretch--;
+    else
+      wait_cycles--;
+  end
+
+  // port checks
+
+  int fc_count = 0;
+  int sb_count = 0;
+  int rssi_count = 0;
+  realtime last_fc = 0.0;
+  realtime quiet_from = 1.0e12;
+
+  always @(posedge clk) begin
+    if (load_edge_pkg::failed)
+      fail(load_edge_pkg::failure);
+    if (smp_valid === 1'b1) begin
+      beat_time[int'(tdma_frame)] = $realtime;
+      last_port_beat = $realtime;
+    end
+    if (rst_n === 1'b1) begin
+      if (fc_valid === 1'b1) begin
+        fc_count++;
+        last_fc = $realtime;
+        if (fc_data[20:16] != TAG)
+          fail($sformatf("fc_data %h names carrier %0d", fc_data, fc_data[20:16]));
+        if ($realtime >= quiet_from)
+          fail($sformatf("fc_data %h with S set, %0.3f ns after the update", fc_data, $realtime - quiet_from));
+      end
+      else if (fc_data !== '0)
+        fail($sformatf("fc_data %h while fc_valid is low", fc_data));
+      if (rpt_valid === 1'b1 && rpt_data[63:62] == 2'b10)
+        sb_count++;
+      if (rpt_valid === 1'b1 && rpt_data[63:62] == 2'b01)
+        rssi_count++;
+    end
+  end
+
+  // ring
+
+  function automatic logic [63:0] make_word(bit search, int blocks, int block_beats);
+    return {18'h0, search, 3'd2, 3'(blocks - 1), 4'(block_beats), 3'd4, 32'hffff_ffff};
+  endfunction
+
+  realtime update_time = 0.0;
+  int fc_at_update = 0;
+
+  task automatic ring_write(logic [63:0] word);
+    @(negedge ring_clk);
+    for (int i = 0; i < 64; i++) begin
+      cfg_shift = 1'b1;
+      cfg_si = word[i];
+      @(negedge ring_clk);
+    end
+    cfg_shift = 1'b0;
+    cfg_si = 1'b0;
+    load_edge_pkg::next_search = word[45];
+    load_edge_pkg::next_blocks = int'(word[41:39]) + 1;
+    load_edge_pkg::next_block_beats = int'(word[38:35]);
+    cfg_update = 1'b1;
+    update_time = $realtime;
+    fc_at_update = fc_count;
+    @(negedge ring_clk);
+    cfg_update = 1'b0;
+  endtask
+
+  // corrections from one update to the next: none with S set but one that a load cut before it
+  // had kept, one with S clear and possibly such a kept one, none in an armed run
+  task automatic close_window(int closed, int earlier, int count, bit internal);
+    int most = int'(closed == CLEAR) + int'(earlier == ARMED);
+    int least = closed == CLEAR ? 1 : 0;
+    string run_kind = closed == SET ? "sets S" : closed == CLEAR ? "clears S" : "clears S, with zeros";
+    string after = earlier == ARMED ? " after an armed one" : "";
+
+    // without the front end in view the armed run's blocks are not known, so it may declare early
+    if (closed == ARMED)
+      most = internal ? 0 : 1;
+    if (count < least || count > most)
+      fail($sformatf("%0d corrections between two updates, in a run that %s%s", count, run_kind, after));
+  endtask
+
+  // main
+
+  int kind [$];
+  int blocks_of [$];
+  int beats_of [$];
+  int offsets_seen [3][4];
+  int planned [$];
+  int planned_run [$];
+
+  // the last beat at or before a time, with the beats as they will come
+  function automatic int beat_before(realtime at, realtime next_time, int next_id, output realtime when);
+    int id = next_id - 1;
+    when = last_port_beat;
+    while (next_time <= at + 0.001) begin
+      id++;
+      when = next_time;
+      next_time += 4.0 * period_ns;
+    end
+    return id;
+  endfunction
+
+  initial begin
+    int seed;
+    realtime delay_ns = 150.0;
+    bit internal;
+    int round = 0;
+    int loads = 0;
+    int previous = CLEAR;
+    int earlier = CLEAR;
+    int fc_mark = 0;
+    int next_id;
+    realtime next_time;
+
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+
+    // round plan: armed loads set up a declaration that the next load cuts
+    for (int r = 0; r < ROUNDS + EXTRA_ROUNDS; r++) begin
+      automatic int choice = r < ROUNDS ? PATTERN[r % 6] : r % 2 == 0 ? SET : CLEAR;
+      kind.push_back(choice);
+      if (choice == ARMED) begin
+        blocks_of.push_back(1 + r % 3);
+        beats_of.push_back(2);
+      end
+      else begin
+        blocks_of.push_back(BLOCK_COUNTS[(r / 2 + r + seed) % 8]);
+        beats_of.push_back(BLOCK_BEATS[(r / 3 + r + seed) % 8]);
+      end
+    end
+
+    // both resets, then the default word
+    load_edge_pkg::next_search = 1'b0;
+    load_edge_pkg::next_blocks = 5;
+    load_edge_pkg::next_block_beats = 8;
+    repeat (4) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    @(negedge clk);
+    rst_n = 1'b1;
+    #3000.0;
+    @(posedge clk);
+    internal = load_edge_pkg::watchers > 0;
+    if (internal && load_edge_pkg::run != 1)
+      fail($sformatf("%0d loads after the resets, expected one", load_edge_pkg::run));
+
+    // the default run declares from its 40th beat
+    load_edge_pkg::run_expects = 1'b1;
+    streaming = 1'b1;
+    #3000.0;
+
+    while (round < ROUNDS + EXTRA_ROUNDS && !failed) begin
+      int target;
+      automatic int choice = kind[round];
+      automatic int blocks = blocks_of[round];
+      automatic int block_beats = beats_of[round];
+      automatic logic [63:0] word = make_word(choice == SET, blocks, block_beats);
+      realtime shift_start;
+      realtime load_predicted;
+      realtime when;
+      int cut;
+      int best;
+      int load_index;
+      int fc_before;
+
+      // past the planned rounds, only loads at offsets not yet seen
+      target = (round / 6) % 4;
+      if (round >= ROUNDS) begin
+        target = -1;
+        for (int o = 3; o >= 0; o--)
+          if (offsets_seen[choice][o] == 0)
+            target = o;
+        if (!internal || target < 0) begin
+          round++;
+          continue;
+        end
+      end
+
+      // a stretch of the stream puts the predicted load at the target offset from the last beat before it
+      @(negedge ring_clk);
+      shift_start = $realtime;
+      load_predicted = shift_start + 65.0 * 2.0 * RING_HALF_NS + delay_ns;
+      best = 0;
+      for (int s = 0; s < 4; s++) begin
+        realtime t;
+        void'(beat_before(load_predicted, last_negedge + (wait_cycles + s + 1) * period_ns + period_ns - high_ns, beat_id + 1, t));
+        if (($rtoi((load_predicted - t) / period_ns + 0.5) % 4) == target)
+          best = s;
+      end
+      stretch = best;
+      next_time = last_negedge + (wait_cycles + best + 1) * period_ns + period_ns - high_ns;
+      next_id = beat_id + 1;
+
+      // after an armed run the tone restarts so that the run's K-th block ends at one of the last
+      // four beats before the load
+      if (previous == ARMED) begin
+        automatic int first = internal ? load_edge_pkg::run_first : 1;
+        automatic int length = load_edge_pkg::run_blocks * load_edge_pkg::run_block_beats;
+        int start;
+        cut = beat_before(load_predicted, next_time, next_id, when) - (round / 6 + (round % 6 == 1 ? 0 : 2)) % 4;
+        start = cut - length + 1;
+        start += ((first - start) % load_edge_pkg::run_block_beats + load_edge_pkg::run_block_beats)
+                 % load_edge_pkg::run_block_beats;
+        load_edge_pkg::tone_start = start;
+        planned.push_back(start + length - 1);
+        planned_run.push_back(load_edge_pkg::run);
+      end
+
+      // an armed run gets zeros from before its load
+      if (choice == ARMED) begin
+        zeros_from = next_id;
+        load_edge_pkg::tone_start = 1 << 30;
+      end
+
+      fc_before = fc_count;
+      ring_write(word);
+      close_window(previous, earlier, fc_at_update - fc_mark, internal);
+      fc_mark = fc_at_update;
+      loads++;
+      if (choice == SET)
+        quiet_from = update_time + LOAD_BOUND_NS + CORRECTION_CYCLES * period_ns;
+      else
+        quiet_from = 1.0e12;
+      #(LOAD_BOUND_NS);
+      @(posedge clk);
+
+      // the load, as the front end saw it
+      load_index = load_edge_pkg::load_time.size() - 1;
+      if (internal) begin
+        automatic realtime load_at = load_edge_pkg::load_time[load_index];
+        automatic realtime beat_at = 0.0;
+        int offset;
+        if (load_edge_pkg::run != loads + 1)
+          fail($sformatf("round %0d: %0d loads seen, expected %0d", round, load_edge_pkg::run, loads + 1));
+        foreach (beat_time[id])
+          if (beat_time[id] <= load_at + 0.001 && beat_time[id] > beat_at)
+            beat_at = beat_time[id];
+        offset = $rtoi((load_at - beat_at) / period_ns + 0.5) % 4;
+        offsets_seen[choice][offset]++;
+        delay_ns = load_at - (shift_start + 65.0 * 2.0 * RING_HALF_NS);
+        if (choice == CLEAR)
+          load_edge_pkg::run_expects = 1'b1;
+      end
+
+      // long enough for the K-th block and its correction
+      if (choice == CLEAR) begin
+        #((blocks * block_beats + 4) * 4.0 * period_ns + CORRECTION_CYCLES * period_ns);
+        if (fc_count == fc_before)
+          fail($sformatf("no correction after the load that clears S with K %0d and B %0d", blocks, 4 * block_beats));
+      end
+      else
+        #(CORRECTION_CYCLES * period_ns);
+      earlier = previous;
+      previous = choice;
+      round++;
+    end
+
+    // the run of the last load
+    if (!failed) begin
+      streaming = 1'b0;
+      #(CORRECTION_CYCLES * period_ns);
+      close_window(previous, earlier, fc_count - fc_mark, internal);
+      if (internal && load_edge_pkg::run_expects && !load_edge_pkg::run_declared)
+        load_edge_pkg::miss("the last run made no declaration");
+    end
+
+    if (!failed && load_edge_pkg::failed)
+      fail(load_edge_pkg::failure);
+
+    // what the cut declarations gave: kept before the load, dropped in flight, or taken by the new run
+    if (!failed && internal) begin
+      int kept = 0;
+      int dropped = 0;
+      int renewed = 0;
+      foreach (planned[p]) begin
+        automatic int id = planned[p];
+        if (load_edge_pkg::declare_time.exists(id))
+          kept++;
+        else if (load_edge_pkg::run_of.exists(id) && load_edge_pkg::run_of[id] == planned_run[p])
+          dropped++;
+        else
+          renewed++;
+      end
+      $display("load_edge: %0d loads, offsets from the last beat: set %0d %0d %0d %0d, clear %0d %0d %0d %0d, armed %0d %0d %0d %0d",
+               load_edge_pkg::run, offsets_seen[SET][0], offsets_seen[SET][1], offsets_seen[SET][2], offsets_seen[SET][3],
+               offsets_seen[CLEAR][0], offsets_seen[CLEAR][1], offsets_seen[CLEAR][2], offsets_seen[CLEAR][3],
+               offsets_seen[ARMED][0], offsets_seen[ARMED][1], offsets_seen[ARMED][2], offsets_seen[ARMED][3]);
+      $display("load_edge: cut declarations kept %0d, dropped in flight %0d, last beat before the new run %0d", kept, dropped,
+               renewed);
+      for (int o = 0; o < 4; o++)
+        if (offsets_seen[SET][o] == 0 || offsets_seen[CLEAR][o] == 0)
+          fail($sformatf("no load that sets or clears S fell %0d cycles after a beat", o));
+      if (!failed && dropped == 0)
+        fail("no load cut a declaration in flight");
+    end
+
+    if (!failed) begin
+      $display("load_edge: %0d corrections, %0d RSSI entries, %0d SB entries", fc_count, rssi_count, sb_count);
+      if (sb_count != 0)
+        fail($sformatf("%0d SB entries, where no window was ever complete", sb_count));
+      else if (rssi_count == 0 || fc_count == 0)
+        fail("no RSSI entry or no correction came out");
+      if (!internal)
+        $display("load_edge: sample_frontend is not in the design (flattened), so the checks inside it were not made");
+    end
+
+    if (!failed) begin
+      $display("BENCH PASS");
+      $finish;
+    end
+  end
+
+endmodule
