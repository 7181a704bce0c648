module decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_start,
  input  logic        soft_valid,
  input  logic [4:0]  soft_bit,
  output logic        info_valid,
  output logic [34:0] info_bits,
  output logic        dec_done
);

  // soft bit pairs
  logic       odd_next;
  logic [4:0] soft_even;
  logic       pair_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_next  <= 1'b0;
      soft_even <= '0;
    end else if (dec_start) begin
      odd_next <= 1'b0;
    end else if (soft_valid) begin
      odd_next <= ~odd_next;
      if (!odd_next) begin
        soft_even <= soft_bit;
      end
    end
  end

  assign pair_valid = soft_valid & odd_next;

  // branch metrics, registered
  logic [319:0] bm;

  dec_branch_metrics u_branch_metrics (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (pair_valid),
    .soft_even (soft_even),
    .soft_odd  (soft_bit),
    .bm        (bm)
  );

  // add, compare, select
  localparam logic [191:0] INIT_METRICS = {{15{12'd1023}}, 12'd0};

  logic        step;
  logic [15:0] decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= pair_valid;
    end
  end

  acs_array #(
    .CLAMP (0)
  ) u_acs (
    .clk                (clk),
    .rst_n              (rst_n),
    .init               (dec_start),
    .init_metrics       (INIT_METRICS),
    .step               (step),
    .bm                 (bm),
    .metrics            (),
    .decision           (decision),
    .delta              (),
    .best_state         (),
    .current_best_state ()
  );

  // survivor store writes, word k for step k
  logic       store_write;
  logic [5:0] store_step;
  logic       last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_step <= '0;
    end else if (dec_start) begin
      store_step <= '0;
    end else if (store_write) begin
      store_step <= store_step + 6'd1;
    end
  end

  assign last_write = store_write & (store_step == 6'd38);

  // traceback
  logic        trace_req;
  logic [5:0]  trace_addr;
  logic [15:0] store_rdata;

  traceback u_traceback (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (last_write),
    .rd_req     (trace_req),
    .rd_addr    (trace_addr),
    .rd_data    (store_rdata),
    .info_valid (info_valid),
    .info_bits  (info_bits)
  );

  // survivor store
  sram_256x16 u_survivor_store (
    .clk   (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req   (store_write | trace_req),
    .we    (store_write),
    .addr  ({2'b00, store_write ? store_step : trace_addr}),
    .wdata (decision),
    .rdata (store_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_done <= 1'b0;
    end else begin
      dec_done <= info_valid;
    end
  end

endmodule
