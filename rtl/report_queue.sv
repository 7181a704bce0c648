module report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rssi_valid,
  input  logic [63:0] rssi_entry,
  input  logic        sb_valid,
  input  logic [63:0] sb_entry,
  output logic        sb_ready,
  output logic        sb_written,
  output logic        ev_rssi_drop,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  // pointers with a wrap bit
  // an entry counts as stored until it is taken into the prefetch or output
  // register, so reads in flight and the word held on the SRAM output count too
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic [6:0] taken_ptr;
  logic [6:0] stored;
  logic       full;

  assign stored = write_ptr - taken_ptr;
  assign full   = stored[6];

  // writers
  // an accepted RSSI entry is written one cycle late, after an SB entry of the
  // same cycle, and an SB entry offered in between waits
  logic        rssi_pending;
  logic [63:0] rssi_held;
  logic        rssi_drop;
  logic        sb_write;
  logic        store_write;

  assign rssi_drop   = rssi_valid & (stored >= 7'd62);
  assign sb_ready    = ~rssi_pending & ~full;
  assign sb_write    = sb_valid & sb_ready;
  assign store_write = sb_write | rssi_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_pending <= 1'b0;
    end else begin
      rssi_pending <= rssi_valid & ~rssi_drop;
    end
  end

  logic rssi_held_clk;

  clock_gate u_rssi_held_gate (
    .clk         (clk),
    .enable      (rssi_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rssi_held_clk)
  );

  always_ff @(posedge rssi_held_clk or negedge rst_n) begin
    if (!rst_n) begin
      rssi_held <= '0;
    end else begin
      rssi_held <= rssi_entry;
    end
  end

  assign sb_written   = sb_write;
  assign ev_rssi_drop = rssi_drop;

  // output and prefetch registers
  logic        load_output;
  logic        prefetch_valid;
  logic [63:0] prefetch;
  logic        fetched_valid;
  logic [63:0] fetched;
  logic        take_fetched;

  assign load_output  = rpt_ready | ~rpt_valid;
  assign take_fetched = fetched_valid & (load_output | ~prefetch_valid);

  logic rpt_data_clk;

  // with nothing to show the register already holds zeros, so it loads only
  // while an entry is shown or waits
  clock_gate u_rpt_data_gate (
    .clk         (clk),
    .enable      ((load_output & (rpt_valid | prefetch_valid | fetched_valid)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rpt_data_clk)
  );

  always_ff @(posedge rpt_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= '0;
    end else begin
      rpt_valid <= prefetch_valid | fetched_valid;
      if (prefetch_valid) begin
        rpt_data <= prefetch;
      end else if (fetched_valid) begin
        rpt_data <= fetched;
      end else begin
        rpt_data <= '0;
      end
    end
  end

  logic prefetch_valid_next;

  assign prefetch_valid_next = prefetch_valid ? (~load_output | fetched_valid)
                                              : (~load_output & fetched_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= prefetch_valid_next;
    end
  end

  // the taken pointer shares this gate because it loads on the same condition
  logic prefetch_clk;

  clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (take_fetched | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch  <= '0;
      taken_ptr <= '0;
    end else begin
      prefetch  <= fetched;
      taken_ptr <= taken_ptr + 7'd1;
    end
  end

  // reads
  // a read is issued only when the word that the SRAM shows next cycle is sure
  // to be taken then, because this read replaces it a cycle later. the check
  // uses rpt_ready of this cycle. a word that cannot be taken yet waits on the
  // SRAM output, so two registers are enough for one entry a cycle
  logic read_issued;
  logic fetched_valid_next;
  logic store_read;

  assign fetched_valid_next = read_issued | (fetched_valid & ~take_fetched);
  assign store_read = (read_ptr != write_ptr) & ~store_write
                      & ~(prefetch_valid_next & fetched_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      read_issued   <= store_read;
      fetched_valid <= fetched_valid_next;
    end
  end

  logic write_ptr_clk;
  logic read_ptr_clk;

  clock_gate u_write_ptr_gate (
    .clk         (clk),
    .enable      (store_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 7'd1;
    end
  end

  clock_gate u_read_ptr_gate (
    .clk         (clk),
    .enable      (store_read | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_ptr_clk)
  );

  always_ff @(posedge read_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr + 7'd1;
    end
  end

  // queue SRAM
  sram_64x64 u_queue_store (
    .clk   (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req   (store_write | store_read),
    .we    (store_write),
    .addr  (store_write ? write_ptr[5:0] : read_ptr[5:0]),
    .wdata (sb_write ? sb_entry : rssi_held),
    .rdata (fetched)
  );

endmodule
