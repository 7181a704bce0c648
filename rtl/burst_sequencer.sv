module burst_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        full_valid,
  input  logic        full_buffer,
  input  logic [4:0]  full_tag,
  input  logic [23:0] full_stamp,
  output logic        release_valid,
  output logic        release_buffer,
  output logic        rd_en,
  output logic        rd_buffer,
  output logic [8:0]  rd_addr,
  output logic        corr_start,
  input  logic        corr_rd_en,
  input  logic [8:0]  corr_rd_addr,
  input  logic        est_rd_en,
  input  logic [8:0]  est_rd_addr,
  input  logic        est_valid,
  input  logic [7:0]  est_start,
  output logic        eq_start,
  input  logic        eq_rd_en,
  input  logic [8:0]  eq_rd_addr,
  input  logic        eq_read_done,
  input  logic        eq_done,
  output logic        dec_start,
  input  logic        dec_done,
  output logic [4:0]  burst_tag,
  output logic [23:0] burst_stamp,
  output logic [6:0]  burst_timing,
  input  logic        sb_pending,
  input  logic        sb_written,
  output logic        corr_clk_en,
  output logic        eq_clk_en,
  output logic        dec_clk_en,
  output logic [11:0] max_burst,
  output logic [8:0]  max_latency,
  output logic [11:0] max_wait
);

  // waiting full buffers
  // the entries of the two buffers run on separate gated clocks
  // verilator lint_off MULTIDRIVEN
  logic [1:0]  waiting;
  logic [4:0]  waiting_tag [2];
  logic [23:0] waiting_stamp [2];
  logic [11:0] wait_count [2];
  // verilator lint_on MULTIDRIVEN
  logic        first_full;
  logic        front_busy;
  logic        front_buffer;
  logic        handover;

  assign handover = waiting[first_full] & !front_busy & !sb_pending;

  // order of filling
  // a fill while the other buffer waits leaves first_full alone, and a
  // handover turns it to the other buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_full <= 1'b0;
    end else if (handover) begin
      first_full <= !first_full;
    end else if (full_valid & !waiting[!full_buffer]) begin
      first_full <= full_buffer;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic fill;
    logic take;
    logic wait_clk;
    logic stamp_clk;

    assign fill = full_valid & (full_buffer == 1'(buffer));
    assign take = handover & (first_full == 1'(buffer));

    clock_gate u_wait_gate (
      .clk         (clk),
      .enable      (fill | take | (waiting[buffer] & !(&wait_count[buffer])) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (wait_clk)
    );

    always_ff @(posedge wait_clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting[buffer]    <= 1'b0;
        wait_count[buffer] <= '0;
      end else if (fill) begin
        waiting[buffer]    <= 1'b1;
        wait_count[buffer] <= 12'd1;
      end else if (take) begin
        waiting[buffer] <= 1'b0;
      end else begin
        wait_count[buffer] <= wait_count[buffer] + 12'd1;
      end
    end

    clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (fill | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_tag[buffer]   <= '0;
        waiting_stamp[buffer] <= '0;
      end else begin
        waiting_tag[buffer]   <= full_tag;
        waiting_stamp[buffer] <= full_stamp;
      end
    end
  end

  // handover to release
  logic        start_pending;
  logic [11:0] burst_count;
  logic        front_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      corr_start    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      start_pending <= handover;
      corr_start    <= start_pending;
      release_valid <= eq_read_done;
    end
  end

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (handover | eq_read_done | (front_busy & !(&burst_count)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_busy     <= 1'b0;
      front_buffer   <= 1'b0;
      release_buffer <= 1'b0;
      burst_count    <= '0;
    end else if (handover) begin
      front_busy   <= 1'b1;
      front_buffer <= first_full;
      burst_count  <= 12'd1;
    end else if (eq_read_done) begin
      front_busy     <= 1'b0;
      release_buffer <= front_buffer;
    end else begin
      burst_count <= burst_count + 12'd1;
    end
  end

  // merged buffer reads
  assign rd_en     = corr_rd_en | est_rd_en | eq_rd_en;
  assign rd_buffer = front_buffer;
  assign rd_addr   = ({9{corr_rd_en}} & corr_rd_addr)
                   | ({9{est_rd_en}} & est_rd_addr)
                   | ({9{eq_rd_en}} & eq_rd_addr);

  // equalizer start to report
  // the report fields change when a burst enters the equalizer, not at its
  // handover, because the previous burst may still be in the decoder then.
  logic estimated;
  logic back_busy;
  logic decode;
  logic decode_pending;
  logic burst_clk;

  assign decode = (est_valid | estimated) & !back_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimated      <= 1'b0;
      back_busy      <= 1'b0;
      decode_pending <= 1'b0;
      eq_start       <= 1'b0;
      dec_start      <= 1'b0;
    end else begin
      estimated      <= (est_valid | estimated) & !decode;
      decode_pending <= decode;
      eq_start       <= decode_pending;
      dec_start      <= decode_pending;
      if (decode) begin
        back_busy <= 1'b1;
      end else if (sb_written) begin
        back_busy <= 1'b0;
      end
    end
  end

  clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (decode | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_tag    <= '0;
      burst_stamp  <= '0;
      burst_timing <= '0;
    end else begin
      burst_tag    <= waiting_tag[front_buffer];
      burst_stamp  <= waiting_stamp[front_buffer];
      burst_timing <= 7'(est_start - 8'd84);
    end
  end

  // latency from the estimate
  // a burst can be estimated while the previous report still waits, so its
  // count runs apart until it enters the equalizer.
  logic [8:0] front_latency;
  logic [8:0] back_latency;
  logic       front_latency_clk;
  logic       back_latency_clk;

  clock_gate u_front_latency_gate (
    .clk         (clk),
    .enable      (est_valid | (estimated & !(&front_latency)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_latency_clk)
  );

  always_ff @(posedge front_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_latency <= '0;
    end else if (est_valid) begin
      front_latency <= 9'd1;
    end else begin
      front_latency <= front_latency + 9'd1;
    end
  end

  clock_gate u_back_latency_gate (
    .clk         (clk),
    .enable      (decode | (back_busy & !(&back_latency)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (back_latency_clk)
  );

  always_ff @(posedge back_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_latency <= '0;
    end else if (decode) begin
      back_latency <= est_valid ? 9'd1 : front_latency + {8'd0, !(&front_latency)};
    end else begin
      back_latency <= back_latency + 9'd1;
    end
  end

  // clock enables
  // a new burst clears the tail, because it can start within two cycles of
  // the previous decoder's last pulse.
  logic [1:0] corr_tail;
  logic [1:0] eq_tail;
  logic [1:0] dec_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_tail   <= '0;
      eq_tail     <= '0;
      dec_tail    <= '0;
      corr_clk_en <= 1'b0;
      eq_clk_en   <= 1'b0;
      dec_clk_en  <= 1'b0;
    end else begin
      corr_tail   <= {corr_tail[0], est_valid};
      eq_tail     <= decode ? 2'b00 : {eq_tail[0], eq_done};
      dec_tail    <= decode ? 2'b00 : {dec_tail[0], dec_done};
      corr_clk_en <= handover | (corr_clk_en & !corr_tail[1]);
      eq_clk_en   <= decode | (eq_clk_en & !eq_tail[1]);
      dec_clk_en  <= decode | (dec_clk_en & !dec_tail[1]);
    end
  end

  // largest figures since reset
  logic [11:0] handed_wait;
  logic [11:0] finished_burst;
  logic        max_wait_clk;
  logic        max_burst_clk;
  logic        max_latency_clk;

  assign handed_wait    = wait_count[first_full];
  assign finished_burst = burst_count + {11'd0, !(&burst_count)};

  clock_gate u_max_wait_gate (
    .clk         (clk),
    .enable      ((handover & (handed_wait > max_wait)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (max_wait_clk)
  );

  always_ff @(posedge max_wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_wait <= '0;
    end else begin
      max_wait <= handed_wait;
    end
  end

  clock_gate u_max_burst_gate (
    .clk         (clk),
    .enable      ((eq_read_done & (finished_burst > max_burst)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (max_burst_clk)
  );

  always_ff @(posedge max_burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_burst <= '0;
    end else begin
      max_burst <= finished_burst;
    end
  end

  clock_gate u_max_latency_gate (
    .clk         (clk),
    .enable      ((sb_written & back_busy & (back_latency > max_latency)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (max_latency_clk)
  );

  always_ff @(posedge max_latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_latency <= '0;
    end else begin
      max_latency <= back_latency;
    end
  end

endmodule
