module correlator #(
  parameter int CORR_LANES = 4
) (
  input  logic                     clk,
  input  logic                     root_clk,
  input  logic                     clk_en,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     corr_start,
  output logic                     corr_rd_en,
  output logic [8:0]               corr_rd_addr,
  input  logic [23:0]              rd_data,
  output logic                     pass_valid,
  output logic [7:0]               pass_base,
  output logic [38*CORR_LANES-1:0] pass_corr,
  output logic                     corr_done
);

  localparam logic [63:0] TRAINING = 64'hB962_040F_2D45_761B;
  localparam logic [6:0] LAST_READ = 7'(CORR_LANES + 62);
  localparam logic [7:0] BASE_STEP = 8'(2 * CORR_LANES);
  localparam logic [7:0] FINAL_BASE = 8'(180 - 2 * CORR_LANES);

  // pass reads
  logic [7:0] read_base;
  logic [6:0] read_index;
  logic       read_last;
  logic [7:0] next_base;
  logic       read_clk;
  logic       read_base_clk;

  assign read_last = read_index == LAST_READ;
  assign next_base = read_base + BASE_STEP;

  clock_gate u_read_gate (
    .clk         (root_clk),
    .enable      ((clk_en & (corr_start | corr_rd_en)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_rd_en   <= 1'b0;
      corr_rd_addr <= '0;
      read_index   <= '0;
    end else if (corr_start) begin
      corr_rd_en   <= 1'b1;
      corr_rd_addr <= 9'd84;
      read_index   <= '0;
    end else begin
      if (!read_last) begin
        read_index   <= read_index + 7'd1;
        corr_rd_addr <= corr_rd_addr + 9'd2;
      end else if (next_base < 8'd180) begin
        read_index   <= '0;
        corr_rd_addr <= {1'b0, next_base};
      end else if (!read_base[0]) begin
        read_index   <= '0;
        corr_rd_addr <= 9'd85;
      end else begin
        corr_rd_en <= 1'b0;
      end
    end
  end

  // base of each pass
  clock_gate u_read_base_gate (
    .clk         (root_clk),
    .enable      ((clk_en & (corr_start | (corr_rd_en & read_last))) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_base_clk)
  );

  always_ff @(posedge read_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= '0;
    end else if (corr_start) begin
      read_base <= 8'd84;
    end else if (next_base < 8'd180) begin
      read_base <= next_base;
    end else if (!read_base[0]) begin
      read_base <= 8'd85;
    end
  end

  // reference as swaps and signs
  typedef struct packed {
    logic active;
    logic first;
    logic swap;
    logic negate_re;
    logic negate_im;
  } lane_control_t;

  lane_control_t read_control;
  logic          symbol_bit;

  assign symbol_bit = TRAINING[6'd63 - read_index[5:0]];

  always_comb begin
    read_control.active    = corr_rd_en & !read_index[6];
    read_control.first     = read_index == 7'd0;
    read_control.swap      = read_index[0];
    read_control.negate_re = read_index[1] ^ symbol_bit;
    read_control.negate_im = read_index[1] ^ read_index[0] ^ symbol_bit;
  end

  // lane control pipeline
  // entry 1 lines up with the read data for lane 0. lane l works l reads
  // behind lane 0, so it takes entry l + 1.
  lane_control_t control_pipe [CORR_LANES+1];
  logic [1:0]    last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= CORR_LANES; stage++) begin
        control_pipe[stage] <= '0;
      end
      last_pipe <= '0;
    end else begin
      control_pipe[0] <= read_control;
      for (int stage = 1; stage <= CORR_LANES; stage++) begin
        control_pipe[stage] <= control_pipe[stage-1];
      end
      last_pipe <= {last_pipe[0], corr_rd_en & read_last};
    end
  end

  // lanes
  for (genvar lane = 0; lane < CORR_LANES; lane++) begin : g_lane
    correlator_lane u_lane (
      .root_clk  (root_clk),
      .clk_en    (clk_en),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .enable    (control_pipe[lane+1].active),
      .first     (control_pipe[lane+1].first),
      .swap      (control_pipe[lane+1].swap),
      .negate_re (control_pipe[lane+1].negate_re),
      .negate_im (control_pipe[lane+1].negate_im),
      .sample    (rd_data),
      .sum       (pass_corr[38*lane +: 38])
    );
  end

  // pass results
  // the base is taken with the first data of a pass, because the read side
  // has moved on to the next pass by the time the last lane finishes.
  logic pass_base_clk;

  clock_gate u_pass_base_gate (
    .clk         (root_clk),
    .enable      ((clk_en & (control_pipe[1].active & control_pipe[1].first)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_base_clk)
  );

  always_ff @(posedge pass_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_base <= '0;
    end else begin
      pass_base <= read_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      corr_done  <= 1'b0;
    end else begin
      pass_valid <= last_pipe[1];
      corr_done  <= pass_valid & pass_base[0] & (pass_base >= FINAL_BASE);
    end
  end

endmodule
