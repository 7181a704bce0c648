module acs_array #(
  parameter int CLAMP = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init,
  input  logic [191:0] init_metrics,
  input  logic         step,
  input  logic [319:0] bm,
  output logic [191:0] metrics,
  output logic [15:0]  decision,
  output logic [175:0] delta,
  output logic [3:0]   best_state,
  output logic [3:0]   current_best_state
);

  // a strictly below b, modulo 4096
  function automatic logic below(input logic [11:0] a, input logic [11:0] b);
    return 12'(a - b) >= 12'd2048;
  endfunction

  // one-hot of the first minimum of four metrics
  function automatic logic [3:0] first_minimum(input logic [47:0] values);
    logic below_10;
    logic below_20;
    logic below_30;
    logic below_21;
    logic below_31;
    logic below_32;

    below_10 = below(values[23:12], values[11:0]);
    below_20 = below(values[35:24], values[11:0]);
    below_30 = below(values[47:36], values[11:0]);
    below_21 = below(values[35:24], values[23:12]);
    below_31 = below(values[47:36], values[23:12]);
    below_32 = below(values[47:36], values[35:24]);
    return {below_30 & below_31 & below_32,
            below_20 & below_21 & ~below_32,
            below_10 & ~below_21 & ~below_31,
            ~below_10 & ~below_20 & ~below_30};
  endfunction

  function automatic logic [11:0] select_metric(input logic [47:0] values, input logic [3:0] onehot);
    logic [11:0] result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result |= values[12*i +: 12] & {12{onehot[i]}};
    end
    return result;
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] onehot);
    return {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  // best of the registered metrics
  logic [47:0] group_metrics;
  logic [7:0]  group_states;
  logic [3:0]  final_onehot;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] onehot;

    assign onehot                    = first_minimum(metrics[48*g +: 48]);
    assign group_metrics[12*g +: 12] = select_metric(metrics[48*g +: 48], onehot);
    assign group_states[2*g +: 2]    = encode(onehot[3:1]);
  end

  assign final_onehot = first_minimum(group_metrics);

  always_comb begin
    current_best_state[3:2] = encode(final_onehot[3:1]);
    current_best_state[1:0] = '0;
    for (int g = 0; g < 4; g++) begin
      current_best_state[1:0] |= group_states[2*g +: 2] & {2{final_onehot[g]}};
    end
  end

  // add, compare, select
  logic [191:0] candidates0;
  logic [191:0] candidates1;
  logic [191:0] next_metrics;
  logic [15:0]  next_decision;
  logic [175:0] next_delta;

  for (genvar s = 0; s < 16; s++) begin : g_state
    localparam int P = 2 * (s % 8);

    logic [11:0] metric0;
    logic [11:0] metric1;
    logic [11:0] branch0;
    logic [11:0] branch1;
    logic [11:0] difference;

    assign metric0 = metrics[12*P +: 12];
    assign metric1 = metrics[12*P+12 +: 12];
    assign branch0 = {2'b00, bm[20*s +: 10]};
    assign branch1 = {2'b00, bm[20*s+10 +: 10]};

    assign candidates0[12*s +: 12] = metric0 + branch0;
    assign candidates1[12*s +: 12] = metric1 + branch1;

    // taken from the operands, so that the compare runs beside the two sums
    assign difference = metric1 - metric0 + branch1 - branch0;

    assign next_decision[s]       = difference[11];
    assign next_delta[11*s +: 11] = 11'(difference[11] ? -difference : difference);
  end

  if (CLAMP != 0) begin : g_clamp
    logic [11:0] limit;
    logic [11:0] best_metric;

    for (genvar s = 0; s < 16; s++) begin : g_state
      localparam int P = 2 * (s % 8);

      logic clamp0;
      logic clamp1;
      logic take0;
      logic take1;
      logic take_limit;

      // the sign of candidate - limit - 1 decides, because the bound on the
      // metrics keeps candidate - limit within -1024..2046
      assign clamp0 = 12'(metrics[12*P +: 12] + {2'b00, bm[20*s +: 10]} + ~limit) < 12'd2048;
      assign clamp1 = 12'(metrics[12*P+12 +: 12] + {2'b00, bm[20*s+10 +: 10]} + ~limit) < 12'd2048;

      assign take0      = ~next_decision[s] & ~clamp0;
      assign take1      = next_decision[s] & ~clamp1;
      assign take_limit = next_decision[s] ? clamp1 : clamp0;

      assign next_metrics[12*s +: 12] = (candidates0[12*s +: 12] & {12{take0}})
                                      | (candidates1[12*s +: 12] & {12{take1}})
                                      | (limit & {12{take_limit}});
    end

    assign best_metric = select_metric(group_metrics, final_onehot);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        limit <= '0;
      end else if (init) begin
        limit <= 12'd1024;
      end else if (step) begin
        limit <= best_metric + 12'd1024;
      end
    end
  end else begin : g_plain
    for (genvar s = 0; s < 16; s++) begin : g_state
      assign next_metrics[12*s +: 12] = next_decision[s] ? candidates1[12*s +: 12] : candidates0[12*s +: 12];
    end
  end

  // state metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metrics <= '0;
    end else if (init) begin
      metrics <= init_metrics;
    end else if (step) begin
      metrics <= next_metrics;
    end
  end

  // decisions and differences hold only in the cycle after a step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
      delta    <= '0;
    end else begin
      decision <= next_decision;
      delta    <= next_delta;
    end
  end

  // arg of the last two steps
  logic [3:0] previous_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_state <= '0;
    end else if (init) begin
      previous_state <= '0;
    end else if (step) begin
      previous_state <= current_best_state;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_state <= '0;
    end else begin
      best_state <= previous_state;
    end
  end

endmodule
