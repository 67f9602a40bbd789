// Two abutted graupel_pte instances, u_ch0 above u_ch1, joined by the report chain.
`default_nettype none

module graupel_pair (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         chi_valid,
  input  wire         chi_last,
  input  wire  [31:0] chi_data,
  output wire         chi_credit,

  output wire         cho_valid,
  output wire         cho_last,
  output wire  [31:0] cho_data,
  input  wire         cho_credit,

  input  wire         ch0_smp_valid,
  input  wire  [11:0] ch0_smp_i0,
  input  wire  [11:0] ch0_smp_q0,
  input  wire  [11:0] ch0_smp_i1,
  input  wire  [11:0] ch0_smp_q1,
  input  wire         ch0_reg_req,
  input  wire         ch0_reg_we,
  input  wire  [11:0] ch0_reg_addr,
  input  wire  [31:0] ch0_reg_wdata,
  output wire         ch0_reg_ack,
  output wire  [31:0] ch0_reg_rdata,
  input  wire  [7:0]  ch0_scan_in,
  output wire  [7:0]  ch0_scan_out,

  input  wire         ch1_smp_valid,
  input  wire  [11:0] ch1_smp_i0,
  input  wire  [11:0] ch1_smp_q0,
  input  wire  [11:0] ch1_smp_i1,
  input  wire  [11:0] ch1_smp_q1,
  input  wire         ch1_reg_req,
  input  wire         ch1_reg_we,
  input  wire  [11:0] ch1_reg_addr,
  input  wire  [31:0] ch1_reg_wdata,
  output wire         ch1_reg_ack,
  output wire  [31:0] ch1_reg_rdata,
  input  wire  [7:0]  ch1_scan_in,
  output wire  [7:0]  ch1_scan_out
);

  // LINK BETWEEN THE INSTANCES
  wire        link_valid;
  wire        link_last;
  wire [31:0] link_data;
  wire        link_credit;

  graupel_pte u_ch0 (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (ch0_smp_valid),
    .smp_i0     (ch0_smp_i0),
    .smp_q0     (ch0_smp_q0),
    .smp_i1     (ch0_smp_i1),
    .smp_q1     (ch0_smp_q1),
    .chi_valid  (chi_valid),
    .chi_last   (chi_last),
    .chi_data   (chi_data),
    .chi_credit (chi_credit),
    .cho_valid  (link_valid),
    .cho_last   (link_last),
    .cho_data   (link_data),
    .cho_credit (link_credit),
    .reg_req    (ch0_reg_req),
    .reg_we     (ch0_reg_we),
    .reg_addr   (ch0_reg_addr),
    .reg_wdata  (ch0_reg_wdata),
    .reg_ack    (ch0_reg_ack),
    .reg_rdata  (ch0_reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (ch0_scan_in),
    .scan_out   (ch0_scan_out)
  );

  graupel_pte u_ch1 (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (ch1_smp_valid),
    .smp_i0     (ch1_smp_i0),
    .smp_q0     (ch1_smp_q0),
    .smp_i1     (ch1_smp_i1),
    .smp_q1     (ch1_smp_q1),
    .chi_valid  (link_valid),
    .chi_last   (link_last),
    .chi_data   (link_data),
    .chi_credit (link_credit),
    .cho_valid  (cho_valid),
    .cho_last   (cho_last),
    .cho_data   (cho_data),
    .cho_credit (cho_credit),
    .reg_req    (ch1_reg_req),
    .reg_we     (ch1_reg_we),
    .reg_addr   (ch1_reg_addr),
    .reg_wdata  (ch1_reg_wdata),
    .reg_ack    (ch1_reg_ack),
    .reg_rdata  (ch1_reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (ch1_scan_in),
    .scan_out   (ch1_scan_out)
  );

endmodule

`default_nettype wire
