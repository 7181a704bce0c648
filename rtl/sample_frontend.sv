module sample_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [4:0]  smp_tag,
  input  logic [95:0] smp_data,
  input  logic [23:0] tdma_frame,
  input  logic [31:0] cfg_enable,
  input  logic [3:0]  cfg_rssi_log2,
  input  logic [3:0]  cfg_block_beats,
  input  logic [3:0]  cfg_coh_blocks,
  input  logic        cfg_loaded,
  input  logic        cfg_load,
  output logic        decl_valid,
  output logic [4:0]  decl_tag,
  output logic [21:0] decl_lag_re,
  output logic [21:0] decl_lag_im,
  output logic        beat_valid,
  output logic [13:0] beat_frame,
  output logic        resv_req,
  output logic [4:0]  resv_tag,
  input  logic        resv_grant,
  input  logic        resv_buffer,
  output logic        cap_valid,
  output logic        cap_buffer,
  output logic [6:0]  cap_beat,
  output logic [95:0] cap_samples,
  output logic [4:0]  cap_tag,
  output logic [23:0] cap_stamp,
  output logic        rssi_valid,
  output logic [63:0] rssi_entry
);

  // four-cycle frame of context accesses
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // boundary registers, held until the next read slot
  logic        held_valid;
  logic [4:0]  held_tag;
  logic [95:0] held_data;
  logic [23:0] held_frame;
  logic        held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= smp_valid | (held_valid & (phase != 2'd0));
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (smp_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag <= '0;
      held_data <= '0;
      held_frame <= '0;
    end else begin
      held_tag <= smp_tag;
      held_data <= smp_data;
      held_frame <= tdma_frame;
    end
  end

  logic accept;

  assign accept = (phase == 2'd0) & held_valid & cfg_loaded & cfg_enable[held_tag];

  // beat in its read frame and in its write frame
  logic        read_valid;
  logic        read_context_valid;
  logic [4:0]  read_tag;
  logic [95:0] read_data;
  logic [23:0] read_frame;
  logic        write_valid;
  logic [4:0]  write_tag;
  logic [95:0] write_data;
  logic [23:0] write_frame;
  logic [31:0] context_valid;
  logic        stage_clk;
  logic        context_valid_clk;

  // a load drops every beat already past its read slot, so that none of them
  // writes a context or sets a valid flag after the flags are cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_context_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      read_valid <= accept;
      read_context_valid <= context_valid[held_tag] & !cfg_load;
      write_valid <= read_valid & !cfg_load;
    end else if (cfg_load) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end
  end

  // stage words, loaded in a read slot only while a new beat moves through,
  // because a read slot without one would load the words that they already hold
  logic stage_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_live <= 1'b0;
    end else if (phase == 2'd0) begin
      stage_live <= held_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (((phase == 2'd0) & (held_valid | stage_live)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '0;
      read_data <= '0;
      read_frame <= '0;
      write_tag <= '0;
      write_data <= '0;
      write_frame <= '0;
    end else begin
      read_tag <= held_tag;
      read_data <= held_data;
      read_frame <= held_frame;
      write_tag <= read_tag;
      write_data <= read_data;
      write_frame <= read_frame;
    end
  end

  // context valid flags
  clock_gate u_context_valid_gate (
    .clk         (clk),
    .enable      (cfg_load | (phase == 2'd3 && write_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_valid_clk)
  );

  always_ff @(posedge context_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (cfg_load) begin
      context_valid <= '0;
    end else begin
      context_valid[write_tag] <= 1'b1;
    end
  end

  // context sram
  logic        sram_req;
  logic [5:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  always_comb begin
    case (phase)
      2'd0: begin
        sram_req = accept;
        sram_addr = {held_tag, 1'b0};
      end
      2'd1: begin
        sram_req = read_valid;
        sram_addr = {read_tag, 1'b1};
      end
      2'd2: begin
        sram_req = write_valid;
        sram_addr = {write_tag, 1'b0};
      end
      default: begin
        sram_req = write_valid;
        sram_addr = {write_tag, 1'b1};
      end
    endcase
  end

  sram_64x64 u_context (
    .clk   (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req   (sram_req),
    .we    (phase[1]),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // read data with bypass and valid mask
  logic        bypass;
  logic [63:0] context_word;
  logic [63:0] context_even;
  logic [63:12] context_odd;
  logic         context_even_clk;
  logic         context_odd_clk;

  assign bypass = write_valid & (write_tag == read_tag);
  assign context_word = bypass ? sram_wdata : (read_context_valid ? sram_rdata : '0);

  clock_gate u_context_even_gate (
    .clk         (clk),
    .enable      ((phase == 2'd2) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_even_clk)
  );

  always_ff @(posedge context_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_even <= '0;
    end else begin
      context_even <= context_word;
    end
  end

  clock_gate u_context_odd_gate (
    .clk         (clk),
    .enable      ((phase == 2'd3) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_odd_clk)
  );

  always_ff @(posedge context_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      context_odd <= '0;
    end else begin
      context_odd <= context_word[63:12];
    end
  end

  // multiplier operands, one sample a cycle. x0 goes last because its lag
  // product waits for the previous sample from the context
  logic [23:0] current_sample;
  logic [23:0] previous_sample;

  always_comb begin
    case (phase)
      2'd0: begin
        current_sample = held_data[47:24];
        previous_sample = held_data[23:0];
      end
      2'd1: begin
        current_sample = read_data[71:48];
        previous_sample = read_data[47:24];
      end
      2'd2: begin
        current_sample = read_data[95:72];
        previous_sample = read_data[71:48];
      end
      default: begin
        current_sample = read_data[23:0];
        previous_sample = {context_even[11:0], context_word[11:0]};
      end
    endcase
  end

  logic signed [11:0] current_i;
  logic signed [11:0] current_q;
  logic signed [11:0] previous_i;
  logic signed [11:0] previous_q;

  assign current_i = current_sample[23:12];
  assign current_q = current_sample[11:0];
  assign previous_i = previous_sample[23:12];
  assign previous_q = previous_sample[11:0];

  // products
  logic [23:0]        square_i;
  logic [23:0]        square_q;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i <= '0;
      square_q <= '0;
      product_ii <= '0;
      product_qq <= '0;
      product_qi <= '0;
      product_iq <= '0;
    end else begin
      square_i <= current_i * current_i;
      square_q <= current_q * current_q;
      product_ii <= current_i * previous_i;
      product_qq <= current_q * previous_q;
      product_qi <= current_q * previous_i;
      product_iq <= current_i * previous_q;
    end
  end

  // sample terms
  logic [15:0]        power_round;
  logic signed [16:0] lag_re_round;
  logic signed [15:0] lag_im_round;
  logic [15:0]        power_term;
  logic signed [15:0] lag_re_term;
  logic signed [15:0] lag_im_term;

  assign power_round = 16'((square_i + square_q + 24'd128) >> 8);
  assign lag_re_round = 17'((25'(product_ii) + 25'(product_qq) + 25'sd128) >>> 8);
  assign lag_im_round = 16'((product_qi - product_iq + 24'sd128) >>> 8);

  // lre_m is the only term that can leave 16 bits, and only at +32768 (both
  // samples at -2048 - j2048), so it alone is clamped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_term <= '0;
      lag_re_term <= '0;
      lag_im_term <= '0;
    end else begin
      power_term <= power_round;
      lag_re_term <= (lag_re_round[16:15] == 2'b01) ? 16'sh7fff : lag_re_round[15:0];
      lag_im_term <= lag_im_round;
    end
  end

  // accumulations
  logic        write_live;
  logic [23:0] rssi_acc_field;
  logic [5:0]  rssi_cnt_field;
  logic [21:0] lag_re_field;
  logic [63:12] tone_field;

  assign write_live = write_valid & !cfg_load;

  power_integrator u_power (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_rssi_log2  (cfg_rssi_log2),
    .phase          (phase),
    .power_term     (power_term),
    .old_rssi_acc   (context_even[57:34]),
    .old_rssi_cnt   (context_even[63:58]),
    .beat_live      (write_live),
    .beat_tag       (write_tag),
    .beat_frame     (write_frame),
    .rssi_acc_field (rssi_acc_field),
    .rssi_cnt_field (rssi_cnt_field),
    .rssi_valid     (rssi_valid),
    .rssi_entry     (rssi_entry)
  );

  tone_detector u_tone (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_block_beats (cfg_block_beats),
    .cfg_coh_blocks  (cfg_coh_blocks),
    .phase           (phase),
    .power_term      (power_term),
    .lag_re_term     (lag_re_term),
    .lag_im_term     (lag_im_term),
    .old_lag_re      (context_even[33:12]),
    .old_tone        (context_odd),
    .beat_live       (write_live),
    .lag_re_field    (lag_re_field),
    .tone_field      (tone_field),
    .resv_req        (resv_req),
    .resv_grant      (resv_grant),
    .resv_buffer     (resv_buffer),
    .decl_lag_re     (decl_lag_re),
    .decl_lag_im     (decl_lag_im),
    .cap_valid       (cap_valid),
    .cap_buffer      (cap_buffer),
    .cap_beat        (cap_beat)
  );

  // words written back
  logic sram_wdata_clk;

  clock_gate u_sram_wdata_gate (
    .clk         (clk),
    .enable      ((phase == 2'd1) | (phase == 2'd2) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sram_wdata_clk)
  );

  always_ff @(posedge sram_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wdata <= '0;
    end else if (phase == 2'd1) begin
      sram_wdata <= {rssi_cnt_field, rssi_acc_field, lag_re_field, write_data[95:84]};
    end else begin
      sram_wdata <= {tone_field, write_data[83:72]};
    end
  end

  // declaration and capture of the beat in its write frame
  assign beat_valid = (phase == 2'd2) & write_live;
  assign beat_frame = write_frame[23:10];
  assign decl_valid = resv_req;
  assign decl_tag = write_tag;
  assign resv_tag = write_tag;
  assign cap_samples = write_data;
  assign cap_tag = write_tag;
  assign cap_stamp = write_frame;

endmodule
