module arctan_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        decl_valid,
  input  logic [4:0]  decl_tag,
  input  logic [21:0] decl_lag_re,
  input  logic [21:0] decl_lag_im,
  output logic        fc_valid,
  output logic [20:0] fc_data,
  output logic        ev_fc_drop
);

  // declaration queue
  logic [48:0] queue [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  queue_count;
  logic        busy;
  logic        last_step;
  logic        take;
  logic        push;
  logic        queue_clk;

  // the head leaves the queue in the cycle the cordic takes it, so a
  // declaration in that cycle finds room even when four were waiting
  assign take = (queue_count != 3'd0) & (!busy | last_step);
  assign push = decl_valid & ((queue_count != 3'd4) | take);

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        queue[entry] <= '0;
      end
    end else begin
      queue[write_index] <= {decl_tag, decl_lag_re, decl_lag_im};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
      ev_fc_drop <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (take) begin
        read_index <= read_index + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(take);
      ev_fc_drop <= decl_valid & !push;
    end
  end

  // vectoring iterations
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic signed [15:0] z;
  logic [4:0]         tag;
  logic [3:0]         step;
  logic [13:0]        angle;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;
  logic signed [23:0] x_next;
  logic signed [23:0] y_next;
  logic signed [15:0] z_next;
  logic [48:0]        head;
  logic               vector_clk;
  logic               tag_clk;

  always_comb begin
    case (step)
      4'd0:  angle = 14'd8192;
      4'd1:  angle = 14'd4836;
      4'd2:  angle = 14'd2555;
      4'd3:  angle = 14'd1297;
      4'd4:  angle = 14'd651;
      4'd5:  angle = 14'd326;
      4'd6:  angle = 14'd163;
      4'd7:  angle = 14'd81;
      4'd8:  angle = 14'd41;
      4'd9:  angle = 14'd20;
      4'd10: angle = 14'd10;
      4'd11: angle = 14'd5;
      4'd12: angle = 14'd3;
      default: angle = 14'd1;
    endcase
  end

  assign last_step = busy & (step == 4'd14);
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign x_next = y[23] ? x - y_shifted : x + y_shifted;
  assign y_next = y[23] ? y + x_shifted : y - x_shifted;
  assign z_next = y[23] ? z - $signed(16'(angle)) : z + $signed(16'(angle));
  assign head = queue[read_index];

  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (take | busy | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      x <= '0;
      y <= '0;
      z <= '0;
    end else if (take) begin
      busy <= 1'b1;
      step <= '0;
      x <= 24'($signed(head[43:22]));
      y <= 24'($signed(head[21:0]));
      z <= -16'sd8192;
    end else begin
      busy <= !last_step;
      step <= step + 4'd1;
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else begin
      tag <= head[48:44];
    end
  end

  // correction output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_valid <= 1'b0;
      fc_data <= '0;
    end else begin
      fc_valid <= last_step;
      fc_data <= last_step ? {tag, z_next} : 21'd0;
    end
  end

endmodule
