module capture_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_load,
  input  logic        beat_valid,
  input  logic [13:0] beat_frame,
  input  logic        resv_req,
  input  logic [4:0]  resv_tag,
  output logic        resv_grant,
  output logic        resv_buffer,
  input  logic        cap_valid,
  input  logic        cap_buffer,
  input  logic [6:0]  cap_beat,
  input  logic [95:0] cap_samples,
  input  logic [4:0]  cap_tag,
  input  logic [23:0] cap_stamp,
  output logic        full_valid,
  output logic        full_buffer,
  output logic [4:0]  full_tag,
  output logic [23:0] full_stamp,
  input  logic        release_valid,
  input  logic        release_buffer,
  input  logic        rd_en,
  input  logic        rd_buffer,
  input  logic [8:0]  rd_addr,
  output logic [23:0] rd_data,
  output logic        ev_refusal
);

  // buffer states and waiting carrier
  logic [1:0]  reserved;
  logic [1:0]  full;
  logic [1:0]  free;
  logic        waiting_valid;
  logic [4:0]  waiting_tag;
  logic [13:0] waiting_frame;
  logic [13:0] waiting_age;
  logic        expired;
  logic        waiting_live;
  logic        waiting_match;
  logic        refused;
  logic        frame_clk;
  logic        tag_clk;

  assign free = ~reserved & ~full;

  // expiry 12 frames after the mark
  // The expiry is decided ahead of the grant, so a declaring beat that expires the
  // waiting carrier is judged as if no carrier waited.
  assign waiting_age = beat_frame - waiting_frame;
  assign expired = beat_valid & waiting_valid & (waiting_age >= 14'd12);
  assign waiting_live = waiting_valid & !expired;
  assign waiting_match = waiting_live & (waiting_tag == resv_tag);

  // reservation rule
  assign resv_grant = resv_req & ((waiting_live & !waiting_match) ? (&free) : (|free));
  assign resv_buffer = !free[0];
  assign refused = resv_req & !resv_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      ev_refusal <= 1'b0;
    end else begin
      ev_refusal <= refused;
      if (cfg_load) begin
        waiting_valid <= 1'b0;
      end else if (refused & !waiting_live) begin
        waiting_valid <= 1'b1;
      end else if (expired | (resv_grant & waiting_match)) begin
        waiting_valid <= 1'b0;
      end
    end
  end

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      ((refused & (waiting_match | !waiting_live)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_frame <= '0;
    end else begin
      waiting_frame <= beat_frame;
    end
  end

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      ((!cfg_load & refused & !waiting_live) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_tag <= '0;
    end else begin
      waiting_tag <= resv_tag;
    end
  end

  // four writes of a captured beat
  logic        write_active;
  logic [1:0]  write_index;
  logic        write_buffer;
  logic [6:0]  write_beat;
  logic [95:0] write_samples;
  logic        last_write;
  logic        write_clk;
  logic        beat_clk;

  assign last_write = write_active & (write_index == 2'd3) & (write_beat == 7'd97);

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (cfg_load | cap_valid | write_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_index <= '0;
      write_samples <= '0;
    end else if (cfg_load) begin
      write_active <= 1'b0;
    end else if (cap_valid) begin
      write_active <= 1'b1;
      write_index <= '0;
      write_samples <= cap_samples;
    end else begin
      write_active <= write_index != 2'd3;
      write_index <= write_index + 2'd1;
      write_samples <= {24'd0, write_samples[95:24]};
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      ((!cfg_load & cap_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_beat <= '0;
    end else begin
      write_buffer <= cap_buffer;
      write_beat <= cap_beat;
    end
  end

  // window stamp and carrier of each buffer
  logic [4:0]  owner [2];
  logic [23:0] stamp [2];
  logic        stamp_clk;

  clock_gate u_stamp_gate (
    .clk         (clk),
    .enable      ((cap_valid && cap_beat == 7'd0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always_ff @(posedge stamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner[0] <= '0;
      owner[1] <= '0;
      stamp[0] <= '0;
      stamp[1] <= '0;
    end else begin
      owner[cap_buffer] <= cap_tag;
      stamp[cap_buffer] <= cap_stamp;
    end
  end

  // buffer states and handover
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      full <= '0;
      full_valid <= 1'b0;
      full_buffer <= 1'b0;
    end else begin
      full_valid <= last_write & !cfg_load;
      if (last_write) begin
        full_buffer <= write_buffer;
      end
      for (int index = 0; index < 2; index++) begin
        if (cfg_load) begin
          reserved[index] <= 1'b0;
        end else if (resv_grant && resv_buffer == index[0]) begin
          reserved[index] <= 1'b1;
        end else if (last_write && write_buffer == index[0]) begin
          reserved[index] <= 1'b0;
          full[index] <= 1'b1;
        end
        if (release_valid && release_buffer == index[0]) begin
          full[index] <= 1'b0;
        end
      end
    end
  end

  assign full_tag = owner[full_buffer];
  assign full_stamp = stamp[full_buffer];

  // buffer sram ports, shared by the capture writes and the back end reads
  logic [1:0]  sram_req;
  logic [1:0]  sram_we;
  logic [8:0]  sram_addr [2];
  logic [31:0] sram_rdata [2];
  logic        read_select;
  logic        data_select;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      sram_we[index] = write_active & (write_buffer == index[0]);
      sram_req[index] = sram_we[index] | (rd_en & (rd_buffer == index[0]));
      sram_addr[index] = sram_we[index] ? {write_beat, write_index} : rd_addr;
    end
  end

  sram_512x32 u_buffer_a (
    .clk   (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req   (sram_req[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata ({8'd0, write_samples[23:0]}),
    .rdata (sram_rdata[0])
  );

  sram_512x32 u_buffer_b (
    .clk   (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req   (sram_req[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata ({8'd0, write_samples[23:0]}),
    .rdata (sram_rdata[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      data_select <= 1'b0;
    end else begin
      if (rd_en) begin
        read_select <= rd_buffer;
      end
      data_select <= read_select;
    end
  end

  assign rd_data = sram_rdata[data_select][23:0];

endmodule
