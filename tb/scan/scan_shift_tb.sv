`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int PATTERN = 64;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // the functional inputs change at random while the chains shift, which
  // shows that the shift mode's false paths from them are false
  logic smp_valid = 1'b0;
  logic [4:0] smp_tag = '0;
  logic [95:0] smp_data = '0;
  logic [23:0] tdma_frame = '0;
  logic rpt_ready = 1'b0;
  logic [3:0] cfg_inputs = '0;

  wire cfg_so, fc_valid, rpt_valid;
  wire [20:0] fc_data;
  wire [63:0] rpt_data;

  corvallis_bsic dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .smp_valid(smp_valid), .smp_tag(smp_tag), .smp_data(smp_data), .tdma_frame(tdma_frame),
    .fc_valid(fc_valid), .fc_data(fc_data),
    .rpt_valid(rpt_valid), .rpt_data(rpt_data), .rpt_ready(rpt_ready),
    .cfg_si(cfg_inputs[0]), .cfg_shift(cfg_inputs[1]), .cfg_update(cfg_inputs[2]), .cfg_capture(cfg_inputs[3]),
    .cfg_so(cfg_so),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  // shift clocks, 25 MHz
  always #20 clk = ~clk;
  initial begin
    #7;
    forever #20 ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN];
  int errors [CHAINS];
  int cycles;

  initial begin
    int passed, failed;
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("scan: no usable +length%0d", chain);
        $fatal(1);
      end
      for (int bit_index = 0; bit_index < length[chain] + PATTERN; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
      errors[chain] = 0;
      if (length[chain] + PATTERN + 1 > cycles)
        cycles = length[chain] + PATTERN + 1;
    end

    // bit k is driven at falling edge k and shows at scan_out from falling edge k + length
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = edge_count - length[chain];
        if (first >= 0 && first < PATTERN && scan_out[chain] !== pattern[chain][first]) begin
          if (errors[chain] < 4)
            $display("scan: chain %0d, bit %0d leaves as %b, expected %b", chain, first, scan_out[chain],
                     pattern[chain][first]);
          errors[chain]++;
        end
        scan_in[chain] = edge_count < length[chain] + PATTERN ? pattern[chain][edge_count] : 1'b0;
      end
      smp_valid = 1'($urandom);
      smp_tag = 5'($urandom);
      smp_data = {$urandom, $urandom, $urandom};
      tdma_frame = 24'($urandom);
      rpt_ready = 1'($urandom);
      cfg_inputs = 4'($urandom);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flip-flops, %0d of %0d bits wrong", chain, length[chain], errors[chain],
               PATTERN);
      if (errors[chain] == 0)
        passed++;
      else
        failed++;
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan: %0d chains do not shift", failed);
    $finish;
  end
endmodule
