module dec_branch_metrics (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [4:0]   soft_even,
  input  logic [4:0]   soft_odd,
  output logic [319:0] bm
);

  // cost of each soft bit against an expected 0 or 1
  logic [4:0] even_cost0;
  logic [4:0] even_cost1;
  logic [4:0] odd_cost0;
  logic [4:0] odd_cost1;

  assign even_cost0 = soft_even[4] ? 5'd0 - soft_even : 5'd0;
  assign even_cost1 = soft_even[4] ? 5'd0 : soft_even;
  assign odd_cost0  = soft_odd[4] ? 5'd0 - soft_odd : 5'd0;
  assign odd_cost1  = soft_odd[4] ? 5'd0 : soft_odd;

  // one metric per pair of expected bits
  // only two soft bits of -16 reach 32, so the other three sums fit in five bits
  logic [5:0] metric_00;
  logic [4:0] metric_01;
  logic [4:0] metric_10;
  logic [4:0] metric_11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_00 <= '0;
      metric_01 <= '0;
      metric_10 <= '0;
      metric_11 <= '0;
    end else if (load) begin
      metric_00 <= {1'b0, even_cost0} + {1'b0, odd_cost0};
      metric_01 <= even_cost0 + odd_cost1;
      metric_10 <= even_cost1 + odd_cost0;
      metric_11 <= even_cost1 + odd_cost1;
    end
  end

  // branch beta = 2s' + x carries u(k) .. u(k-4) in bits 4 .. 0
  for (genvar beta = 0; beta < 32; beta++) begin : g_branch
    localparam bit [4:0] B = 5'(beta);
    localparam bit G0 = B[4] ^ B[1] ^ B[0];
    localparam bit G1 = B[4] ^ B[3] ^ B[1] ^ B[0];

    if (G0 && G1) begin : g_11
      assign bm[10*beta +: 10] = {5'd0, metric_11};
    end else if (G0) begin : g_10
      assign bm[10*beta +: 10] = {5'd0, metric_10};
    end else if (G1) begin : g_01
      assign bm[10*beta +: 10] = {5'd0, metric_01};
    end else begin : g_00
      assign bm[10*beta +: 10] = {4'd0, metric_00};
    end
  end

endmodule
