module power_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cfg_rssi_log2,
  input  logic [1:0]  phase,
  input  logic [15:0] power_term,
  input  logic [23:0] old_rssi_acc,
  input  logic [5:0]  old_rssi_cnt,
  input  logic        beat_live,
  input  logic [4:0]  beat_tag,
  input  logic [23:0] beat_frame,
  output logic [23:0] rssi_acc_field,
  output logic [5:0]  rssi_cnt_field,
  output logic        rssi_valid,
  output logic [63:0] rssi_entry
);

  // beat sum over phases 2, 3, 0 and 1
  logic [23:0] rssi_acc;
  logic [23:0] rssi_sum;

  assign rssi_sum = (phase == 2'd2 ? 24'd0 : rssi_acc)
                  + 24'(power_term)
                  + (phase == 2'd0 ? old_rssi_acc : 24'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_acc <= '0;
    end else begin
      rssi_acc <= rssi_sum;
    end
  end

  // window end, fields written in phase 1
  logic [6:0] window_beats;
  logic [6:0] beat_count;
  logic       window_end;
  logic       window_closed;

  assign window_beats = 7'd1 << (cfg_rssi_log2 - 4'd2);
  assign beat_count = 7'(old_rssi_cnt) + 7'd1;
  assign window_end = beat_count == window_beats;
  assign rssi_acc_field = window_end ? 24'd0 : rssi_sum;
  assign rssi_cnt_field = window_end ? 6'd0 : beat_count[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_closed <= 1'b0;
    end else if (phase == 2'd1) begin
      window_closed <= window_end;
    end
  end

  // leading one and fraction, phase 2. n is taken in this phase because a
  // load in phase 3 would already show the next configuration
  logic [4:0]        leading;
  logic signed [5:0] excess;
  logic [4:0]        fraction;
  logic              log_valid;
  logic              log_clk;

  always_comb begin
    leading = '0;
    for (int position = 1; position < 24; position++) begin
      if (rssi_acc[position]) begin
        leading = 5'(position);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= (phase == 2'd2) & beat_live & window_closed;
    end
  end

  clock_gate u_log_gate (
    .clk         (clk),
    .enable      ((phase == 2'd2) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      excess <= '0;
      fraction <= '0;
    end else begin
      excess <= $signed({1'b0, leading}) - $signed({2'b0, cfg_rssi_log2});
      fraction <= 5'({rssi_acc, 5'd0} >> leading);
    end
  end

  // quarter-db code, phase 3
  logic [4:0]         log_table;
  logic signed [10:0] log_mean;
  logic [7:0]         scaled;
  logic [7:0]         rssi_code;
  logic               rssi_code_clk;

  always_comb begin
    case (fraction)
      5'd0:  log_table = 5'd0;
      5'd1:  log_table = 5'd1;
      5'd2:  log_table = 5'd3;
      5'd3:  log_table = 5'd4;
      5'd4:  log_table = 5'd5;
      5'd5:  log_table = 5'd7;
      5'd6:  log_table = 5'd8;
      5'd7:  log_table = 5'd9;
      5'd8:  log_table = 5'd10;
      5'd9:  log_table = 5'd11;
      5'd10: log_table = 5'd13;
      5'd11: log_table = 5'd14;
      5'd12: log_table = 5'd15;
      5'd13: log_table = 5'd16;
      5'd14: log_table = 5'd17;
      5'd15: log_table = 5'd18;
      5'd16: log_table = 5'd19;
      5'd17: log_table = 5'd20;
      5'd18: log_table = 5'd21;
      5'd19: log_table = 5'd22;
      5'd20: log_table = 5'd22;
      5'd21: log_table = 5'd23;
      5'd22: log_table = 5'd24;
      5'd23: log_table = 5'd25;
      5'd24: log_table = 5'd26;
      5'd25: log_table = 5'd27;
      5'd26: log_table = 5'd27;
      5'd27: log_table = 5'd28;
      5'd28: log_table = 5'd29;
      5'd29: log_table = 5'd30;
      5'd30: log_table = 5'd31;
      default: log_table = 5'd31;
    endcase
  end

  // a sum of zero or one reaches code 0 through a zero leading one and
  // fraction. the clamp at 255 is left out because log_mean stays at or below
  // 639 for any 24-bit sum, which gives at most 240
  assign log_mean = {excess, log_table};
  assign scaled = 8'((18'(log_mean[9:0]) * 18'd385 + 18'd512) >> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_valid <= 1'b0;
    end else begin
      rssi_valid <= log_valid;
    end
  end

  clock_gate u_rssi_code_gate (
    .clk         (clk),
    .enable      ((phase == 2'd3) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rssi_code_clk)
  );

  always_ff @(posedge rssi_code_clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_code <= '0;
    end else begin
      rssi_code <= (log_mean > 11'sd0) ? scaled : 8'd0;
    end
  end

  // tag and frame come from the write stage, which holds the beat through
  // the cycle of rssi_valid
  assign rssi_entry = {2'b01, beat_tag, rssi_code, 25'd0, beat_frame};

endmodule
