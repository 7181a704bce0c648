module eq_branch_metrics (
  input  logic         clk,
  input  logic         table_clk,
  input  logic         rst_n,
  input  logic [79:0]  est_taps,
  input  logic [3:0]   est_shift,
  input  logic         build,
  input  logic         sample_valid,
  input  logic [23:0]  sample,
  input  logic [1:0]   sample_quarter,
  input  logic         known,
  input  logic         known_bit,
  output logic         bm_valid,
  output logic [319:0] bm
);

  // rotated taps
  logic signed [8:0] h_i [5];
  logic signed [8:0] h_q [5];

  assign h_i[0] = 9'(signed'(est_taps[15:8]));
  assign h_q[0] = 9'(signed'(est_taps[7:0]));
  assign h_i[1] = 9'(signed'(est_taps[23:16]));
  assign h_q[1] = -9'(signed'(est_taps[31:24]));
  assign h_i[2] = -9'(signed'(est_taps[47:40]));
  assign h_q[2] = -9'(signed'(est_taps[39:32]));
  assign h_i[3] = -9'(signed'(est_taps[55:48]));
  assign h_q[3] = 9'(signed'(est_taps[63:56]));
  assign h_i[4] = 9'(signed'(est_taps[79:72]));
  assign h_q[4] = 9'(signed'(est_taps[71:64]));

  // expected values, four entries a cycle
  logic [1:0] build_group;
  logic       building;
  logic [1:0] group;
  logic       table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_group <= '0;
      building    <= 1'b0;
    end else if (build) begin
      build_group <= 2'd1;
      building    <= 1'b1;
    end else if (building) begin
      build_group <= build_group + 2'd1;
      building    <= build_group != 2'd3;
    end
  end

  assign group       = build ? 2'd0 : build_group;
  assign table_write = build | building;

  // taps 0 to 2 by group, taps 3 and 4 by entry within the group
  logic signed [10:0] head_i;
  logic signed [10:0] head_q;
  logic signed [10:0] tail_sum_i;
  logic signed [10:0] tail_sum_q;
  logic signed [10:0] tail_difference_i;
  logic signed [10:0] tail_difference_q;
  logic signed [10:0] entry_i [4];
  logic signed [10:0] entry_q [4];

  assign head_i = 11'(h_i[0]) + (group[1] ? -11'(h_i[1]) : 11'(h_i[1])) + (group[0] ? -11'(h_i[2]) : 11'(h_i[2]));
  assign head_q = 11'(h_q[0]) + (group[1] ? -11'(h_q[1]) : 11'(h_q[1])) + (group[0] ? -11'(h_q[2]) : 11'(h_q[2]));

  assign tail_sum_i        = 11'(h_i[3]) + 11'(h_i[4]);
  assign tail_sum_q        = 11'(h_q[3]) + 11'(h_q[4]);
  assign tail_difference_i = 11'(h_i[3]) - 11'(h_i[4]);
  assign tail_difference_q = 11'(h_q[3]) - 11'(h_q[4]);

  assign entry_i[0] = head_i + tail_sum_i;
  assign entry_q[0] = head_q + tail_sum_q;
  assign entry_i[1] = head_i + tail_difference_i;
  assign entry_q[1] = head_q + tail_difference_q;
  assign entry_i[2] = head_i - tail_difference_i;
  assign entry_q[2] = head_q - tail_difference_q;
  assign entry_i[3] = head_i - tail_sum_i;
  assign entry_q[3] = head_q - tail_sum_q;

  // e(beta) for b4 = 0
  logic signed [10:0] expected_i [16];
  logic signed [10:0] expected_q [16];

  for (genvar e = 0; e < 16; e++) begin : g_table
    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        expected_i[e] <= '0;
        expected_q[e] <= '0;
      end else if (table_write && group == 2'(e / 4)) begin
        expected_i[e] <= entry_i[e % 4];
        expected_q[e] <= entry_q[e % 4];
      end
    end
  end

  // derotation and scaling
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;

  assign sample_i = sample[23:12];
  assign sample_q = sample[11:0];

  always_comb begin
    case (sample_quarter)
      2'd0: begin
        rotated_i = 13'(sample_i);
        rotated_q = 13'(sample_q);
      end
      2'd1: begin
        rotated_i = 13'(sample_q);
        rotated_q = -13'(sample_i);
      end
      2'd2: begin
        rotated_i = -13'(sample_i);
        rotated_q = -13'(sample_q);
      end
      default: begin
        rotated_i = -13'(sample_q);
        rotated_q = 13'(sample_i);
      end
    endcase
  end

  // y is r * 2^(6 - s), taken as r * 64 shifted down by s
  assign scaled_i = $signed({rotated_i, 6'd0}) >>> est_shift;
  assign scaled_q = $signed({rotated_q, 6'd0}) >>> est_shift;

  // parts are clamped to 12 bits. every expected value lies within 640 of
  // zero, so a part at or beyond the clamp saturates its metrics either way
  function automatic logic signed [12:0] clamp(logic signed [18:0] value);
    if (value[18:11] != {8{value[18]}}) begin
      return value[18] ? -13'sd2048 : 13'sd2047;
    end
    return value[12:0];
  endfunction

  // loaded every cycle, qualified by received_valid
  logic signed [12:0] received_i;
  logic signed [12:0] received_q;
  logic               received_valid;
  logic               received_known;
  logic               received_known_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_i         <= '0;
      received_q         <= '0;
      received_valid     <= 1'b0;
      received_known     <= 1'b0;
      received_known_bit <= 1'b0;
    end else begin
      received_i         <= clamp(scaled_i);
      received_q         <= clamp(scaled_q);
      received_valid     <= sample_valid;
      received_known     <= known;
      received_known_bit <= known_bit;
    end
  end

  // branch metrics
  for (genvar beta = 0; beta < 32; beta++) begin : g_branch
    localparam int E = beta < 16 ? beta : 31 - beta;

    logic signed [12:0] d_i;
    logic signed [12:0] d_q;
    logic               far;
    logic               forced;
    logic signed [7:0]  near_i;
    logic signed [7:0]  near_q;
    logic [7:0]         magnitude_i;
    logic [7:0]         magnitude_q;
    logic [9:0]         square_i;
    logic [9:0]         square_q;
    logic [10:0]        energy;

    // e(beta) of the upper half is -e(31 - beta)
    if (beta < 16) begin : g_lower
      assign d_i = received_i - 13'(expected_i[E]);
      assign d_q = received_q - 13'(expected_q[E]);
    end else begin : g_upper
      assign d_i = received_i + 13'(expected_i[E]);
      assign d_q = received_q + 13'(expected_q[E]);
    end

    // a magnitude of 128 or more gives a quarter of 32 and saturates the
    // metric alone, so 5-bit squares give the exact result
    assign near_i      = d_i[7:0];
    assign near_q      = d_q[7:0];
    assign magnitude_i = near_i[7] ? 8'(-near_i) : 8'(near_i);
    assign magnitude_q = near_q[7] ? 8'(-near_q) : 8'(near_q);
    assign far         = d_i[12:7] != {6{d_i[12]}} || d_q[12:7] != {6{d_q[12]}} || magnitude_i[7] || magnitude_q[7];
    assign forced      = received_known & (received_known_bit != (beta >= 16));

    assign square_i = magnitude_i[6:2] * magnitude_i[6:2];
    assign square_q = magnitude_q[6:2] * magnitude_q[6:2];
    assign energy   = square_i + square_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bm[10*beta +: 10] <= '0;
      end else if (far || forced || energy[10]) begin
        bm[10*beta +: 10] <= 10'd1023;
      end else begin
        bm[10*beta +: 10] <= energy[9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
    end else begin
      bm_valid <= received_valid;
    end
  end

endmodule
