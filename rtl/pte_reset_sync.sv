// Reset synchronizer: asserts at once, releases after two clock edges.
`default_nettype none

module pte_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n,
  output wire rst_stage_n       // the second stage itself, never bypassed
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // Scan controls the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : stage[1];

  // Clock-gate enables hold their reset term from here. Taken after the bypass, the pin would reach every gate
  // enable through the reset tree as a setup arc of the block's timing views.
  assign rst_stage_n = stage[1];

endmodule

`default_nettype wire
