// Restoring divider for the truncated fraction floor(2^WIDTH * numerator / denominator), one bit a clock.
`default_nettype none

module pte_divider #(
  parameter int WIDTH = 6,
  parameter bit CLAMP = 1'b0        // numerator may reach the denominator, result then all ones
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire                start,
  input  wire  [15:0]        numerator,
  input  wire  [15:0]        denominator,
  output logic               done,
  output logic [WIDTH-1:0]   quotient
);

  localparam int COUNT_BITS = $clog2(WIDTH);

  logic                  busy;
  logic [COUNT_BITS-1:0] steps_left;
  logic                  operand_clk;
  logic                  step_clk;
  logic [15:0]           remainder;
  logic [15:0]           divisor;
  logic [WIDTH-1:0]      bits;
  logic [16:0]           trial;
  logic                  fits;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      done <= busy && steps_left == '0;
      if (start) begin
        busy       <= 1'b1;
        steps_left <= COUNT_BITS'(WIDTH - 1);
      end else if (busy) begin
        busy       <= steps_left != '0;
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  // STEP
  assign trial = {remainder, 1'b0} - {1'b0, divisor};
  assign fits  = remainder[15] || !trial[16];

  pte_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  pte_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge operand_clk)
    divisor <= denominator;

  // The bits shifted in at the start are pushed out by the WIDTH steps that follow
  always_ff @(posedge step_clk) begin
    remainder <= start ? numerator : (fits ? trial[15:0] : {remainder[14:0], 1'b0});
    bits      <= {bits[WIDTH-2:0], fits};
  end

  // RESULT
  if (CLAMP) begin : g_clamp
    logic over;

    always_ff @(posedge operand_clk)
      over <= numerator >= denominator;

    assign quotient = over ? '1 : bits;
  end else begin : g_plain
    assign quotient = bits;
  end

endmodule

`default_nettype wire
