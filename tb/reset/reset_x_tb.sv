`timescale 1ns/1ps

module reset_x_tb;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 16000;
  localparam int SHOWN = 4;

  // all carriers, N = 4, B = 8, K = 1, S = 8, so that reports and declarations come early
  localparam logic [63:0] CONFIG_WORD = {19'd0, 3'd2, 3'd0, 4'd2, 3'd0, 32'hffff_ffff};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [4:0] smp_tag = '0;
  logic [95:0] smp_data = '0;
  logic [23:0] tdma_frame = '0;
  logic rpt_ready = 1'b0;
  logic cfg_si = 1'b0;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_capture = 1'b0;
  wire fc_valid, rpt_valid, cfg_so;
  wire [20:0] fc_data;
  wire [63:0] rpt_data;
  wire [8:0] scan_out;

  corvallis_bsic dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .smp_valid(smp_valid), .smp_tag(smp_tag), .smp_data(smp_data), .tdma_frame(tdma_frame),
    .fc_valid(fc_valid), .fc_data(fc_data),
    .rpt_valid(rpt_valid), .rpt_data(rpt_data), .rpt_ready(rpt_ready),
    .cfg_si(cfg_si), .cfg_shift(cfg_shift), .cfg_update(cfg_update), .cfg_capture(cfg_capture), .cfg_so(cfg_so),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));

  // registers that must be known, written by the script beside the file list
  `include "probes.svh"

  always #4.3475 clk = ~clk;
  initial begin
    #3.1;
    forever #25 ring_clk = ~ring_clk;
  end

  // checks
  bit checking = 1'b0;
  int core_cycles = 0;
  int unknown [PROBES + 3];
  int fc_count = 0;
  int report_count = 0;
  int sb_count = 0;

  task automatic note(int index, string name);
    if (unknown[index] < SHOWN)
      $display("reset: %s unknown at %0.1f ns", name, $realtime);
    unknown[index]++;
  endtask

  always @(negedge clk) if (checking) begin
    core_cycles++;
    if ($isunknown(fc_valid))
      note(0, "fc_valid");
    if ($isunknown(rpt_valid))
      note(1, "rpt_valid");
    for (int index = 0; index < PROBES; index++)
      if ($isunknown(probe[index]))
        note(index + 3, PROBE_NAMES[index]);
    fc_count += fc_valid === 1'b1;
    report_count += rpt_valid === 1'b1 && rpt_ready;
    sb_count += rpt_valid === 1'b1 && rpt_ready && rpt_data[63:62] === 2'b10;
  end

  always @(negedge ring_clk) if (checking && $isunknown(cfg_so))
    note(2, "cfg_so");

  // traffic
  task automatic ring_write(logic [63:0] word);
    for (int index = 0; index < 64; index++) begin
      @(negedge ring_clk);
      cfg_shift = 1'b1;
      cfg_si = word[index];
    end
    @(negedge ring_clk);
    cfg_shift = 1'b0;
    cfg_update = 1'b1;
    @(negedge ring_clk);
    cfg_update = 1'b0;
  endtask

  task automatic status_read();
    @(negedge ring_clk);
    cfg_capture = 1'b1;
    @(negedge ring_clk);
    cfg_capture = 1'b0;
    cfg_shift = 1'b1;
    repeat (64) @(negedge ring_clk);
    cfg_shift = 1'b0;
  endtask

  // a tone of pi/4 a sample on carrier 0, and noise on the others
  function automatic logic [95:0] beat_samples(int carrier, int beat);
    logic signed [11:0] i_part, q_part;
    int table_i [8] = '{1400, 990, 0, -990, -1400, -990, 0, 990};
    for (int sample = 0; sample < 4; sample++) begin
      if (carrier == 0) begin
        i_part = 12'(table_i[(4 * beat + sample) % 8]);
        q_part = 12'(table_i[(4 * beat + sample + 6) % 8]);
      end else begin
        i_part = 12'($urandom);
        q_part = 12'($urandom);
      end
      beat_samples[24 * sample +: 24] = {i_part, q_part};
    end
  endfunction

  initial begin
    int seed, tone_beats, passed, failed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (unknown[index])
      unknown[index] = 0;

    // both resets with the clocks running, released apart
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        // the ring leaves its reset two cycles after the release and ignores the controls until then
        repeat (4) @(negedge ring_clk);
        ring_write(CONFIG_WORD);
        repeat (100) @(negedge ring_clk);
        status_read();
      end
      begin
        forever begin
          @(negedge clk);
          rpt_ready = $urandom_range(0, 3) != 0;
        end
      end
      begin
        tone_beats = 0;
        forever begin
          repeat ($urandom_range(4, 6)) @(negedge clk);
          smp_valid = 1'b1;
          smp_tag = $urandom_range(0, 3) != 0 ? 5'd0 : 5'($urandom_range(1, 31));
          smp_data = beat_samples(smp_tag, tone_beats);
          tdma_frame = tdma_frame + 24'd1;
          if (smp_tag == 0)
            tone_beats++;
          @(negedge clk);
          smp_valid = 1'b0;
        end
      end
    join_none
    repeat (RUN_CYCLES) @(negedge clk);
    disable fork;

    passed = 0;
    failed = 0;
    foreach (unknown[index])
      if (unknown[index] == 0)
        passed++;
      else
        failed++;
    $display("reset: %0d core cycles after release, %0d corrections, %0d reports taken, %0d of them SB", core_cycles,
             fc_count, report_count, sb_count);
    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("reset: %0d signals unknown after the resets", failed);
    $finish;
  end
endmodule
