// Report chain: input register, receiver buffer, record merge, reporter, output register and credits.
`default_nettype none

module pte_chain (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rst_gate_n,
  input  wire         scan_en,

  input  wire         chi_valid,
  input  wire         chi_last,
  input  wire  [31:0] chi_data,
  output logic        chi_credit,

  output logic        cho_valid,
  output logic        cho_last,
  output logic [31:0] cho_data,
  input  wire         cho_credit,

  input  wire         rpt_ready,
  output logic        rpt_read,
  output logic [4:0]  rpt_word,
  input  wire         rpt_beat_valid,
  input  wire         rpt_beat_last,
  input  wire  [31:0] rpt_beat_data,

  output logic        sts_report_busy
);

  localparam int DEPTH = 8;

  logic forward_send;             // a beat from above goes to the output register
  logic merge_clk;                // pointers, credits and reporter, while any of them moves
  logic head_valid;
  logic head_last;
  logic [31:0] head_data;

  // ---------------------------------------------------------------------------------------------------------------
  // CHAIN INPUT REGISTER
  // ---------------------------------------------------------------------------------------------------------------

  logic        in_valid;
  logic        in_last;
  logic [31:0] in_data;
  logic        in_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= chi_valid;
  end

  pte_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (chi_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_last <= chi_last;
    in_data <= chi_data;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // RECEIVER BUFFER
  // ---------------------------------------------------------------------------------------------------------------

  logic [DEPTH-1:0][32:0] entry;  // last and data
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic                   buffer_empty;
  logic                   buffer_write;

  // A beat bypasses the buffer only when the buffer is empty and the beat leaves at once
  assign buffer_empty = (write_pointer == read_pointer);
  assign buffer_write = in_valid & ~(buffer_empty & forward_send);

  assign head_valid = ~buffer_empty | in_valid;
  assign head_last  = buffer_empty ? in_last : entry[read_pointer[2:0]][32];
  assign head_data  = buffer_empty ? in_data : entry[read_pointer[2:0]][31:0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [32:0] stored;

    pte_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      stored <= {in_last, in_data};

    assign entry[i] = stored;
  end

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (buffer_write)
        write_pointer <= write_pointer + 4'd1;
      if (forward_send & ~buffer_empty)
        read_pointer <= read_pointer + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // CREDITS TO THE INSTANCE ABOVE
  // ---------------------------------------------------------------------------------------------------------------

  logic [1:0] grant_wait;         // clocks since reset release, up to 3
  logic [3:0] owed;               // credit pulses not yet sent
  logic       grant;
  logic       credit_out;

  // The first 8 credits follow 4 clocks after reset release, so that a neighbour released a clock later is ready
  assign grant      = (grant_wait == 2'd2);
  assign credit_out = (owed != 4'd0) | forward_send;

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_wait <= 2'd0;
      owed       <= 4'd0;
    end else begin
      if (grant_wait != 2'd3)
        grant_wait <= grant_wait + 2'd1;
      owed <= owed + (grant ? 4'd8 : 4'd0) + 4'(forward_send) - 4'(credit_out);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chi_credit <= 1'b0;
    else
      chi_credit <= credit_out;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // MERGE AND REPORTER
  // ---------------------------------------------------------------------------------------------------------------

  logic       credit_in;          // cho_credit at the pin
  logic [3:0] credit;             // beats the instance below can take
  logic       credit_available;
  logic       forward_active;     // a record from above is partly sent
  logic       local_active;       // a record of this block is being read and sent
  logic       local_went_last;    // the last record to start was local
  logic [4:0] local_word;         // next word to read, 20 when all are read
  logic       idle;
  logic       choose_forward;
  logic       choose_local;
  logic       local_start;
  logic       local_issue;

  // A credit pulse is spent in the clock it arrives, which keeps the local loop (read, bank register, macro,
  // wrapper register, output register, credit back) within the 8 clocks that 8 credits cover.
  assign credit_available = (credit != 4'd0) | credit_in;
  assign idle             = ~forward_active & ~local_active;

  // Whole records in turn when both sides wait
  assign choose_forward = head_valid & (~rpt_ready | local_went_last);
  assign choose_local   = rpt_ready & (~head_valid | ~local_went_last);

  // A local word takes its credit when it is read, because it reaches the output register a fixed four clocks
  // later without a chance to wait.
  assign forward_send = credit_available & head_valid & (forward_active | (idle & choose_forward));
  assign local_start  = credit_available & idle & choose_local;
  assign local_issue  = local_start | (credit_available & local_active & (local_word != 5'd20));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit_in <= 1'b0;
    else
      credit_in <= cho_credit;
  end

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit          <= 4'd0;
      forward_active  <= 1'b0;
      local_active    <= 1'b0;
      local_went_last <= 1'b0;
      local_word      <= 5'd0;
      rpt_read        <= 1'b0;
    end else begin
      credit <= credit + 4'(credit_in) - 4'(forward_send | local_issue);

      if (forward_send)
        forward_active <= ~head_last;

      if (local_start)
        local_active <= 1'b1;
      else if (rpt_beat_valid & rpt_beat_last)
        local_active <= 1'b0;

      if (local_start)
        local_went_last <= 1'b1;
      else if (forward_send & idle)
        local_went_last <= 1'b0;

      if (rpt_beat_valid & rpt_beat_last)
        local_word <= 5'd0;
      else if (local_issue)
        local_word <= local_word + 5'd1;

      rpt_read <= local_issue;
    end
  end

  always_ff @(posedge merge_clk)
    rpt_word <= local_word;

  assign sts_report_busy = local_active;

  // MERGE CLOCK
  // Idle, with no beat held, no credit arriving or owed and the reporter at rest, none of these registers moves.
  // The pin registers stay on the free-running clock, to keep the pin paths off the gate.
  pte_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (in_valid | credit_in | forward_send | local_issue | rpt_read | (rpt_beat_valid & rpt_beat_last)
                  | (rpt_word != local_word) | (owed != 4'd0) | (grant_wait != 2'd3) | ~rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // CHAIN OUTPUT REGISTER
  // ---------------------------------------------------------------------------------------------------------------

  logic out_load;
  logic out_clk;

  assign out_load = forward_send | rpt_beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cho_valid <= 1'b0;
      cho_last  <= 1'b0;
    end else begin
      cho_valid <= out_load;
      cho_last  <= (forward_send & head_last) | (rpt_beat_valid & rpt_beat_last);
    end
  end

  pte_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk)
    cho_data <= rpt_beat_valid ? rpt_beat_data : head_data;

endmodule

`default_nettype wire
