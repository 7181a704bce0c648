`timescale 1ns / 1ps

module tb;

  localparam int EVENT_SLOTS = 1 << 18;
  localparam int FC_SLOTS = 1 << 14;
  localparam int REPORT_SLOTS = 1 << 16;

  localparam logic [7:0] KIND_BEAT = 8'h00;
  localparam logic [7:0] KIND_RING_WRITE = 8'h01;
  localparam logic [7:0] KIND_CORE_RESET = 8'h02;
  localparam logic [7:0] KIND_RING_RESET = 8'h03;
  localparam logic [7:0] KIND_DRAIN = 8'h04;
  localparam logic [7:0] KIND_STATUS = 8'h05;
  localparam logic [7:0] KIND_READY = 8'h06;
  localparam logic [7:0] KIND_END = 8'hff;
  localparam logic [7:0] KIND_UNREAD = 8'ha5;

  localparam real RING_HALF_NS = 25.0;
  localparam real LOAD_WAIT_NS = 3000.0;
  localparam int DRAIN_IDLE = 200;
  localparam int DRAIN_LIMIT = 200000;
  localparam int WATCHDOG_MARGIN = 1500000;
  localparam int BURST_LIMIT = 3400;
  localparam int LATENCY_LIMIT = 300;

  // an RSSI entry made while the queue SRAM holds this many is dropped
  localparam int QUEUE_DROP_LEVEL = 62;

  // a drain cannot tell which of the outputs still expected are due, so it
  // also ends after this much silence on both output ports, which is longer
  // than a burst that waits behind another one takes to report.
  localparam int SETTLE_IDLE = 5000;

  // shifted in while the status is read, so that the next write can check
  // what comes out of cfg_so
  localparam logic [63:0] STATUS_FILL = 64'h3c5a_96f0_0f69_a5c3;

  // words of the built-in ring_cut sequence. Its beats see enable bits 0, 1,
  // 30 and 31 and the RSSI window field. A and B differ in all of these but
  // window bit 34, which both hold low, so a word mixed from the two reports
  // as neither. The other enables, tone block, coherent blocks and headroom
  // are not seen.
  localparam logic [63:0] RING_DEFAULT = 64'h0000_0a44_ffff_ffff;
  localparam logic [63:0] CUT_WORD_A = 64'h0000_0a41_5555_5555;
  localparam logic [63:0] CUT_WORD_B = 64'h0000_0a42_aaaa_aaaa;
  localparam logic [31:0] CUT_CARRIERS = 32'hc000_0003;
  localparam logic [31:0] DEFAULT_CARRIERS = 32'h8000_0000;
  localparam int CUT_ROUNDS = 16;
  localparam int DEFAULT_ROUNDS = 64;
  localparam int CUT_LAST = 63;
  localparam int CUT_DRAIN = 100;
  localparam real CUT_SETTLE_NS = 600.0;
  localparam real RELEASE_SETTLE_NS = 800.0;

  // Q stays zero, so no tone block is ever coherent
  localparam logic [95:0] CUT_SAMPLES = {4{24'h100_000}};

  // status_age sequence: carrier 0 alone, with an RSSI window of four beats
  localparam logic [63:0] AGE_WORD = 64'h0000_0a40_0000_0001;
  localparam int AGE_FILL = 64;
  localparam int AGE_POINTS = 60;
  localparam int AGE_RING_CYCLES = 12;
  localparam int STATUS_PERIOD = 6;

  // A beat waits up to three cycles for its read slot, so the entry that it
  // closes is dropped, and counted, 9 to 12 clk cycles after it.
  localparam int DROP_CYCLES_MIN = 9;
  localparam int DROP_CYCLES_MAX = 12;

  localparam int READY_HIGH = 0;
  localparam int READY_PULSE = 1;
  localparam int READY_DROP = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_STALL = 4;
  localparam int READY_PHASES = 5;
  localparam int PHASE_CYCLES = 3000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [4:0] smp_tag = '0;
  logic [95:0] smp_data = '0;
  logic [23:0] tdma_frame = '0;
  logic fc_valid;
  logic [20:0] fc_data;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic cfg_si = 1'b0;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_capture = 1'b0;
  logic cfg_so;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  corvallis_bsic dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_valid(smp_valid),
    .smp_tag(smp_tag),
    .smp_data(smp_data),
    .tdma_frame(tdma_frame),
    .fc_valid(fc_valid),
    .fc_data(fc_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .cfg_si(cfg_si),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_capture(cfg_capture),
    .cfg_so(cfg_so),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  corvallis_bsic_checks checks (.*);

  string test_name;
  string case_root;
  string case_dir;
  logic [159:0] events [EVENT_SLOTS];
  logic [23:0] fc_expected [FC_SLOTS];
  logic [63:0] report_expected [REPORT_SLOTS];
  logic [31:0] meta [4];
  int event_count = 0;
  int fc_count = 0;
  int report_count = 0;
  bit rssi_may_drop = 1'b0;

  int report_next [REPORT_SLOTS];
  int key_head [64];
  int key_last [64];

  // every variable starts defined, since gate-level runs fill the rest at random
  bit failed = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = WATCHDOG_MARGIN;
  int idle_cycles = 0;
  int reset_cycles = 0;
  bit reset_seen = 1'b0;
  int ring_reset_cycles = 0;
  bit ring_reset_seen = 1'b0;
  longint last_beat_cycle = -100;
  bit stalled = 1'b0;
  logic [63:0] stalled_data = '0;
  int fc_seen = 0;
  int reports_taken = 0;
  int rssi_skipped = 0;
  int beats_sent = 0;
  int held_cycles = 0;
  int sb_taken = 0;

  bit beat_posted = 1'b0;
  logic [4:0] posted_tag = '0;
  logic [23:0] posted_frame = '0;
  logic [95:0] posted_data = '0;
  bit idle_noise = 1'b0;
  logic [31:0] noise_state = 32'h1;
  logic [31:0] noise_word [3] = '{32'h0, 32'h0, 32'h0};

  int ready_mode = 0;
  int ready_pattern = 0;
  bit ready_level = 1'b1;
  int ready_run = 0;
  int phase_left = PHASE_CYCLES;
  logic [31:0] ready_state = 32'h1;

  // ready level set by events
  bit ready_forced = 1'b0;
  bit forced_level = 1'b1;
  bit hold_requested = 1'b0;
  bit low_active = 1'b0;
  int stretch_cycles = 0;
  int stretch_made = 0;
  int stretch_line = 0;
  int hold_cycles = 0;
  int hold_line = 0;
  int hold_made = -1;
  bit hold_risen = 1'b0;
  int sb_after_rise = 0;
  int rssi_made_next [32];

  // RSSI entries per carrier while ring_cut or status_age runs
  bit cut_running = 1'b0;
  int entry_count [32] = '{default: 0};
  int entry_first [32] = '{default: 0};
  int entry_last [32] = '{default: 0};

  logic [63:0] ring_image = '0;
  bit ring_known = 1'b0;
  logic [63:0] last_status = '0;
  bit status_read_done = 1'b0;

  // frame timer across the cases of a run
  bit timer_driven = 1'b0;
  logic [23:0] timer_last = '0;
  logic [13:0] timer_shift = '0;
  logic [13:0] sequence_frame = '0;
  bit posted_jump = 1'b0;

  // ring_clk edge at which the ring loads the status, the one after cfg_capture is sampled
  bit capture_sampled = 1'b0;
  real status_load_ns = 0.0;
  longint ring_falls = 0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, cycle %0d, %0.3f us)", reason, test_name, cycle, $realtime / 1000.0);
      $finish;
    end
  endtask

  function automatic string describe(logic [63:0] entry);
    if (entry[63:62] == 2'b01)
      return $sformatf("%h (RSSI carrier %0d code %0d frame %h)", entry, entry[61:57], entry[56:49], entry[23:0]);
    if (entry[63:62] == 2'b10)
      return $sformatf("%h (SB carrier %0d crc %0d bits %h timing %0d frame %h)", entry, entry[61:57], entry[56], entry[55:31],
                       entry[30:24], entry[23:0]);
    return $sformatf("%h (no entry type)", entry);
  endfunction

  function automatic logic [5:0] key_of(logic [63:0] entry);
    return {entry[63], entry[61:57]};
  endfunction

  function automatic logic [31:0] step_noise(logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // test case

  task automatic load_case();
    longint gaps = 0;
    int last_index [64];

    for (int i = 0; i < EVENT_SLOTS; i++)
      events[i] = {KIND_UNREAD, 152'h0};
    for (int i = 0; i < FC_SLOTS; i++)
      fc_expected[i] = '1;
    for (int i = 0; i < REPORT_SLOTS; i++)
      report_expected[i] = '1;
    for (int i = 0; i < 4; i++)
      meta[i] = '1;

    $readmemh({case_dir, "/meta.hex"}, meta);
    if (meta[0] === '1 || meta[3] === '1) begin
      fail($sformatf("%s/meta.hex is missing or short", case_dir));
      return;
    end
    if (meta[0] == 0 || meta[0] > EVENT_SLOTS || meta[1] > FC_SLOTS || meta[2] > REPORT_SLOTS) begin
      fail($sformatf("%s/meta.hex gives counts beyond the bench's tables: %0d events, %0d fc values, %0d entries", case_dir, meta[0],
                     meta[1], meta[2]));
      return;
    end
    event_count = meta[0];
    fc_count = meta[1];
    report_count = meta[2];
    rssi_may_drop = meta[3][0];

    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/fc.hex"}, fc_expected);
    $readmemh({case_dir, "/rpt.hex"}, report_expected);

    // counts and formats
    if (events[event_count - 1][159:152] != KIND_END || (event_count < EVENT_SLOTS && events[event_count][159:152] != KIND_UNREAD)) begin
      fail($sformatf("events.hex does not hold %0d events ending with an end event", event_count));
      return;
    end
    for (int i = 0; i < event_count; i++) begin
      logic [7:0] kind = events[i][159:152];
      if ($isunknown(events[i]) || kind > KIND_READY && !(kind == KIND_END && i == event_count - 1))
        fail($sformatf("events.hex line %0d holds an unknown event %h", i + 1, events[i]));
      gaps += events[i][151:128];
    end
    if (fc_count > 0 && fc_expected[fc_count - 1] === '1 || fc_count < FC_SLOTS && fc_expected[fc_count] !== '1)
      fail($sformatf("fc.hex does not hold %0d values", fc_count));
    for (int i = 0; i < fc_count; i++)
      if (fc_expected[i][23:21] != 3'b000)
        fail($sformatf("fc.hex line %0d is wider than fc_data", i + 1));
    if (report_count > 0 && report_expected[report_count - 1] === '1 || report_count < REPORT_SLOTS && report_expected[report_count] !== '1)
      fail($sformatf("rpt.hex does not hold %0d entries", report_count));

    // expected entries per carrier and type
    for (int k = 0; k < 64; k++) begin
      key_head[k] = -1;
      key_last[k] = -1;
      last_index[k] = -1;
    end
    for (int i = 0; i < report_count; i++) begin
      logic [5:0] key = key_of(report_expected[i]);
      if (report_expected[i][63] == report_expected[i][62])
        fail($sformatf("rpt.hex line %0d has no entry type: %h", i + 1, report_expected[i]));
      report_next[i] = -1;
      if (last_index[key] < 0)
        key_head[key] = i;
      else
        report_next[last_index[key]] = i;
      last_index[key] = i;
    end
    for (int tag = 0; tag < 32; tag++)
      rssi_made_next[tag] = key_head[tag];

    shift_timer();

    watchdog_cycles = WATCHDOG_MARGIN + gaps;
    $display("tb: test %s, %0d events, %0d fc values, %0d report entries, RSSI drops allowed: %0d", test_name, event_count, fc_count,
             report_count, rssi_may_drop);
  endtask

  // frame timer

  // The case is moved by whole frames so that its first beat comes in the
  // frame after the last beat of the case before it. The block takes only
  // differences of frame numbers, modulo 16,384, and copies the rest of
  // tdma_frame into its entries, so the move changes no behaviour as long as
  // the frame fields (bits 23:10) of the expected entries move alike. A case
  // whose first beat declares a jump keeps its own values, since it needs a
  // wrap at a given beat.
  task automatic shift_timer();
    int first = -1;
    for (int i = 0; i < event_count && first < 0; i++)
      if (events[i][159:152] == KIND_BEAT || events[i][159:152] == KIND_CORE_RESET)
        first = i;
    timer_shift = '0;
    if (first < 0 || !timer_driven || events[first][125])
      return;
    timer_shift = timer_last[23:10] + 14'd1 - events[first][119:106];
    for (int i = 0; i < event_count; i++)
      if (events[i][159:152] == KIND_BEAT || events[i][159:152] == KIND_CORE_RESET)
        events[i][119:106] += timer_shift;
    for (int i = 0; i < report_count; i++)
      report_expected[i][23:10] += timer_shift;
  endtask

  // a beat whose frame lies before the last one's, within half a turn of the
  // 24 bits, steps back, which only a declared jump may do
  task automatic note_timer(logic [23:0] frame, bit jump);
    logic [23:0] step = frame - timer_last;
    if (timer_driven && !jump && step[23])
      fail($sformatf("tdma_frame steps back from %h (frame %0d) to %h (frame %0d) with no declared jump", timer_last, timer_last[23:10],
                     frame, frame[23:10]));
    timer_last = frame;
    timer_driven = 1'b1;
  endtask

  // the built-in sequences stream from position 0 of the frame after the last beat
  task automatic next_sequence_frame();
    sequence_frame = timer_driven ? timer_last[23:10] + 14'd1 : '0;
  endtask

  // output checks

  task automatic take_fc(logic [20:0] value);
    if (fc_seen >= fc_count)
      fail($sformatf("unexpected fc_data %h (carrier %0d offset %0d) after all %0d expected values", value, value[20:16],
                     $signed(value[15:0]), fc_count));
    else if (value != fc_expected[fc_seen][20:0]) begin
      if (fc_seen > 0 && value == fc_expected[fc_seen - 1][20:0])
        fail($sformatf("fc value %0d: got %h again, expected %h", fc_seen + 1, value, fc_expected[fc_seen][20:0]));
      else if (fc_seen + 1 < fc_count && value == fc_expected[fc_seen + 1][20:0])
        fail($sformatf("fc value %0d lost: expected %h, got the next one %h", fc_seen + 1, fc_expected[fc_seen][20:0], value));
      else
        fail($sformatf("fc value %0d: expected %h (carrier %0d offset %0d), got %h (carrier %0d offset %0d)", fc_seen + 1,
                       fc_expected[fc_seen][20:0], fc_expected[fc_seen][20:16], $signed(fc_expected[fc_seen][15:0]), value,
                       value[20:16], $signed(value[15:0])));
    end
    fc_seen++;
  endtask

  task automatic take_report(logic [63:0] entry);
    logic [5:0] key = key_of(entry);
    int expected = key_head[key];
    int later;
    int skipped;

    if (entry[63] === entry[62]) begin
      fail($sformatf("report entry without a type: %s", describe(entry)));
      return;
    end
    if (expected >= 0 && entry == report_expected[expected]) begin
      key_last[key] = expected;
      key_head[key] = report_next[expected];
      reports_taken++;
      return;
    end

    if (key_last[key] >= 0 && entry == report_expected[key_last[key]]) begin
      fail($sformatf("duplicated report entry %s (rpt.hex line %0d)", describe(entry), key_last[key] + 1));
      return;
    end
    if (expected < 0) begin
      fail($sformatf("unexpected report entry %s, none is left for this carrier and type", describe(entry)));
      return;
    end

    later = report_next[expected];
    skipped = 1;
    while (later >= 0 && entry != report_expected[later]) begin
      later = report_next[later];
      skipped++;
    end
    if (later >= 0 && entry[63:62] == 2'b01 && rssi_may_drop) begin
      rssi_skipped += skipped;
      key_last[key] = later;
      key_head[key] = report_next[later];
      reports_taken++;
    end
    else if (later >= 0)
      fail($sformatf("report entry lost: expected %s (rpt.hex line %0d), got the later %s (line %0d)", describe(report_expected[expected]),
                     expected + 1, describe(entry), later + 1));
    else
      fail($sformatf("wrong report entry: expected %s (rpt.hex line %0d), got %s", describe(report_expected[expected]), expected + 1,
                     describe(entry)));
  endtask

  task automatic note_entry(logic [63:0] entry);
    int tag = entry[61:57];
    if (entry[63:62] != 2'b01 || entry[48:24] != '0) begin
      fail($sformatf("only RSSI entries are expected, got %s", describe(entry)));
      return;
    end
    if (entry[23:10] != sequence_frame) begin
      fail($sformatf("RSSI entry %s comes from frame %0d, the sequence streams frame %0d", describe(entry), entry[23:10], sequence_frame));
      return;
    end
    if (entry_count[tag] == 0)
      entry_first[tag] = entry[9:0];
    entry_last[tag] = entry[9:0];
    entry_count[tag]++;
  endtask

  task automatic end_stretch();
    if (stretch_made > hold_made) begin
      hold_cycles = stretch_cycles;
      hold_made = stretch_made;
      hold_line = stretch_line;
      hold_risen = 1'b1;
      sb_after_rise = 0;
    end
  endtask

  function automatic bit all_seen();
    return fc_seen == fc_count && reports_taken + rssi_skipped == report_count;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (smp_valid === 1'b1) begin
      if (cycle - last_beat_cycle < 4)
        fail($sformatf("the case offers beats %0d cycles apart", cycle - last_beat_cycle));
      last_beat_cycle = cycle;
    end

    if (!rst_n) begin
      reset_cycles++;
      stalled = 1'b0;
      if (reset_cycles > 1) begin
        reset_seen = 1'b1;
        if (fc_valid !== 1'b0 || rpt_valid !== 1'b0 || fc_data !== '0 || rpt_data !== '0)
          fail($sformatf("fc_valid %b, fc_data %h, rpt_valid %b, rpt_data %h in reset", fc_valid, fc_data, rpt_valid, rpt_data));
      end
    end
    else begin
      reset_cycles = 0;
      if (reset_seen) begin
        if ($isunknown(fc_valid) || $isunknown(rpt_valid))
          fail($sformatf("fc_valid %b, rpt_valid %b after reset", fc_valid, rpt_valid));
        if (stalled && (rpt_valid !== 1'b1 || rpt_data !== stalled_data))
          fail($sformatf("report port moved while rpt_ready was low: rpt_valid %b, rpt_data %h, held %h", rpt_valid, rpt_data, stalled_data));

        if (low_active && rpt_valid === 1'b1 && rpt_ready === 1'b0)
          stretch_cycles++;

        if (fc_valid) begin
          if ($isunknown(fc_data))
            fail($sformatf("fc_data %h unknown with fc_valid", fc_data));
          take_fc(fc_data);
        end
        else if (fc_data !== '0)
          fail($sformatf("fc_data %h while fc_valid is low", fc_data));

        if (rpt_valid) begin
          if ($isunknown(rpt_data))
            fail($sformatf("rpt_data %h unknown with rpt_valid", rpt_data));
          if (rpt_ready) begin
            if (cut_running)
              note_entry(rpt_data);
            else
              take_report(rpt_data);
            if (rpt_data[63:62] == 2'b10) begin
              sb_taken++;
              if (hold_risen)
                sb_after_rise++;
            end
          end
        end
        else if (rpt_data !== '0)
          fail($sformatf("rpt_data %h while rpt_valid is low", rpt_data));

        stalled = rpt_valid && !rpt_ready;
        stalled_data = rpt_data;
        if (stalled)
          held_cycles++;
      end
    end

    if (fc_valid === 1'b1 || rpt_valid === 1'b1)
      idle_cycles = 0;
    else
      idle_cycles++;

    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", cycle));
  end

  always @(negedge ring_clk)
    ring_falls++;

  always @(posedge ring_clk) begin
    if (capture_sampled)
      status_load_ns = $realtime;
    capture_sampled = cfg_capture;

    if (!ring_rst_n) begin
      ring_reset_cycles++;
      if (ring_reset_cycles > 1) begin
        ring_reset_seen = 1'b1;
        if (cfg_so !== 1'b0)
          fail($sformatf("cfg_so %b in ring reset", cfg_so));
      end
    end
    else begin
      ring_reset_cycles = 0;
      if (ring_reset_seen && $isunknown(cfg_so))
        fail("cfg_so unknown after ring reset");
    end
  end

  // sample and ready drive

  always @(negedge clk) begin
    if (beat_posted) begin
      note_timer(posted_frame, posted_jump);
      posted_jump = 1'b0;
      smp_valid <= 1'b1;
      smp_tag <= posted_tag;
      smp_data <= posted_data;
      tdma_frame <= posted_frame;
      beat_posted = 1'b0;
    end
    else begin
      smp_valid <= 1'b0;
      if (idle_noise) begin
        for (int i = 0; i < 3; i++) begin
          noise_state = step_noise(noise_state);
          noise_word[i] = noise_state;
        end
        noise_state = step_noise(noise_state);
        smp_tag <= noise_state[4:0];
        smp_data <= {noise_word[0], noise_word[1], noise_word[2]};
        tdma_frame <= noise_state[31:8];
      end
    end

    if (ready_mode == READY_PHASES)
      phase_left--;
    if (ready_mode == READY_PHASES && phase_left <= 0) begin
      ready_pattern = ready_pattern == READY_STALL ? READY_HIGH : ready_pattern + 1;
      phase_left = PHASE_CYCLES;
      ready_run = 0;
    end
    if (ready_run <= 0) begin
      ready_state = step_noise(ready_state);
      case (ready_pattern)
        READY_PULSE: begin
          ready_level = !ready_level;
          ready_run = ready_level ? 1 : 1 + ready_state % 6;
        end
        READY_DROP: begin
          ready_level = !ready_level;
          ready_run = ready_level ? 1 + ready_state % 6 : 1;
        end
        READY_RANDOM: begin
          ready_level = ready_state[7];
          ready_run = 1;
        end
        READY_STALL: begin
          ready_level = !ready_level;
          ready_run = ready_level ? 200 + ready_state % 600 : 500 + ready_state % 1000;
        end
        default: begin
          ready_level = 1'b1;
          ready_run = PHASE_CYCLES;
        end
      endcase
    end
    ready_run--;
    rpt_ready <= ready_forced ? forced_level : ready_level;
  end

  // clocks

  initial begin
    real period_ns;
    real high_ns;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // phase unrelated to clk
  initial begin
    #13.7;
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // event tasks

  task automatic drive_beat(logic [4:0] tag, logic [23:0] frame, logic [95:0] data, bit jump);
    posted_tag = tag;
    posted_frame = frame;
    posted_jump = jump;
    posted_data = data;
    beat_posted = 1'b1;
    beats_sent++;

    // RSSI entries that this beat completes, in the expected order
    if (rssi_made_next[tag] >= 0 && report_expected[rssi_made_next[tag]][23:0] == frame) begin
      rssi_made_next[tag] = report_next[rssi_made_next[tag]];
      if (low_active)
        stretch_made++;
    end
    @(posedge clk);
  endtask

  // a low level starts a hold, which the next high level ends
  task automatic set_ready(bit level, int line);
    if (!level && !low_active) begin
      low_active = 1'b1;
      stretch_cycles = 0;
      stretch_made = 0;
      stretch_line = line;
      hold_requested = 1'b1;
    end
    else if (level && low_active) begin
      end_stretch();
      low_active = 1'b0;
    end
    ready_forced = 1'b1;
    forced_level = level;
    @(posedge clk);
  endtask

  task automatic expect_ready(string step, int line);
    if (ready_forced && !forced_level)
      fail($sformatf("faulty case: the %s at events.hex line %0d comes while rpt_ready is held low by line %0d", step, line, stretch_line));
  endtask

  task automatic ring_shift(logic [63:0] word);
    @(negedge ring_clk);
    for (int i = 0; i < 64; i++) begin
      cfg_shift = 1'b1;
      cfg_si = word[i];
      @(negedge ring_clk);
      if (ring_known && cfg_so !== ring_image[i])
        fail($sformatf("cfg_so %b while shifting out bit %0d of %h", cfg_so, i, ring_image));
    end
    cfg_shift = 1'b0;
    cfg_si = 1'b0;
    ring_image = word;
    ring_known = 1'b1;
  endtask

  task automatic ring_write(logic [63:0] word);
    ring_shift(word);
    cfg_update = 1'b1;
    @(negedge ring_clk);
    cfg_update = 1'b0;
    #(LOAD_WAIT_NS);
    @(posedge clk);
  endtask

  task automatic status_read(output logic [63:0] word);
    @(negedge ring_clk);
    cfg_capture = 1'b1;
    @(negedge ring_clk);
    cfg_capture = 1'b0;
    for (int i = 0; i < 64; i++) begin
      cfg_shift = 1'b1;
      cfg_si = STATUS_FILL[i];
      @(negedge ring_clk);
      word[i] = cfg_so;
    end
    cfg_shift = 1'b0;
    cfg_si = 1'b0;
    ring_image = STATUS_FILL;
    ring_known = 1'b1;
    last_status = word;
    status_read_done = 1'b1;
    @(posedge clk);
  endtask

  task automatic status_check(logic [63:0] mask, logic [63:0] expected, int line);
    logic [63:0] word;
    status_read(word);
    if (((word ^ expected) & mask) !== 64'h0)
      fail($sformatf("status check (events.hex line %0d): read %h, expected %h under mask %h, differing bits %h", line, word, expected,
                     mask, (word ^ expected) & mask));
  endtask

  // beats in reset start in the fourth cycle and stop four cycles before the
  // rise, so that they and the beat after the rise keep the four-cycle spacing.
  task automatic core_reset(int length, logic [4:0] tag, logic [23:0] frame, logic [95:0] data);
    if (length < 1)
      length = 1;
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < length; i++) begin
      @(posedge clk);
      if (i % 4 == 3 && i + 4 < length) begin
        posted_tag = tag;
        posted_frame = frame;
        posted_data = data;
        beat_posted = 1'b1;
      end
    end
    posted_tag = tag;
    posted_frame = frame;
    posted_data = data;
    beat_posted = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    #(LOAD_WAIT_NS);
    @(posedge clk);
  endtask

  task automatic ring_reset(int length);
    if (length < 1)
      length = 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    cfg_shift = 1'b1;
    cfg_si = 1'b1;
    repeat (2) @(negedge ring_clk);
    cfg_shift = 1'b0;
    cfg_si = 1'b0;
    ring_known = 1'b0;
    #(LOAD_WAIT_NS);
    @(posedge clk);
  endtask

  task automatic drain(bit last);
    int waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (idle_cycles >= SETTLE_IDLE || !last && all_seen() && idle_cycles >= DRAIN_IDLE)
        break;
      if (waited >= DRAIN_LIMIT) begin
        fail($sformatf("drain timed out: %0d of %0d fc values and %0d of %0d report entries seen", fc_seen, fc_count,
                       reports_taken + rssi_skipped, report_count));
        break;
      end
    end
  endtask

  task automatic finish_run();
    drain(1'b1);

    if (fc_seen < fc_count)
      fail($sformatf("fc value %0d of %0d never came: expected %h", fc_seen + 1, fc_count, fc_expected[fc_seen][20:0]));
    for (int k = 0; k < 64; k++)
      for (int i = key_head[k]; i >= 0; i = report_next[i])
        if (rssi_may_drop && report_expected[i][63:62] == 2'b01)
          rssi_skipped++;
        else
          fail($sformatf("report entry never came: %s (rpt.hex line %0d)", describe(report_expected[i]), i + 1));

    if (rssi_may_drop) begin
      if (!status_read_done)
        fail("RSSI drops allowed, but no status check gives their count");
      else if (rssi_skipped > last_status[60:55] && last_status[60:55] != 6'd63)
        fail($sformatf("%0d RSSI entries missing, the status word counts %0d drops", rssi_skipped, last_status[60:55]));
    end

    // a hold by events must fill the queue
    if (hold_requested) begin
      logic [63:0] word;
      string unmet = "";
      status_read(word);
      $display("tb: rpt_ready low from events.hex line %0d: held %0d cycles, %0d RSSI entries made, %0d dropped, %0d of %0d SB after the rise",
               hold_risen ? hold_line : stretch_line, hold_cycles, hold_made < 0 ? 0 : hold_made, word[60:55], sb_after_rise, sb_taken);
      if (hold_cycles == 0)
        unmet = {unmet, ", the port was never held"};
      else if (hold_made < QUEUE_DROP_LEVEL)
        unmet = {unmet, $sformatf(", %0d RSSI entries were made while rpt_ready was held low, fewer than %0d", hold_made, QUEUE_DROP_LEVEL)};
      if (word[60:55] == 0)
        unmet = {unmet, ", no RSSI entry was dropped"};
      if (sb_after_rise == 0)
        unmet = {unmet, ", no SB entry came after the rise"};
      if (unmet != "")
        fail($sformatf("the hold of rpt_ready by events does not show a full report queue%s", unmet));
    end

    if (test_name == "workload") begin
      logic [63:0] word;
      status_read(word);
      $display("FIGURE burst_cycles %0d", word[11:0]);
      $display("FIGURE latency_cycles %0d", word[20:12]);
      $display("FIGURE wait_cycles %0d", word[32:21]);
      if (word[11:0] > BURST_LIMIT)
        fail($sformatf("burst_cycles %0d over %0d", word[11:0], BURST_LIMIT));
      if (word[20:12] > LATENCY_LIMIT)
        fail($sformatf("latency_cycles %0d over %0d", word[20:12], LATENCY_LIMIT));
    end

    if (!failed)
      $display("tb: %0d beats, %0d fc values, %0d report entries, %0d RSSI entries missing (status %0d), %0d cycles held, %0d cycles",
               beats_sent, fc_seen, reports_taken, rssi_skipped, last_status[60:55], held_cycles, cycle);
  endtask

  // ring cut sequence

  task automatic clear_entries();
    for (int c = 0; c < 32; c++) begin
      entry_count[c] = 0;
      entry_first[c] = 0;
      entry_last[c] = 0;
    end
  endtask

  // the position of each beat in its frame is its round, so an entry names
  // the beat that closed its window
  task automatic stream_rounds(logic [31:0] carriers, int first, int last);
    if (first == 0)
      next_sequence_frame();
    for (int round = first; round < last; round++)
      for (int c = 0; c < 32; c++)
        if (carriers[c]) begin
          posted_tag = c;
          posted_frame = {sequence_frame, 10'(round)};
          posted_data = CUT_SAMPLES;
          beat_posted = 1'b1;
          beats_sent++;
          repeat (4) @(posedge clk);
        end
  endtask

  function automatic int window_beats(logic [63:0] word);
    return word[34:32] > 3'd4 ? 64 : 4 << word[34:32];
  endfunction

  function automatic bit entries_match(logic [63:0] word, logic [31:0] carriers, int rounds);
    int window = window_beats(word);
    for (int c = 0; c < 32; c++) begin
      int count = carriers[c] && word[c] ? rounds / window : 0;
      if (entry_count[c] != count)
        return 1'b0;
      if (count > 0 && (entry_first[c] != window - 1 || entry_last[c] != count * window - 1))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string entries_seen(logic [31:0] carriers);
    string text = "";
    for (int c = 0; c < 32; c++)
      if (carriers[c] || entry_count[c] > 0) begin
        if (text != "")
          text = {text, ", "};
        if (entry_count[c] == 0)
          text = {text, $sformatf("carrier %0d none", c)};
        else
          text = {text, $sformatf("carrier %0d %0d entries at positions %0d to %0d", c, entry_count[c], entry_first[c], entry_last[c])};
      end
    return text;
  endfunction

  function automatic string outcome_runs(string outcomes);
    string text = "";
    int start = 0;
    for (int k = 1; k <= outcomes.len(); k++)
      if (k == outcomes.len() || outcomes[k] != outcomes[start]) begin
        if (text != "")
          text = {text, ", "};
        text = {text, $sformatf("%s at k %0d to %0d", outcomes.substr(start, start), start, k - 1)};
        start = k;
      end
    return text;
  endfunction

  task automatic check_default(string when);
    clear_entries();
    stream_rounds(DEFAULT_CARRIERS, 0, DEFAULT_ROUNDS);
    repeat (CUT_DRAIN) @(posedge clk);
    if (!entries_match(RING_DEFAULT, DEFAULT_CARRIERS, DEFAULT_ROUNDS))
      fail($sformatf("the core does not hold the default %s: %s", when, entries_seen(DEFAULT_CARRIERS)));
  endtask

  // A is loaded, B is shifted in and updated, and the ring reset falls k clk
  // cycles after the ring edge at which the update acts. The core must hold
  // A or B, never part of either nor the default, until the release.
  task automatic ring_cut();
    string outcomes = "";
    string when = "after power-on";

    event_count = 0;
    fc_count = 0;
    report_count = 0;
    cut_running = 1'b1;

    for (int k = 0; k <= CUT_LAST && !failed; k++) begin
      // A, while the default of the last release is checked
      fork
        ring_shift(CUT_WORD_A);
        check_default(when);
      join
      cfg_update = 1'b1;
      @(negedge ring_clk);
      cfg_update = 1'b0;
      #(CUT_SETTLE_NS);

      // B, cut by the ring reset
      ring_shift(CUT_WORD_B);
      cfg_update = 1'b1;
      @(posedge ring_clk);
      @(negedge ring_clk);
      cfg_update = 1'b0;
      @(posedge ring_clk);
      repeat (k) @(posedge clk);

      // fall 1 ns after the clk edge, so that it never races a sample of the
      // request
      #1;
      ring_rst_n = 1'b0;
      ring_known = 1'b0;
      #(CUT_SETTLE_NS);
      @(posedge clk);

      // classify while the ring is held in reset
      clear_entries();
      stream_rounds(CUT_CARRIERS, 0, CUT_ROUNDS);
      repeat (CUT_DRAIN) @(posedge clk);
      if (entries_match(CUT_WORD_A, CUT_CARRIERS, CUT_ROUNDS))
        outcomes = {outcomes, "A"};
      else if (entries_match(CUT_WORD_B, CUT_CARRIERS, CUT_ROUNDS))
        outcomes = {outcomes, "B"};
      else begin
        string held = "neither A nor B";

        // a longer stream tells the default from a mixed word
        stream_rounds(CUT_CARRIERS, CUT_ROUNDS, DEFAULT_ROUNDS);
        repeat (CUT_DRAIN) @(posedge clk);
        if (entries_match(RING_DEFAULT, CUT_CARRIERS, DEFAULT_ROUNDS))
          held = "the default";
        fail($sformatf("ring reset %0d clk cycles after the update: the core holds %s, seen %s", k, held, entries_seen(CUT_CARRIERS)));
        break;
      end

      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      cfg_shift = 1'b1;
      cfg_si = 1'b1;
      repeat (2) @(negedge ring_clk);
      cfg_shift = 1'b0;
      cfg_si = 1'b0;
      #(RELEASE_SETTLE_NS);
      @(posedge clk);
      when = $sformatf("after the release of cut %0d", k);
    end

    if (!failed)
      check_default(when);
    if (!failed) begin
      int kept = 0;
      int taken = 0;
      for (int k = 0; k < outcomes.len(); k++)
        if (outcomes[k] == "A")
          kept++;
        else
          taken++;
      $display("tb: ring_cut: %s", outcome_runs(outcomes));

      // both outcomes, or the sweep missed the point where the core takes B
      if (kept == 0 || taken == 0)
        fail($sformatf("the cuts gave A %0d times and B %0d times, so they do not cross the load", kept, taken));
    end
    cut_running = 1'b0;
  endtask

  // Each point drops one RSSI entry at a full queue, with a beat a swept
  // number of clk cycles after a ring_clk edge, and loads the status a fixed
  // number of ring_clk cycles after that edge. The edge steps through the
  // six phases of the status handshake. A count shows in no status loaded
  // less than 4 ring_clk cycles less 2 clk cycles after it, and in every
  // status loaded 9 ring_clk cycles less 2 clk cycles or more after it.
  task automatic status_age();
    logic [63:0] word;
    real period_ns = 8.695;
    real hidden_ns;
    real shown_ns;
    int baseline;
    int made = 0;
    int round = 0;
    real youngest = 1.0e9;
    real oldest = 0.0;
    real youngest_shown = 1.0e9;
    real oldest_hidden = 0.0;
    string outcomes = "";

    // bounds from the beat
    void'($value$plusargs("period_ns=%f", period_ns));
    hidden_ns = 8.0 * RING_HALF_NS + (DROP_CYCLES_MIN - 2) * period_ns;
    shown_ns = 18.0 * RING_HALF_NS + (DROP_CYCLES_MAX - 2) * period_ns;

    event_count = 0;
    fc_count = 0;
    report_count = 0;
    cut_running = 1'b1;
    clear_entries();

    ring_write(AGE_WORD);

    // fill the queue
    ready_forced = 1'b1;
    forced_level = 1'b0;
    stream_rounds(32'h1, 0, 4 * AGE_FILL);
    round = 4 * AGE_FILL;
    repeat (CUT_DRAIN) @(posedge clk);
    status_read(word);
    baseline = word[60:55];
    if (baseline + AGE_POINTS > 63)
      fail($sformatf("%0d RSSI drops counted before the sweep, too many for %0d more", baseline, AGE_POINTS));

    for (int point = 0; point < AGE_POINTS && !failed; point++) begin
      real beat_ns;
      real age_ns;
      int drops;
      bit shown;

      stream_rounds(32'h1, round, round + 3);
      round += 3;

      do
        @(posedge ring_clk);
      while (ring_falls % STATUS_PERIOD != point % STATUS_PERIOD);

      fork
        begin
          repeat (AGE_RING_CYCLES - 2) @(posedge ring_clk);
          status_read(word);
        end
        begin
          repeat (point + 1) @(posedge clk);
          posted_tag = '0;
          posted_frame = {sequence_frame, 10'(round)};
          posted_data = CUT_SAMPLES;
          beat_posted = 1'b1;
          beats_sent++;
          @(posedge clk);
          beat_ns = $realtime;
        end
      join
      round++;

      drops = int'(word[60:55]) - baseline;
      age_ns = status_load_ns - beat_ns;
      if (drops != made && drops != made + 1) begin
        fail($sformatf("status_age point %0d: %0d RSSI drops counted, %0d made before this one", point, drops, made));
        break;
      end
      shown = drops == made + 1;
      made++;
      outcomes = {outcomes, shown ? "S" : "h"};
      if (age_ns < youngest)
        youngest = age_ns;
      if (age_ns > oldest)
        oldest = age_ns;
      if (shown && age_ns < youngest_shown)
        youngest_shown = age_ns;
      if (!shown && age_ns > oldest_hidden)
        oldest_hidden = age_ns;

      if (shown && age_ns < hidden_ns)
        fail($sformatf("status_age point %0d: the status loaded %0.3f ns after the beat already counts its drop, under %0.3f ns", point,
                       age_ns, hidden_ns));
      else if (!shown && age_ns >= shown_ns)
        fail($sformatf("status_age point %0d: the status loaded %0.3f ns after the beat does not count its drop yet, %0.3f ns or more",
                       point, age_ns, shown_ns));
    end

    // release and count
    if (!failed) begin
      ready_forced = 1'b0;
      repeat (4 * CUT_DRAIN) @(posedge clk);
      status_read(word);
      $display("tb: status_age: drops shown (S) or hidden (h) %s, youngest shown %0.3f ns (bound %0.3f), oldest hidden %0.3f ns (bound %0.3f)",
               outcome_runs(outcomes), youngest_shown, hidden_ns, oldest_hidden, shown_ns);
      if (youngest >= hidden_ns || oldest < shown_ns)
        fail($sformatf("status_age: the loads come %0.3f to %0.3f ns after the beats, which does not span both bounds", youngest, oldest));
      else if (entry_count[0] + word[60:55] != AGE_FILL + AGE_POINTS)
        fail($sformatf("status_age: %0d windows closed, but %0d entries came and %0d drops are counted", AGE_FILL + AGE_POINTS,
                       entry_count[0], word[60:55]));
    end
    cut_running = 1'b0;
  endtask

  // bench state back to its start, for the next case of a run
  task automatic start_case(string name, string ready_choice, int seed);
    test_name = name;
    case_dir = {case_root, "/", name};
    noise_state = 32'h9e37_79b9 ^ seed;
    ready_state = 32'h7f4a_7c15 ^ (seed << 8);
    idle_noise = name != "workload";

    if (ready_choice == "")
      ready_choice = name == "backpressure" ? "phases" : "high";
    case (ready_choice)
      "high": ready_mode = READY_HIGH;
      "pulse": ready_mode = READY_PULSE;
      "drop": ready_mode = READY_DROP;
      "random": ready_mode = READY_RANDOM;
      "stall": ready_mode = READY_STALL;
      "phases": ready_mode = READY_PHASES;
      default: fail($sformatf("unknown +ready=%s", ready_choice));
    endcase
    ready_pattern = ready_mode == READY_PHASES ? READY_PULSE : ready_mode;
    ready_level = 1'b1;
    ready_run = 0;
    phase_left = PHASE_CYCLES;
    ready_forced = 1'b0;
    forced_level = 1'b1;
    hold_requested = 1'b0;
    low_active = 1'b0;
    stretch_cycles = 0;
    stretch_made = 0;
    stretch_line = 0;
    hold_cycles = 0;
    hold_line = 0;
    hold_made = -1;
    hold_risen = 1'b0;
    sb_after_rise = 0;

    cycle = 0;
    watchdog_cycles = WATCHDOG_MARGIN;
    idle_cycles = 0;
    last_beat_cycle = -100;
    stalled = 1'b0;
    fc_seen = 0;
    reports_taken = 0;
    rssi_skipped = 0;
    beats_sent = 0;
    held_cycles = 0;
    sb_taken = 0;
    ring_known = 1'b0;
    last_status = '0;
    status_read_done = 1'b0;
  endtask

  // power-on reset of both sides
  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    #(LOAD_WAIT_NS);
    @(posedge clk);
  endtask

  // main

  initial begin
    string test_list;
    string ready_choice;
    string names [$];
    int seed;
    int from;

    if (!$value$plusargs("test=%s", test_list)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready=%s", ready_choice))
      ready_choice = "";

    // a run may chain cases, named with commas between them
    from = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end

    #1;
    foreach (names[n]) begin
      if (failed)
        break;
      if (names[n] == "") begin
        test_name = test_list;
        fail($sformatf("empty case name in +test=%s", test_list));
        break;
      end
      start_case(names[n], ready_choice, seed);
      if (names[n] == "ring_cut") begin
        power_on();
        ring_cut();
        continue;
      end
      if (names[n] == "status_age") begin
        power_on();
        status_age();
        continue;
      end
      load_case();
      if (failed)
        break;
      power_on();

      for (int i = 0; i < event_count && !failed; i++) begin
        logic [127:0] args;
        args = events[i][127:0];

        // gaps count from the cycle of a beat, or from the end of other events
        repeat (int'(events[i][151:128]) - 1) @(posedge clk);

        case (events[i][159:152])
          KIND_BEAT: drive_beat(args[124:120], args[119:96], args[95:0], args[125]);
          KIND_RING_WRITE: ring_write(args[63:0]);
          KIND_CORE_RESET: core_reset(args[31:0], args[124:120], args[119:96], args[95:0]);
          KIND_RING_RESET: ring_reset(args[31:0]);
          KIND_READY: set_ready(args[0], i + 1);
          KIND_DRAIN: begin
            expect_ready("drain", i + 1);
            drain(1'b0);
          end
          KIND_STATUS: begin
            expect_ready("status check", i + 1);
            status_check(args[127:64], args[63:0], i + 1);
          end
          default: begin
            expect_ready("end", i + 1);
            finish_run();
          end
        endcase
      end
    end

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
