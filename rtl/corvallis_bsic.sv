module corvallis_bsic #(
  parameter int CORR_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        smp_valid,
  input  logic [4:0]  smp_tag,
  input  logic [95:0] smp_data,
  input  logic [23:0] tdma_frame,
  output logic        fc_valid,
  output logic [20:0] fc_data,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        cfg_si,
  input  logic        cfg_shift,
  input  logic        cfg_update,
  input  logic        cfg_capture,
  output logic        cfg_so,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets and clocks
  logic        rst_n_sync;
  logic        ring_rst_n_sync;
  logic        corr_clk;
  logic        eq_clk;
  logic        eq_metrics_clk;
  logic        eq_table_clk;
  logic        eq_exchange_clk;
  logic        eq_exchange_upper_clk;
  logic        dec_clk;
  logic        corr_clk_en;
  logic        eq_clk_en;
  logic        dec_clk_en;

  // configuration and status
  logic [31:0] cfg_enable;
  logic [3:0]  cfg_rssi_log2;
  logic [3:0]  cfg_block_beats;
  logic [3:0]  cfg_coh_blocks;
  logic [1:0]  cfg_tap_headroom;
  logic        cfg_loaded;
  logic        cfg_load;
  logic        ev_sb;
  logic        ev_crc_fail;
  logic        ev_refusal;
  logic        ev_rssi_drop;
  logic        ev_fc_drop;
  logic [11:0] max_burst;
  logic [8:0]  max_latency;
  logic [11:0] max_wait;

  // front end
  logic        decl_valid;
  logic [4:0]  decl_tag;
  logic [21:0] decl_lag_re;
  logic [21:0] decl_lag_im;
  logic        beat_valid;
  logic [13:0] beat_frame;
  logic        resv_req;
  logic [4:0]  resv_tag;
  logic        resv_grant;
  logic        resv_buffer;
  logic        cap_valid;
  logic        cap_buffer;
  logic [6:0]  cap_beat;
  logic [95:0] cap_samples;
  logic [4:0]  cap_tag;
  logic [23:0] cap_stamp;
  logic        rssi_valid;
  logic [63:0] rssi_entry;

  // capture buffers and sequencing
  logic        full_valid;
  logic        full_buffer;
  logic [4:0]  full_tag;
  logic [23:0] full_stamp;
  logic        release_valid;
  logic        release_buffer;
  logic        rd_en;
  logic        rd_buffer;
  logic [8:0]  rd_addr;
  logic [23:0] rd_data;
  logic [4:0]  burst_tag;
  logic [23:0] burst_stamp;
  logic [6:0]  burst_timing;

  // back end
  logic                     corr_start;
  logic                     corr_rd_en;
  logic [8:0]               corr_rd_addr;
  logic                     pass_valid;
  logic [7:0]               pass_base;
  logic [38*CORR_LANES-1:0] pass_corr;
  logic                     corr_done;
  logic                     est_rd_en;
  logic [8:0]               est_rd_addr;
  logic                     est_valid;
  logic [79:0]              est_taps;
  logic [3:0]               est_shift;
  logic [7:0]               est_start;
  logic                     eq_start;
  logic                     eq_rd_en;
  logic [8:0]               eq_rd_addr;
  logic                     eq_read_done;
  logic                     eq_done;
  logic                     soft_valid;
  logic [4:0]               soft_bit;
  logic                     dec_start;
  logic                     info_valid;
  logic [34:0]              info_bits;
  logic                     dec_done;

  // reports
  logic        sb_valid;
  logic [63:0] sb_entry;
  logic        sb_ready;
  logic        sb_pending;
  logic        sb_written;

  // the layout flow stitches the chains and replaces this driver
  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // gated clocks run while the core is in reset, so that the units behind
  // them are cleared even when the reset net never shows a falling edge
  // (a flip-flop that powers up with the reset already low waits for a clock)
  logic in_reset;

  assign in_reset = ~rst_n_sync;

  clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_clk_en | in_reset),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  // the equalizer's 2,000 flip-flops take five gates of one enable, so that
  // no subtree behind a gate needs more levels than the free tree
  clock_gate u_eq_gate (
    .clk         (clk),
    .enable      (eq_clk_en | in_reset),
    .test_enable (scan_en),
    .gated_clk   (eq_clk)
  );

  clock_gate u_eq_metrics_gate (
    .clk         (clk),
    .enable      (eq_clk_en | in_reset),
    .test_enable (scan_en),
    .gated_clk   (eq_metrics_clk)
  );

  clock_gate u_eq_table_gate (
    .clk         (clk),
    .enable      (eq_clk_en | in_reset),
    .test_enable (scan_en),
    .gated_clk   (eq_table_clk)
  );

  clock_gate u_eq_exchange_gate (
    .clk         (clk),
    .enable      (eq_clk_en | in_reset),
    .test_enable (scan_en),
    .gated_clk   (eq_exchange_clk)
  );

  clock_gate u_eq_exchange_upper_gate (
    .clk         (clk),
    .enable      (eq_clk_en | in_reset),
    .test_enable (scan_en),
    .gated_clk   (eq_exchange_upper_clk)
  );

  clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_clk_en | in_reset),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  config_ring u_config_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n_sync),
    .cfg_si           (cfg_si),
    .cfg_shift        (cfg_shift),
    .cfg_update       (cfg_update),
    .cfg_capture      (cfg_capture),
    .cfg_so           (cfg_so),
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_rssi_log2    (cfg_rssi_log2),
    .cfg_block_beats  (cfg_block_beats),
    .cfg_coh_blocks   (cfg_coh_blocks),
    .cfg_tap_headroom (cfg_tap_headroom),
    .cfg_loaded       (cfg_loaded),
    .cfg_load         (cfg_load),
    .ev_sb            (ev_sb),
    .ev_crc_fail      (ev_crc_fail),
    .ev_refusal       (ev_refusal),
    .ev_rssi_drop     (ev_rssi_drop),
    .ev_fc_drop       (ev_fc_drop),
    .max_burst        (max_burst),
    .max_latency      (max_latency),
    .max_wait         (max_wait)
  );

  sample_frontend u_sample_frontend (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_tag         (smp_tag),
    .smp_data        (smp_data),
    .tdma_frame      (tdma_frame),
    .cfg_enable      (cfg_enable),
    .cfg_rssi_log2   (cfg_rssi_log2),
    .cfg_block_beats (cfg_block_beats),
    .cfg_coh_blocks  (cfg_coh_blocks),
    .cfg_loaded      (cfg_loaded),
    .cfg_load        (cfg_load),
    .decl_valid      (decl_valid),
    .decl_tag        (decl_tag),
    .decl_lag_re     (decl_lag_re),
    .decl_lag_im     (decl_lag_im),
    .beat_valid      (beat_valid),
    .beat_frame      (beat_frame),
    .resv_req        (resv_req),
    .resv_tag        (resv_tag),
    .resv_grant      (resv_grant),
    .resv_buffer     (resv_buffer),
    .cap_valid       (cap_valid),
    .cap_buffer      (cap_buffer),
    .cap_beat        (cap_beat),
    .cap_samples     (cap_samples),
    .cap_tag         (cap_tag),
    .cap_stamp       (cap_stamp),
    .rssi_valid      (rssi_valid),
    .rssi_entry      (rssi_entry)
  );

  arctan_cordic u_arctan_cordic (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .scan_en     (scan_en),
    .decl_valid  (decl_valid),
    .decl_tag    (decl_tag),
    .decl_lag_re (decl_lag_re),
    .decl_lag_im (decl_lag_im),
    .fc_valid    (fc_valid),
    .fc_data     (fc_data),
    .ev_fc_drop  (ev_fc_drop)
  );

  capture_control u_capture_control (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .cfg_load       (cfg_load),
    .beat_valid     (beat_valid),
    .beat_frame     (beat_frame),
    .resv_req       (resv_req),
    .resv_tag       (resv_tag),
    .resv_grant     (resv_grant),
    .resv_buffer    (resv_buffer),
    .cap_valid      (cap_valid),
    .cap_buffer     (cap_buffer),
    .cap_beat       (cap_beat),
    .cap_samples    (cap_samples),
    .cap_tag        (cap_tag),
    .cap_stamp      (cap_stamp),
    .full_valid     (full_valid),
    .full_buffer    (full_buffer),
    .full_tag       (full_tag),
    .full_stamp     (full_stamp),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .rd_en          (rd_en),
    .rd_buffer      (rd_buffer),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .ev_refusal     (ev_refusal)
  );

  burst_sequencer u_burst_sequencer (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .full_valid     (full_valid),
    .full_buffer    (full_buffer),
    .full_tag       (full_tag),
    .full_stamp     (full_stamp),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .rd_en          (rd_en),
    .rd_buffer      (rd_buffer),
    .rd_addr        (rd_addr),
    .corr_start     (corr_start),
    .corr_rd_en     (corr_rd_en),
    .corr_rd_addr   (corr_rd_addr),
    .est_rd_en      (est_rd_en),
    .est_rd_addr    (est_rd_addr),
    .est_valid      (est_valid),
    .est_start      (est_start),
    .eq_start       (eq_start),
    .eq_rd_en       (eq_rd_en),
    .eq_rd_addr     (eq_rd_addr),
    .eq_read_done   (eq_read_done),
    .eq_done        (eq_done),
    .dec_start      (dec_start),
    .dec_done       (dec_done),
    .burst_tag      (burst_tag),
    .burst_stamp    (burst_stamp),
    .burst_timing   (burst_timing),
    .sb_pending     (sb_pending),
    .sb_written     (sb_written),
    .corr_clk_en    (corr_clk_en),
    .eq_clk_en      (eq_clk_en),
    .dec_clk_en     (dec_clk_en),
    .max_burst      (max_burst),
    .max_latency    (max_latency),
    .max_wait       (max_wait)
  );

  correlator #(
    .CORR_LANES (CORR_LANES)
  ) u_correlator (
    .clk          (corr_clk),
    .root_clk     (clk),
    .clk_en       (corr_clk_en),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .corr_start   (corr_start),
    .corr_rd_en   (corr_rd_en),
    .corr_rd_addr (corr_rd_addr),
    .rd_data      (rd_data),
    .pass_valid   (pass_valid),
    .pass_base    (pass_base),
    .pass_corr    (pass_corr),
    .corr_done    (corr_done)
  );

  channel_estimator #(
    .CORR_LANES (CORR_LANES)
  ) u_channel_estimator (
    .clk              (corr_clk),
    .root_clk         (clk),
    .clk_en           (corr_clk_en),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .cfg_tap_headroom (cfg_tap_headroom),
    .pass_valid       (pass_valid),
    .pass_base        (pass_base),
    .pass_corr        (pass_corr),
    .corr_done        (corr_done),
    .est_rd_en        (est_rd_en),
    .est_rd_addr      (est_rd_addr),
    .rd_data          (rd_data),
    .est_valid        (est_valid),
    .est_taps         (est_taps),
    .est_shift        (est_shift),
    .est_start        (est_start)
  );

  equalizer u_equalizer (
    .clk                (eq_clk),
    .metrics_clk        (eq_metrics_clk),
    .table_clk          (eq_table_clk),
    .exchange_clk       (eq_exchange_clk),
    .exchange_upper_clk (eq_exchange_upper_clk),
    .rst_n              (rst_n_sync),
    .eq_start           (eq_start),
    .est_taps           (est_taps),
    .est_shift          (est_shift),
    .est_start          (est_start),
    .eq_rd_en           (eq_rd_en),
    .eq_rd_addr         (eq_rd_addr),
    .rd_data            (rd_data),
    .eq_read_done       (eq_read_done),
    .soft_valid         (soft_valid),
    .soft_bit           (soft_bit),
    .eq_done            (eq_done)
  );

  decoder u_decoder (
    .clk        (dec_clk),
    .rst_n      (rst_n_sync),
    .scan_en    (scan_en),
    .dec_start  (dec_start),
    .soft_valid (soft_valid),
    .soft_bit   (soft_bit),
    .info_valid (info_valid),
    .info_bits  (info_bits),
    .dec_done   (dec_done)
  );

  sb_result u_sb_result (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .info_valid   (info_valid),
    .info_bits    (info_bits),
    .burst_tag    (burst_tag),
    .burst_stamp  (burst_stamp),
    .burst_timing (burst_timing),
    .sb_valid     (sb_valid),
    .sb_entry     (sb_entry),
    .sb_ready     (sb_ready),
    .sb_pending   (sb_pending),
    .ev_sb        (ev_sb),
    .ev_crc_fail  (ev_crc_fail)
  );

  report_queue u_report_queue (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .rssi_valid   (rssi_valid),
    .rssi_entry   (rssi_entry),
    .sb_valid     (sb_valid),
    .sb_entry     (sb_entry),
    .sb_ready     (sb_ready),
    .sb_written   (sb_written),
    .ev_rssi_drop (ev_rssi_drop),
    .rpt_valid    (rpt_valid),
    .rpt_data     (rpt_data),
    .rpt_ready    (rpt_ready)
  );

endmodule
