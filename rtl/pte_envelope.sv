// Envelope of two samples a clock: I^2 + Q^2, shifted right and saturated to 16 bits.
`default_nettype none

module pte_envelope (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                rst_gate_n,
  input  wire                scan_en,

  input  wire  [3:0]         cfg_shift,

  input  wire                sample_valid,
  input  wire  signed [11:0] sample_i0,
  input  wire  signed [11:0] sample_q0,
  input  wire  signed [11:0] sample_i1,
  input  wire  signed [11:0] sample_q1,

  output logic [1:0][23:0]   power,        // I^2 + Q^2 per lane, one clock ahead of env
  output logic               env_valid,
  output logic [1:0][15:0]   env,
  output logic               clip          // the pair in env was saturated
);

  logic product_valid;
  logic power_valid;
  logic product_clk;
  logic power_clk;
  logic env_clk;
  logic [3:0] shift_amount;
  logic [1:0] saturated;

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      power_valid   <= 1'b0;
      env_valid     <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      power_valid   <= product_valid;
      env_valid     <= power_valid;
    end
  end

  // SHIFT
  // Registered here so that the saturating shift and the detector's scaled thresholds change on the same pair.
  // Its clock runs only in a clock in which the setting changes.
  logic [3:0] shift_next;
  logic       shift_clk;

  assign shift_next = (cfg_shift > 4'd8) ? 4'd8 : cfg_shift;

  pte_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      ((shift_next != shift_amount) | ~rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk)
    shift_amount <= shift_next;

  pte_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  pte_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  pte_clock_gate u_env_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (env_clk)
  );

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [11:0] in_i;
    logic signed [11:0] in_q;
    logic [11:0]        high_squares;    // sum of the upper halves squared
    logic signed [8:0]  cross_i_low;     // upper half times bits 2:0
    logic signed [8:0]  cross_i_high;    // upper half times bits 5:3
    logic signed [8:0]  cross_q_low;
    logic signed [8:0]  cross_q_high;
    logic [12:0]        low_squares;     // sum of the lower halves squared
    logic [23:0]        shifted;

    assign in_i = (lane == 0) ? sample_i0 : sample_i1;
    assign in_q = (lane == 0) ? sample_q0 : sample_q1;

    // Stage 1: each input is split into a signed upper and an unsigned lower 6 bits, so that
    // x^2 = 4096 h^2 + 128 h l + l^2. The squares of I and Q are summed here, because a square alone always has
    // bit 1 clear and would leave registers that no input sets. The cross product h l is formed as two products
    // with 3 bits of l each and summed in stage 2, since a whole 6 by 6 product does not fit the clock.
    always_ff @(posedge product_clk) begin
      high_squares <= 12'($signed(in_i[11:6]) * $signed(in_i[11:6]))
                    + 12'($signed(in_q[11:6]) * $signed(in_q[11:6]));
      cross_i_low  <= 9'($signed(in_i[11:6]) * $signed({1'b0, in_i[2:0]}));
      cross_i_high <= 9'($signed(in_i[11:6]) * $signed({1'b0, in_i[5:3]}));
      cross_q_low  <= 9'($signed(in_q[11:6]) * $signed({1'b0, in_q[2:0]}));
      cross_q_high <= 9'($signed(in_q[11:6]) * $signed({1'b0, in_q[5:3]}));
      low_squares  <= 13'(in_i[5:0] * in_i[5:0])
                    + 13'(in_q[5:0] * in_q[5:0]);
    end

    // Stage 2: the sum lies in 0 to 2^23
    always_ff @(posedge power_clk)
      power[lane] <= {high_squares, 12'd0}
                   + {{8{cross_i_low[8]}}, cross_i_low, 7'd0}
                   + {{5{cross_i_high[8]}}, cross_i_high, 10'd0}
                   + {{8{cross_q_low[8]}}, cross_q_low, 7'd0}
                   + {{5{cross_q_high[8]}}, cross_q_high, 10'd0}
                   + {11'd0, low_squares};

    // Stage 3: shift and saturate
    assign shifted = power[lane] >> shift_amount;
    assign saturated[lane] = |shifted[23:16];

    always_ff @(posedge env_clk)
      env[lane] <= saturated[lane] ? 16'hFFFF : shifted[15:0];
  end

  // Registered beside env, because the status register that it sets sits at the far edge of the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      clip <= 1'b0;
    else
      clip <= power_valid & (|saturated);
  end

endmodule

`default_nettype wire
