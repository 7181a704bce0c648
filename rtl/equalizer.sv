module equalizer (
  input  logic        clk,
  input  logic        metrics_clk,
  input  logic        table_clk,
  input  logic        exchange_clk,
  input  logic        exchange_upper_clk,
  input  logic        rst_n,
  input  logic        eq_start,
  input  logic [79:0] est_taps,
  input  logic [3:0]  est_shift,
  input  logic [7:0]  est_start,
  output logic        eq_rd_en,
  output logic [8:0]  eq_rd_addr,
  input  logic [23:0] rd_data,
  output logic        eq_read_done,
  output logic        soft_valid,
  output logic [4:0]  soft_bit,
  output logic        eq_done
);

  localparam logic [63:0] TRAINING = 64'hB962_040F_2D45_761B;

  // buffer reads, word d - 84 + 2n for position n
  logic [7:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_rd_en     <= 1'b0;
      eq_rd_addr   <= '0;
      read_count   <= '0;
      eq_read_done <= 1'b0;
    end else begin
      eq_read_done <= 1'b0;
      if (eq_start) begin
        eq_rd_en   <= 1'b1;
        eq_rd_addr <= {1'b0, est_start - 8'd84};
        read_count <= '0;
      end else if (eq_rd_en) begin
        eq_rd_addr <= eq_rd_addr + 9'd2;
        read_count <= read_count + 8'd1;
        if (read_count == 8'd147) begin
          eq_rd_en     <= 1'b0;
          eq_read_done <= 1'b1;
        end
      end
    end
  end

  // sample position and known bits
  logic [1:0] read_pipe;
  logic       sample_valid;
  logic [7:0] sample_position;
  logic       known;
  logic       known_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], eq_rd_en};
    end
  end

  assign sample_valid = read_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_position <= '0;
    end else if (eq_start) begin
      sample_position <= '0;
    end else if (sample_valid) begin
      sample_position <= sample_position + 8'd1;
    end
  end

  always_comb begin
    if (sample_position < 8'd3 || sample_position > 8'd144) begin
      known     = 1'b1;
      known_bit = 1'b0;
    end else if (sample_position >= 8'd42 && sample_position <= 8'd105) begin
      known     = 1'b1;
      known_bit = TRAINING[6'(8'd105 - sample_position)];
    end else begin
      known     = 1'b0;
      known_bit = 1'b0;
    end
  end

  // branch metrics
  logic         bm_valid;
  logic [319:0] bm;

  eq_branch_metrics u_branch_metrics (
    .clk            (metrics_clk),
    .table_clk      (table_clk),
    .rst_n          (rst_n),
    .est_taps       (est_taps),
    .est_shift      (est_shift),
    .build          (eq_start),
    .sample_valid   (sample_valid),
    .sample         (rd_data),
    .sample_quarter (sample_position[1:0] + 2'd2),
    .known          (known),
    .known_bit      (known_bit),
    .bm_valid       (bm_valid),
    .bm             (bm)
  );

  // trellis
  logic [191:0] metrics;
  logic [15:0]  decision;
  logic [175:0] delta;
  logic [3:0]   current_best_state;

  acs_array #(
    .CLAMP (1)
  ) u_acs (
    .clk                (clk),
    .rst_n              (rst_n),
    .init               (eq_start),
    .init_metrics       ('0),
    .step               (bm_valid),
    .bm                 (bm),
    .metrics            (metrics),
    .decision           (decision),
    .delta              (delta),
    .best_state         (),
    .current_best_state (current_best_state)
  );

  // rows after position n
  logic       row_update;
  logic [7:0] row_position;
  logic       last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_update <= 1'b0;
    end else begin
      row_update <= bm_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_position <= '0;
    end else if (eq_start) begin
      row_position <= '0;
    end else if (row_update) begin
      row_position <= row_position + 8'd1;
    end
  end

  assign last_row = row_update && row_position == 8'd147;

  // positions 133 to 144 leave from the row of arg(147), one shift at a time.
  // Position 144 takes min(15, |m(0) - m(1)| >> 5) after position 147, the
  // metrics of the two states that end in the tail.
  logic [3:0]  flush_count;
  logic        flush;
  logic [3:0]  flush_state;
  logic [11:0] tail_difference;
  logic [11:0] tail_magnitude;
  logic [3:0]  flush_bound;

  assign tail_difference = metrics[11:0] - metrics[23:12];
  assign tail_magnitude  = tail_difference[11] ? -tail_difference : tail_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      flush_state <= '0;
      flush_bound <= '0;
    end else if (last_row) begin
      flush_count <= 4'd12;
      flush_state <= current_best_state;
      flush_bound <= tail_magnitude >= 12'd480 ? 4'd15 : tail_magnitude[8:5];
    end else if (flush) begin
      flush_count <= flush_count - 4'd1;
      flush_state <= {1'b0, flush_state[3:1]};
    end
  end

  assign flush = flush_count != 4'd0;

  logic       tail_hard;
  logic [3:0] tail_reliability;

  sova_exchange u_exchange (
    .clk              (exchange_clk),
    .upper_clk        (exchange_upper_clk),
    .rst_n            (rst_n),
    .decision         (decision),
    .delta            (delta),
    .best_state       (current_best_state),
    .flush            (flush),
    .flush_state      (flush_state),
    .flush_bound      (flush_bound),
    .tail_hard        (tail_hard),
    .tail_reliability (tail_reliability)
  );

  // soft bits of positions 3 to 41 and 106 to 144, entry 15 holding n - 15
  logic coded_row;
  logic tail_coded;
  logic tail_last;
  logic soft_last;

  assign coded_row = (row_position >= 8'd18 && row_position <= 8'd56) || row_position >= 8'd121;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_coded <= 1'b0;
      tail_last  <= 1'b0;
    end else begin
      tail_coded <= (row_update && coded_row) || flush;
      tail_last  <= flush_count == 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_bit   <= '0;
      soft_last  <= 1'b0;
      eq_done    <= 1'b0;
    end else begin
      soft_valid <= tail_coded;
      soft_last  <= tail_last;
      eq_done    <= soft_last;
      if (tail_coded) begin
        soft_bit <= tail_hard ? -{1'b0, tail_reliability} : {1'b0, tail_reliability};
      end
    end
  end

endmodule
