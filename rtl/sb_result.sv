module sb_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        info_valid,
  input  logic [34:0] info_bits,
  input  logic [4:0]  burst_tag,
  input  logic [23:0] burst_stamp,
  input  logic [6:0]  burst_timing,
  output logic        sb_valid,
  output logic [63:0] sb_entry,
  input  logic        sb_ready,
  output logic        sb_pending,
  output logic        ev_sb,
  output logic        ev_crc_fail
);

  // parity check, u(0) is the highest power
  localparam logic [9:0] GENERATOR = 10'b01_0111_0101;

  logic [9:0] remainder;
  logic       crc_ok;

  always_comb begin
    remainder = '0;
    for (int k = 0; k < 35; k++) begin
      remainder = {remainder[8:0], info_bits[k]} ^ (remainder[9] ? GENERATOR : 10'd0);
    end
  end

  assign crc_ok = &remainder;

  // information bits d(0) to d(24) in entry bits 55 down to 31
  logic [24:0] info_field;

  always_comb begin
    for (int k = 0; k < 25; k++) begin
      info_field[24-k] = info_bits[k];
    end
  end

  // report entry
  logic [4:0]  entry_tag;
  logic        entry_crc_ok;
  logic [24:0] entry_info;
  logic [6:0]  entry_timing;
  logic [23:0] entry_stamp;

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (info_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_tag    <= '0;
      entry_crc_ok <= 1'b0;
      entry_info   <= '0;
      entry_timing <= '0;
      entry_stamp  <= '0;
    end else begin
      entry_tag    <= burst_tag;
      entry_crc_ok <= crc_ok;
      entry_info   <= info_field;
      entry_timing <= burst_timing;
      entry_stamp  <= burst_stamp;
    end
  end

  assign sb_entry = {2'b10, entry_tag, entry_crc_ok, entry_info, entry_timing, entry_stamp};

  // offered until the queue takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
    end else if (info_valid) begin
      sb_valid <= 1'b1;
    end else if (sb_ready) begin
      sb_valid <= 1'b0;
    end
  end

  assign sb_pending = sb_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_sb       <= 1'b0;
      ev_crc_fail <= 1'b0;
    end else begin
      ev_sb       <= info_valid;
      ev_crc_fail <= info_valid & ~crc_ok;
    end
  end

endmodule
