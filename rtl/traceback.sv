module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        rd_req,
  output logic [5:0]  rd_addr,
  input  logic [15:0] rd_data,
  output logic        info_valid,
  output logic [34:0] info_bits
);

  // survivor reads, word 38 down to word 4
  // words 3 to 0 are not read because they only choose states before step 0,
  // and the state found from word 4 already holds u(3) to u(0)
  logic reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      rd_addr <= '0;
    end else if (start) begin
      reading <= 1'b1;
      rd_addr <= 6'd38;
    end else if (reading) begin
      reading <= rd_addr != 6'd4;
      rd_addr <= rd_addr - 6'd1;
    end
  end

  assign rd_req = reading;

  // read data valid
  logic [1:0] data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= '0;
    end else begin
      data_valid <= {data_valid[0], reading};
    end
  end

  // decoded path
  // the low four bits are the current state, and word k shifts in u(k-4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_bits <= '0;
    end else if (start) begin
      info_bits <= '0;
    end else if (data_valid[1]) begin
      info_bits <= {info_bits[33:0], rd_data[info_bits[3:0]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= data_valid[1] & ~data_valid[0];
    end
  end

endmodule
