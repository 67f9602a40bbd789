// graupel_pte as the benches see it: a changed copy drives the pins, and the RTL runs beside it with every output
// compared.
module graupel_pte #(
  parameter int LANES = 2
) (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,

  input  wire         smp_valid,
  input  wire  [11:0] smp_i0,
  input  wire  [11:0] smp_q0,
  input  wire  [11:0] smp_i1,
  input  wire  [11:0] smp_q1,

  input  wire         chi_valid,
  input  wire         chi_last,
  input  wire  [31:0] chi_data,
  output wire         chi_credit,

  output wire         cho_valid,
  output wire         cho_last,
  output wire  [31:0] cho_data,
  input  wire         cho_credit,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire  [11:0] reg_addr,
  input  wire  [31:0] reg_wdata,
  output wire         reg_ack,
  output wire  [31:0] reg_rdata,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [7:0]  scan_in,
  output wire  [7:0]  scan_out
);

  // CHANGED COPY, DRIVING THE PINS
  changed_graupel_pte #(
    .LANES (LANES)
  ) u_changed (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (smp_valid),
    .smp_i0     (smp_i0),
    .smp_q0     (smp_q0),
    .smp_i1     (smp_i1),
    .smp_q1     (smp_q1),
    .chi_valid  (chi_valid),
    .chi_last   (chi_last),
    .chi_data   (chi_data),
    .chi_credit (chi_credit),
    .cho_valid  (cho_valid),
    .cho_last   (cho_last),
    .cho_data   (cho_data),
    .cho_credit (cho_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REFERENCE
  wire        reference_chi_credit;
  wire        reference_cho_valid;
  wire        reference_cho_last;
  wire [31:0] reference_cho_data;
  wire        reference_reg_ack;
  wire [31:0] reference_reg_rdata;
  wire [7:0]  reference_scan_out;

  ref_graupel_pte #(
    .LANES (LANES)
  ) u_reference (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (smp_valid),
    .smp_i0     (smp_i0),
    .smp_q0     (smp_q0),
    .smp_i1     (smp_i1),
    .smp_q1     (smp_q1),
    .chi_valid  (chi_valid),
    .chi_last   (chi_last),
    .chi_data   (chi_data),
    .chi_credit (reference_chi_credit),
    .cho_valid  (reference_cho_valid),
    .cho_last   (reference_cho_last),
    .cho_data   (reference_cho_data),
    .cho_credit (cho_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reference_reg_ack),
    .reg_rdata  (reference_reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (reference_scan_out)
  );

  // COMPARE
  // Both copies are sampled half a period after each edge of their clock, from the end of the first core reset
  // on. Every output counts in every cycle, whether or not a valid qualifies it, except in a run that starts
  // from random register values: the registers without a reset then differ between the copies, so cho_data and
  // cho_last count only with cho_valid, and reg_rdata only with reg_ack.
  longint core_compares;
  longint reg_compares;
  int     differences;
  bit     qualified;
  bit     reset_seen;
  bit     comparing;

  initial begin
    core_compares = 0;
    reg_compares  = 0;
    differences   = 0;
    qualified     = $test$plusargs("verilator+rand+reset+2");
    reset_seen    = 1'b0;
    comparing     = 1'b0;
  end

  function automatic void differ(string port, logic [31:0] reference, logic [31:0] changed);
    differences++;
    if (differences <= 5)
      $display("LOCKSTEP DIFFERENCE at %0t in %m: %s reference %h, changed %h", $time, port, reference, changed);
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0)
      reset_seen = 1'b1;
    else if (reset_seen)
      comparing = 1'b1;
    if (comparing) begin
      core_compares++;
      if (reference_chi_credit !== chi_credit)
        differ("chi_credit", 32'(reference_chi_credit), 32'(chi_credit));
      if (reference_cho_valid !== cho_valid)
        differ("cho_valid", 32'(reference_cho_valid), 32'(cho_valid));
      if ((!qualified || reference_cho_valid) && reference_cho_last !== cho_last)
        differ("cho_last", 32'(reference_cho_last), 32'(cho_last));
      if ((!qualified || reference_cho_valid) && reference_cho_data !== cho_data)
        differ("cho_data", reference_cho_data, cho_data);
      if (!qualified && reference_scan_out !== scan_out)
        differ("scan_out", 32'(reference_scan_out), 32'(scan_out));
    end
  end

  always @(negedge clk_reg) begin
    if (comparing) begin
      reg_compares++;
      if (reference_reg_ack !== reg_ack)
        differ("reg_ack", 32'(reference_reg_ack), 32'(reg_ack));
      if ((!qualified || reference_reg_ack) && reference_reg_rdata !== reg_rdata)
        differ("reg_rdata", reference_reg_rdata, reg_rdata);
    end
  end

  final
    $display("LOCKSTEP %m: %0d clk_core and %0d clk_reg compares, %0d differences", core_compares, reg_compares,
             differences);

endmodule
