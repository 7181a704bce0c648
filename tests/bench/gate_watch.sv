`timescale 1ns / 1ps

package gate_watch_pkg;

  localparam int BANK_GATES = 62;

  // set by idle_watch on each clk edge
  bit idle = 1'b0;
  string top = "";

  longint unit_pulses = 0;
  longint idle_open_cycles [string];
  int gate_watchers = 0;
  int bank_cells = 0;
  int unit_cells = 0;
  int clock_gates = 0;

endpackage

// one cycle at a time against the enable of the specification's table
module gate_watch #(
  parameter string GATE = "",
  parameter string ENABLE = "",
  parameter bit RESET_OPENS = 1'b1,
  parameter bit PREVIOUS = 1'b0
) (
  input logic clock,
  input logic reset_n,
  input logic scan_en,
  input logic enable,
  input logic gated_clock
);

  string path = $sformatf("%m");
  bit armed = 1'b0;
  bit due = 1'b0;
  bit in_reset = 1'b0;
  bit scanning = 1'b0;
  bit previous_enable = 1'b0;
  longint edges = 0;
  longint pulses = 0;
  longint pulses_seen = 0;
  longint cycles = 0;
  longint open_cycles = 0;
  longint reset_open_cycles = 0;

  initial
    gate_watch_pkg::gate_watchers++;

  // the unit's path with the gate in place of this watcher
  function automatic string name();
    int cut = path.len();
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".")
        cut = i;
    return {path.substr(0, cut - 1), ".", GATE};
  endfunction

  // expected state of the gate for this edge, from the values before it
  always @(posedge clock) begin
    edges <= edges + 1;
    due <= scan_en | (RESET_OPENS & !reset_n) | (PREVIOUS ? previous_enable : enable);
    previous_enable <= reset_n & enable;
    in_reset <= !reset_n;
    scanning <= scan_en;
    if (!reset_n)
      armed <= 1'b1;
  end

  always @(posedge gated_clock)
    pulses++;

  // the gated clock has risen or not by the falling edge of its clock
  always @(negedge clock) begin
    bit opened;

    opened = pulses != pulses_seen;
    pulses_seen = pulses;
    if (armed) begin
      cycles++;
      if (opened)
        open_cycles++;
      if (opened && in_reset)
        reset_open_cycles++;

      if (opened && !due)
        $error("%s, cycle %0d at %0.3f ns: the gated clock pulsed, but its enable (%s) is low, with reset_n %b and scan_en %b",
               name(), edges, $realtime, ENABLE, !in_reset, scanning);
      else if (!opened && due)
        $error("%s, cycle %0d at %0.3f ns: the gated clock stayed low, but its enable (%s%s) is high", name(), edges, $realtime,
               ENABLE, RESET_OPENS ? ", or reset" : "");
    end
  end

  final begin
    $display("gate_watch: %s opened in %0d of %0d cycles (%0d in reset)", name(), open_cycles, cycles, reset_open_cycles);
    if (cycles == 0)
      $error("%s was never judged, because its unit was never seen in reset", name());
  end

endmodule

// the idle rule, on the kit's gate cell, which keeps its name in a flattened
// netlist too
module cell_watch (
  input logic clock,
  input logic gated_clock
);

  string path = $sformatf("%m");
  string gate;
  bit unit_gate = 1'b0;
  bit idle_opens = 1'b0;
  longint edges = 0;
  longint pulses = 0;
  longint pulses_seen = 0;

  // the gate's path is this watcher's less the cell and the watcher. A gate
  // in the top is a unit gate. This is decided at the first edge, once
  // idle_watch has given the top's path.
  initial begin
    int cuts [$];
    string unit;
    string short_name;

    @(posedge clock);
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".")
        cuts.push_back(i);
    gate = path.substr(0, cuts[cuts.size() - 2] - 1);
    unit = path.substr(0, cuts[cuts.size() - 3] - 1);
    short_name = gate.substr(cuts[cuts.size() - 3] + 1, gate.len() - 1);
    unit_gate = unit == gate_watch_pkg::top;

    // u_status_word_gate follows each status transfer as u_snapshot_gate does
    idle_opens = short_name inside {"u_context_even_gate", "u_context_odd_gate", "u_sram_wdata_gate", "u_log_gate", "u_rssi_code_gate",
                                    "u_snapshot_gate", "u_status_word_gate"};

    if (unit_gate)
      gate_watch_pkg::unit_cells++;
    else begin
      gate_watch_pkg::bank_cells++;
      gate_watch_pkg::idle_open_cycles[gate] = 0;
    end
  end

  always @(posedge clock)
    edges <= edges + 1;

  always @(posedge gated_clock)
    pulses++;

  always @(negedge clock) begin
    bit opened;

    opened = pulses != pulses_seen;
    pulses_seen = pulses;
    if (opened && unit_gate)
      gate_watch_pkg::unit_pulses++;
    if (opened && !unit_gate && gate_watch_pkg::idle) begin
      gate_watch_pkg::idle_open_cycles[gate]++;
      if (!idle_opens)
        $error("%s, cycle %0d at %0.3f ns: the gate opened while the block is idle", gate, edges, $realtime);
    end
  end

endmodule

module gate_instance;

  initial
    gate_watch_pkg::clock_gates++;

endmodule

// idle as the specification has it, seen from the ports and the unit gates:
// no beat arrives, no burst is in the back end (no unit gate opens), no
// report waits and the ring is quiet. Each must have held for SETTLE cycles,
// which is longer than a beat's two frames in the front end followed by four
// queued declarations in the CORDIC (15 cycles each), and longer than a
// configuration transfer between the clocks.
module idle_watch #(
  parameter int SETTLE = 128
) (
  input logic clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic smp_valid,
  input logic rpt_valid,
  input logic cfg_shift,
  input logic cfg_update,
  input logic cfg_capture
);

  bit armed = 1'b0;
  int quiet = 0;
  longint unit_pulses_seen = 0;
  longint cycles = 0;
  longint idle_cycles = 0;

  string path = $sformatf("%m");

  initial begin
    int cut = 0;

    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".")
        cut = i;
    gate_watch_pkg::top = path.substr(0, cut - 1);
  end

  // unit gates are counted on the falling edge before this one
  always @(posedge clk) begin
    bit busy;

    busy = !rst_n || !ring_rst_n || smp_valid || rpt_valid || cfg_shift || cfg_update || cfg_capture
           || gate_watch_pkg::unit_pulses != unit_pulses_seen;
    unit_pulses_seen = gate_watch_pkg::unit_pulses;

    if (!rst_n)
      armed <= 1'b1;
    cycles <= cycles + 1;
    quiet <= busy ? 0 : quiet < SETTLE ? quiet + 1 : quiet;
    gate_watch_pkg::idle <= armed && !busy && quiet >= SETTLE;
    if (gate_watch_pkg::idle)
      idle_cycles <= idle_cycles + 1;
  end

  final begin
    string opened = "";

    foreach (gate_watch_pkg::idle_open_cycles[gate])
      if (gate_watch_pkg::idle_open_cycles[gate] > 0)
        opened = {opened, $sformatf(", %s %0d", gate, gate_watch_pkg::idle_open_cycles[gate])};
    $display("idle_watch: %0d of %0d clk cycles idle, gates opened while idle%s", idle_cycles, cycles, opened == "" ? " none" : opened);

    if (idle_cycles == 0)
      $error("the block was never idle, so no gate was held to the idle rule");
    if (gate_watch_pkg::bank_cells != gate_watch_pkg::BANK_GATES || gate_watch_pkg::unit_cells == 0)
      $error("%0d bank gate cells and %0d unit gate cells are watched, where the design has %0d bank gates and unit gates in its top",
             gate_watch_pkg::bank_cells, gate_watch_pkg::unit_cells, gate_watch_pkg::BANK_GATES);

    // the mutant check simulates a flattened netlist, in which no unit and no
    // clock_gate is left to bind to, so only the idle rule is judged there
    if (gate_watch_pkg::clock_gates == 0 && gate_watch_pkg::gate_watchers == 0)
      $display("idle_watch: the design is flattened, so no gate was held to its enable");
    else if (gate_watch_pkg::gate_watchers != gate_watch_pkg::BANK_GATES)
      $error("%0d gate watchers are bound, where the design has %0d bank gates", gate_watch_pkg::gate_watchers,
             gate_watch_pkg::BANK_GATES);
  end

endmodule

bind corvallis_bsic idle_watch u_idle_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .ring_rst_n  (ring_rst_n),
  .smp_valid   (smp_valid),
  .rpt_valid   (rpt_valid),
  .cfg_shift   (cfg_shift),
  .cfg_update  (cfg_update),
  .cfg_capture (cfg_capture)
);

bind sg13g2_slgcp_1 cell_watch u_cell_watch (
  .clock       (CLK),
  .gated_clock (GCLK)
);

bind clock_gate gate_instance u_gate_instance ();

// sample front end
bind sample_frontend gate_watch #(.GATE("u_held_gate"), .ENABLE("smp_valid")) u_held_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (smp_valid),
  .gated_clock (u_held_gate.gated_clk)
);

bind sample_frontend gate_watch #(.GATE("u_stage_gate"), .ENABLE("phase == 0 and (held_valid or stage_live)")) u_stage_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (phase == 2'd0 && (held_valid || stage_live)),
  .gated_clock (u_stage_gate.gated_clk)
);

bind sample_frontend gate_watch #(.GATE("u_context_valid_gate"), .ENABLE("cfg_load, or phase == 3 and write_valid"))
  u_context_valid_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (cfg_load || phase == 2'd3 && write_valid),
  .gated_clock (u_context_valid_gate.gated_clk)
);

bind sample_frontend gate_watch #(.GATE("u_context_even_gate"), .ENABLE("phase == 2")) u_context_even_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (phase == 2'd2),
  .gated_clock (u_context_even_gate.gated_clk)
);

bind sample_frontend gate_watch #(.GATE("u_context_odd_gate"), .ENABLE("phase == 3")) u_context_odd_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (phase == 2'd3),
  .gated_clock (u_context_odd_gate.gated_clk)
);

bind sample_frontend gate_watch #(.GATE("u_sram_wdata_gate"), .ENABLE("phase == 1 or phase == 2"))
  u_sram_wdata_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (phase == 2'd1 || phase == 2'd2),
  .gated_clock (u_sram_wdata_gate.gated_clk)
);

bind power_integrator gate_watch #(.GATE("u_log_gate"), .ENABLE("phase == 2")) u_log_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (phase == 2'd2),
  .gated_clock (u_log_gate.gated_clk)
);

bind power_integrator gate_watch #(.GATE("u_rssi_code_gate"), .ENABLE("phase == 3")) u_rssi_code_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (phase == 2'd3),
  .gated_clock (u_rssi_code_gate.gated_clk)
);

// read registers of the context, capture and queue SRAMs
bind sram_64x64 gate_watch #(.GATE("u_rdata_gate"), .ENABLE("the request of the cycle before"), .PREVIOUS(1'b1)) u_rdata_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (req),
  .gated_clock (u_rdata_gate.gated_clk)
);

bind sram_512x32 gate_watch #(.GATE("u_rdata_gate"), .ENABLE("the request of the cycle before"), .PREVIOUS(1'b1)) u_rdata_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (req),
  .gated_clock (u_rdata_gate.gated_clk)
);

// capture control
bind capture_control gate_watch #(.GATE("u_frame_gate"), .ENABLE("refused and (waiting_match or not waiting_live)")) u_frame_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (refused && (waiting_match || !waiting_live)),
  .gated_clock (u_frame_gate.gated_clk)
);

bind capture_control gate_watch #(.GATE("u_tag_gate"), .ENABLE("refused and not waiting_live and not cfg_load")) u_tag_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (refused && !waiting_live && !cfg_load),
  .gated_clock (u_tag_gate.gated_clk)
);

bind capture_control gate_watch #(.GATE("u_write_gate"), .ENABLE("cfg_load or cap_valid or write_active")) u_write_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (cfg_load || cap_valid || write_active),
  .gated_clock (u_write_gate.gated_clk)
);

bind capture_control gate_watch #(.GATE("u_beat_gate"), .ENABLE("cap_valid and not cfg_load")) u_beat_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (cap_valid && !cfg_load),
  .gated_clock (u_beat_gate.gated_clk)
);

bind capture_control gate_watch #(.GATE("u_stamp_gate"), .ENABLE("cap_valid and cap_beat == 0")) u_stamp_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (cap_valid && cap_beat == 7'd0),
  .gated_clock (u_stamp_gate.gated_clk)
);

// correlator, on the free clock with the unit enable
bind correlator gate_watch #(.GATE("u_read_gate"), .ENABLE("corr_clk_en and (corr_start or corr_rd_en)")) u_read_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && (corr_start || corr_rd_en)),
  .gated_clock (u_read_gate.gated_clk)
);

bind correlator gate_watch #(.GATE("u_read_base_gate"), .ENABLE("corr_clk_en and (corr_start or corr_rd_en and read_last)"))
  u_read_base_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && (corr_start || corr_rd_en && read_last)),
  .gated_clock (u_read_base_gate.gated_clk)
);

// the first data of a pass is lane 0's first control entry
bind correlator gate_watch #(.GATE("u_pass_base_gate"), .ENABLE("corr_clk_en and the first data of a pass")) u_pass_base_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && control_pipe[1].active && control_pipe[1].first),
  .gated_clock (u_pass_base_gate.gated_clk)
);

// a lane's data is valid while its control entry is active
bind correlator_lane gate_watch #(.GATE("u_sum_gate"), .ENABLE("corr_clk_en and the lane's data valid")) u_sum_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && enable),
  .gated_clock (u_sum_gate.gated_clk)
);

// channel estimator, on the free clock with the unit enable
bind channel_estimator gate_watch #(.GATE("u_lane_gate"), .ENABLE("corr_clk_en and (pass_valid or lane_stepping)")) u_lane_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && (pass_valid || lane_stepping)),
  .gated_clock (u_lane_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_stage1_gate"), .ENABLE("corr_clk_en and step")) u_stage1_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && step),
  .gated_clock (u_stage1_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_stage2_gate"), .ENABLE("corr_clk_en and valid1")) u_stage2_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && valid1),
  .gated_clock (u_stage2_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_partial_gate"), .ENABLE("corr_clk_en and valid2")) u_partial_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && valid2),
  .gated_clock (u_partial_gate.gated_clk)
);

// the first pass is the one at base 84
bind channel_estimator gate_watch #(.GATE("u_best_energy_gate"), .ENABLE("corr_clk_en and (the first pass or take)"))
  u_best_energy_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && (pass_valid && pass_base == 8'd84 || take)),
  .gated_clock (u_best_energy_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_read_gate"), .ENABLE("corr_clk_en and (start_reads or est_rd_en)")) u_read_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && (start_reads || est_rd_en)),
  .gated_clock (u_read_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_best_gate"), .ENABLE("corr_clk_en and (take or sample_valid or rounding)")) u_best_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && (take || sample_valid || rounding)),
  .gated_clock (u_best_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_magnitude_gate"), .ENABLE("corr_clk_en and sample_valid")) u_magnitude_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && sample_valid),
  .gated_clock (u_magnitude_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_shift_gate"), .ENABLE("corr_clk_en and taps_ready")) u_shift_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && taps_ready),
  .gated_clock (u_shift_gate.gated_clk)
);

bind channel_estimator gate_watch #(.GATE("u_estimate_gate"), .ENABLE("corr_clk_en and rounded_all")) u_estimate_watch (
  .clock (root_clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (clk_en && rounded_all),
  .gated_clock (u_estimate_gate.gated_clk)
);

// arctangent
bind arctan_cordic gate_watch #(.GATE("u_queue_gate"), .ENABLE("push")) u_queue_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (push),
  .gated_clock (u_queue_gate.gated_clk)
);

bind arctan_cordic gate_watch #(.GATE("u_vector_gate"), .ENABLE("take or busy")) u_vector_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (take || busy),
  .gated_clock (u_vector_gate.gated_clk)
);

bind arctan_cordic gate_watch #(.GATE("u_tag_gate"), .ENABLE("take")) u_tag_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (take),
  .gated_clock (u_tag_gate.gated_clk)
);

// burst sequencer
bind burst_sequencer gate_watch #(.GATE("g_buffer[0].u_wait_gate"),
                                  .ENABLE("fill or take or (waiting and wait_count not at its maximum)")) u_wait_watch_0 (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (g_buffer[0].fill || g_buffer[0].take || waiting[0] && wait_count[0] != '1),
  .gated_clock (g_buffer[0].u_wait_gate.gated_clk)
);

bind burst_sequencer gate_watch #(.GATE("g_buffer[1].u_wait_gate"),
                                  .ENABLE("fill or take or (waiting and wait_count not at its maximum)")) u_wait_watch_1 (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (g_buffer[1].fill || g_buffer[1].take || waiting[1] && wait_count[1] != '1),
  .gated_clock (g_buffer[1].u_wait_gate.gated_clk)
);

bind burst_sequencer gate_watch #(.GATE("g_buffer[0].u_stamp_gate"), .ENABLE("fill")) u_stamp_watch_0 (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (g_buffer[0].fill),
  .gated_clock (g_buffer[0].u_stamp_gate.gated_clk)
);

bind burst_sequencer gate_watch #(.GATE("g_buffer[1].u_stamp_gate"), .ENABLE("fill")) u_stamp_watch_1 (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (g_buffer[1].fill),
  .gated_clock (g_buffer[1].u_stamp_gate.gated_clk)
);

bind burst_sequencer gate_watch #(.GATE("u_front_gate"),
                                  .ENABLE("handover or eq_read_done or (front_busy and burst_count not at its maximum)")) u_front_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (handover || eq_read_done || front_busy && burst_count != '1),
  .gated_clock (u_front_gate.gated_clk)
);

bind burst_sequencer gate_watch #(.GATE("u_burst_gate"), .ENABLE("decode")) u_burst_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (decode),
  .gated_clock (u_burst_gate.gated_clk)
);

bind burst_sequencer gate_watch #(.GATE("u_front_latency_gate"), .ENABLE("est_valid or (estimated and front_latency not at its maximum)"))
  u_front_latency_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (est_valid || estimated && front_latency != '1),
  .gated_clock (u_front_latency_gate.gated_clk)
);

bind burst_sequencer gate_watch #(.GATE("u_back_latency_gate"), .ENABLE("decode or (back_busy and back_latency not at its maximum)"))
  u_back_latency_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (decode || back_busy && back_latency != '1),
  .gated_clock (u_back_latency_gate.gated_clk)
);

// the wait handed over is that of the buffer filled first
bind burst_sequencer gate_watch #(.GATE("u_max_wait_gate"), .ENABLE("a handover whose wait exceeds max_wait")) u_max_wait_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (handover && wait_count[first_full] > max_wait),
  .gated_clock (u_max_wait_gate.gated_clk)
);

// a burst's cycles include that of eq_read_done, unless the count has
// stopped at its maximum
bind burst_sequencer gate_watch #(.GATE("u_max_burst_gate"), .ENABLE("a burst whose cycles exceed max_burst")) u_max_burst_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (eq_read_done && burst_count + 12'(burst_count != '1) > max_burst),
  .gated_clock (u_max_burst_gate.gated_clk)
);

// a burst's latency ends when its entry is written, while back_busy still
// marks it
bind burst_sequencer gate_watch #(.GATE("u_max_latency_gate"), .ENABLE("a burst whose latency exceeds max_latency")) u_max_latency_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (sb_written && back_busy && back_latency > max_latency),
  .gated_clock (u_max_latency_gate.gated_clk)
);

// report queue and SB result
bind report_queue gate_watch #(.GATE("u_rssi_held_gate"), .ENABLE("rssi_valid")) u_rssi_held_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (rssi_valid),
  .gated_clock (u_rssi_held_gate.gated_clk)
);

bind report_queue gate_watch #(.GATE("u_rpt_data_gate"),
                               .ENABLE("(rpt_ready or not rpt_valid) and (rpt_valid or prefetch_valid or fetched_valid)"))
  u_rpt_data_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable ((rpt_ready || !rpt_valid) && (rpt_valid || prefetch_valid || fetched_valid)),
  .gated_clock (u_rpt_data_gate.gated_clk)
);

bind report_queue gate_watch #(.GATE("u_prefetch_gate"), .ENABLE("take_fetched")) u_prefetch_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (take_fetched),
  .gated_clock (u_prefetch_gate.gated_clk)
);

bind report_queue gate_watch #(.GATE("u_write_ptr_gate"), .ENABLE("store_write")) u_write_ptr_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (store_write),
  .gated_clock (u_write_ptr_gate.gated_clk)
);

bind report_queue gate_watch #(.GATE("u_read_ptr_gate"), .ENABLE("store_read")) u_read_ptr_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (store_read),
  .gated_clock (u_read_ptr_gate.gated_clk)
);

bind sb_result gate_watch #(.GATE("u_entry_gate"), .ENABLE("info_valid")) u_entry_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (info_valid),
  .gated_clock (u_entry_gate.gated_clk)
);

// configuration ring, core side
bind config_ring gate_watch #(.GATE("u_cfg_gate"), .ENABLE("config_take")) u_cfg_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (config_take),
  .gated_clock (u_cfg_gate.gated_clk)
);

// the snapshot must hold from its copy until the ring has loaded it, through a core reset too, so its gate
// follows the handshake in reset as out of it
bind config_ring gate_watch #(.GATE("u_snapshot_gate"), .ENABLE("status_req_sync and not status_ack"), .RESET_OPENS(1'b0))
  u_snapshot_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (status_req_sync && !status_ack),
  .gated_clock (u_snapshot_gate.gated_clk)
);

bind config_ring gate_watch #(.GATE("u_sb_count_gate"), .ENABLE("ev_sb")) u_sb_count_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (ev_sb),
  .gated_clock (u_sb_count_gate.gated_clk)
);

bind config_ring gate_watch #(.GATE("u_crc_fail_count_gate"), .ENABLE("ev_crc_fail")) u_crc_fail_count_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (ev_crc_fail),
  .gated_clock (u_crc_fail_count_gate.gated_clk)
);

bind config_ring gate_watch #(.GATE("u_refusal_count_gate"), .ENABLE("ev_refusal and the count below its maximum")) u_refusal_count_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (ev_refusal && refusal_count != '1),
  .gated_clock (u_refusal_count_gate.gated_clk)
);

bind config_ring gate_watch #(.GATE("u_rssi_drop_count_gate"), .ENABLE("ev_rssi_drop and the count below its maximum"))
  u_rssi_drop_count_watch (
  .clock (clk), .reset_n (rst_n), .scan_en (scan_en),
  .enable (ev_rssi_drop && rssi_drop_count != '1),
  .gated_clock (u_rssi_drop_count_gate.gated_clk)
);

// configuration ring, ring side
bind config_ring gate_watch #(.GATE("u_ring_shift_gate"), .ENABLE("capture or shift")) u_ring_shift_watch (
  .clock (ring_clk), .reset_n (ring_rst_n), .scan_en (scan_en),
  .enable (capture || shift),
  .gated_clock (u_ring_shift_gate.gated_clk)
);

bind config_ring gate_watch #(.GATE("u_config_word_gate"), .ENABLE("update")) u_config_word_watch (
  .clock (ring_clk), .reset_n (ring_rst_n), .scan_en (scan_en),
  .enable (update),
  .gated_clock (u_config_word_gate.gated_clk)
);

bind config_ring gate_watch #(.GATE("u_transfer_word_gate"), .ENABLE("config_start"), .RESET_OPENS(1'b0)) u_transfer_word_watch (
  .clock (ring_clk), .reset_n (ring_rst_n), .scan_en (scan_en),
  .enable (config_start),
  .gated_clock (u_transfer_word_gate.gated_clk)
);

bind config_ring gate_watch #(.GATE("u_status_word_gate"), .ENABLE("status_req and status_ack_sync"))
  u_status_word_watch (
  .clock (ring_clk), .reset_n (ring_rst_n), .scan_en (scan_en),
  .enable (status_req && status_ack_sync),
  .gated_clock (u_status_word_gate.gated_clk)
);
