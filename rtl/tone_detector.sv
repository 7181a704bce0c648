module tone_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         cfg_block_beats,
  input  logic [3:0]         cfg_coh_blocks,
  input  logic [1:0]         phase,
  input  logic [15:0]        power_term,
  input  logic signed [15:0] lag_re_term,
  input  logic signed [15:0] lag_im_term,
  input  logic [21:0]        old_lag_re,
  input  logic [63:12]       old_tone,
  input  logic               beat_live,
  output logic [21:0]        lag_re_field,
  output logic [63:12]       tone_field,
  output logic               resv_req,
  input  logic               resv_grant,
  input  logic               resv_buffer,
  output logic [21:0]        decl_lag_re,
  output logic [21:0]        decl_lag_im,
  output logic               cap_valid,
  output logic               cap_buffer,
  output logic [6:0]         cap_beat
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] DISARMED = 2'd1;
  localparam logic [1:0] RESERVED = 2'd2;
  localparam logic [1:0] CAPTURE = 2'd3;

  // context fields of word 2c+1
  logic [1:0]  state;
  logic [2:0]  coh_cnt;
  logic [3:0]  blk_cnt;
  logic [20:0] old_pow_acc;
  logic [21:0] old_lag_im;
  logic [9:0]  countdown;
  logic [6:0]  old_cap_beat;
  logic        buffer;

  assign state = old_tone[63:62];
  assign coh_cnt = old_tone[61:59];
  assign blk_cnt = old_tone[58:55];
  assign old_pow_acc = old_tone[54:34];
  assign old_lag_im = old_tone[33:12];
  assign countdown = old_tone[21:12];
  assign old_cap_beat = old_tone[28:22];
  assign buffer = old_tone[29];

  // block sums over phases 2, 3, 0 and 1
  logic signed [21:0] lag_re;
  logic signed [21:0] lag_im;
  logic [20:0]        pow_acc;
  logic signed [21:0] lag_re_sum;
  logic signed [21:0] lag_im_sum;
  logic [20:0]        pow_sum;

  assign lag_re_sum = (phase == 2'd2 ? 22'sd0 : lag_re)
                    + 22'(lag_re_term)
                    + (phase == 2'd0 ? $signed(old_lag_re) : 22'sd0);
  assign lag_im_sum = (phase == 2'd2 ? 22'sd0 : lag_im)
                    + 22'(lag_im_term)
                    + (phase == 2'd0 ? $signed(old_lag_im) : 22'sd0);
  assign pow_sum = (phase == 2'd2 ? 21'd0 : pow_acc)
                 + 21'(power_term)
                 + (phase == 2'd0 ? old_pow_acc : 21'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_re <= '0;
      lag_im <= '0;
      pow_acc <= '0;
    end else begin
      lag_re <= lag_re_sum;
      lag_im <= lag_im_sum;
      pow_acc <= pow_sum;
    end
  end

  // block end, known from the context alone
  logic searching;
  logic block_end;
  logic accumulate;

  assign searching = !state[1];
  assign block_end = searching & ((blk_cnt + 4'd1) == cfg_block_beats);
  assign accumulate = searching & !block_end;
  assign lag_re_field = accumulate ? lag_re_sum : 22'd0;

  // coherence test on the block sums, phase 2
  logic coherent;
  logic last_block;
  logic declare;

  assign coherent = (pow_acc != 21'd0)
                  & ($signed({lag_re, 1'b0}) >= $signed({2'b0, pow_acc}))
                  & ($signed({lag_im, 1'b0}) >= $signed({2'b0, pow_acc}));
  assign last_block = (4'(coh_cnt) + 4'd1) == cfg_coh_blocks;
  assign declare = (state == SEARCH) & block_end & coherent & last_block;
  assign resv_req = (phase == 2'd2) & beat_live & declare;
  assign decl_lag_re = lag_re;
  assign decl_lag_im = lag_im;

  // capture of the window beats
  logic       window_open;
  logic [9:0] countdown_start;

  assign window_open = (state == CAPTURE) | ((state == RESERVED) & (countdown == 10'd0));
  assign cap_valid = (phase == 2'd2) & beat_live & window_open;
  assign cap_beat = (state == CAPTURE) ? old_cap_beat : 7'd0;
  assign cap_buffer = buffer;
  assign countdown_start = 10'd613 - 10'(cfg_coh_blocks * cfg_block_beats);

  // word 2c+1 above the previous sample, phase 2
  always_comb begin
    tone_field = '0;
    case (state)
      SEARCH, DISARMED: begin
        if (!block_end) begin
          tone_field[63:62] = state;
          tone_field[61:59] = coh_cnt;
          tone_field[58:55] = blk_cnt + 4'd1;
          tone_field[54:34] = pow_acc;
          tone_field[33:12] = lag_im;
        end else if (state == DISARMED) begin
          tone_field[63:62] = coherent ? DISARMED : SEARCH;
          tone_field[61:59] = coherent ? coh_cnt : 3'd0;
        end else if (!coherent) begin
          tone_field[63:62] = SEARCH;
        end else if (!last_block) begin
          tone_field[63:62] = SEARCH;
          tone_field[61:59] = coh_cnt + 3'd1;
        end else if (resv_grant) begin
          tone_field[63:62] = RESERVED;
          tone_field[29] = resv_buffer;
          tone_field[21:12] = countdown_start;
        end else begin
          tone_field[63:62] = DISARMED;
        end
      end
      RESERVED: begin
        tone_field[29] = buffer;
        if (countdown == 10'd0) begin
          tone_field[63:62] = CAPTURE;
          tone_field[28:22] = 7'd1;
        end else begin
          tone_field[63:62] = RESERVED;
          tone_field[21:12] = countdown - 10'd1;
        end
      end
      default: begin
        if (old_cap_beat != 7'd97) begin
          tone_field[63:62] = CAPTURE;
          tone_field[29] = buffer;
          tone_field[28:22] = old_cap_beat + 7'd1;
        end
      end
    endcase
  end

endmodule
