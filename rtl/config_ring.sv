module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        cfg_si,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_capture,
  output logic        cfg_so,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [31:0] cfg_enable,
  output logic [3:0]  cfg_rssi_log2,
  output logic [3:0]  cfg_block_beats,
  output logic [3:0]  cfg_coh_blocks,
  output logic [1:0]  cfg_tap_headroom,
  output logic        cfg_loaded,
  output logic        cfg_load,

  input  logic        ev_sb,
  input  logic        ev_crc_fail,
  input  logic        ev_refusal,
  input  logic        ev_rssi_drop,
  input  logic        ev_fc_drop,
  input  logic [11:0] max_burst,
  input  logic [8:0]  max_latency,
  input  logic [11:0] max_wait
);

  localparam logic [44:0] DEFAULT_WORD = 45'h0A44_FFFF_FFFF;

  logic        serial_in;
  logic        shift;
  logic        update;
  logic        capture;
  logic [63:0] ring;
  logic [44:0] config_word;
  logic [44:0] transfer_word;
  logic        send_pending;
  logic        running;
  logic        config_req;
  logic        config_req_sync;
  logic        config_ack;
  logic        config_ack_sync;
  logic        loaded_sync;
  logic        status_req;
  logic        status_req_sync;
  logic        status_ack;
  logic        status_ack_sync;
  logic [63:0] status_word;
  logic [63:0] snapshot;
  logic [7:0]  sb_count;
  logic [7:0]  crc_fail_count;
  logic [5:0]  refusal_count;
  logic [5:0]  rssi_drop_count;
  logic [2:0]  fc_drop_count;
  logic        config_start;
  logic        config_take;

  // pin registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      serial_in <= 1'b0;
      shift <= 1'b0;
      update <= 1'b0;
      capture <= 1'b0;
    end else begin
      serial_in <= cfg_si;
      shift <= cfg_shift;
      update <= cfg_update;
      capture <= cfg_capture;
    end
  end

  // shift register
  logic ring_shift_clk;

  clock_gate u_ring_shift_gate (
    .clk         (ring_clk),
    .enable      (capture | shift | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_shift_clk)
  );

  always_ff @(posedge ring_shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring <= '0;
    end else if (capture) begin
      ring <= status_word;
    end else begin
      ring <= {serial_in, ring[63:1]};
    end
  end

  assign cfg_so = ring[0];

  // configuration register
  logic config_word_clk;

  clock_gate u_config_word_gate (
    .clk         (ring_clk),
    .enable      (update | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_word_clk)
  );

  always_ff @(posedge config_word_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_word <= DEFAULT_WORD;
    end else begin
      config_word <= ring[44:0];
    end
  end

  // configuration request
  // send_pending resets high so that every ring reset sends the default word once.
  // running holds every start back while the ring is in reset, because a request that
  // the reset cut can still be in the core's synchronizer, loading the transfer register.
  assign config_start = running && (send_pending || !loaded_sync) && !config_req && !config_ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      running <= 1'b0;
      send_pending <= 1'b1;
      config_req <= 1'b0;
    end else begin
      running <= 1'b1;

      if (update) begin
        send_pending <= 1'b1;
      end else if (config_start) begin
        send_pending <= 1'b0;
      end

      if (config_start) begin
        config_req <= 1'b1;
      end else if (config_ack_sync) begin
        config_req <= 1'b0;
      end
    end
  end

  // transfer register, without reset
  // the gate leaves out the ring reset, because the core can still be loading
  // this word from a request that the reset cut, and it must not change then
  logic transfer_word_clk;

  clock_gate u_transfer_word_gate (
    .clk         (ring_clk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (transfer_word_clk)
  );

  always_ff @(posedge transfer_word_clk) begin
    transfer_word <= config_word;
  end

  // status request and copy
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_req <= 1'b0;
    end else if (status_req && status_ack_sync) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
    end
  end

  logic status_word_clk;

  clock_gate u_status_word_gate (
    .clk         (ring_clk),
    .enable      ((status_req && status_ack_sync) | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_word_clk)
  );

  always_ff @(posedge status_word_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_word <= '0;
    end else begin
      status_word <= snapshot;
    end
  end

  // crossings
  sync_2ff u_config_req_sync (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_sync)
  );

  sync_2ff u_status_req_sync (
    .clk (clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  sync_2ff u_config_ack_sync (
    .clk (ring_clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  sync_2ff u_loaded_sync (
    .clk (ring_clk),
    .d   (cfg_loaded),
    .q   (loaded_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk (ring_clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // configuration load and decode
  // config_ack resets high so that a request still seen on leaving the core reset is
  // answered without a load. The ring then sends again because the loaded flag is low.
  assign config_take = config_req_sync && !config_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack <= 1'b1;
      cfg_load <= 1'b0;
    end else begin
      config_ack <= config_req_sync;
      cfg_load <= config_take;
    end
  end

  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (config_take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
      cfg_enable <= DEFAULT_WORD[31:0];
      cfg_rssi_log2 <= 4'd8;
      cfg_block_beats <= 4'd8;
      cfg_coh_blocks <= 4'd5;
      cfg_tap_headroom <= 2'd2;
    end else begin
      cfg_loaded <= 1'b1;
      cfg_enable <= transfer_word[31:0];
      cfg_rssi_log2 <= (transfer_word[34:32] > 3'd4) ? 4'd8 : 4'd4 + 4'(transfer_word[34:32]);
      cfg_block_beats <= (transfer_word[38:35] < 4'd2) ? 4'd2 : (transfer_word[38:35] > 4'd10) ? 4'd10 : transfer_word[38:35];
      cfg_coh_blocks <= 4'd1 + 4'(transfer_word[41:39]);
      cfg_tap_headroom <= transfer_word[44] ? 2'd3 : transfer_word[43:42];
    end
  end

  // event counters
  logic sb_count_clk;
  logic crc_fail_count_clk;
  logic refusal_count_clk;
  logic rssi_drop_count_clk;

  clock_gate u_sb_count_gate (
    .clk         (clk),
    .enable      (ev_sb | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sb_count_clk)
  );

  always_ff @(posedge sb_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_count <= '0;
    end else begin
      sb_count <= sb_count + 8'd1;
    end
  end

  clock_gate u_crc_fail_count_gate (
    .clk         (clk),
    .enable      (ev_crc_fail | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc_fail_count_clk)
  );

  always_ff @(posedge crc_fail_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_fail_count <= '0;
    end else begin
      crc_fail_count <= crc_fail_count + 8'd1;
    end
  end

  clock_gate u_refusal_count_gate (
    .clk         (clk),
    .enable      ((ev_refusal && refusal_count != '1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (refusal_count_clk)
  );

  always_ff @(posedge refusal_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      refusal_count <= '0;
    end else begin
      refusal_count <= refusal_count + 6'd1;
    end
  end

  clock_gate u_rssi_drop_count_gate (
    .clk         (clk),
    .enable      ((ev_rssi_drop && rssi_drop_count != '1) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rssi_drop_count_clk)
  );

  always_ff @(posedge rssi_drop_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_drop_count <= '0;
    end else begin
      rssi_drop_count <= rssi_drop_count + 6'd1;
    end
  end

  // three bits are below the size that pays for a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_drop_count <= '0;
    end else if (ev_fc_drop && fc_drop_count != '1) begin
      fc_drop_count <= fc_drop_count + 3'd1;
    end
  end

  // status snapshot
  // The snapshot and its acknowledge take no reset, like the synchronizers, so
  // that the snapshot holds from its copy until the ring has loaded it, through
  // a core reset too; the handshake goes on in a core reset and copies the
  // cleared counters.
  always_ff @(posedge clk) begin
    status_ack <= status_req_sync;
  end

  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (status_req_sync && !status_ack),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {fc_drop_count, rssi_drop_count, refusal_count, crc_fail_count, sb_count, max_wait, max_latency, max_burst};
  end

endmodule
