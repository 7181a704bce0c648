`timescale 1ns / 1ps

module corvallis_bsic_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        cfg_si,
  input logic        cfg_shift,
  input logic        cfg_capture,
  input logic        cfg_so,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic [63:0] rpt_data
);

  // 48 correlator passes of 65 reads and the equalizer's 148 reads
  localparam int BURST_MIN = 48 * 65 + 148;

  // the equalizer's 148 positions and the traceback's 39 reads, and the
  // total of the specification's latency table, which holds while the
  // report queue never waits for rpt_ready
  localparam int LATENCY_MIN = 148 + 39;
  localparam int LATENCY_MAX = 218;

  // an event this old shows in every status loaded (433 ns in the interface
  // document), and the ring's first status copy after its reset is older
  localparam real SETTLED_NS = 1000.0;

  bit failed = 1'b0;

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (checks, %0.3f us)", reason, $realtime / 1000.0);
      $finish;
    end
  endtask

  // first SB entry at the port since the core reset, and whether rpt_ready
  // has been low since then
  bit sb_seen = 1'b0;
  real sb_ns = 0.0;
  bit ready_dropped = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sb_seen = 1'b0;
      ready_dropped = 1'b0;
    end
    else begin
      if (rpt_ready !== 1'b1)
        ready_dropped = 1'b1;
      if (!sb_seen && rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_data[63:62] === 2'b10) begin
        sb_seen = 1'b1;
        sb_ns = $realtime;
      end
    end
  end

  // shadow of the ring, which leaves reset two ring_clk edges after the
  // rise, as the interface document gives. Each bit is known or holds the
  // index of the status bit that a capture put there.
  logic ring_sync_meta = 1'b0;
  logic ring_sync = 1'b0;
  logic serial_in = 1'b0;
  logic shift = 1'b0;
  logic capture = 1'b0;
  logic [63:0] value = '0;
  logic [63:0] known = '0;
  int origin [64];
  real ring_release_ns = 0.0;

  logic [63:0] status = '0;
  logic [63:0] status_got = '0;
  real load_ns = 0.0;
  bit load_settled = 1'b0;
  bit load_unheld = 1'b0;

  initial
    foreach (origin[i])
      origin[i] = -1;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync_meta <= 1'b0;
      ring_sync <= 1'b0;
    end
    else begin
      ring_sync_meta <= 1'b1;
      ring_sync <= ring_sync_meta;
    end
  end

  always @(posedge ring_clk or negedge ring_sync) begin
    if (!ring_sync) begin
      serial_in <= 1'b0;
      shift <= 1'b0;
      capture <= 1'b0;
      value <= '0;
      known <= '1;
      foreach (origin[i])
        origin[i] = -1;
      status_got <= '0;
      ring_release_ns = $realtime;
    end
    else begin
      serial_in <= cfg_si;
      shift <= cfg_shift;
      capture <= cfg_capture;
      if (capture) begin
        known <= '0;
        foreach (origin[i])
          origin[i] = i;
        status_got <= '0;
        load_ns = $realtime;
        load_settled = sb_seen && load_ns - sb_ns >= SETTLED_NS && load_ns - ring_release_ns >= SETTLED_NS;
        load_unheld = !ready_dropped;
      end
      else if (shift) begin
        value <= {serial_in, value[63:1]};
        known <= {!$isunknown(serial_in), known[63:1]};
        for (int i = 0; i < 63; i++)
          origin[i] = origin[i + 1];
        origin[63] = -1;
      end
    end
  end

  // cfg_so against the shadow, and the status word as it leaves
  always @(negedge ring_clk) begin
    if (known[0] && cfg_so !== value[0])
      fail($sformatf("cfg_so %b, the ring's bit 0 should be %b (%0d ring_clk edges after the ring reset's release)", cfg_so, value[0],
                     $rtoi(($realtime - ring_release_ns) / 50.0)));
    else if (origin[0] >= 0 && !status_got[origin[0]]) begin
      status[origin[0]] = cfg_so;
      status_got[origin[0]] = 1'b1;
      if (&status_got)
        check_status();
    end
  end

  // largest figures of a block that has reported a burst
  task automatic check_status();
    if (!load_settled)
      return;
    if (status[11:0] < BURST_MIN)
      fail($sformatf("status %h gives %0d burst cycles, under the %0d that a burst's reads take", status, status[11:0], BURST_MIN));
    else if (status[20:12] < LATENCY_MIN)
      fail($sformatf("status %h gives a latency of %0d cycles, under the %0d of the equalizer and traceback", status, status[20:12],
                     LATENCY_MIN));
    else if (load_unheld && status[20:12] > LATENCY_MAX)
      fail($sformatf("status %h gives a latency of %0d cycles, over %0d with rpt_ready high since the core reset", status,
                     status[20:12], LATENCY_MAX));
  endtask

endmodule
