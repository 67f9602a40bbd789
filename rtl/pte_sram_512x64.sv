// Template store memory, 512 words of 64 bits with a write mask per half, and its read data register.
`default_nettype none

module pte_sram_512x64 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         write,
  input  wire  [1:0]  wmask,    // bit h writes half h
  input  wire  [8:0]  addr,
  input  wire  [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic        read_pending;
  logic        read_clk;
  logic [63:0] macro_dout;

  // MACRO
  // The write and read enables stay low while the macro is off, since each draws a little at every clock edge
  assign macro_enable = enable & ~scan_en;
  assign macro_write  = macro_enable & write;
  assign macro_read   = macro_enable & ~write;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_enable),
    .A_WEN       (macro_write),
    .A_REN       (macro_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({{32{wmask[1]}}, {32{wmask[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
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
