module correlator_lane (
  input  logic        root_clk,
  input  logic        clk_en,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        first,
  input  logic        swap,
  input  logic        negate_re,
  input  logic        negate_im,
  input  logic [23:0] sample,
  output logic [37:0] sum
);

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [18:0] term_re;
  logic [18:0] term_im;
  logic [18:0] sum_re;
  logic [18:0] sum_im;
  logic        sum_clk;

  assign sample_i = sample[23:12];
  assign sample_q = sample[11:0];

  // rotation by the symbol index
  assign term_re = swap ? {{7{sample_q[11]}}, sample_q} : {{7{sample_i[11]}}, sample_i};
  assign term_im = swap ? {{7{sample_i[11]}}, sample_i} : {{7{sample_q[11]}}, sample_q};

  // add or subtract the term
  clock_gate u_sum_gate (
    .clk         (root_clk),
    .enable      ((clk_en & enable) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= (first ? 19'd0 : sum_re) + (term_re ^ {19{negate_re}}) + {18'd0, negate_re};
      sum_im <= (first ? 19'd0 : sum_im) + (term_im ^ {19{negate_im}}) + {18'd0, negate_im};
    end
  end

  assign sum = {sum_re, sum_im};

endmodule
