module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // no reset so that after a reset of this side q still shows the other side
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
