module channel_estimator #(
  parameter int CORR_LANES = 4
) (
  input  logic                     clk,
  input  logic                     root_clk,
  input  logic                     clk_en,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               cfg_tap_headroom,
  input  logic                     pass_valid,
  input  logic [7:0]               pass_base,
  input  logic [38*CORR_LANES-1:0] pass_corr,
  input  logic                     corr_done,
  output logic                     est_rd_en,
  output logic [8:0]               est_rd_addr,
  input  logic [23:0]              rd_data,
  output logic                     est_valid,
  output logic [79:0]              est_taps,
  output logic [3:0]               est_shift,
  output logic [7:0]               est_start
);

  localparam logic [63:0] TRAINING = 64'hB962_040F_2D45_761B;
  localparam int LANE_BITS = $clog2(CORR_LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(CORR_LANES - 1);

  // lane stepping
  // lane l is taken l cycles after pass_valid without a copy of pass_corr.
  // this relies on the correlator lane keeping its sum until its first read
  // of the next pass, which comes exactly l cycles after pass_valid.
  logic [37:0]          lane_sum [CORR_LANES];
  logic [LANE_BITS-1:0] lane_index;
  logic                 lane_stepping;
  logic [7:0]           lane_offset;
  logic [7:0]           step_offset;
  logic                 step;
  logic                 lane_clk;

  for (genvar lane = 0; lane < CORR_LANES; lane++) begin : g_lane
    assign lane_sum[lane] = pass_corr[38*lane +: 38];
  end

  assign step_offset = pass_valid ? pass_base : lane_offset;
  assign step = (pass_valid | lane_stepping) & (step_offset < 8'd180);

  clock_gate u_lane_gate (
    .clk         (root_clk),
    .enable      ((clk_en & (pass_valid | lane_stepping)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_index    <= '0;
      lane_stepping <= 1'b0;
      lane_offset   <= '0;
    end else if (pass_valid) begin
      lane_index    <= LANE_BITS'(1);
      lane_stepping <= 1'b1;
      lane_offset   <= pass_base + 8'd2;
    end else begin
      lane_index    <= (lane_index == LAST_LANE) ? '0 : lane_index + LANE_BITS'(1);
      lane_stepping <= lane_index != LAST_LANE;
      lane_offset   <= lane_offset + 8'd2;
    end
  end

  // stage 1, one offset
  logic        valid1;
  logic [7:0]  offset1;
  logic [37:0] value1;
  logic        stage1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= step;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (root_clk),
    .enable      ((clk_en & step) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset1 <= '0;
      value1  <= '0;
    end else begin
      offset1 <= step_offset;
      value1  <= lane_sum[lane_index];
    end
  end

  // stage 2, squares and correlation history
  logic signed [12:0] scaled_re;
  logic signed [12:0] scaled_im;
  logic [22:0]        product_re;
  logic [22:0]        product_im;
  logic               valid2;
  logic [7:0]         offset2;
  logic [22:0]        square_re;
  logic [22:0]        square_im;
  logic [37:0]        history [5];
  logic               stage2_clk;

  assign scaled_re  = value1[37:25];
  assign scaled_im  = value1[18:6];
  // at most 2048 squared, so 23 bits hold the square
  assign product_re = 23'(scaled_re * scaled_re);
  assign product_im = 23'(scaled_im * scaled_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (root_clk),
    .enable      ((clk_en & valid1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset2   <= '0;
      square_re <= '0;
      square_im <= '0;
      for (int entry = 0; entry < 5; entry++) begin
        history[entry] <= '0;
      end
    end else begin
      offset2   <= offset1;
      square_re <= product_re;
      square_im <= product_im;
      history[0] <= value1;
      for (int entry = 1; entry < 5; entry++) begin
        history[entry] <= history[entry-1];
      end
    end
  end

  // window energies and selection
  logic [23:0] energy;
  logic [25:0] window_energy;
  logic [23:0] partial1;
  logic [24:0] partial2;
  logic [24:0] partial3;
  logic [25:0] partial4;
  logic [2:0]  energy_count;
  logic        parity_first;
  logic        window_ready;
  logic        have_best;
  logic [25:0] best_energy;
  logic [7:0]  best_start;
  logic        take;
  logic        partial_clk;
  logic        best_energy_clk;

  assign energy        = {1'b0, square_re} + {1'b0, square_im};
  assign window_energy = partial4 + {2'b0, energy};
  assign parity_first  = offset2[7:1] == 7'd42;
  assign window_ready  = !parity_first & (energy_count == 3'd4);
  assign take          = valid2 & window_ready & (!have_best | (window_energy > best_energy));

  clock_gate u_partial_gate (
    .clk         (root_clk),
    .enable      ((clk_en & valid2) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial1     <= '0;
      partial2     <= '0;
      partial3     <= '0;
      partial4     <= '0;
      energy_count <= '0;
    end else begin
      partial1     <= energy;
      partial2     <= {1'b0, partial1} + {1'b0, energy};
      partial3     <= partial2 + {1'b0, energy};
      partial4     <= {1'b0, partial3} + {2'b0, energy};
      energy_count <= parity_first ? 3'd1 : (energy_count == 3'd4) ? 3'd4 : energy_count + 3'd1;
    end
  end

  clock_gate u_best_energy_gate (
    .clk         (root_clk),
    .enable      ((clk_en & ((pass_valid & (pass_base == 8'd84)) | take)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_energy_clk)
  );

  always_ff @(posedge best_energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      have_best   <= 1'b0;
      best_energy <= '0;
      best_start  <= '0;
    end else if (pass_valid & (pass_base == 8'd84)) begin
      have_best <= 1'b0;
    end else begin
      have_best   <= 1'b1;
      best_energy <= window_energy;
      best_start  <= offset2 - 8'd8;
    end
  end

  // surplus reads
  logic finishing;
  logic start_reads;
  logic [1:0] read_count;
  logic       read_clk;

  assign start_reads = finishing & !lane_stepping & !valid1 & !valid2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else if (start_reads) begin
      finishing <= 1'b0;
    end else if (corr_done) begin
      finishing <= 1'b1;
    end
  end

  clock_gate u_read_gate (
    .clk         (root_clk),
    .enable      ((clk_en & (start_reads | est_rd_en)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_rd_en   <= 1'b0;
      est_rd_addr <= '0;
      read_count  <= '0;
    end else if (start_reads) begin
      est_rd_en   <= 1'b1;
      est_rd_addr <= {1'b0, best_start} + 9'd128;
      read_count  <= '0;
    end else begin
      est_rd_en   <= read_count != 2'd3;
      est_rd_addr <= est_rd_addr + 9'd2;
      read_count  <= read_count + 2'd1;
    end
  end

  // surplus products
  // the window moves down one place per surplus sample. a correlation
  // leaving place q loses its product with training symbol 64 - q, and the
  // one leaving place 0 is final and moves to place 4. after the fourth
  // sample places 1 to 4 hold taps 0 to 3 and place 0 holds tap 4.
  logic [1:0]  sample_pipe;
  logic        sample_valid;
  logic [1:0]  sample_index;
  logic        taps_ready;
  logic [37:0] best [5];
  logic [37:0] reduced [1:4];
  logic        rounding;
  logic [15:0] rounded;
  logic        best_clk;

  assign sample_valid = sample_pipe[1];

  function automatic logic [37:0] training_product(logic [23:0] sample, int symbol);
    logic [18:0] sample_i;
    logic [18:0] sample_q;
    logic [18:0] term_re;
    logic [18:0] term_im;
    sample_i = {{7{sample[23]}}, sample[23:12]};
    sample_q = {{7{sample[11]}}, sample[11:0]};
    case (symbol % 4)
      0: begin
        term_re = sample_i;
        term_im = sample_q;
      end
      1: begin
        term_re = sample_q;
        term_im = -sample_i;
      end
      2: begin
        term_re = -sample_i;
        term_im = -sample_q;
      end
      default: begin
        term_re = -sample_q;
        term_im = sample_i;
      end
    endcase
    if (TRAINING[63-symbol]) begin
      term_re = -term_re;
      term_im = -term_im;
    end
    return {term_re, term_im};
  endfunction

  for (genvar place = 1; place <= 4; place++) begin : g_place
    logic [37:0] product;
    assign product = training_product(rd_data, 64 - place);
    assign reduced[place] = {best[place][37:19] - product[37:19], best[place][18:0] - product[18:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pipe  <= '0;
      sample_index <= '0;
      taps_ready   <= 1'b0;
    end else begin
      sample_pipe <= {sample_pipe[0], est_rd_en};
      taps_ready  <= sample_valid & (sample_index == 2'd3);
      if (sample_valid) begin
        sample_index <= sample_index + 2'd1;
      end
    end
  end

  clock_gate u_best_gate (
    .clk         (root_clk),
    .enable      ((clk_en & (take | sample_valid | rounding)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int place = 0; place < 5; place++) begin
        best[place] <= '0;
      end
    end else if (take) begin
      for (int place = 0; place < 5; place++) begin
        best[place] <= history[4-place];
      end
    end else if (sample_valid) begin
      for (int place = 1; place <= 4; place++) begin
        // places above 4 - sample_index hold final taps
        best[place-1] <= (place + int'(sample_index) <= 4) ? reduced[place] : best[place];
      end
      best[4] <= best[0];
    end else begin
      for (int place = 1; place <= 4; place++) begin
        best[place-1] <= best[place];
      end
      best[4] <= {{11{rounded[15]}}, rounded[15:8], {11{rounded[7]}}, rounded[7:0]};
    end
  end

  // tap shift
  // the magnitudes of taps 0 to 3 are gathered as each tap reaches place 0,
  // so only tap 4 and the leading one remain for the cycle after the last sample
  logic [17:0] magnitude_or;
  logic [17:0] final_or;
  logic [3:0]  shift;
  logic        magnitude_clk;
  logic        shift_clk;

  function automatic logic [17:0] magnitude(logic [18:0] value);
    return value[18] ? 18'(-value) : value[17:0];
  endfunction

  function automatic logic [3:0] leading_shift(logic [17:0] value, logic [1:0] headroom);
    logic [3:0] result;
    result = 4'd0;
    for (int position = 4; position < 18; position++) begin
      if (value[position] & (position + int'(headroom) > 6)) begin
        result = 4'(position + int'(headroom) - 6);
      end
    end
    return result;
  endfunction

  assign final_or = magnitude_or | magnitude(best[0][37:19]) | magnitude(best[0][18:0]);

  clock_gate u_magnitude_gate (
    .clk         (root_clk),
    .enable      ((clk_en & sample_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_or <= '0;
    end else begin
      magnitude_or <= (sample_index == 2'd0) ? magnitude(best[0][37:19]) | magnitude(best[0][18:0]) : final_or;
    end
  end

  clock_gate u_shift_gate (
    .clk         (root_clk),
    .enable      ((clk_en & taps_ready) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= leading_shift(final_or, cfg_tap_headroom);
    end
  end

  // rounding
  // every part is below 2^(s+7) in magnitude, so v / 2^(s-1) fits in ten
  // bits and the rounding is done on that. a negative part takes no half
  // when no bit below the cut is set, which gives ties away from zero.
  function automatic logic [7:0] round_tap(logic [18:0] value, logic [3:0] amount);
    logic [19:0] doubled;
    logic [9:0]  halves;
    logic        sticky;
    logic [8:0]  result;
    doubled = {value, 1'b0};
    halves  = 10'($signed(doubled) >>> amount);
    sticky  = |(doubled & ~(20'hfffff << amount));
    result  = halves[9:1] + {8'd0, halves[0] & (!value[18] | sticky)};
    if (!result[8] & result[7]) begin
      return 8'd127;
    end
    if (result[8] & !result[7]) begin
      return 8'd128;
    end
    return result[7:0];
  endfunction

  // one tap a cycle
  // five more turns of the places round tap 4 first, then taps 0 to 3, and
  // leave taps 0 to 3 in places 1 to 4 and tap 4 in place 0.
  logic [2:0] round_count;
  logic       rounded_all;

  assign rounding = round_count != 3'd0;
  assign rounded  = {round_tap(best[0][37:19], shift), round_tap(best[0][18:0], shift)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_count <= '0;
      rounded_all <= 1'b0;
    end else begin
      rounded_all <= rounding & (round_count == 3'd1);
      if (taps_ready) begin
        round_count <= 3'd5;
      end else if (rounding) begin
        round_count <= round_count - 3'd1;
      end
    end
  end

  // registered estimate
  logic estimate_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= rounded_all;
    end
  end

  clock_gate u_estimate_gate (
    .clk         (root_clk),
    .enable      ((clk_en & rounded_all) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_taps  <= '0;
      est_shift <= '0;
      est_start <= '0;
    end else begin
      est_taps  <= {best[0][26:19], best[0][7:0], best[4][26:19], best[4][7:0], best[3][26:19], best[3][7:0],
                    best[2][26:19], best[2][7:0], best[1][26:19], best[1][7:0]};
      est_shift <= shift;
      est_start <= best_start;
    end
  end

endmodule
