// Capture buffer memory, 512 words of 32 bits, with its read data register.
`default_nettype none

module pte_sram_512x32 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         write,
  input  wire  [8:0]  addr,
  input  wire  [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic        read_pending;
  logic        read_clk;
  logic [31:0] macro_dout;

  // MACRO
  // The write and read enables stay low while the macro is off, since each draws a little at every clock edge
  assign macro_enable = enable & ~scan_en;
  assign macro_write  = macro_enable & write;
  assign macro_read   = macro_enable & ~write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk)
    read_pending <= macro_read;

  pte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // No logic may sit between the macro and this register, because the slow-corner access takes most of the clock
  always_ff @(posedge read_clk)
    rdata <= macro_dout;

endmodule

`default_nettype wire
