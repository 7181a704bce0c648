module sova_exchange (
  input  logic         clk,
  input  logic         upper_clk,
  input  logic         rst_n,
  input  logic [15:0]  decision,
  input  logic [175:0] delta,
  input  logic [3:0]   best_state,
  input  logic         flush,
  input  logic [3:0]   flush_state,
  input  logic [3:0]   flush_bound,
  output logic         tail_hard,
  output logic [3:0]   tail_reliability
);

  // entries 4 to 15 of every row. Entries 0 to 3 hold the state's own bits
  // with reliability 15 and are not stored.
  logic [11:0] hard [16];
  logic [47:0] reliability [16];

  // the rows exchange in every cycle. Only the cycle after an update is read,
  // and entries of positions before 0 never reach the output, so the rows
  // need neither a hold nor a start value.
  for (genvar s = 0; s < 16; s++) begin : g_row
    localparam int P = 2 * (s % 8);

    logic        pick;
    logic [10:0] difference;
    logic [3:0]  bound;
    logic [3:0]  enter;
    logic [10:0] chosen_hard;
    logic [43:0] chosen_reliability;
    logic [10:0] differ;
    logic [11:0] next_hard;
    logic [47:0] next_reliability;

    // a flush moves the row of flush_state one entry on, into state
    // flush_state >> 1: the bit that enters takes flush_bound, and no entry
    // is lowered
    assign pick = flush ? flush_state[0] : decision[s];

    assign difference = delta[11*s +: 11];

    always_comb begin
      if (flush || difference >= 11'd480) begin
        bound = 4'd15;
      end else begin
        bound = 4'(difference >> 5);
      end
    end

    assign enter = flush ? flush_bound : bound;

    assign chosen_hard        = pick ? hard[P+1][10:0] : hard[P][10:0];
    assign chosen_reliability = pick ? reliability[P+1][43:0] : reliability[P][43:0];
    assign differ             = hard[P][10:0] ^ hard[P+1][10:0];

    // entry 4 takes over entry 3 of the predecessors, which always differ
    assign next_hard[0]          = pick;
    assign next_reliability[3:0] = enter;

    for (genvar i = 1; i < 12; i++) begin : g_entry
      logic [3:0] kept;

      assign kept = chosen_reliability[4*i-4 +: 4];

      assign next_hard[i]               = chosen_hard[i-1];
      assign next_reliability[4*i +: 4] = (differ[i-1] && bound < kept) ? bound : kept;
    end

    // rows 8 to 15 take a clock of their own, so that each half has a
    // shallow subtree
    if (s < 8) begin : g_lower
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hard[s]        <= '0;
          reliability[s] <= '0;
        end else begin
          hard[s]        <= next_hard;
          reliability[s] <= next_reliability;
        end
      end
    end else begin : g_upper
      always_ff @(posedge upper_clk or negedge rst_n) begin
        if (!rst_n) begin
          hard[s]        <= '0;
          reliability[s] <= '0;
        end else begin
          hard[s]        <= next_hard;
          reliability[s] <= next_reliability;
        end
      end
    end
  end

  // row read next cycle, arg(n) or the flushed state
  logic [3:0] read_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= '0;
    end else if (flush) begin
      read_state <= {1'b0, flush_state[3:1]};
    end else begin
      read_state <= best_state;
    end
  end

  assign tail_hard        = hard[read_state][11];
  assign tail_reliability = reliability[read_state][47:44];

endmodule
