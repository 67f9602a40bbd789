// Template store memory, 512 words of 64 bits with a write mask per half, built from two 256-word macros.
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

  logic [1:0]  half;            // bit 0 for words 0 to 255, bit 1 for 256 to 511
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [1:0]  macro_read;
  logic [1:0]  read_pending;
  logic        read_upper;
  logic        select_upper;
  logic        read_clk_lower;
  logic        read_clk_upper;
  logic [63:0] macro_dout_lower;
  logic [63:0] macro_dout_upper;
  logic [63:0] rdata_lower;
  logic [63:0] rdata_upper;

  // MACROS
  // Only the addressed macro is enabled. The write and read enables stay low while a macro is off, since each
  // draws a little at every clock edge.
  assign half         = {addr[8], ~addr[8]};
  assign macro_enable = {2{enable & ~scan_en}} & half;
  assign macro_write  = macro_enable & {2{write}};
  assign macro_read   = macro_enable & {2{~write}};

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro_lower (
    .A_CLK       (clk),
    .A_MEN       (macro_enable[0]),
    .A_WEN       (macro_write[0]),
    .A_REN       (macro_read[0]),
    .A_ADDR      (addr[7:0]),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_lower),
    .A_BM        ({{32{wmask[1]}}, {32{wmask[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro_upper (
    .A_CLK       (clk),
    .A_MEN       (macro_enable[1]),
    .A_WEN       (macro_write[1]),
    .A_REN       (macro_read[1]),
    .A_ADDR      (addr[7:0]),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_upper),
    .A_BM        ({{32{wmask[1]}}, {32{wmask[0]}}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    read_pending <= macro_read;
    read_upper   <= addr[8];
  end

  // No logic may sit between a macro and its register, because the slow-corner access takes most of the clock
  pte_clock_gate u_read_gate_lower (
    .clk         (clk),
    .enable      (read_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (read_clk_lower)
  );

  always_ff @(posedge read_clk_lower)
    rdata_lower <= macro_dout_lower;

  pte_clock_gate u_read_gate_upper (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (read_clk_upper)
  );

  always_ff @(posedge read_clk_upper)
    rdata_upper <= macro_dout_upper;

  // HALF SELECT
  // The select changes with the read data registers, so rdata holds the last read until the next one lands.
  always_ff @(posedge clk)
    if (|read_pending)
      select_upper <= read_upper;

  assign rdata = select_upper ? rdata_upper : rdata_lower;

endmodule

`default_nettype wire
