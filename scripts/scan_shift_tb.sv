`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD_NS = 40.0;       // both clocks in shift mode

  // CLOCKS
  // clk_reg runs a quarter period behind clk_core, so the two chains' edges never coincide.
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // DESIGN
  // Shift mode holds scan_en and test_mode high and the resets released. Every other input rests at 0.
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        chi_credit;
  wire        cho_valid;
  wire        cho_last;
  wire [31:0] cho_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  graupel_pte dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_i0     (12'd0),
    .smp_q0     (12'd0),
    .smp_i1     (12'd0),
    .smp_q1     (12'd0),
    .chi_valid  (1'b0),
    .chi_last   (1'b0),
    .chi_data   (32'd0),
    .chi_credit (chi_credit),
    .cho_valid  (cho_valid),
    .cho_last   (cho_last),
    .cho_data   (cho_data),
    .cho_credit (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAINS
  // Lengths and inversions come from the netlist as plusargs, chains 0 to 6 on clk_core and 7 on clk_reg.
  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic pattern [CHAINS][$];
  int done = 0;

  function automatic logic next_bit(inout logic [15:0] lfsr);
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // A bit driven before rising edge k leaves the last flop after edge k + length - 1, so it is seen at the
  // falling edge before edge k + length, where bit k + length is driven.
  task automatic shift(input int chain);
    logic [15:0] lfsr;
    logic expected;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int k = 0; k < length[chain] + PATTERN_BITS; k++) begin
      if (chain == 7)
        @(negedge clk_reg);
      else
        @(negedge clk_core);
      if (k >= length[chain]) begin
        expected = pattern[chain][k - length[chain]] ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0)
            first_error[chain] = k - length[chain];
          errors[chain]++;
        end
      end
      pattern[chain].push_back(next_bit(lfsr));
      scan_in[chain] = pattern[chain][k];
    end
    if (errors[chain] == 0)
      $display("CHAIN %0d PASS %0d flops, %0d bits through", chain, length[chain], PATTERN_BITS);
    else
      $display("CHAIN %0d FAIL %0d flops, %0d of %0d bits wrong, the first at bit %0d", chain, length[chain],
               errors[chain], PATTERN_BITS, first_error[chain]);
    done++;
  endtask

  initial begin
    int failed;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", i);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), inverted[i]))
        inverted[i] = 1'b0;
      errors[i] = 0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      automatic int chain = i;
      fork
        shift(chain);
      join_none
    end
    wait (done == CHAINS);

    failed = 0;
    for (int i = 0; i < CHAINS; i++)
      if (errors[i] != 0)
        failed++;
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

endmodule
