`timescale 1ns / 1ps

// The ring loads its status word from the snapshot in the cycle in which
// status_req and status_ack_sync are both high, so the snapshot must hold
// then, through a core reset too. Every change of the vector is judged, not
// only clock edges, because a reset acts between them.
module snapshot_watch (
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        status_req,
  input logic        status_ack_sync,
  input logic [63:0] snapshot
);

  bit armed = 1'b0;
  logic [63:0] previous = '0;
  int changes = 0;
  int all_resets = 0;
  int resets = 0;
  int loaded_resets = 0;

  // status_req is known once the ring has left its reset
  always @(posedge ring_rst_n)
    armed = 1'b1;

  always @(snapshot) begin
    if (armed && status_req && status_ack_sync) begin
      changes++;
      tb.fail($sformatf("snapshot_watch: the snapshot changed from %h to %h while the ring loads it", previous, snapshot));
      $error("snapshot_watch: the snapshot changed from %h to %h at %0.3f ns while the ring loads it, with rst_n %b",
             previous, snapshot, $realtime, rst_n);
    end
    previous = snapshot;
  end

  // The snapshot is read here before the reset acts on it. A core reset that
  // comes with a ring reset is not counted, because the ring drops its load then.
  always @(negedge rst_n)
    if (armed && ring_rst_n) begin
      all_resets++;
      if (status_req && status_ack_sync) begin
        resets++;
        if (snapshot != '0)
          loaded_resets++;
      end
    end

  final begin
    $display("snapshot_watch: %0d of %0d core resets came while the ring loads the snapshot, %0d of them with a nonzero snapshot, %0d changes",
             resets, all_resets, loaded_resets, changes);
    if (loaded_resets == 0 && changes == 0) begin
      $error("snapshot_watch: no core reset came while the ring loads a nonzero snapshot");
      $display("BENCH FAIL: snapshot_watch: no core reset came while the ring loads a nonzero snapshot");
    end
  end

endmodule

bind config_ring snapshot_watch u_snapshot_load_watch (
  .rst_n           (rst_n),
  .ring_rst_n      (ring_rst_n),
  .status_req      (status_req),
  .status_ack_sync (status_ack_sync),
  .snapshot        (snapshot)
);
