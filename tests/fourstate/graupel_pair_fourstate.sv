`timescale 1ns / 1ps

module graupel_pair_fourstate;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  bit judging = 1'b0;
  int errors = 0;

  always #3.333 clk_core = ~clk_core;

  initial begin
    #13.7;
    forever #20.0 clk_reg = ~clk_reg;
  end

  // DESIGN
  logic smp_valid = 1'b0;
  logic [11:0] smp_i0 = '0;
  logic [11:0] smp_q0 = '0;
  logic [11:0] smp_i1 = '0;
  logic [11:0] smp_q1 = '0;
  logic chi_valid = 1'b0;
  logic chi_last = 1'b0;
  logic [31:0] chi_data = '0;
  wire chi_credit;
  wire cho_valid;
  wire cho_last;
  wire [31:0] cho_data;
  logic cho_credit = 1'b0;
  logic [1:0] reg_req = '0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [1:0] reg_ack;
  wire [1:0][31:0] reg_rdata;
  wire [1:0][7:0] scan_out;

  // Both channels see the same samples.
  graupel_pair dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .chi_valid     (chi_valid),
    .chi_last      (chi_last),
    .chi_data      (chi_data),
    .chi_credit    (chi_credit),
    .cho_valid     (cho_valid),
    .cho_last      (cho_last),
    .cho_data      (cho_data),
    .cho_credit    (cho_credit),
    .ch0_smp_valid (smp_valid),
    .ch0_smp_i0    (smp_i0),
    .ch0_smp_q0    (smp_q0),
    .ch0_smp_i1    (smp_i1),
    .ch0_smp_q1    (smp_q1),
    .ch0_reg_req   (reg_req[0]),
    .ch0_reg_we    (reg_we),
    .ch0_reg_addr  (reg_addr),
    .ch0_reg_wdata (reg_wdata),
    .ch0_reg_ack   (reg_ack[0]),
    .ch0_reg_rdata (reg_rdata[0]),
    .ch0_scan_in   (8'h00),
    .ch0_scan_out  (scan_out[0]),
    .ch1_smp_valid (smp_valid),
    .ch1_smp_i0    (smp_i0),
    .ch1_smp_q0    (smp_q0),
    .ch1_smp_i1    (smp_i1),
    .ch1_smp_q1    (smp_q1),
    .ch1_reg_req   (reg_req[1]),
    .ch1_reg_we    (reg_we),
    .ch1_reg_addr  (reg_addr),
    .ch1_reg_wdata (reg_wdata),
    .ch1_reg_ack   (reg_ack[1]),
    .ch1_reg_rdata (reg_rdata[1]),
    .ch1_scan_in   (8'h00),
    .ch1_scan_out  (scan_out[1])
  );

  // CONTROL OUTPUTS
  always @(posedge clk_core)
    if (judging && $isunknown({chi_credit, cho_valid, cho_last})) begin
      errors++;
      $display("ERROR %0t: chi_credit %b cho_valid %b cho_last %b", $time, chi_credit, cho_valid, cho_last);
    end

  always @(posedge clk_reg)
    if (judging && $isunknown(reg_ack)) begin
      errors++;
      $display("ERROR %0t: reg_ack %b", $time, reg_ack);
    end

  // RECEIVER BELOW
  int receiver_wait = 0;
  int receiver_grants = 0;
  int beats = 0;

  always @(posedge clk_core)
    if (!rst_core_n) begin
      receiver_wait <= 0;
      receiver_grants <= 0;
      cho_credit <= 1'b0;
    end else if (receiver_wait < 4) begin
      receiver_wait <= receiver_wait + 1;
    end else begin
      cho_credit <= (receiver_grants < 8) || (cho_valid === 1'b1);
      if (receiver_grants < 8)
        receiver_grants <= receiver_grants + 1;
      if (cho_valid === 1'b1)
        beats <= beats + 1;
    end

  // SENDER ABOVE
  int sender_credit = 0;
  int sent = 0;
  bit inject_x = 1'b0;

  always @(posedge clk_core)
    if (!rst_core_n) begin
      sender_credit = 0;
      chi_valid <= 1'b0;
    end else begin
      if (chi_credit === 1'b1)
        sender_credit++;
      if (inject_x) begin
        chi_valid <= 1'bx;
        inject_x = 1'b0;
      end else if (sent < 20 && sender_credit > 0) begin
        chi_valid <= 1'b1;
        chi_last <= (sent == 19);
        chi_data <= (sent == 0 || sent == 19) ? 32'h2A80_0000 : 32'(sent);
        sender_credit--;
        sent++;
      end else begin
        chi_valid <= 1'b0;
        chi_last <= 1'b0;
      end
    end

  // REGISTER PORTS
  // Both ports take each access at once, and the channel number follows the instance.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_reg);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 2'b11;
    for (int ch = 0; ch < 2; ch++) begin
      waited = 0;
      while (reg_ack[ch] !== 1'b1 && waited < 400) begin
        @(posedge clk_reg);
        waited++;
      end
      if (reg_ack[ch] !== 1'b1) begin
        errors++;
        $display("ERROR %0t: ch%0d gives no acknowledge for address 0x%03h", $time, ch, address);
      end else if (!write && $isunknown(reg_rdata[ch])) begin
        errors++;
        $display("ERROR %0t: ch%0d read of 0x%03h gives %h", $time, ch, address, reg_rdata[ch]);
      end
    end
    reg_req <= 2'b00;
    do
      @(posedge clk_reg);
    while (reg_ack !== 2'b00);
  endtask

  // SAMPLES
  task automatic pulse(input int pairs);
    repeat (pairs) begin
      @(posedge clk_core);
      smp_valid <= 1'b1;
      smp_i0 <= 12'd1500;
      smp_q0 <= 12'd0;
      smp_i1 <= 12'd1500;
      smp_q1 <= 12'd0;
    end
    repeat (40) begin
      @(posedge clk_core);
      smp_i0 <= 12'd0;
      smp_i1 <= 12'd0;
    end
  endtask

  // RUN
  // The reset is raised first so that it falls with an edge that every asynchronous reset sees.
  initial begin
    #2;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_core);
    judging = 1'b1;
    repeat (26) @(posedge clk_core);
    rst_reg_n = 1'b1;
    #1.3;
    rst_core_n = 1'b1;

    access(1'b1, 12'h002, 32'h1);
    access(1'b1, 12'h003, 32'h6);
    access(1'b1, 12'h004, 32'd3000);
    access(1'b1, 12'h005, 32'd1500);
    access(1'b1, 12'h006, 32'h4);
    access(1'b1, 12'h007, 32'h4);
    access(1'b1, 12'h001, 32'h3);
    access(1'b0, 12'h002, 32'h0);
    repeat (100) @(posedge clk_core);
    pulse(20);

    fork
      begin
        wait (beats >= 60);
      end
      begin
        repeat (3000) @(posedge clk_core);
        errors++;
        $display("ERROR %0t: %0d of 60 beats left the pair", $time, beats);
      end
    join_any
    disable fork;

    if ($test$plusargs("inject=chi_valid")) begin
      $display("injecting an unknown chi_valid");
      inject_x = 1'b1;
    end
    repeat (200) @(posedge clk_core);
    $display("%0d beats at the chain output by %0t", beats, $time);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
