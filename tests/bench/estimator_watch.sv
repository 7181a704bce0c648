`timescale 1ns / 1ps

// The estimator's best_start has no reset. Every read of it, by the surplus
// reads and by the copy into est_start, must follow a window that loaded it
// since the last reset, so that the missing reset can never reach an output.
module estimator_watch (
  input logic clk,
  input logic rst_n,
  input logic load,
  input logic start_reads,
  input logic copy
);

  bit loaded = 1'b0;
  int loads = 0;
  int reads = 0;
  int copies = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      loaded <= 1'b0;
    else begin
      if (start_reads === 1'b1) begin
        reads++;
        if (!loaded)
          tb.fail("estimator_watch: surplus reads from best_start before a window loaded it since the reset");
      end
      if (copy === 1'b1) begin
        copies++;
        if (!loaded)
          tb.fail("estimator_watch: est_start copied from best_start before a window loaded it since the reset");
      end
      if (load === 1'b1) begin
        loads++;
        loaded <= 1'b1;
      end
    end

  final begin
    $display("estimator_watch: %0d loads, %0d surplus reads and %0d copies of best_start, each after a load", loads, reads,
             copies);
    if (reads == 0 || copies == 0)
      $display("BENCH FAIL: estimator_watch: no read of best_start was watched");
  end

endmodule

// on the unit's root clock, whose edges are the only ones its gated clocks can pass
bind channel_estimator estimator_watch u_estimator_watch (
  .clk         (root_clk),
  .rst_n       (rst_n),
  .load        (clk_en & take & !(pass_valid & (pass_base == 8'd84))),
  .start_reads (clk_en & start_reads),
  .copy        (clk_en & rounded_all)
);
