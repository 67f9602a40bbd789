// Pulse detector, capture buffer owner and capture statistics.
`default_nettype none

module pte_detector (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               rst_gate_n,
  input  wire               scan_en,

  input  wire               cfg_capture_enable,
  input  wire  [3:0]        cfg_shift,
  input  wire  [15:0]       cfg_open_threshold,
  input  wire  [15:0]       cfg_close_threshold,
  input  wire  [4:0]        cfg_pretrigger,
  input  wire  [4:0]        cfg_tail,
  input  wire               cfg_threshold_write,

  input  wire  [1:0][23:0]  power,
  input  wire               env_valid,
  input  wire  [1:0][15:0]  env,

  output logic              sts_capture_open,
  output logic [1:0]        sts_buffer_busy,
  output logic [15:0]       sts_pulse_count,
  output logic [15:0]       sts_drop_count,
  input  wire               cnt_pulse_write,
  input  wire               cnt_drop_write,
  input  wire  [15:0]       cnt_value,

  output logic              job_valid,
  input  wire               job_ready,
  output logic [8:0]        job_start,
  output logic [9:0]        job_pairs,
  output logic [5:0]        job_pretrigger,
  output logic [25:0]       job_sum,
  output logic [10:0]       job_count,
  output logic [15:0]       job_peak,
  output logic [2:0]        job_flags,

  input  wire               eng_read_en,
  input  wire  [8:0]        eng_read_addr,
  output logic [31:0]       eng_read_data,
  input  wire               eng_release,

  output logic [1:0]        cap_enable,
  output logic [1:0]        cap_write,
  output logic [1:0][8:0]   cap_addr,
  output logic [1:0][31:0]  cap_wdata,
  input  wire  [1:0][31:0]  cap_rdata
);

  typedef enum logic [1:0] {
    ARMED,
    BODY,
    TAIL,
    BLOCKED
  } detector_state_t;

  typedef enum logic [1:0] {
    FREE,
    FILL,      // written by the open capture
    WAIT,      // closed, job offered to the engine
    ENGINE     // owned by the engine until eng_release
  } buffer_state_t;

  detector_state_t detector_state;
  buffer_state_t   buffer_state [2];

  // THRESHOLDS
  // The unshifted power is compared against the thresholds shifted left, which gives the same result as comparing
  // the saturated envelope but one clock earlier.
  logic [3:0]  shift_amount;
  logic [23:0] open_level;
  logic [23:0] close_level;

  logic [23:0] open_next;
  logic [23:0] close_next;
  logic        level_clk;

  assign shift_amount = (cfg_shift > 4'd8) ? 4'd8 : cfg_shift;
  assign open_next    = {8'd0, cfg_open_threshold} << shift_amount;
  assign close_next   = {8'd0, cfg_close_threshold} << shift_amount;

  // The levels load in the clock after a write of SHIFT or either threshold, and in reset
  pte_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (cfg_threshold_write),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    open_level  <= open_next;
    close_level <= close_next;
  end

  // PAIR CLASSIFICATION
  logic pair_high;
  logic pair_low;
  logic first_larger;

  always_ff @(posedge clk) begin
    pair_high    <= (power[0] >= open_level) | (power[1] >= open_level);
    pair_low     <= (power[0] < close_level) & (power[1] < close_level);
    first_larger <= power[0] >= power[1];
  end

  logic [15:0] pair_max;

  assign pair_max = first_larger ? env[0] : env[1];

  // DETECTOR DECISIONS
  logic       next_buffer;    // buffer for the next capture
  logic       job_head;       // buffer of the oldest closed capture
  logic [4:0] tail_left;
  logic [9:0] capture_pairs;
  logic       next_free;
  logic       in_body;
  logic       in_tail;
  logic       body_pair;
  logic       tail_first;
  logic       tail_pair;
  logic       capture_pair;
  logic       tail_end;
  logic       low_close;
  logic       truncate;
  logic       cut;
  logic       close_capture;
  logic       armed_pair;
  logic       open_capture;
  logic       drop_pulse;
  logic       control_clk;
  logic       control_change;

  assign next_free = buffer_state[next_buffer] == FREE;
  assign in_body   = detector_state == BODY;
  assign in_tail   = detector_state == TAIL;

  assign body_pair    = env_valid & in_body & ~pair_low;
  assign tail_first   = env_valid & in_body & pair_low & (tail_left != 5'd0);
  assign tail_pair    = env_valid & in_tail & ~pair_high;
  assign capture_pair = body_pair | tail_first | tail_pair;
  assign tail_end     = (tail_first | tail_pair) & (tail_left == 5'd1);
  assign low_close    = env_valid & in_body & pair_low & (tail_left == 5'd0);
  assign truncate     = capture_pair & (capture_pairs == 10'd511);
  assign cut          = env_valid & in_tail & pair_high;

  assign close_capture = low_close | tail_end | truncate | cut;

  // A high pair that cuts a tail is handled as in armed in the same clock
  assign armed_pair   = (env_valid & (detector_state == ARMED)) | cut;
  assign open_capture = armed_pair & pair_high & cfg_capture_enable & next_free;
  assign drop_pulse   = armed_pair & pair_high & cfg_capture_enable & ~next_free;

  // DETECTOR STATE
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      detector_state <= ARMED;
    else if (truncate | drop_pulse)
      detector_state <= BLOCKED;
    else if (open_capture)
      detector_state <= BODY;
    else if (low_close | tail_end | cut)
      detector_state <= ARMED;
    else if (tail_first)
      detector_state <= TAIL;
    else if (env_valid & (detector_state == BLOCKED) & pair_low)
      detector_state <= ARMED;
  end

  assign sts_capture_open = in_body | in_tail;

  // BUFFER OWNERSHIP
  logic job_take;

  assign job_valid = buffer_state[job_head] == WAIT;
  assign job_take  = job_valid & job_ready;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_buffer <= 1'b0;
      job_head    <= 1'b0;
    end else begin
      if (open_capture)
        next_buffer <= ~next_buffer;
      if (job_take)
        job_head <= ~job_head;
    end
  end

  // Captures alternate between the buffers, and the engine frees them in the order in which they closed. The
  // buffer being filled is therefore the one that next_buffer does not name, and jobs leave in the same order.
  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n)
        buffer_state[b] <= FREE;
      else begin
        case (buffer_state[b])
          FREE:
            if (open_capture & (next_buffer == b))
              buffer_state[b] <= FILL;
          FILL:
            if (close_capture)
              buffer_state[b] <= WAIT;
          WAIT:
            if (job_take & (job_head == b))
              buffer_state[b] <= ENGINE;
          ENGINE:
            if (eng_release)
              buffer_state[b] <= FREE;
        endcase
      end
    end

    assign sts_buffer_busy[b] = buffer_state[b] != FREE;
  end

  // WRITE ADDRESS
  logic [8:0] pair_address;
  logic       address_clk;

  pte_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (env_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n)
      pair_address <= 9'd0;
    else
      pair_address <= pair_address + 9'd1;
  end

  // HISTORY
  // Every free buffer takes each pair while captures are enabled, so the buffer that opens next already holds the
  // pairs before the opening pair
  logic [1:0][4:0] history_pairs;
  logic [1:0]      history_write;
  logic [4:0]      history_ready;
  logic [4:0]      pretrigger_pairs;
  logic [1:0]      history_change;

  for (genvar b = 0; b < 2; b++) begin : g_history
    assign history_write[b]  = env_valid & cfg_capture_enable & (buffer_state[b] == FREE);
    assign history_change[b] = ((!cfg_capture_enable | (buffer_state[b] != FREE)) & (history_pairs[b] != 5'd0))
                             | (history_write[b] & (history_pairs[b] != 5'd31));

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n)
        history_pairs[b] <= 5'd0;
      else if (!cfg_capture_enable | (buffer_state[b] != FREE))
        history_pairs[b] <= 5'd0;
      else if (history_write[b] & (history_pairs[b] != 5'd31))
        history_pairs[b] <= history_pairs[b] + 5'd1;
    end
  end

  assign history_ready    = history_pairs[next_buffer];
  assign pretrigger_pairs = (cfg_pretrigger < history_ready) ? cfg_pretrigger : history_ready;

  // CAPTURE BUFFER WRITES
  logic [1:0] write_pending;

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic buffer_write;
    logic write_clk;

    assign buffer_write = history_write[b] | (capture_pair & (buffer_state[b] == FILL));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        write_pending[b] <= 1'b0;
      else
        write_pending[b] <= buffer_write;
    end

    pte_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (buffer_write),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    logic [8:0]  write_addr;
    logic [31:0] write_data;

    always_ff @(posedge write_clk) begin
      write_addr <= pair_address;
      write_data <= {env[1], env[0]};
    end

    // The engine reads only a buffer it owns, which is never written in the same clock
    assign cap_enable[b] = write_pending[b] | (eng_read_en & (buffer_state[b] == ENGINE));
    assign cap_write[b]  = write_pending[b];
    assign cap_addr[b]   = write_pending[b] ? write_addr : eng_read_addr;
    assign cap_wdata[b]  = write_data;
  end

  // ENGINE READ DATA
  logic [1:0] read_buffer;    // owner at the read, one and two clocks back

  always_ff @(posedge control_clk)
    read_buffer <= {read_buffer[0], buffer_state[1] == ENGINE};

  // CONTROL CLOCK
  // The state, buffer owners, history counts and read owner share one gate, open in every clock in which one of
  // them would change
  assign control_change = open_capture | drop_pulse | close_capture | tail_first
                        | (env_valid & (detector_state == BLOCKED) & pair_low)
                        | job_take | eng_release | (|history_change)
                        | (read_buffer[0] != (buffer_state[1] == ENGINE)) | (read_buffer[1] != read_buffer[0])
                        | ~rst_gate_n;

  pte_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_change),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign eng_read_data = cap_rdata[read_buffer[1]];

  // CAPTURE STATISTICS
  logic             capture_clk;
  logic [2:0]       guard_fill;   // body pairs seen, up to 4
  logic [1:0][15:0] delay_near;   // latest body pair, summed on its way to delay_far
  logic [16:0]      delay_far;    // pair sum of the body pair before it
  logic [15:0]      peak;
  logic [16:0]      sum_low;
  logic [8:0]       sum_high;
  logic             sum_carry;    // carry out of sum_low, not yet in sum_high
  logic [8:0]       added;        // pairs in the guarded sum
  logic             add_pair;
  logic [15:0]      peak_update;
  logic [16:0]      low_update;
  logic             low_carry;
  logic [8:0]       high_update;
  logic [8:0]       added_update;
  logic [9:0]       pairs_update;

  pte_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (open_capture | capture_pair),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // A body pair enters the guarded sum once two more body pairs have followed it, so the last 4 samples of the body
  // never reach it
  assign add_pair     = body_pair & (guard_fill == 3'd4);
  assign peak_update  = (body_pair & (pair_max > peak)) ? pair_max : peak;
  assign added_update = added + 9'(add_pair);
  assign pairs_update = capture_pairs + 10'(capture_pair);

  // The sum is held as a low part and a high part that takes the low part's carry one pair later, so that no
  // 26-bit carry chain is built in one clock. A job slot keeps that last carry apart for the same reason.
  assign {low_carry, low_update} = add_pair ? {1'b0, sum_low} + {1'b0, delay_far} : {1'b0, sum_low};
  assign high_update             = sum_high + 9'(sum_carry);

  // Everything here is loaded when a capture opens, before any use, so nothing needs a reset
  always_ff @(posedge capture_clk) begin
    if (open_capture) begin
      capture_pairs <= 10'(pretrigger_pairs) + 10'd1;
      tail_left     <= cfg_tail;
      guard_fill    <= 3'd1;
      peak          <= pair_max;
      sum_low       <= 17'd0;
      sum_high      <= 9'd0;
      sum_carry     <= 1'b0;
      added         <= 9'd0;
      delay_near    <= env;
    end else begin
      capture_pairs <= pairs_update;
      peak          <= peak_update;
      sum_low       <= low_update;
      sum_high      <= high_update;
      sum_carry     <= low_carry;
      added         <= added_update;
      if (tail_first | tail_pair)
        tail_left <= tail_left - 5'd1;
      if (body_pair & (guard_fill != 3'd4))
        guard_fill <= guard_fill + 3'd1;
      if (body_pair) begin
        delay_near <= env;
        delay_far  <= {1'b0, delay_near[0]} + {1'b0, delay_near[1]};
      end
    end
  end

  // JOB SLOTS
  // One slot per buffer, because a capture can close while the previous one still waits for the engine
  logic [1:0][8:0]  slot_start;
  logic [1:0][4:0]  slot_pretrigger;
  logic [1:0][9:0]  slot_pairs;
  logic [1:0][16:0] slot_low;
  logic [1:0][8:0]  slot_high;
  logic [1:0]       slot_carry;
  logic [1:0][8:0]  slot_added;
  logic [1:0][15:0] slot_peak;
  logic [1:0][2:0]  slot_flags;

  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic open_here;
    logic close_here;
    logic open_clk;
    logic close_clk;

    assign open_here  = open_capture & (next_buffer == b);
    assign close_here = close_capture & (next_buffer != b);

    pte_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (open_here),
      .test_enable (scan_en),
      .gated_clk   (open_clk)
    );

    pte_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (close_here),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    logic [8:0]  held_start;
    logic [4:0]  held_pretrigger;
    logic [9:0]  held_pairs;
    logic [16:0] held_low;
    logic [8:0]  held_high;
    logic        held_carry;
    logic [8:0]  held_added;
    logic [15:0] held_peak;
    logic [2:0]  held_flags;

    always_ff @(posedge open_clk) begin
      held_start      <= pair_address - 9'(pretrigger_pairs);
      held_pretrigger <= pretrigger_pairs;
    end

    always_ff @(posedge close_clk) begin
      held_pairs <= pairs_update;
      held_low   <= low_update;
      held_high  <= high_update;
      held_carry <= low_carry;
      held_added <= added_update;
      held_peak  <= peak_update;
      held_flags <= {cut, added_update == 9'd0, truncate};
    end

    assign slot_start[b]      = held_start;
    assign slot_pretrigger[b] = held_pretrigger;
    assign slot_pairs[b]      = held_pairs;
    assign slot_low[b]        = held_low;
    assign slot_high[b]       = held_high;
    assign slot_carry[b]      = held_carry;
    assign slot_added[b]      = held_added;
    assign slot_peak[b]       = held_peak;
    assign slot_flags[b]      = held_flags;
  end

  assign job_start      = slot_start[job_head];
  assign job_pairs      = slot_pairs[job_head];
  assign job_pretrigger = {slot_pretrigger[job_head], 1'b0};
  assign job_sum        = {slot_high[job_head] + 9'(slot_carry[job_head]), slot_low[job_head]};
  assign job_count      = {1'b0, slot_added[job_head], 1'b0};
  assign job_peak       = slot_peak[job_head];
  assign job_flags      = slot_flags[job_head];

  // COUNTER WRITES
  // A counter write is taken one clock after the register port decodes it, from a copy of the strobe and the
  // value held here, because the port sits at the far edge of the block from the counters.
  logic        pulse_write;
  logic        drop_write;
  logic [15:0] write_value;
  logic        value_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_write <= 1'b0;
      drop_write  <= 1'b0;
    end else begin
      pulse_write <= cnt_pulse_write;
      drop_write  <= cnt_drop_write;
    end
  end

  pte_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (cnt_pulse_write | cnt_drop_write),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk)
    write_value <= cnt_value;

  // COUNTERS
  // Both gates also open while the core reset is asserted, so that a simulation that starts in reset, where
  // rst_n never falls, still clears the counters. A gate opens for its event or a write, so without a write the
  // next count is the count plus one. A write takes the written value out of the count in the same clock as
  // that clock's event. The difference and the comparison are formed side by side.
  logic        pulse_clk;
  logic        drop_clk;
  logic [15:0] pulse_less;
  logic [16:0] drop_less;         // count less the value plus the event, with the carry out
  logic        drop_floor;        // the value exceeds the count

  assign pulse_less = sts_pulse_count - write_value + 16'(open_capture);
  assign drop_less  = {1'b0, sts_drop_count} - {1'b0, write_value} + 17'(drop_pulse);
  assign drop_floor = sts_drop_count < write_value;

  pte_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (open_capture | pulse_write | ~rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (pulse_clk)
  );

  pte_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      ((drop_pulse & (sts_drop_count != 16'hFFFF)) | drop_write | ~rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n)
      sts_pulse_count <= 16'd0;
    else if (pulse_write)
      sts_pulse_count <= pulse_less;
    else
      sts_pulse_count <= sts_pulse_count + 16'd1;
  end

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n)
      sts_drop_count <= 16'd0;
    else if (!drop_write)
      sts_drop_count <= sts_drop_count + 16'd1;
    else if (drop_floor)
      sts_drop_count <= 16'(drop_pulse);
    else if (drop_less[16])
      sts_drop_count <= 16'hFFFF;
    else
      sts_drop_count <= drop_less[15:0];
  end

endmodule

`default_nettype wire
