// Reset synchronizer: asserts at once, releases after two clock edges.
`default_nettype none

module pte_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n,
  output wire rst_gate_n        // reset term of the clock-gate enables, held high in test mode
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

  // Clock-gate enables take their reset term from the second stage, ahead of the bypass, so that the pin does not
  // reach them through the reset tree as a setup arc of the block's timing views. In test mode the term stays
  // high, because the stage releases two clocks after the pin and would hold the gates open past the reset.
  assign rst_gate_n = stage[1] | test_mode;

endmodule

`default_nettype wire
