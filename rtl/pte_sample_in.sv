// Sample port registers, placed at the west pins.
`default_nettype none

module pte_sample_in (
  input  wire               clk,
  input  wire               rst_n,

  input  wire               smp_valid,
  input  wire signed [11:0] smp_i0,
  input  wire signed [11:0] smp_q0,
  input  wire signed [11:0] smp_i1,
  input  wire signed [11:0] smp_q1,

  output logic              sample_valid,
  output logic signed [11:0] sample_i0,
  output logic signed [11:0] sample_q0,
  output logic signed [11:0] sample_i1,
  output logic signed [11:0] sample_q1
);

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= smp_valid;
  end

  // SAMPLE PAIR
  // These load in every clock, without a gate. The channelizer delivers a pair in nearly every clock, and a gate
  // enabled straight from the pin would sample smp_valid at another instant than these registers when a bench drives
  // the port on the clock edge.
  always_ff @(posedge clk) begin
    sample_i0 <= smp_i0;
    sample_q0 <= smp_q0;
    sample_i1 <= smp_i1;
    sample_q1 <= smp_q1;
  end

endmodule

`default_nettype wire
