// Self-checking testbench of graupel_pte against the reference model.
module graupel_pte_tb;
  import pte_model_pkg::*;

  // PORTS
  logic        clk_core;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        smp_valid;
  logic [11:0] smp_i0;
  logic [11:0] smp_q0;
  logic [11:0] smp_i1;
  logic [11:0] smp_q1;
  logic        chi_valid;
  logic        chi_last;
  logic [31:0] chi_data;
  logic        chi_credit;
  logic        cho_valid;
  logic        cho_last;
  logic [31:0] cho_data;
  logic        cho_credit;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  graupel_pte dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (smp_valid),
    .smp_i0     (smp_i0),
    .smp_q0     (smp_q0),
    .smp_i1     (smp_i1),
    .smp_q1     (smp_q1),
    .chi_valid  (chi_valid),
    .chi_last   (chi_last),
    .chi_data   (chi_data),
    .chi_credit (chi_credit),
    .cho_valid  (cho_valid),
    .cho_last   (cho_last),
    .cho_data   (cho_data),
    .cho_credit (cho_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Every input of the block changes 1 ns after the clock edge, as if from a register outside. Driven
  // in the edge itself, it would race the block's gated registers, which see the edge a step later.
  localparam real DRIVE_DELAY = 1.0;

  // RUN CONTROL
  string test_name;
  real core_period;
  real reg_period;
  real shortest_reset;    // the minimum reset length, 4 clk_reg periods
  longint cycle;          // clk_core edges since time 0
  longint watchdog_ns;
  int lanes;
  bit checks_on;          // protocol checks start once the first reset has acted
  logic [31:0] lanes_word;

  // Pseudo-random numbers come from a generator of our own, so a run repeats for a given +seed
  // whatever the simulator does with $urandom. The stimulus helpers sit in a class so that the
  // simulator compiles them once instead of at every call.
  class stimulus;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 1 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int isqrt(int value);
      int root;
      root = 0;
      for (int b = 4096; b > 0; b >>= 1)
        if ((root + b) * (root + b) <= value)
          root += b;
      return root;
    endfunction

    // Picks I and Q whose power, shifted right by shift, comes close to the target envelope. The model
    // takes the envelope from the chosen pair, so the match needs not be exact.
    function void iq_for(int target, int shift, output int i, output int q);
      longint power;
      int rest;
      power = longint'(target) << shift;
      if (shift > 0)
        power += longint'(range(0, (1 << shift) - 1));
      if (power >= 2 * 2047 * 2047) begin
        i = chance(50) ? -2048 : 2047;
        q = chance(50) ? -2048 : 2047;
        return;
      end
      i = isqrt(int'(power * longint'(range(0, 256)) / 256));
      if (i > 2047)
        i = 2047;
      rest = int'(power) - i * i;
      q = isqrt(rest);
      if ((q + 1) * (q + 1) - rest < rest - q * q)
        q = q + 1;
      if (q > 2047)
        q = 2047;
      if (chance(50))
        i = -i;
      if (chance(50))
        q = -q;
    endfunction
  endclass

  stimulus rng;

  function automatic int unsigned random32();
    return rng.next();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  // $fatal stops the run at once, where $finish would let the caller go on in this time step.
  function automatic void fail(string message);
    $display("ERROR at %0t, cycle %0d, test %s: %s", $time, cycle, test_name, message);
    $display("BENCH FAIL");
    $fatal(1, "BENCH FAIL");
  endfunction

  // CLOCKS
  initial begin
    clk_core = 0;
    #(core_period / 2.0);
    forever begin
      clk_core = ~clk_core;
      #(core_period / 2.0);
    end
  end

  // clk_reg starts at a phase that is no multiple of the core period, so the two never align. A period
  // a little off 40 ns (+reg_period_ns) lets the phase between the clocks drift through every value.
  initial begin
    clk_reg = 0;
    #(3.7);
    forever begin
      clk_reg = ~clk_reg;
      #(reg_period / 2.0);
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  initial begin
    #1;
    while (watchdog_ns == 0)
      #1000;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
  end

  // CONFIGURATION SHADOW
  logic [1:0]  cfg_control;
  logic [1:0]  cfg_channel;
  logic [3:0]  cfg_shift;
  logic [15:0] cfg_open;
  logic [15:0] cfg_close;
  logic [4:0]  cfg_pretrigger;
  logic [4:0]  cfg_tail;
  logic [1:0]  cfg_select;
  template_t   cfg_templates[TEMPLATES];
  mask_store   masks;
  mask_store   mask_candidates[$];  // other template stores that a record may have used

  function automatic void reset_configuration();
    cfg_control = 0;
    cfg_channel = 0;
    cfg_shift = 0;
    cfg_open = 16'hFFFF;
    cfg_close = 0;
    cfg_pretrigger = 0;
    cfg_tail = 0;
    cfg_select = 0;
    for (int t = 0; t < TEMPLATES; t++)
      cfg_templates[t] = '0;
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    if (addr >= ADDR_TEMPLATE_BASE && addr < ADDR_TEMPLATE_BASE + 16) begin
      case (addr[1:0])
        2'd0: return 32'h3FF;
        2'd1: return 32'h7FF;
        2'd2: return 32'h3FF;
        default: return 0;
      endcase
    end
    case (addr)
      ADDR_CONTROL: return 32'h3;
      ADDR_CHANNEL: return 32'h3;
      ADDR_SHIFT: return 32'hF;
      ADDR_OPEN_THRESHOLD: return 32'hFFFF;
      ADDR_CLOSE_THRESHOLD: return 32'hFFFF;
      ADDR_PRETRIGGER: return 32'h1F;
      ADDR_TAIL: return 32'h1F;
      ADDR_TEMPLATE_SELECT: return 32'h3;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] configuration_value(logic [11:0] addr);
    int t;
    if (addr >= ADDR_TEMPLATE_BASE && addr < ADDR_TEMPLATE_BASE + 16) begin
      t = int'(addr[3:2]);
      case (addr[1:0])
        2'd0: return 32'(cfg_templates[t].base);
        2'd1: return 32'(cfg_templates[t].length);
        2'd2: return 32'(cfg_templates[t].edge_sample);
        default: return 0;
      endcase
    end
    case (addr)
      ADDR_ID: return ID_REVISION | 32'(lanes);
      ADDR_CONTROL: return 32'(cfg_control);
      ADDR_CHANNEL: return 32'(cfg_channel);
      ADDR_SHIFT: return 32'(cfg_shift);
      ADDR_OPEN_THRESHOLD: return 32'(cfg_open);
      ADDR_CLOSE_THRESHOLD: return 32'(cfg_close);
      ADDR_PRETRIGGER: return 32'(cfg_pretrigger);
      ADDR_TAIL: return 32'(cfg_tail);
      ADDR_TEMPLATE_SELECT: return 32'(cfg_select);
      default: return 0;
    endcase
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    int t;
    logic [31:0] value;
    value = data & register_mask(addr);
    if (addr >= ADDR_TEMPLATE_STORE && addr < ADDR_RING) begin
      masks.write(int'(addr - ADDR_TEMPLATE_STORE), data);
      return;
    end
    if (addr >= ADDR_TEMPLATE_BASE && addr < ADDR_TEMPLATE_BASE + 16) begin
      t = int'(addr[3:2]);
      case (addr[1:0])
        2'd0: cfg_templates[t].base = value[9:0];
        2'd1: cfg_templates[t].length = value[10:0];
        2'd2: cfg_templates[t].edge_sample = value[9:0];
        default: ;
      endcase
      return;
    end
    case (addr)
      ADDR_CONTROL: cfg_control = value[1:0];
      ADDR_CHANNEL: cfg_channel = value[1:0];
      ADDR_SHIFT: cfg_shift = value[3:0];
      ADDR_OPEN_THRESHOLD: cfg_open = value[15:0];
      ADDR_CLOSE_THRESHOLD: cfg_close = value[15:0];
      ADDR_PRETRIGGER: cfg_pretrigger = value[4:0];
      ADDR_TAIL: cfg_tail = value[4:0];
      ADDR_TEMPLATE_SELECT: cfg_select = value[1:0];
      default: ;
    endcase
  endfunction

  // CLIPPED
  // Every STATUS read that the host process makes is held to the model's CLIPPED.
  clip_status clipped_model;
  int clipped_reads;      // STATUS reads in which the model required CLIPPED

  function automatic void status_access(bit write, logic [31:0] data, longint first, longint last);
    if (write) begin
      if (data[STATUS_CLIPPED])
        clipped_model.clear(first, last, 1);
      return;
    end
    if (data[STATUS_CLIPPED] && !clipped_model.may_read_set(last))
      fail($sformatf("STATUS reads %08h with no clipped pair since CLIPPED was cleared", data));
    if (clipped_model.must_read_set(first)) begin
      if (!data[STATUS_CLIPPED])
        fail($sformatf("STATUS reads %08h after a clipped pair, CLIPPED expected", data));
      clipped_reads++;
    end
  endfunction

  // SAMPLE DRIVER
  typedef struct {
    bit valid;
    int i0;
    int q0;
    int i1;
    int q1;
  } pair_t;

  pair_t pair_queue[$];
  bit drive_samples;      // off during resets and until the model follows the stream
  int noise_level;        // envelope ceiling of the pairs driven while the queue is empty
  int gap_percent;        // clocks without smp_valid while the queue is empty
  detector stream;
  longint pair_cycle[$];  // clock in which each pair of the stream is on the sample port

  function automatic pair_t pair_for(int e0, int e1);
    pair_t p;
    p.valid = 1;
    rng.iq_for(e0, effective_shift(int'(cfg_shift)), p.i0, p.q0);
    rng.iq_for(e1, effective_shift(int'(cfg_shift)), p.i1, p.q1);
    return p;
  endfunction

  function automatic pair_t noise_pair();
    pair_t p;
    if (noise_level == 0) begin
      p = '{1, 0, 0, 0, 0};
    end else begin
      p = pair_for(random_range(0, noise_level), random_range(0, noise_level));
    end
    p.valid = !chance(gap_percent);
    return p;
  endfunction

  // Queues envelope samples as pairs, with clocks without smp_valid between them when asked.
  task automatic push_samples(int values[$], int gaps = 0);
    pair_t idle;
    idle = '{0, 0, 0, 0, 0};
    if (values.size() % 2 != 0)
      values.push_back(values[values.size() - 1]);
    for (int k = 0; k < values.size(); k += 2) begin
      if (gaps > 0 && chance(gaps))
        pair_queue.push_back(idle);
      pair_queue.push_back(pair_for(values[k], values[k + 1]));
    end
  endtask

  task automatic push_noise(int pairs);
    int values[$];
    for (int k = 0; k < 2 * pairs; k++)
      values.push_back(random_range(0, noise_level));
    push_samples(values);
  endtask

  task automatic wait_samples();
    while (pair_queue.size() > 0)
      @(posedge clk_core);
  endtask

  always @(posedge clk_core) begin
    pair_t p;
    if (!rst_core_n || !drive_samples) begin
      p = '{0, 0, 0, 0, 0};
    end else if (pair_queue.size() > 0) begin
      p = pair_queue.pop_front();
    end else begin
      p = noise_pair();
    end
    smp_valid <= #(DRIVE_DELAY) p.valid;
    smp_i0 <= #(DRIVE_DELAY) p.i0[11:0];
    smp_q0 <= #(DRIVE_DELAY) p.q0[11:0];
    smp_i1 <= #(DRIVE_DELAY) p.i1[11:0];
    smp_q1 <= #(DRIVE_DELAY) p.q1[11:0];
    if (p.valid) begin
      stream.step(envelope(p.i0, p.q0, int'(cfg_shift)), envelope(p.i1, p.q1, int'(cfg_shift)), int'(cfg_open),
                  int'(cfg_close), int'(cfg_pretrigger), int'(cfg_tail), cfg_control[0]);
      pair_cycle.push_back(cycle + 1);
      if (clips(p.i0, p.q0, int'(cfg_shift)) || clips(p.i1, p.q1, int'(cfg_shift)))
        clipped_model.clip(cycle + 1);
    end
  end

  // CHAIN SOURCE
  class chain_record;
    logic [31:0] words[RECORD_WORDS];
    longint beat_cycle[RECORD_WORDS];
    bit strict;  // sent while only forwarding was under way, so each beat must pass in two clocks
  endclass

  chain_record source_queue[$];
  chain_record forward_expected[$];
  int source_credit;
  int source_beat;
  int source_stall_percent;
  int source_sent;
  bit pure_forwarding;        // no local record can be under way
  longint core_release_cycle; // clock edge of the last rst_core_n release
  int credit_pulses_seen;     // since that release
  longint first_credit_cycle;

  function automatic chain_record random_record();
    chain_record r;
    r = new();
    for (int w = 0; w < RECORD_WORDS; w++)
      r.words[w] = random32();
    return r;
  endfunction

  always @(posedge clk_core or negedge rst_core_n) begin
    chain_record r;
    if (!rst_core_n) begin
      source_credit = 0;
      source_beat = 0;
      chi_valid <= 0;
      chi_last <= 0;
      chi_data <= 0;
    end else begin
      if (checks_on && chi_credit === 1'b1) begin
        source_credit++;
        credit_pulses_seen++;
        if (credit_pulses_seen == 1)
          first_credit_cycle = cycle;
        if (credit_pulses_seen <= 8 && cycle != first_credit_cycle + credit_pulses_seen - 1)
          fail("the first 8 chi_credit pulses after reset are not in 8 consecutive clocks");
        if (credit_pulses_seen == 1 && (cycle - core_release_cycle < 5 || cycle - core_release_cycle > 12))
          fail($sformatf("first chi_credit %0d clocks after rst_core_n release", cycle - core_release_cycle));
        if (source_credit > 8)
          fail("chi_credit granted more than 8 credits");
      end
      if (pure_forwarding && source_queue.size() > 0 && source_credit == 0)
        fail("the source waits for credit while the block forwards every beat as it arrives");
      if (source_queue.size() > 0 && source_credit > 0 && !chance(source_stall_percent)) begin
        r = source_queue[0];
        chi_valid <= #(DRIVE_DELAY) 1;
        chi_data <= #(DRIVE_DELAY) r.words[source_beat];
        chi_last <= #(DRIVE_DELAY) source_beat == RECORD_WORDS - 1;
        r.beat_cycle[source_beat] = cycle + 1;
        if (source_beat == 0) begin
          r.strict = pure_forwarding;
          forward_expected.push_back(r);
        end
        r.strict &= pure_forwarding;
        source_credit--;
        source_beat++;
        if (source_beat == RECORD_WORDS) begin
          source_beat = 0;
          void'(source_queue.pop_front());
          source_sent++;
        end
      end else begin
        chi_valid <= #(DRIVE_DELAY) 0;
        chi_last <= #(DRIVE_DELAY) 0;
        chi_data <= #(DRIVE_DELAY) random32();
      end
    end
  end

  // CHAIN RECEIVER
  // The receiver below the column leaves reset through a synchronizer one stage longer than the
  // block's, so it is released no earlier than the block, as the integration rule asks.
  logic [2:0] receiver_reset_sync;
  bit receiver_ready;
  int receiver_wait;
  int receiver_fill;          // beats in the 8-entry buffer
  int credits_owed;
  int credits_granted;        // pulses driven since reset
  int credits_granted_last;   // pulses driven up to two edges ago
  int credits_granted_past[6]; // the same, for up to eight edges ago
  int beats_received;
  int receiver_drain_percent;
  bit receiver_stop;
  logic [31:0] receive_words[$];
  longint receive_cycles[$];
  bit receive_gap;            // a clock inside this record with credit but no beat
  int local_received;
  int forwarded_received;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      receiver_reset_sync <= 0;
    else
      receiver_reset_sync <= {receiver_reset_sync[1:0], 1'b1};
  end

  always @(posedge clk_core) begin
    bit credit_sure;
    if (!receiver_reset_sync[2] || !checks_on) begin
      receiver_ready = 0;
      receiver_wait = 0;
      receiver_fill = 0;
      credits_owed = 0;
      credits_granted = 0;
      credits_granted_last = 0;
      credits_granted_past = '{default: 0};
      beats_received = 0;
      receive_words.delete();
      receive_cycles.delete();
      receive_gap = 0;
      cho_credit <= #(DRIVE_DELAY) 0;
      if (checks_on && rst_core_n === 1'b0 && cho_valid !== 1'b0)
        fail("cho_valid while rst_core_n is low");
      if (checks_on && rst_core_n === 1'b0 && cho_last !== 1'b0)
        fail("cho_last while rst_core_n is low");
    end else begin
      // beat in
      // Credit from eight clocks ago must have reached the sender, whatever its internal latency.
      credit_sure = credits_granted_past[5] - beats_received > 0;
      if (cho_valid === 1'b1) begin
        if (beats_received + 1 > credits_granted_last)
          fail("cho_valid without a credit");
        if (receiver_fill >= 8)
          fail("receiver buffer overflow");
        if (cho_last !== (receive_words.size() == RECORD_WORDS - 1))
          fail($sformatf("cho_last is %b on beat %0d of a record", cho_last, receive_words.size()));
        beats_received++;
        receiver_fill++;
        receive_words.push_back(cho_data);
        receive_cycles.push_back(cycle);
        if (receive_words.size() == RECORD_WORDS) begin
          record_received();
          receive_words.delete();
          receive_cycles.delete();
          receive_gap = 0;
        end
      end else if (cho_valid !== 1'b0) begin
        fail("cho_valid is unknown");
      end else if (cho_last !== 1'b0) begin
        fail("cho_last without cho_valid");
      end else if (receive_words.size() > 0 && credit_sure) begin
        receive_gap = 1;
      end

      // drain and credit
      if (!receiver_ready) begin
        receiver_wait++;
        if (receiver_wait == 4) begin
          receiver_ready = 1;
          credits_owed = 8;
        end
      end
      if (receiver_fill > 0 && !receiver_stop && chance(receiver_drain_percent)) begin
        receiver_fill--;
        credits_owed++;
      end
      for (int n = 5; n > 0; n--)
        credits_granted_past[n] = credits_granted_past[n - 1];
      credits_granted_past[0] = credits_granted_last;
      credits_granted_last = credits_granted;
      if (receiver_ready && credits_owed > 0 && !receiver_stop) begin
        cho_credit <= #(DRIVE_DELAY) 1;
        credits_owed--;
        credits_granted++;
      end else begin
        cho_credit <= #(DRIVE_DELAY) 0;
      end
    end
  end

  // SCOREBOARD
  localparam int JUDGE_CLOCKS = 4;  // from the sample port to the detector's decision on a pair
  int records_since_reset;        // local records written since core reset: SEQ and slot
  int drops_seen;
  longint taken_arrival[$];       // first beat of each captured pulse's record, or the end of time
  longint taken_open_cycle[$];
  bit drops_possible;             // the test lets the block drop pulses
  longint worst_first_beat;
  int worst_first_beat_length;
  bit check_first_beat;           // chain idle: first beat within L + 72
  bit check_turns;                // forwarded and local records must take turns when both wait
  longint engine_bound;           // latest clock by which the last local record was ready to go
  longint hold_bound[$];          // latest release of each taken capture by the engine's stated hold
  typedef struct {
    bit local_record;
    longint start;
  } record_entry_t;
  record_entry_t record_log[$];
  logic [31:0] ring_shadow[RING_SLOTS][RECORD_WORDS];
  logic [31:0] ring_previous[RING_SLOTS][RECORD_WORDS];
  bit ring_known[RING_SLOTS];
  bit ring_previous_known[RING_SLOTS];
  longint forever_cycle;          // arrival of a record read from the ring

  function automatic void reset_scoreboard();
    stream.clear();
    clipped_model.reset();
    pair_cycle.delete();
    records_since_reset = 0;
    drops_seen = 0;
    taken_arrival.delete();
    taken_open_cycle.delete();
    record_log.delete();
    engine_bound = 0;
    hold_bound.delete();
    forward_expected.delete();
    source_queue.delete();
    credit_pulses_seen = 0;
  endfunction

  // A pulse may be dropped when its first high pair is judged while the engine may still hold the older of the
  // two captures before it. A part that stops the chain until the ring fills also allows a drop while two
  // records have not reached the receiver, because the engine then waits for room for as long as the stop lasts.
  function automatic bit drop_allowed(int open_pair);
    longint when;
    int busy;
    if (hold_bound.size() >= 2 && hold_bound[hold_bound.size() - 2] >= pair_cycle[open_pair] + JUDGE_CLOCKS)
      return 1;
    if (!drops_possible)
      return 0;
    when = pair_cycle[open_pair];
    busy = 0;
    foreach (taken_arrival[n])
      if (taken_arrival[n] > when)
        busy++;
    return busy >= 2;
  endfunction

  function automatic string words_text(logic [31:0] words[RECORD_WORDS]);
    string text;
    text = "";
    for (int w = 0; w < RECORD_WORDS; w++)
      text = {text, $sformatf(" %08h", words[w])};
    return text;
  endfunction

  // A test that changes the template while a capture is in the engine pins the one the engine took.
  bit template_pinned;
  int pinned_select;
  template_t pinned_template;

  function automatic bit expected_record(capture c, mask_store store, output logic [31:0] want[RECORD_WORDS]);
    measurement m;
    if (template_pinned) begin
      m = measure(c, pinned_template, store);
      m.pack(records_since_reset % 256, int'(cfg_channel), pinned_select, want);
    end else begin
      m = measure(c, cfg_templates[cfg_select], store);
      m.pack(records_since_reset % 256, int'(cfg_channel), int'(cfg_select), want);
    end
    if (m.unknown_mask)
      fail("bench fault: a tested template sample was never loaded");
    return 1;
  endfunction

  function automatic bit same_words(logic [31:0] a[RECORD_WORDS], logic [31:0] b[RECORD_WORDS]);
    for (int w = 0; w < RECORD_WORDS; w++)
      if (a[w] !== b[w])
        return 0;
    return 1;
  endfunction

  // Matches one record of the block, in the order written, against the next capture of the model.
  function automatic void check_local(logic [31:0] words[RECORD_WORDS], longint first_beat);
    int history;
    int open_pair;
    int status;
    int slot;
    int due_free;
    capture c;
    logic [31:0] want[RECORD_WORDS];
    logic [31:0] first_want[RECORD_WORDS];
    bit matched;
    bit have_first;
    string first_problem;
    longint pulse_end;
    longint offer;
    bit closes_on_next;

    history = int'(words[19][7:0]);
    have_first = 0;
    first_problem = "";
    matched = 0;
    while (!matched) begin
      open_pair = stream.next_open();
      if (open_pair < 0) begin
        if (have_first)
          fail({first_problem, "\n  got ", words_text(words), "\n  want", words_text(first_want)});
        fail({"a record with no capture left in the model:", words_text(words)});
      end
      status = stream.resolve(open_pair, history, c);
      if (status == 0)
        fail($sformatf("a record before the model saw its capture close (open pair %0d)", open_pair));
      if (status == 1) begin
        void'(expected_record(c, masks, want));
        matched = same_words(want, words);
        foreach (mask_candidates[n])
          if (!matched) begin
            void'(expected_record(c, mask_candidates[n], want));
            matched = same_words(want, words);
          end
        if (!have_first && !matched) begin
          void'(expected_record(c, masks, first_want));
          have_first = 1;
          first_problem = $sformatf("record %0d differs from the capture opened at pair %0d (L %0d)",
                                    records_since_reset, open_pair, c.samples.size());
        end
      end else if (!have_first) begin
        first_problem = $sformatf("record %0d reports %0d history samples, which the capture opened at pair %0d cannot have",
                                  records_since_reset, history, open_pair);
        for (int w = 0; w < RECORD_WORDS; w++)
          first_want[w] = 0;
        have_first = 1;
      end
      if (!matched) begin
        if (!drop_allowed(open_pair))
          fail({first_problem, "\n  got ", words_text(words), "\n  want", words_text(first_want)});
        stream.drop(open_pair);
        drops_seen++;
      end
    end
    stream.take(c);

    // latest release by the engine's stated hold
    // The engine may take a capture from the clock after its close, or after the release of the one before. A
    // capture without a tail, or cut by a high pair, closes when the pair after its last one is judged.
    closes_on_next = !c.truncated && (c.cut || c.samples.size() == c.history + c.body_length);
    offer = pair_cycle[closes_on_next ? c.last_pair + 1 : c.last_pair] + JUDGE_CLOCKS + 1;
    if (hold_bound.size() > 0 && hold_bound[hold_bound.size() - 1] > offer)
      offer = hold_bound[hold_bound.size() - 1];
    hold_bound.push_back(offer + 2 * c.samples.size() / lanes + 88);

    // full history where the buffer was known to be free long enough
    if (c.history != 2 * stream.pretrigger[open_pair] && open_pair >= stream.pretrigger[open_pair] + 64) begin
      due_free = taken_arrival.size() < 2 ? 1 :
                 taken_arrival[taken_arrival.size() - 2] < pair_cycle[open_pair - stream.pretrigger[open_pair]];
      for (int p = open_pair - stream.pretrigger[open_pair] - 64; p < open_pair; p++)
        if (!stream.enabled[p])
          due_free = 0;
      if (due_free)
        fail($sformatf("record %0d has %0d history samples where %0d were free to write", records_since_reset,
                       c.history, 2 * stream.pretrigger[open_pair]));
    end

    // first beat after pulse end
    pulse_end = pair_cycle[c.last_pair];
    // A record is ready by the first-beat bound of an idle chain, or one engine hold time after the
    // record before it, whichever is later.
    engine_bound += 2 * c.samples.size() / lanes + 88;
    if (pulse_end + c.samples.size() + 72 > engine_bound)
      engine_bound = pulse_end + c.samples.size() + 72;
    if (check_turns && first_beat != forever_cycle)
      check_taking_turns(engine_bound + 4);
    if (first_beat != forever_cycle) begin
      if (first_beat - pulse_end > worst_first_beat) begin
        worst_first_beat = first_beat - pulse_end;
        worst_first_beat_length = c.samples.size();
      end
      if (check_first_beat && first_beat - pulse_end > c.samples.size() + 72)
        fail($sformatf("first beat %0d clocks after pulse end for L = %0d", first_beat - pulse_end,
                       c.samples.size()));
    end

    slot = records_since_reset % RING_SLOTS;
    ring_previous[slot] = ring_shadow[slot];
    ring_previous_known[slot] = ring_known[slot];
    ring_shadow[slot] = words;
    ring_known[slot] = 1;
    taken_arrival.push_back(first_beat);
    taken_open_cycle.push_back(pair_cycle[open_pair]);
    records_since_reset++;
  endfunction

  // The record just received was complete and waiting by the clock ready at the latest. Two records
  // from above in a row, both started after that clock, passed over it.
  function automatic void check_taking_turns(longint ready);
    int n;
    n = record_log.size() - 2;
    while (n >= 1 && record_log[n - 1].start > ready) begin
      if (!record_log[n].local_record && !record_log[n - 1].local_record)
        fail($sformatf("two records from above went out at clocks %0d and %0d while a local record waited",
                       record_log[n - 1].start, record_log[n].start));
      n--;
    end
  endfunction

  function automatic void record_received();
    logic [31:0] words[RECORD_WORDS];
    chain_record f;
    for (int w = 0; w < RECORD_WORDS; w++)
      words[w] = receive_words[w];
    if (forward_expected.size() > 0 && same_words(forward_expected[0].words, words)) begin
      record_log.push_back('{0, receive_cycles[0]});
      f = forward_expected.pop_front();
      if (f.strict)
        for (int w = 0; w < RECORD_WORDS; w++)
          if (receive_cycles[w] - f.beat_cycle[w] != 2)
            fail($sformatf("forwarded beat %0d took %0d clocks from chi_ to cho_ through an empty buffer", w,
                           receive_cycles[w] - f.beat_cycle[w]));
      forwarded_received++;
      return;
    end
    if (receive_gap)
      fail("a local record was not sent in consecutive clocks while credit was available");
    local_received++;
    record_log.push_back('{1, receive_cycles[0]});
    check_local(words, receive_cycles[0]);
  endfunction

  // PROTOCOL CHECKS ON THE REGISTER PORT
  logic reg_req_seen;
  logic reg_ack_seen;
  logic reg_we_seen;
  logic [31:0] reg_rdata_seen;
  int core_reset_edges;   // clk_reg edges for which rst_core_n has been low
  int reg_reset_edges;
  int since_reset_edges;  // clk_reg edges since either reset was last low

  always @(posedge clk_reg) begin
    if (checks_on) begin
      if (reg_ack === 1'b1 && reg_ack_seen === 1'b0) begin
        if (reg_req_seen !== 1'b1)
          fail("reg_ack rose without reg_req");
        if (reg_reset_edges > 0 || core_reset_edges >= 3)
          fail("reg_ack rose while the logic behind the port is in reset");
      end
      if (reg_ack === 1'b0 && reg_ack_seen === 1'b1 && reg_req_seen === 1'b1 && since_reset_edges > 4 &&
          rst_core_n === 1'b1 && rst_reg_n === 1'b1)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b1 && reg_ack_seen === 1'b1 && !reg_we_seen && reg_rdata !== reg_rdata_seen)
        fail("reg_rdata changed while reg_ack was high after a read");
      if ((core_reset_edges >= 4 || reg_reset_edges >= 2) && reg_ack !== 1'b0)
        fail("reg_ack high during a reset");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
    end
    core_reset_edges = rst_core_n === 1'b1 ? 0 : core_reset_edges + 1;
    reg_reset_edges = rst_reg_n === 1'b1 ? 0 : reg_reset_edges + 1;
    since_reset_edges = (rst_core_n === 1'b1 && rst_reg_n === 1'b1) ? since_reset_edges + 1 : 0;
    reg_req_seen <= reg_req;
    reg_we_seen <= reg_we;
    reg_ack_seen <= reg_ack;
    reg_rdata_seen <= reg_rdata;
  end

  always @(posedge clk_core) begin
    if (checks_on && rst_core_n === 1'b0 && chi_credit !== 1'b0)
      fail("chi_credit while rst_core_n is low");
  end

  // REGISTER HOST
  bit host_busy;
  int host_timeout_edges;
  longint last_access_edges;  // clk_reg edges from request to acknowledge of the last access

  task automatic host_lock();
    while (host_busy)
      @(posedge clk_reg);
    host_busy = 1;
  endtask

  // One process runs every four-phase access, in the order asked, and holds its request until reg_ack
  // across any reset, as a host would do. The calls only queue their access and wait for it.
  typedef struct {
    bit write;
    bit quiet;  // drive zeros on the sample port around the access
    logic [11:0] addr;
    logic [31:0] wdata;
  } host_request_t;

  host_request_t host_requests[$];
  logic [31:0] host_results[$];
  int host_asked;
  int host_done;
  event host_finished;

  // The callers sleep on one event. A wait on host_done gives the simulator a trigger of its own at every call
  // site, and it evaluates all of them in every step, which slowed every run by about a tenth.
  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit quiet = 0);
    int ticket;
    ticket = host_asked++;
    host_requests.push_back('{write, quiet, addr, wdata});
    while (host_done <= ticket)
      @(host_finished);
    rdata = host_results[ticket];
  endtask

  initial begin
    host_request_t r;
    logic [31:0] data;
    int edges;
    int saved_noise;
    longint request_cycle;
    host_asked = 0;
    host_done = 0;
    forever begin
      wait (host_requests.size() > 0);
      r = host_requests.pop_front();
      if (r.quiet) begin
        saved_noise = noise_level;
        noise_level = 0;
        while (pair_queue.size() > 0)
          @(posedge clk_core);
        repeat (4) @(posedge clk_core);
      end
      host_lock();
      edges = 0;
      while (reg_ack !== 1'b0) begin
        @(posedge clk_reg);
        if (++edges > host_timeout_edges)
          fail($sformatf("reg_ack stays high before an access to %03h", r.addr));
      end
      @(posedge clk_reg);
      request_cycle = cycle;
      reg_we <= #(DRIVE_DELAY) r.write;
      reg_addr <= #(DRIVE_DELAY) r.addr;
      reg_wdata <= #(DRIVE_DELAY) r.wdata;
      reg_req <= #(DRIVE_DELAY) 1;
      if (r.write)
        shadow_write(r.addr, r.wdata);
      edges = 0;
      do begin
        @(posedge clk_reg);
        if (++edges > host_timeout_edges)
          fail($sformatf("no reg_ack for the access to %03h", r.addr));
      end while (reg_ack !== 1'b1);
      last_access_edges = edges;
      if (edges > 240 && since_reset_edges > edges)
        fail($sformatf("the access to %03h took %0d clk_reg clocks, more than a memory wait allows", r.addr, edges));
      data = reg_rdata;
      if (r.addr == ADDR_STATUS)
        status_access(r.write, r.write ? r.wdata : data, request_cycle, cycle);
      reg_req <= #(DRIVE_DELAY) 0;
      edges = 0;
      do begin
        @(posedge clk_reg);
        if (++edges > host_timeout_edges)
          fail($sformatf("reg_ack stays high after the access to %03h", r.addr));
      end while (reg_ack !== 1'b0);
      reg_we <= #(DRIVE_DELAY) 0;
      reg_addr <= #(DRIVE_DELAY) 12'(random32());
      reg_wdata <= #(DRIVE_DELAY) random32();
      host_busy = 0;
      if (r.quiet) begin
        repeat (4) @(posedge clk_core);
        noise_level = saved_noise;
      end
      host_results.push_back(data);
      host_done++;
      -> host_finished;
    end
  end

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, addr, data, ignored);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_access(0, addr, 0, data);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] want, string what = "");
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want)
      fail($sformatf("register %03h %s reads %08h, expected %08h", addr, what, got, want));
  endtask

  // A host that lowers reg_req after the given number of clk_reg edges, before reg_ack. reg_ack may
  // still rise in the edge right after, because the block took the request in the same edge.
  task automatic reg_abort(bit write, logic [11:0] addr, logic [31:0] wdata, int hold_edges,
                           output bit acknowledged);
    int edges;
    longint request_cycle;
    host_lock();
    while (reg_ack !== 1'b0)
      @(posedge clk_reg);
    @(posedge clk_reg);
    request_cycle = cycle;
    reg_we <= #(DRIVE_DELAY) write;
    reg_addr <= #(DRIVE_DELAY) addr;
    reg_wdata <= #(DRIVE_DELAY) wdata;
    reg_req <= #(DRIVE_DELAY) 1;
    acknowledged = 0;
    for (edges = 0; edges < hold_edges; edges++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1)
        acknowledged = 1;
    end
    reg_req <= #(DRIVE_DELAY) 0;
    @(posedge clk_reg);
    if (reg_ack === 1'b1)
      acknowledged = 1;
    for (edges = 0; edges < 40; edges++) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1 && reg_ack_seen === 1'b0)
        fail($sformatf("reg_ack rose %0d edges after the host withdrew its request", edges + 2));
    end
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after a withdrawn request");
    if (write && addr == ADDR_STATUS && wdata[STATUS_CLIPPED])
      clipped_model.clear(request_cycle, cycle, acknowledged);
    host_busy = 0;
  endtask

  // REGISTER HELPERS
  task automatic read_status(output logic [31:0] status, output logic [31:0] ring);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_RING_STATUS, ring);
  endtask

  // Register writes go out while the sample port carries zeros, whose envelope is 0 under any shift
  // and threshold, so the clock in which a write takes effect does not matter to the model.
  task automatic configure(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, addr, data, ignored, 1);
  endtask

  task automatic setup_detector(int shift, int open_threshold, int close_threshold, int pretrigger, int tail);
    configure(ADDR_SHIFT, shift);
    configure(ADDR_OPEN_THRESHOLD, open_threshold);
    configure(ADDR_CLOSE_THRESHOLD, close_threshold);
    configure(ADDR_PRETRIGGER, pretrigger);
    configure(ADDR_TAIL, tail);
  endtask

  task automatic set_control(bit capture_enable, bit report_enable);
    configure(ADDR_CONTROL, {30'b0, report_enable, capture_enable});
  endtask

  task automatic set_template(int t, int base, int length, int edge_sample);
    reg_write(ADDR_TEMPLATE_BASE + 12'(4 * t), base);
    reg_write(ADDR_TEMPLATE_LENGTH + 12'(4 * t), length);
    reg_write(ADDR_TEMPLATE_EDGE + 12'(4 * t), edge_sample);
  endtask

  // Masks around a trapezoid whose 50% point lies at edge_sample, with random tolerances, so that a
  // pulse of about that top misses some of them.
  task automatic load_masks(int first, int count, int edge_sample, int top, int rise, int flat, int tolerance);
    int nominal;
    int k;
    int upper;
    int lower;
    for (int n = 0; n < count; n++) begin
      k = n - edge_sample;
      if (k < -rise / 2)
        nominal = 0;
      else if (k < rise / 2)
        nominal = top / 2 + (top * k) / (rise > 0 ? rise : 1);
      else if (k < flat)
        nominal = top;
      else if (k < flat + rise)
        nominal = top - (top * (k - flat)) / (rise > 0 ? rise : 1);
      else
        nominal = 0;
      upper = nominal + random_range(tolerance / 4, tolerance);
      lower = nominal - random_range(tolerance / 4, tolerance);
      if (upper > 65535)
        upper = 65535;
      if (lower < 0)
        lower = 0;
      reg_write(ADDR_TEMPLATE_STORE + 12'((first + n) % MASK_SAMPLES), {16'(upper), 16'(lower)});
    end
  endtask

  // PULSE SHAPES
  // A trapezoid over noise: rise samples up to the top, flat samples with ripple and droop, fall
  // samples down to the noise. A first-sample overshoot is added on request.
  function automatic void make_pulse(ref int values[$], input int top, input int rise, input int flat,
                                     input int fall, input int ripple, input int droop, input int overshoot);
    int level;
    for (int k = 1; k <= rise; k++)
      values.push_back((top * k) / (rise + 1) + random_range(0, ripple));
    for (int k = 0; k < flat; k++) begin
      level = top - (droop * k) / (flat > 1 ? flat - 1 : 1) + random_range(-ripple, ripple);
      if (k == 0)
        level += overshoot;
      values.push_back(level < 0 ? 0 : level);
    end
    for (int k = fall; k >= 1; k--)
      values.push_back((top * k) / (fall + 1) + random_range(0, ripple));
  endfunction

  function automatic void add_noise(ref int values[$], input int count);
    for (int k = 0; k < count; k++)
      values.push_back(random_range(0, noise_level));
  endfunction

  // WAITING FOR THE BLOCK
  // Waits until every capture is out of the engine and every record is sent, then checks the counts
  // against the model. Pulses still open in the model at this point were dropped or are missing.
  int settle_asked;
  int settle_done;
  bit settle_expect_sent;

  task automatic settle_and_check(bit expect_sent = 1);
    settle_expect_sent = expect_sent;
    settle_asked++;
    wait (settle_done == settle_asked);
  endtask

  // The checks run in a process of their own rather than in each caller.
  initial begin
    logic [31:0] status;
    logic [31:0] ring;
    logic [31:0] pulses;
    logic [31:0] dropped;
    int open_pair;
    int tries;
    settle_asked = 0;
    settle_done = 0;
    forever begin
      wait (settle_asked > settle_done);
      wait_samples();
      repeat (64) @(posedge clk_core);
      tries = 0;
      forever begin
        read_status(status, ring);
        if (status[3:0] == 0 && (!settle_expect_sent || (ring[13:8] == 0 && status[4] == 0)))
          break;
        if (++tries > 400)
          fail($sformatf("the block does not settle: STATUS %08h RING_STATUS %08h", status, ring));
        repeat (50) @(posedge clk_core);
      end
      repeat (40) @(posedge clk_core);
      if (settle_expect_sent && receive_words.size() != 0)
        fail("a record stopped part way on the chain");
      forever begin
        open_pair = stream.next_open();
        if (open_pair < 0)
          break;
        if (!drop_allowed(open_pair))
          fail($sformatf("no record for the pulse opened at pair %0d", open_pair));
        stream.drop(open_pair);
        drops_seen++;
      end
      reg_read(ADDR_PULSE_COUNT, pulses);
      reg_read(ADDR_DROP_COUNT, dropped);
      reg_read(ADDR_RING_STATUS, ring);
      if (pulses != 32'(taken_arrival.size() % 65536))
        fail($sformatf("PULSE_COUNT %0d, expected %0d", pulses, taken_arrival.size()));
      if (dropped != 32'(drops_seen > 65535 ? 65535 : drops_seen))
        fail($sformatf("DROP_COUNT %0d, expected %0d", dropped, drops_seen));
      if (ring[5:0] != 6'(records_since_reset % RING_SLOTS) || ring[23:16] != 8'(records_since_reset % 256))
        fail($sformatf("RING_STATUS %08h after %0d records", ring, records_since_reset));
      if (ring[31:24] != 0 || ring[15:14] != 0 || ring[7:6] != 0)
        fail($sformatf("RING_STATUS %08h has bits set outside its fields", ring));
      if (status[31:6] != 0)
        fail($sformatf("STATUS %08h has bits set outside its fields", status));
      settle_done++;
    end
  end

  // Reads every word of a slot and compares it with the record written there.
  task automatic check_ring_slot(int slot);
    logic [31:0] word;
    if (!ring_known[slot])
      return;
    for (int w = 0; w < 32; w++) begin
      reg_read(ADDR_RING + 12'(32 * slot + w), word);
      if (w < RECORD_WORDS && word !== ring_shadow[slot][w])
        fail($sformatf("ring slot %0d word %0d reads %08h, expected %08h", slot, w, word, ring_shadow[slot][w]));
      if (w >= RECORD_WORDS && word !== 0)
        fail($sformatf("ring slot %0d word %0d reads %08h, expected 0", slot, w, word));
    end
  endtask

  // Reads a record that was not sent from the ring and passes it to the scoreboard in order.
  task automatic take_from_ring();
    logic [31:0] words[RECORD_WORDS];
    logic [31:0] ring;
    int slot;
    int tries;
    tries = 0;
    do begin
      reg_read(ADDR_RING_STATUS, ring);
      if (++tries > 400)
        fail("no record written to the ring");
    end while (ring[23:16] == 8'(records_since_reset % 256));
    slot = records_since_reset % RING_SLOTS;
    for (int w = 0; w < RECORD_WORDS; w++)
      reg_read(ADDR_RING + 12'(32 * slot + w), words[w]);
    check_local(words, forever_cycle);
  endtask

  // RESETS
  task automatic core_reset(real length_ns);
    drive_samples = 0;
    rst_core_n = 0;
    #(length_ns);
    reset_configuration();
    reset_scoreboard();
    pair_queue.delete();
    rst_core_n = 1;
    @(posedge clk_core);
    core_release_cycle = cycle;
  endtask

  task automatic reg_reset(real length_ns);
    rst_reg_n = 0;
    #(length_ns);
    rst_reg_n = 1;
  endtask

  task automatic both_resets(real length_ns);
    drive_samples = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    #(length_ns);
    reset_configuration();
    reset_scoreboard();
    pair_queue.delete();
    rst_core_n = 1;
    rst_reg_n = 1;
    @(posedge clk_core);
    core_release_cycle = cycle;
  endtask

  // Reads every register that a core reset sets, and checks its reset value.
  task automatic check_reset_values();
    reg_expect(ADDR_ID, ID_REVISION | 32'(lanes), "ID");
    for (logic [11:0] a = ADDR_CONTROL; a <= ADDR_TEMPLATE_SELECT; a++)
      reg_expect(a, configuration_value(a));
    for (int t = 0; t < TEMPLATES; t++)
      for (int f = 0; f < 3; f++)
        reg_expect(ADDR_TEMPLATE_BASE + 12'(4 * t + f), 0);
    reg_expect(ADDR_STATUS, 0, "STATUS");
    reg_expect(ADDR_PULSE_COUNT, 0, "PULSE_COUNT");
    reg_expect(ADDR_DROP_COUNT, 0, "DROP_COUNT");
    reg_expect(ADDR_RING_STATUS, 0, "RING_STATUS");
  endtask

  // Brings a freshly reset block to a running state: detector, one template, reports on.
  task automatic start_traffic(int shift, int pretrigger, int tail);
    drive_samples = 1;
    noise_level = 0;
    setup_detector(shift, 9000, 4000, pretrigger, tail);
    configure(ADDR_TEMPLATE_SELECT, 0);
    set_template(0, 0, 64, 12);
    noise_level = 1500;
    set_control(1, 1);
    receiver_drain_percent = 100;
  endtask

  // WORKLOAD
  // One 512-sample capture every 600 clocks: 16 history samples, a 480-sample body and a 16-sample
  // tail, with the chain idle.
  function automatic void workload_period(ref int values[$]);
    int body[$];
    add_noise(values, 2 * 600 - 2 * 240 - 4 - 2 * 100);
    values.push_back(1500);
    values.push_back(3000);
    values.push_back(4500);
    values.push_back(6500);
    values.push_back(9500);
    values.push_back(16000);
    make_pulse(body, 20000, 0, 472, 0, 500, 1500, 2500);
    foreach (body[k])
      values.push_back(body[k]);
    values.push_back(14000);
    values.push_back(10000);
    values.push_back(8000);
    values.push_back(6500);
    values.push_back(5800);
    values.push_back(5600);
    values.push_back(5600);
    values.push_back(3500);
    values.push_back(3000);
    values.push_back(1500);
    add_noise(values, 2 * 100 - 2);
  endfunction

  task automatic test_workload();
    int values[$];
    logic [31:0] dropped;
    watchdog_ns = 1_500_000;
    drive_samples = 1;
    setup_detector(2, 8000, 5000, 8, 8);
    configure(ADDR_TEMPLATE_SELECT, 0);
    set_template(0, 0, 256, 16);
    load_masks(0, 256, 16, 20000, 2, 480, 2500);
    noise_level = 1200;
    set_control(1, 1);
    check_first_beat = 1;
    repeat (200) @(posedge clk_core);

    $display("FIGURE traffic_start_ns %0d", $time);
    for (int n = 0; n < 20; n++) begin
      values.delete();
      workload_period(values);
      push_samples(values);
    end
    wait_samples();
    $display("FIGURE traffic_end_ns %0d", $time);
    settle_and_check();

    reg_read(ADDR_DROP_COUNT, dropped);
    $display("FIGURE dropped_pulses %0d", dropped);
    $display("FIGURE reported_pulses %0d", local_received);
    $display("FIGURE first_beat_cycles %0d", worst_first_beat);
    if (local_received != 20)
      fail($sformatf("%0d records for 20 pulses", local_received));
  endtask

  // THROUGHPUT
  // Captures of L samples open every 2L/LANES + 88 clocks, the engine's stated hold time, and none
  // may be dropped.
  task automatic test_throughput();
    int lengths[4] = '{32, 128, 512, 1000};
    int values[$];
    int interval;
    int body_pairs;
    logic [31:0] dropped;
    watchdog_ns = 1_500_000;
    drive_samples = 1;
    setup_detector(1, 10000, 5000, 4, 4);
    configure(ADDR_TEMPLATE_SELECT, 0);
    set_template(0, 0, 64, 8);
    load_masks(0, 64, 8, 20000, 2, 60, 3000);
    noise_level = 1500;
    set_control(1, 1);
    repeat (200) @(posedge clk_core);

    foreach (lengths[n]) begin
      interval = 2 * lengths[n] / lanes + 88;
      body_pairs = (lengths[n] - 16) / 2;
      for (int p = 0; p < 8; p++) begin
        values.delete();
        values.push_back(4000);
        values.push_back(6000);
        values.push_back(12000);
        values.push_back(20000);
        for (int k = 0; k < 2 * body_pairs - 4; k++)
          values.push_back(random_range(18000, 22000));
        values.push_back(7000);
        values.push_back(6000);
        values.push_back(2000);
        values.push_back(1000);
        add_noise(values, 2 * (interval - body_pairs - 2));
        push_samples(values);
      end
      settle_and_check();
    end
    reg_read(ADDR_DROP_COUNT, dropped);
    if (dropped != 0 || local_received != 32)
      fail($sformatf("%0d drops and %0d records for 32 pulses at the stated throughput", dropped, local_received));
  endtask

  // RANDOM
  // Generates a pulse of random shape and length, and returns an upper bound of its capture length.
  function automatic int random_pulse(ref int values[$], input int open_threshold, input int close_threshold,
                                      input int top_limit, input bit barely);
    int top;
    int rise;
    int fall;
    int flat;
    int bumps;
    int start;
    if (barely)
      top = open_threshold + open_threshold / random_range(25, 60);
    else if (top_limit >= 65535 && chance(15))
      top = random_range(70000, 300000);
    else
      top = random_range(open_threshold + open_threshold / 20, top_limit);
    rise = random_range(1, 24);
    fall = random_range(1, 24);
    flat = chance(20) ? random_range(0, 6) : random_range(7, 420);

    // history with noise above V10 and under the close threshold, where there is room between them
    start = values.size();
    add_noise(values, random_range(4, 40));
    bumps = top / 10 + 1 < close_threshold ? random_range(0, 2) : 0;
    for (int b = 0; b < bumps; b++) begin
      values.push_back(random_range(top / 10 + 1, close_threshold - 1));
      add_noise(values, random_range(1, 6));
    end
    make_pulse(values, top, rise, flat, fall, random_range(0, top / 30), random_range(0, top / 4),
               chance(30) ? random_range(0, top / 5) : 0);
    add_noise(values, random_range(2, 12));
    return values.size() - start + 130;
  endfunction

  task automatic load_random_templates();
    load_masks(0, 402, 40, 16000, 6, 220, 5000);
    load_masks(1001, 23, 4, 16000, 6, 220, 5000);
    set_template(0, 1, 48, 20);
    set_template(1, 17, 384, 60);
    set_template(2, 1001, 200, 5);
    set_template(3, 100, 300, 250);
  endtask

  task automatic test_random();
    int shifts[$];
    int values[$];
    int bound;
    int previous_bound;
    int open_threshold;
    int close_threshold;
    int top_limit;
    int gap;
    bit short_gap;
    int forwarded;
    watchdog_ns = 3_000_000;
    drive_samples = 1;
    load_random_templates();
    for (int s = 0; s <= 8; s++)
      shifts.push_back(s);
    shifts.push_back(random_range(9, 15));
    shifts.shuffle();
    receiver_drain_percent = 100;
    previous_bound = 0;
    forwarded = 0;

    foreach (shifts[n]) begin
      open_threshold = random_range(3000, 24000);
      close_threshold = open_threshold * random_range(25, 70) / 100;
      top_limit = (2 * 2048 * 2048) >> effective_shift(shifts[n]);
      if (top_limit > 65535)
        top_limit = 65535;
      if (open_threshold > top_limit / 2)
        open_threshold = top_limit / 2;
      noise_level = close_threshold / random_range(3, 10);
      gap_percent = chance(40) ? random_range(5, 30) : 0;
      setup_detector(shifts[n], open_threshold, close_threshold, n == 0 ? 31 : random_range(0, 31),
                     n == 0 ? 31 : random_range(0, 31));
      configure(ADDR_TEMPLATE_SELECT, n % TEMPLATES);
      set_control(1, 1);
      receiver_drain_percent = chance(50) ? 100 : random_range(40, 90);
      repeat (300) @(posedge clk_core);
      previous_bound = 0;
      short_gap = 0;

      for (int p = 0; p < 6; p++) begin
        values.delete();
        bound = random_pulse(values, open_threshold, close_threshold, top_limit, p == 2);
        if (bound > CAPTURE_MAX)
          bound = CAPTURE_MAX;
        push_samples(values, gap_percent);
        wait_samples();
        if (chance(20)) begin
          source_queue.push_back(random_record());
          forwarded++;
        end

        // A short gap lets the next pulse open while this one is in the engine. The gap after it is long
        // enough for both to leave the engine by their stated hold times, so no pulse is dropped.
        if (!short_gap && chance(35)) begin
          gap = random_range(8, 40);
          short_gap = 1;
        end else begin
          gap = 2 * bound / lanes + 88 + 2 * previous_bound / lanes + 88 + 64;
          short_gap = 0;
        end
        previous_bound = bound;
        push_noise(gap);
      end
      settle_and_check();
      if (source_queue.size() > 0 || forward_expected.size() > 0)
        fail("forwarded records did not all arrive");
    end
    if (forwarded_received != forwarded)
      fail($sformatf("%0d of %0d forwarded records arrived", forwarded_received, forwarded));
    for (int s = 0; s < RING_SLOTS && s < records_since_reset; s += 7)
      check_ring_slot(s);
  endtask

  // LENGTHS
  // A body of the given number of pairs, opening on its first pair and ending before a low pair.
  function automatic void body_pairs(ref int values[$], input int pairs, input int level);
    for (int k = 0; k < 2 * pairs; k++)
      values.push_back(level + random_range(-level / 20, level / 20));
  endfunction

  function automatic void low_pairs(ref int values[$], input int pairs);
    for (int k = 0; k < 2 * pairs; k++)
      values.push_back(random_range(0, 1500));
  endfunction

  task automatic push_exact(int i0, int q0, int i1, int q1);
    pair_queue.push_back('{1, i0, q0, i1, q1});
  endtask

  // Shift 0 and Q = 0 give every sample as I squared, so the capture is known before it is sent.
  task automatic tight_pulse(int base, int edge_sample, int step);
    int levels[$];
    pair_t pairs[$];
    detector scratch;
    capture c;
    measurement m;
    mask_store loose;
    template_t tmpl;
    int open_pair;
    setup_detector(0, 9500, 2000, 3, 4);
    noise_level = 0;
    tmpl = '{base: 10'(base), length: 11'd64, edge_sample: 10'(edge_sample)};
    set_template(2, base, 64, edge_sample);
    configure(ADDR_TEMPLATE_SELECT, 2);
    levels = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 20, step, 95, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 99, 100, 100,
               100, 98, 97, 93, 90, 81, 70, 55, 40, 25, 10, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int k = 0; k < levels.size(); k += 2)
      pairs.push_back('{1, levels[k], 0, levels[k + 1], 0});

    scratch = new();
    foreach (pairs[n])
      scratch.step(pairs[n].i0 * pairs[n].i0, pairs[n].i1 * pairs[n].i1, 9500, 2000, 3, 4, 1);
    open_pair = scratch.next_open();
    if (open_pair < 0 || scratch.resolve(open_pair, 6, c) != 1)
      fail("bench fault: the tight pulse does not open a capture");
    loose = new();
    m = measure(c, tmpl, loose);
    for (int k = m.first_tested; k <= m.last_tested; k++)
      if (k % 5 != 4)
        reg_write(ADDR_TEMPLATE_STORE + 12'(base + k), {16'(m.aligned[k]), 16'(m.aligned[k])});
      else if (m.aligned[k] > 0)
        reg_write(ADDR_TEMPLATE_STORE + 12'(base + k), {16'(m.aligned[k] - 1), 16'(m.aligned[k] - 1)});
      else
        reg_write(ADDR_TEMPLATE_STORE + 12'(base + k), {16'(m.aligned[k] + 1), 16'(m.aligned[k] + 1)});

    push_noise(60);
    foreach (pairs[n])
      pair_queue.push_back(pairs[n]);
    push_noise(200);
    settle_and_check();
    noise_level = 1500;
    configure(ADDR_TEMPLATE_SELECT, 1);
  endtask

  task automatic test_lengths();
    int values[$];
    logic [31:0] word;
    int records_before;
    int drops_before;
    int pulses;
    watchdog_ns = 3_000_000;
    drive_samples = 1;
    noise_level = 1500;
    setup_detector(1, 10000, 4000, 0, 0);
    configure(ADDR_TEMPLATE_SELECT, 0);
    set_template(0, 0, 96, 6);
    load_masks(0, 96, 6, 20000, 2, 1024, 6000);
    set_template(1, 0, 40, 2);
    set_control(1, 1);
    repeat (200) @(posedge clk_core);

    // one-pair body without history and tail, then with them
    values.delete();
    add_noise(values, 40);
    values.push_back(12000);
    values.push_back(8000);
    low_pairs(values, 30);
    push_samples(values);
    settle_and_check();
    configure(ADDR_PRETRIGGER, 3);
    configure(ADDR_TAIL, 2);
    configure(ADDR_TEMPLATE_SELECT, 1);

    // bodies around the guard: 2 to 12 samples, and one of 14 with the whole body above OPEN
    for (int pairs = 1; pairs <= 7; pairs++) begin
      values.delete();
      add_noise(values, 40);
      body_pairs(values, pairs, pairs == 7 ? 15000 : 9000 + 2000 * (pairs % 2));
      values[values.size() - 2 * pairs] = 12000;
      low_pairs(values, 4);
      add_noise(values, 200);
      push_samples(values);
    end
    settle_and_check();

    // 1,000, 1,024 and 1,500-sample bodies; the last two close at 1,024 samples
    configure(ADDR_PRETRIGGER, 6);
    configure(ADDR_TAIL, 4);
    configure(ADDR_TEMPLATE_SELECT, 0);
    for (int n = 0; n < 3; n++) begin
      values.delete();
      add_noise(values, 60);
      make_pulse(values, 20000, 3, n == 0 ? 994 : (n == 1 ? 1018 : 1494), 3, 600, 3000, 0);
      add_noise(values, 2 * 1100);
      push_samples(values);
    end

    // STATUS while the last one is captured, and once it has closed at 1,024 samples while its body
    // goes on: the engine takes at least 512 clocks for it
    while (pair_queue.size() > 1100 + 750 - 200)
      @(posedge clk_core);
    reg_read(ADDR_STATUS, word);
    if (word[0] !== 1'b1 || word[2:1] == 0)
      fail($sformatf("STATUS %08h while a capture is open", word));
    while (pair_queue.size() > 1100 + 750 - 560)
      @(posedge clk_core);
    reg_read(ADDR_STATUS, word);
    if (word[0] !== 1'b0 || word[3] !== 1'b1)
      fail($sformatf("STATUS %08h after a capture closed at 1,024 samples", word));
    settle_and_check();

    // PRETRIGGER and TAIL written during a body act from the next capture, and TEMPLATE_SELECT and
    // the template registers written while a capture is in the engine act from the next one it starts
    configure(ADDR_TEMPLATE_SELECT, 1);
    values.delete();
    add_noise(values, 40);
    body_pairs(values, 300, 15000);
    low_pairs(values, 12);
    add_noise(values, 2 * 400);
    push_samples(values);
    while (pair_queue.size() > 12 + 400 + 150)
      @(posedge clk_core);
    reg_write(ADDR_PRETRIGGER, 9);
    reg_write(ADDR_TAIL, 1);
    while (pair_queue.size() > 400 - 60)
      @(posedge clk_core);
    template_pinned = 1;
    pinned_select = 1;
    pinned_template = cfg_templates[1];
    reg_write(ADDR_TEMPLATE_SELECT, 0);
    reg_write(ADDR_TEMPLATE_EDGE + 12'(4 * 1), 30);
    settle_and_check();
    template_pinned = 0;
    short_pulse();
    push_noise(200);
    settle_and_check();
    set_template(1, 0, 40, 2);
    configure(ADDR_PRETRIGGER, 6);
    configure(ADDR_TAIL, 4);

    // CAPTURE_ENABLE cleared while a capture is open: it closes normally, and a pulse while it is 0
    // is neither captured nor counted
    values.delete();
    add_noise(values, 40);
    body_pairs(values, 300, 15000);
    low_pairs(values, 4);
    add_noise(values, 2 * 300);
    body_pairs(values, 20, 15000);
    low_pairs(values, 4);
    add_noise(values, 2 * 200);
    push_samples(values);
    while (pair_queue.size() > 848 - 20 - 100)
      @(posedge clk_core);
    records_before = records_since_reset;
    reg_write(ADDR_CONTROL, 32'h2);
    wait_samples();
    settle_and_check();
    if (records_since_reset - records_before != 1)
      fail("the capture open when CAPTURE_ENABLE was cleared did not close normally");
    set_control(1, 1);

    // a tail that reaches 1,024 samples: the detector is blocked, so the pulse right after it is not
    // captured until a low pair has passed
    configure(ADDR_TAIL, 31);
    records_before = records_since_reset;
    values.delete();
    add_noise(values, 60);
    body_pairs(values, 500, 20000);
    low_pairs(values, 6);
    body_pairs(values, 3, 20000);
    low_pairs(values, 40);
    body_pairs(values, 3, 20000);
    low_pairs(values, 40);
    add_noise(values, 2 * 1200);
    push_samples(values);
    settle_and_check();
    if (records_since_reset - records_before != 2)
      fail($sformatf("%0d records where a tail at 1,024 samples blocks one of three pulses",
                     records_since_reset - records_before));

    // back to back: the next pulse opens on the first pair after the tail, and one in the tail cuts it
    configure(ADDR_TAIL, 3);
    values.delete();
    add_noise(values, 60);
    body_pairs(values, 20, 15000);
    low_pairs(values, 3);
    body_pairs(values, 15, 16000);
    low_pairs(values, 20);
    add_noise(values, 600);
    body_pairs(values, 12, 17000);
    low_pairs(values, 2);
    body_pairs(values, 10, 18000);
    low_pairs(values, 20);
    add_noise(values, 600);
    push_samples(values);
    settle_and_check();

    // samples exactly on the levels of a top of 10,000 at shift 0: 1,000, 5,000 and 9,000
    setup_detector(0, 9500, 2000, 2, 3);
    configure(ADDR_TEMPLATE_SELECT, 1);
    noise_level = 400;
    push_noise(40);
    push_exact(0, 0, 30, 10);
    push_exact(50, 50, 90, 30);
    push_exact(100, 0, 0, 100);
    for (int k = 0; k < 10; k++)
      push_exact(-100, 0, 0, -100);
    push_exact(90, -30, -50, 50);
    push_exact(30, -10, 0, 0);
    push_exact(0, 0, 0, 0);
    push_exact(0, 0, 0, 0);
    push_noise(200);
    settle_and_check();

    // masks set to exactly the aligned values of a pulse known in advance, so that any rounding error
    // of the interpolation on either edge turns a hit into a miss
    tight_pulse(700, 5, 60);
    tight_pulse(801, 20, 37);

    // a top just above OPEN whose 50% level lies under CLOSE, so F50 falls in the tail
    setup_detector(1, 10000, 6000, 4, 8);
    noise_level = 1500;
    values.delete();
    add_noise(values, 40);
    make_pulse(values, 10300, 4, 60, 6, 50, 100, 0);
    add_noise(values, 300);
    push_samples(values);
    settle_and_check();

    // both buffers busy: a 1,000-sample capture is in the engine, a short one waits in the other
    // buffer, and the third pulse is dropped. It dips between the thresholds and rises again without
    // opening, and the detector opens again only after a low pair.
    setup_detector(1, 10000, 4000, 2, 2);
    configure(ADDR_TEMPLATE_SELECT, 0);
    drops_possible = 1;
    drops_before = drops_seen;
    pulses = taken_arrival.size();
    values.delete();
    add_noise(values, 40);
    body_pairs(values, 500, 20000);
    low_pairs(values, 4);
    body_pairs(values, 8, 15000);
    low_pairs(values, 4);
    body_pairs(values, 8, 15000);
    body_pairs(values, 4, 6000);
    body_pairs(values, 8, 15000);
    low_pairs(values, 2);
    add_noise(values, 2 * 2400);
    body_pairs(values, 8, 15000);
    low_pairs(values, 4);
    add_noise(values, 400);
    push_samples(values);
    settle_and_check();
    if (drops_seen - drops_before != 1 || taken_arrival.size() - pulses != 3)
      fail($sformatf("%0d pulses dropped and %0d captured where the third of four finds both buffers busy",
                     drops_seen - drops_before, taken_arrival.size() - pulses));
    drops_possible = 0;
  endtask

  // REGISTERS
  task automatic check_configuration();
    for (logic [11:0] a = ADDR_CONTROL; a <= ADDR_TEMPLATE_SELECT; a++)
      reg_expect(a, configuration_value(a));
    for (int t = 0; t < TEMPLATES; t++)
      for (int f = 0; f < 3; f++)
        reg_expect(ADDR_TEMPLATE_BASE + 12'(4 * t + f), configuration_value(ADDR_TEMPLATE_BASE + 12'(4 * t + f)));
  endtask

  task automatic short_pulse(int level = 15000);
    int values[$];
    add_noise(values, 30);
    body_pairs(values, random_range(4, 12), level);
    low_pairs(values, 4);
    push_samples(values);
  endtask

  bit ring_reader_on;
  bit ring_reader_running;
  bit ring_reader_checks;  // off while the ring holds records that the bench has not seen yet

  task automatic ring_reader();
    int slot;
    int w;
    logic [31:0] word;
    ring_reader_running = 1;
    while (ring_reader_on) begin
      slot = random_range(0, RING_SLOTS - 1);
      w = random_range(0, RECORD_WORDS - 1);
      if (!ring_reader_checks) begin
        reg_read(ADDR_RING + 12'(32 * slot + w), word);
      end else if (ring_known[slot] && (slot - records_since_reset + 2 * RING_SLOTS) % RING_SLOTS >= 4) begin
        reg_read(ADDR_RING + 12'(32 * slot + w), word);
        if (word !== ring_shadow[slot][w])
          fail($sformatf("ring slot %0d word %0d reads %08h during traffic, expected %08h", slot, w, word,
                         ring_shadow[slot][w]));
      end else begin
        @(posedge clk_reg);
      end
    end
    ring_reader_running = 0;
  endtask

  task automatic test_registers();
    logic [11:0] writable[$];
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [31:0] patterns[$];
    logic [31:0] word;
    logic [31:0] words[RECORD_WORDS];
    int slot;
    int first_seq;
    int last_seq;
    longint pulse_end;
    int longest;
    int k;
    watchdog_ns = 3_000_000;

    // reset values and read back
    check_reset_values();
    for (logic [11:0] a = ADDR_CONTROL; a <= ADDR_TEMPLATE_SELECT; a++)
      writable.push_back(a);
    for (int t = 0; t < TEMPLATES; t++)
      for (int f = 0; f < 3; f++)
        writable.push_back(ADDR_TEMPLATE_BASE + 12'(4 * t + f));
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    foreach (writable[n]) begin
      foreach (patterns[p]) begin
        reg_write(writable[n], patterns[p]);
        reg_expect(writable[n], patterns[p] & register_mask(writable[n]));
      end
      reg_write(writable[n], random32());
    end
    check_configuration();

    // read-only registers ignore writes, and the counters a write of 0 in bits 15:0
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_RING_STATUS};
    foreach (read_only[n])
      reg_write(read_only[n], 32'hFFFF_FFFF);
    reg_write(ADDR_PULSE_COUNT, 32'hFFFF_0000);
    reg_write(ADDR_DROP_COUNT, 32'hFFFF_0000);
    reg_expect(ADDR_ID, ID_REVISION | 32'(lanes), "ID");
    reg_expect(ADDR_STATUS, 0, "STATUS");
    reg_expect(ADDR_PULSE_COUNT, 0, "PULSE_COUNT");
    reg_expect(ADDR_DROP_COUNT, 0, "DROP_COUNT");
    reg_expect(ADDR_RING_STATUS, 0, "RING_STATUS");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{12'h009, 12'h00F, 12'h013, 12'h017, 12'h01B, 12'h01F, 12'h024, 12'h02F, 12'h100,
                 12'h3FF, 12'hE00, 12'hE1F, 12'hFFF};
    for (int n = 0; n < 6; n++) begin
      unmapped.push_back(12'(random_range(12'h024, 12'h3FF)));
      unmapped.push_back(12'(random_range(12'hE00, 12'hFFF)));
    end
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], random32());
      reg_expect(unmapped[n], 0, "unmapped");
    end
    check_configuration();

    // template store
    for (int n = 0; n < 24; n++) begin
      k = random_range(0, MASK_SAMPLES - 1);
      reg_write(ADDR_TEMPLATE_STORE + 12'(k), random32());
    end
    for (int m = 0; m < MASK_SAMPLES; m++)
      if (masks.known[m])
        reg_expect(ADDR_TEMPLATE_STORE + 12'(m), masks.read(m), "template store");

    // records carry CHANNEL as it is when they are written
    drive_samples = 1;
    noise_level = 0;
    setup_detector(1, 10000, 4000, 2, 2);
    configure(ADDR_TEMPLATE_SELECT, 2);
    set_template(2, 600, 48, 4);
    load_masks(600, 48, 4, 15000, 1, 40, 3000);
    noise_level = 1500;
    set_control(1, 1);
    for (int c = 0; c < 8; c++) begin
      configure(ADDR_CHANNEL, c % 4);
      short_pulse();
      settle_and_check();
    end

    // the ring: whole slots, words 20 to 31, and a slot read while it is rewritten. Words of settled
    // slots are read all along, so that register reads meet the writer and the reporter on every bank.
    ring_reader_on = 1;
    fork
      ring_reader();
    join_none
    for (int n = 0; n < 44; n++) begin
      short_pulse();
      push_noise(60);
      wait_samples();
    end
    ring_reader_on = 0;
    wait (!ring_reader_running);
    settle_and_check();
    for (int s = 0; s < 4; s++)
      check_ring_slot(random_range(0, RING_SLOTS - 1));

    // An engine that takes its full stated hold drops pulses above, so the ring may not have come round yet.
    // Records are added until the slot to be rewritten holds one that the bench knows.
    while (!ring_known[records_since_reset % RING_SLOTS]) begin
      short_pulse();
      settle_and_check();
    end
    slot = records_since_reset % RING_SLOTS;
    short_pulse();
    wait_samples();
    for (int w = 0; w < RECORD_WORDS; w++)
      reg_read(ADDR_RING + 12'(32 * slot + w), words[w]);
    settle_and_check();
    first_seq = int'(words[0][31:24]);
    last_seq = int'(words[19][31:24]);
    for (int w = 0; w < RECORD_WORDS; w++)
      if (words[w] !== ring_shadow[slot][w] && !(ring_previous_known[slot] && words[w] === ring_previous[slot][w]))
        fail($sformatf("ring word %0d read during a rewrite is %08h, from neither record", w, words[w]));
    if (first_seq == last_seq) begin
      for (int w = 0; w < RECORD_WORDS; w++)
        if (words[w] !== (first_seq == int'(ring_shadow[slot][0][31:24]) ? ring_shadow[slot][w] : ring_previous[slot][w]))
          fail("ring words from two records under one SEQ");
    end
    check_ring_slot(slot);

    // template writes against a running alignment pass: each waits for the pass to end, so the
    // record used the masks after some prefix of the writes
    noise_level = 0;
    set_template(3, 512, 256, 4);
    for (int n = 0; n < 256; n++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(512 + n), 32'hFFFF_0000);
    configure(ADDR_TEMPLATE_SELECT, 3);
    noise_level = 1500;
    repeat (200) @(posedge clk_core);
    mask_candidates.delete();
    push_noise(20);
    push_samples('{4000, 6000, 12000, 20000});
    for (int n = 0; n < 496; n++)
      pair_queue.push_back(pair_for(random_range(18000, 22000), random_range(18000, 22000)));
    push_samples('{7000, 6000, 2000, 1000});
    wait_samples();
    pulse_end = cycle;
    while (cycle < pulse_end + 1000 / lanes)
      @(posedge clk_core);
    longest = 0;
    for (int n = 0; n < 16; n++) begin
      mask_candidates.push_back(masks.copy());
      reg_write(ADDR_TEMPLATE_STORE + 12'(512 + 4 + 15 * n), 32'h0000_0000);
      if (last_access_edges > longest)
        longest = int'(last_access_edges);
    end
    settle_and_check();
    mask_candidates.delete();
    if (longest < 8)
      fail($sformatf("template writes during an alignment pass took at most %0d clk_reg edges", longest));
    for (int n = 0; n < 16; n++)
      reg_expect(ADDR_TEMPLATE_STORE + 12'(512 + 4 + 15 * n), 0, "template store");

    // a host reset with the block while the core half waits for the template port: the access ends
    // after the register half is out of reset, and its acknowledge must not answer the next request
    for (int n = 0; n < 4; n++) begin
      push_noise(20);
      push_samples('{4000, 6000, 12000, 20000});
      for (int p = 0; p < 496; p++)
        pair_queue.push_back(pair_for(random_range(18000, 22000), random_range(18000, 22000)));
      push_samples('{7000, 6000, 2000, 1000});
      wait_samples();
      pulse_end = cycle;
      while (cycle < pulse_end + 1000 / lanes + 30 * n)
        @(posedge clk_core);
      host_reset_access(0, ADDR_TEMPLATE_STORE + 12'(612 + n), 0, 10);
      settle_and_check();
    end
  endtask

  // CHAIN
  task automatic test_chain();
    logic [31:0] ring;
    logic [31:0] status;
    int forwarded;
    int most_unsent;
    int received_before;
    int drops_before;
    watchdog_ns = 3_000_000;
    drive_samples = 1;
    noise_level = 0;
    setup_detector(1, 10000, 4000, 2, 2);
    configure(ADDR_TEMPLATE_SELECT, 0);
    set_template(0, 0, 32, 3);
    load_masks(0, 32, 3, 15000, 1, 28, 3000);
    noise_level = 1500;
    set_control(1, 1);
    repeat (100) @(posedge clk_core);

    // pure forwarding: each beat crosses in two clocks
    pure_forwarding = 1;
    for (int n = 0; n < 6; n++)
      source_queue.push_back(random_record());
    while (source_queue.size() > 0 || forward_expected.size() > 0)
      @(posedge clk_core);
    pure_forwarding = 0;
    forwarded = 6;

    // forwarded and local records merged under random stalls on both links, with bursts from above
    // that keep both sides waiting, so the merge has to take turns
    source_stall_percent = 30;
    receiver_drain_percent = 50;
    check_turns = 1;
    ring_reader_on = 1;
    fork
      ring_reader();
    join_none
    for (int n = 0; n < 24; n++) begin
      short_pulse();
      for (int r = random_range(0, n % 3 == 2 ? 7 : 1); r > 0; r--) begin
        source_queue.push_back(random_record());
        forwarded++;
      end
      push_noise(random_range(20, 300));
      wait_samples();
    end
    wait_samples();
    while (source_queue.size() > 0)
      @(posedge clk_core);
    ring_reader_on = 0;
    wait (!ring_reader_running);
    settle_and_check();
    check_turns = 0;

    // a long credit stop: the ring fills with 48 unsent records, the engine waits and later pulses
    // are dropped and counted; nothing is lost or torn once credit returns
    source_stall_percent = 0;
    receiver_drain_percent = 100;
    drops_possible = 1;
    drops_before = drops_seen;
    receiver_stop = 1;
    most_unsent = 0;
    for (int n = 0; n < 64; n++) begin
      short_pulse();
      push_noise(60);
      wait_samples();
      if (n % 8 == 4) begin
        source_queue.push_back(random_record());
        forwarded++;
      end
      if (n % 8 == 7) begin
        reg_read(ADDR_RING_STATUS, ring);
        if (int'(ring[13:8]) > most_unsent)
          most_unsent = int'(ring[13:8]);
        if (ring[13:8] > 48)
          fail($sformatf("RING_STATUS counts %0d unsent records", ring[13:8]));
      end
    end
    wait_samples();
    repeat (2000) @(posedge clk_core);
    reg_read(ADDR_RING_STATUS, ring);
    if (ring[13:8] != 48 || most_unsent > 48)
      fail($sformatf("%0d unsent records after a long credit stop, expected 48", ring[13:8]));
    reg_read(ADDR_STATUS, status);
    if (status[4] != 1)
      fail($sformatf("STATUS %08h shows no report in progress while a record waits for credit after %0d beats",
                     status, receive_words.size()));
    // As the ring drains, the reporter, the writer and register reads of every bank all compete, and
    // a read that takes a bank from the writer would corrupt a record still to be sent.
    receiver_stop = 0;
    ring_reader_checks = 0;
    ring_reader_on = 1;
    fork
      ring_reader();
    join_none
    while (source_queue.size() > 0)
      @(posedge clk_core);
    repeat (1500) @(posedge clk_core);
    ring_reader_on = 0;
    wait (!ring_reader_running);
    ring_reader_checks = 1;
    settle_and_check();
    if (drops_seen == drops_before)
      fail("no pulse was dropped while the ring was full");
    drops_possible = 0;

    // REPORT_ENABLE cleared in the middle of a record: that record is finished, the queued ones stay
    // in the ring only, and reporting restarts with the next record written
    receiver_stop = 1;
    repeat (20) @(posedge clk_core);
    for (int n = 0; n < 3; n++) begin
      short_pulse();
      push_noise(100);
    end
    wait_samples();
    repeat (300) @(posedge clk_core);
    if (receive_words.size() != 8)
      fail($sformatf("%0d beats of the first record went out on 8 credits", receive_words.size()));
    received_before = local_received;
    set_control(1, 0);
    receiver_stop = 0;
    repeat (400) @(posedge clk_core);
    if (local_received != received_before + 1)
      fail($sformatf("%0d records went out after REPORT_ENABLE was cleared, expected 1",
                     local_received - received_before));
    reg_read(ADDR_RING_STATUS, ring);
    if (ring[13:8] != 0)
      fail($sformatf("%0d unsent records counted with REPORT_ENABLE cleared", ring[13:8]));
    take_from_ring();
    take_from_ring();
    for (int n = 0; n < 2; n++) begin
      short_pulse();
      push_noise(100);
      take_from_ring();
    end
    repeat (200) @(posedge clk_core);
    if (local_received != received_before + 1)
      fail("a record went out on the chain with REPORT_ENABLE cleared");
    set_control(1, 1);
    short_pulse();
    push_noise(100);
    settle_and_check();
    if (local_received != received_before + 2)
      fail("reporting did not restart with the next record after REPORT_ENABLE was set");

    // REPORT_ENABLE cleared and set again before the record on the chain ends: nothing is dropped
    receiver_stop = 1;
    repeat (20) @(posedge clk_core);
    for (int n = 0; n < 3; n++) begin
      short_pulse();
      push_noise(100);
    end
    wait_samples();
    repeat (300) @(posedge clk_core);
    if (receive_words.size() != 8)
      fail($sformatf("%0d beats of the first record went out on 8 credits", receive_words.size()));
    received_before = local_received;
    set_control(1, 0);
    set_control(1, 1);
    receiver_stop = 0;
    settle_and_check();
    if (local_received != received_before + 3)
      fail($sformatf("%0d of 3 records went out after REPORT_ENABLE was cleared and set again within a record",
                     local_received - received_before));
    if (forwarded_received != forwarded || forward_expected.size() != 0)
      fail($sformatf("%0d of %0d forwarded records arrived", forwarded_received, forwarded));

    reads_during_writes();
  endtask

  task automatic fixed_pulse();
    int values[$];
    add_noise(values, 30);
    body_pairs(values, 8, 15000);
    low_pairs(values, 4);
    push_samples(values);
    wait_samples();
  endtask

  // Ring reads while the writer and the reporter share the banks. Two records wait for credit, which
  // returns shortly before the record of a third pulse is written, so the reporter takes bank cycles
  // from the writer. Each bank is read once for each of eight successive start clocks, placed around the
  // write by the first beat of the same pulse on an idle chain.
  task automatic reads_during_writes();
    longint pulse_end;
    longint first_beat;
    int received_before;
    int slot;
    int w;
    logic [31:0] word;
    fixed_pulse();
    pulse_end = cycle;
    received_before = local_received;
    wait (local_received == received_before + 1);
    first_beat = record_log[record_log.size() - 1].start - pulse_end;

    for (int round = 0; round < 32; round++) begin
      receiver_stop = 1;
      short_pulse();
      short_pulse();
      push_noise(100);
      wait_samples();
      repeat (300) @(posedge clk_core);
      received_before = local_received;
      slot = (records_since_reset + 12) % RING_SLOTS;
      w = round % RECORD_WORDS;
      fixed_pulse();
      fork
        begin
          repeat (first_beat - 30) @(posedge clk_core);
          receiver_stop = 0;
        end
        begin
          repeat (first_beat - 27 + round / 4) @(posedge clk_core);
          reg_read(ADDR_RING + 12'(32 * slot + w), word);
          if (ring_known[slot] && word !== ring_shadow[slot][w])
            fail($sformatf("ring slot %0d word %0d reads %08h while a record is written, expected %08h", slot, w,
                           word, ring_shadow[slot][w]));
        end
      join
      wait (local_received == received_before + 3);
    end
    settle_and_check();
  endtask

  // RESETS
  bit traffic_on;
  bit generator_running;
  bit host_traffic_on;
  bit host_running;
  logic [31:0] kept_word;

  task automatic pulse_generator();
    generator_running = 1;
    while (traffic_on) begin
      short_pulse(random_range(12000, 25000));
      push_noise(random_range(40, 300));
      if (chance(25))
        source_queue.push_back(random_record());
      while (traffic_on && pair_queue.size() > 40)
        @(posedge clk_core);
    end
    generator_running = 0;
  endtask

  // Register traffic whose outcome no reset can change: ID, and a template word that is always
  // written with the same value.
  task automatic host_generator();
    logic [31:0] word;
    host_running = 1;
    while (host_traffic_on) begin
      reg_read(ADDR_ID, word);
      if (word !== (ID_REVISION | 32'(lanes)))
        fail($sformatf("ID reads %08h in register traffic", word));
      reg_write(ADDR_TEMPLATE_STORE + 12'd1000, kept_word);
      reg_read(ADDR_TEMPLATE_STORE + 12'd1000, word);
      if (word !== kept_word)
        fail($sformatf("template word 1000 reads %08h, expected %08h", word, kept_word));
    end
    host_running = 0;
  endtask

  task automatic start_background();
    traffic_on = 1;
    host_traffic_on = 1;
    fork
      pulse_generator();
      host_generator();
    join_none
    #0;
  endtask

  task automatic stop_background();
    traffic_on = 0;
    host_traffic_on = 0;
    while (generator_running || host_running)
      @(posedge clk_core);
  endtask

  // Slots that a record may have been written to, unseen by the bench, before a core reset.
  task automatic forget_unsent_slots();
    for (int n = 0; n < 3; n++)
      ring_known[(records_since_reset + n) % RING_SLOTS] = 0;
  endtask

  task automatic restart_after_core_reset();
    check_reset_values();
    for (int m = 0; m < MASK_SAMPLES; m += 97)
      if (masks.known[m])
        reg_expect(ADDR_TEMPLATE_STORE + 12'(m), masks.read(m), "template store after reset");
    for (int s = random_range(0, 22); s < RING_SLOTS; s += 23)
      check_ring_slot(s);
    start_traffic(2, 4, 3);
    repeat (100) @(posedge clk_core);
  endtask

  // One random traffic phase, then a reset at a random phase of both clocks.
  task automatic reset_in_traffic(int kind, real length_ns);
    start_background();
    repeat (random_range(800, 3000)) @(posedge clk_core);
    #(random_range(0, 7999) / 1000.0);
    if (kind != 1) begin
      traffic_on = 0;
      forget_unsent_slots();
      if (kind == 0)
        core_reset(length_ns);
      else
        both_resets(length_ns);
      stop_background();
      restart_after_core_reset();
    end else begin
      reg_reset(length_ns);
      repeat (random_range(200, 1500)) @(posedge clk_core);
      stop_background();
      settle_and_check();
      check_configuration();
    end
  endtask

  // The core reset is asserted 1 ns after the edge that raised cho_last, so the receiver sees at the next
  // edge whether the reset cleared the chain output at once.
  task automatic core_reset_at_last_beat();
    start_background();
    do begin
      @(posedge clk_core);
      #(DRIVE_DELAY);
    end while (cho_valid !== 1'b1 || cho_last !== 1'b1);
    traffic_on = 0;
    forget_unsent_slots();
    core_reset(shortest_reset);
    stop_background();
    restart_after_core_reset();
  endtask

  task automatic test_resets();
    logic [31:0] word;
    bit acknowledged;
    int kinds[$];
    watchdog_ns = 3_000_000;
    kept_word = random32();
    reg_write(ADDR_TEMPLATE_STORE + 12'd1000, kept_word);
    for (int m = 0; m < 64; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), random32());
    start_traffic(2, 4, 3);
    receiver_drain_percent = 80;
    repeat (100) @(posedge clk_core);

    // each reset alone in mid-traffic, held longer than its minimum
    reset_in_traffic(0, 400.0);
    reset_in_traffic(1, 400.0);
    core_reset_at_last_beat();

    // an access in the first clk_reg cycle after each reset ends
    reg_reset(shortest_reset);
    reg_read(ADDR_ID, word);
    if (word !== (ID_REVISION | 32'(lanes)))
      fail($sformatf("ID reads %08h in the first cycle after rst_reg_n", word));
    forget_unsent_slots();
    core_reset(shortest_reset);
    reg_write(ADDR_CHANNEL, 2);
    reg_expect(ADDR_CHANNEL, 2, "CHANNEL written in the first cycle after rst_core_n");
    forget_unsent_slots();
    both_resets(shortest_reset);
    reg_expect(ADDR_CHANNEL, 0, "CHANNEL read in the first cycle after both resets");
    restart_after_core_reset();

    // each reset at its minimum length, alone and together, from random states
    kinds = '{0, 1, 2, 0, 1, 2};
    kinds.shuffle();
    foreach (kinds[n])
      reset_in_traffic(kinds[n], shortest_reset);
    stop_background();
    settle_and_check();

    // a host that withdraws its request before reg_ack: the access is done once or not at all
    for (int hold = 1; hold <= 24; hold++) begin
      reg_abort(1, ADDR_CHANNEL, 32'(hold % 4), 1 + hold % 8, acknowledged);
      reg_read(ADDR_CHANNEL, word);
      if (word != configuration_value(ADDR_CHANNEL) && word != 32'(hold % 4))
        fail($sformatf("CHANNEL reads %0d after a withdrawn write of %0d", word, hold % 4));
      reg_write(ADDR_CHANNEL, 32'(hold % 4));
      reg_abort(0, ADDR_TEMPLATE_SELECT, 0, 1 + (hold + 3) % 8, acknowledged);
      reg_expect(ADDR_ID, ID_REVISION | 32'(lanes), "ID after a withdrawn read");
      reg_abort(1, ADDR_TEMPLATE_STORE + 12'd7, 32'hC0DE_0000 | 32'(hold), 1 + (hold + 5) % 8, acknowledged);
      reg_read(ADDR_TEMPLATE_STORE + 12'd7, word);
      if (word != masks.read(7) && word != (32'hC0DE_0000 | 32'(hold)))
        fail($sformatf("template word 7 reads %08h after a withdrawn write", word));
      reg_write(ADDR_TEMPLATE_STORE + 12'd7, word);
    end

    // a host that keeps reg_req high after reg_ack across a core reset sees its access done afresh
    held_across_core_reset(1, ADDR_CHANNEL, 3, 3);
    held_across_core_reset(0, ADDR_CHANNEL, 0, 0);
    held_across_core_reset(0, ADDR_ID, 0, ID_REVISION | 32'(lanes));
    restart_after_core_reset();
    short_pulse();
    settle_and_check();
  endtask

  task automatic held_across_core_reset(bit write, logic [11:0] addr, logic [31:0] data, logic [31:0] want);
    int edges;
    host_lock();
    @(posedge clk_reg);
    reg_we <= #(DRIVE_DELAY) write;
    reg_addr <= #(DRIVE_DELAY) addr;
    reg_wdata <= #(DRIVE_DELAY) data;
    reg_req <= #(DRIVE_DELAY) 1;
    edges = 0;
    do begin
      @(posedge clk_reg);
      if (++edges > host_timeout_edges)
        fail("no reg_ack before the core reset");
    end while (reg_ack !== 1'b1);
    repeat (3) @(posedge clk_reg);
    #(random_range(0, 39999) / 1000.0);
    forget_unsent_slots();
    core_reset(shortest_reset);
    if (write)
      shadow_write(addr, data);
    edges = 0;
    do begin
      @(posedge clk_reg);
      if (++edges > host_timeout_edges)
        fail("a request held across a core reset was not served afresh");
    end while (reg_ack !== 1'b1);
    if (!write && reg_rdata !== want)
      fail($sformatf("a read of %03h held across a core reset returned %08h, expected %08h", addr, reg_rdata,
                     want));
    reg_req <= #(DRIVE_DELAY) 0;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
    host_busy = 0;
    reg_expect(addr, want, "after a request held across a core reset");
  endtask

  // CROSSING
  // Each reset is asserted in every core clock of a register transfer, reads and writes, while the
  // host holds its request. The access must then be done with the right data once both halves are
  // out of reset.
  task automatic crossing_sweep(int kind, bit write, int offsets);
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] want;
    for (int offset = 0; offset < offsets; offset++) begin
      addr = kind == 1 ? ADDR_CHANNEL : ADDR_TEMPLATE_STORE + 12'(random_range(0, 63));
      data = kind == 1 ? 32'(random_range(0, 3)) : random32();
      want = write ? data : (kind == 1 ? configuration_value(addr) : masks.read(int'(addr - ADDR_TEMPLATE_STORE)));
      fork
        begin
          reg_access(write, addr, data, word);
        end
        begin
          @(posedge clk_reg);
          repeat (offset) @(posedge clk_core);
          #(random_range(100, 7900) / 1000.0);
          if (kind == 0)
            core_reset(shortest_reset);
          else if (kind == 1)
            reg_reset(shortest_reset);
          else
            both_resets(shortest_reset);
        end
      join
      if (!write && word !== want)
        fail($sformatf("read of %03h returned %08h across a reset at offset %0d, expected %08h", addr, word, offset,
                       want));
      reg_expect(addr, want, $sformatf("after a reset at offset %0d", offset));
      reg_expect(ADDR_ID, ID_REVISION | 32'(lanes), "ID after a reset during a transfer");
    end
  endtask

  // A host that is itself reset by rst_reg_n drops its request with it, and asks for ID once the reset
  // ends. The access cut short is done once or not at all, and ID gets its own data, never the
  // acknowledge or data of the old access.
  task automatic host_reset_access(bit write, logic [11:0] addr, logic [31:0] data, int offset);
    logic [31:0] old_value;
    logic [31:0] word;
    old_value = masks.read(int'(addr - ADDR_TEMPLATE_STORE));
    host_lock();
    while (reg_ack !== 1'b0)
      @(posedge clk_reg);
    @(posedge clk_reg);
    reg_we <= #(DRIVE_DELAY) write;
    reg_addr <= #(DRIVE_DELAY) addr;
    reg_wdata <= #(DRIVE_DELAY) data;
    reg_req <= #(DRIVE_DELAY) 1;
    repeat (offset) @(posedge clk_core);
    #(random_range(1100, 7900) / 1000.0);
    rst_reg_n = 0;
    reg_req = 0;
    #(shortest_reset);
    rst_reg_n = 1;
    host_busy = 0;
    reg_expect(ADDR_ID, ID_REVISION | 32'(lanes), "in the first access after a host reset");
    reg_read(addr, word);
    if (word !== old_value && !(write && word === data))
      fail($sformatf("template word %03h reads %08h after an access cut by a host reset at offset %0d", addr, word,
                     offset));
    reg_write(addr, word);
  endtask

  task automatic host_reset_sweep(bit write, int offsets);
    for (int offset = 0; offset < offsets; offset++)
      host_reset_access(write, ADDR_TEMPLATE_STORE + 12'(random_range(0, 63)), random32(), offset);
  endtask

  task automatic test_crossing();
    watchdog_ns = 3_000_000;
    for (int m = 0; m < 64; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), random32());
    crossing_sweep(0, 1, 64);
    crossing_sweep(0, 0, 64);
    crossing_sweep(1, 1, 64);
    crossing_sweep(1, 0, 64);
    crossing_sweep(2, 1, 28);
    crossing_sweep(2, 0, 28);
    host_reset_sweep(0, 48);
    host_reset_sweep(1, 48);
    check_reset_values();
  endtask

  // COUNTERS
  int pulse_count;  // PULSE_COUNT as the bench expects it
  int drop_count;
  localparam int LEADS = 16;  // event positions swept against a write

  task automatic expect_counters(string what);
    reg_expect(ADDR_PULSE_COUNT, 32'(pulse_count), {"PULSE_COUNT ", what});
    reg_expect(ADDR_DROP_COUNT, 32'(drop_count), {"DROP_COUNT ", what});
  endtask

  task automatic counter_write(logic [11:0] addr, logic [31:0] data);
    reg_write(addr, data);
    if (addr == ADDR_PULSE_COUNT)
      pulse_count = pulse_count_after(pulse_count, int'(data[15:0]), 1, 0);
    else
      drop_count = drop_count_after(drop_count, int'(data[15:0]), 1, 0);
  endtask

  // Shift 0 and Q = 0 give an envelope of I squared: 14400 opens, 0 is low.
  task automatic push_event();
    push_exact(120, 0, 120, 0);
  endtask

  task automatic push_zeros(int pairs);
    for (int n = 0; n < pairs; n++)
      push_exact(0, 0, 0, 0);
  endtask

  // With both buffers held busy every high pair after a low one is dropped, one drop in two clocks.
  task automatic push_drop_pulses(int count);
    for (int n = 0; n < count; n++) begin
      push_event();
      push_exact(0, 0, 0, 0);
    end
  endtask

  task automatic drop_pulses(int count);
    push_drop_pulses(count);
    wait_samples();
    repeat (16) @(posedge clk_core);
    for (int n = 0; n < count; n++)
      drop_count = drop_count_after(drop_count, 0, 0, 1);
  endtask

  // One capture of a single high pair, waited for until its record has been checked on the chain.
  task automatic capture_one();
    int received;
    received = local_received;
    push_zeros(4);
    push_event();
    push_zeros(40);
    wait_samples();
    while (local_received == received)
      @(posedge clk_core);
    pulse_count = pulse_count_after(pulse_count, 0, 0, 1);
  endtask

  // A counter write raised two clk_reg edges after lead pairs of zeros and one high pair were queued.
  // The core takes the write a few clocks after the request, so over a sweep of lead the event falls
  // before the write, in its clock and after it.
  task automatic write_against_event(logic [11:0] addr, logic [15:0] value, int lead);
    int edges;
    host_lock();
    while (reg_ack !== 1'b0)
      @(posedge clk_reg);
    @(posedge clk_reg);
    push_zeros(lead);
    push_event();
    push_zeros(8);
    @(posedge clk_reg);
    reg_we <= #(DRIVE_DELAY) 1;
    reg_addr <= #(DRIVE_DELAY) addr;
    reg_wdata <= #(DRIVE_DELAY) {16'(random32()), value};
    reg_req <= #(DRIVE_DELAY) 1;
    edges = 0;
    do begin
      @(posedge clk_reg);
      if (++edges > host_timeout_edges)
        fail($sformatf("no reg_ack for the write to %03h", addr));
    end while (reg_ack !== 1'b1);
    reg_req <= #(DRIVE_DELAY) 0;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
    reg_we <= #(DRIVE_DELAY) 0;
    host_busy = 0;
    wait_samples();
    repeat (16) @(posedge clk_core);
  endtask

  // A counter write whose request the host holds across a reset, asserted before the first clk_reg edge
  // that can take the request (offset -1), offset clk_core edges after the request, or once reg_ack has
  // been seen (after_ack). Returns when reg_ack was seen for it: 0 before the reset, 1 during it, 2 after.
  task automatic write_across_reset(bit core, logic [11:0] addr, logic [15:0] value, int offset, bit after_ack,
                                    output int seen);
    bit asserted;
    bit released;
    int edges;
    host_lock();
    while (reg_ack !== 1'b0)
      @(posedge clk_reg);
    @(posedge clk_reg);
    reg_we <= #(DRIVE_DELAY) 1;
    reg_addr <= #(DRIVE_DELAY) addr;
    reg_wdata <= #(DRIVE_DELAY) {16'hA5A5, value};
    reg_req <= #(DRIVE_DELAY) 1;
    asserted = 0;
    released = 0;
    seen = -1;
    fork
      begin
        if (after_ack) begin
          wait (seen == 0);
          repeat (2) @(posedge clk_reg);
          #(random_range(100, 39900) / 1000.0);
        end else if (offset < 0) begin
          #(DRIVE_DELAY + 2.0);
        end else begin
          repeat (offset) @(posedge clk_core);
          #(random_range(100, 7900) / 1000.0);
        end
        asserted = 1;
        if (core)
          core_reset(shortest_reset);
        else
          reg_reset(shortest_reset);
        released = 1;
      end
      begin
        edges = 0;
        do begin
          @(posedge clk_reg);
          if (++edges > host_timeout_edges)
            fail($sformatf("no reg_ack for the write to %03h across a reset", addr));
        end while (reg_ack !== 1'b1);
        seen = !asserted ? 0 : !released ? 1 : 2;
        if (after_ack) begin
          wait (released);
          do begin
            @(posedge clk_reg);
            if (++edges > host_timeout_edges)
              fail($sformatf("the write to %03h held across a reset was not served afresh", addr));
          end while (reg_ack !== 1'b1);
          seen = 2;
        end
        reg_req <= #(DRIVE_DELAY) 0;
      end
    join
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
    reg_we <= #(DRIVE_DELAY) 0;
    host_busy = 0;
  endtask

  // Withdrawn before reg_ack: taken off once or not at all, and once exactly when acknowledged. A read
  // withdrawn after it changes neither counter.
  task automatic abort_counter_write(logic [11:0] addr, int value, int hold);
    logic [31:0] word;
    int earlier;
    int once;
    bit acknowledged;
    earlier = addr == ADDR_PULSE_COUNT ? pulse_count : drop_count;
    once = addr == ADDR_PULSE_COUNT ? pulse_count_after(earlier, value, 1, 0) : drop_count_after(earlier, value, 1, 0);
    reg_abort(1, addr, 32'(value), hold, acknowledged);
    reg_read(addr, word);
    if (word != 32'(once) && (acknowledged || word != 32'(earlier)))
      fail($sformatf("register %03h reads %04h after a withdrawn write of %0d to %04h (reg_ack seen %0d)", addr, word,
                     value, earlier, acknowledged));
    if (addr == ADDR_PULSE_COUNT)
      pulse_count = int'(word);
    else
      drop_count = int'(word);
    reg_abort(0, addr, 0, hold, acknowledged);
    reg_expect(addr, word, "after a withdrawn read");
  endtask

  // Cut by rst_reg_n and served afresh: taken off once if the core half had not taken the access, which
  // is sure for a reset before the first clk_reg edge of the request, and twice once reg_ack was seen.
  task automatic reset_counter_write(logic [11:0] addr, int value, int offset, bit after_ack);
    logic [31:0] word;
    int once;
    int twice;
    int seen;
    if (addr == ADDR_PULSE_COUNT) begin
      once = pulse_count_after(pulse_count, value, 1, 0);
      twice = pulse_count_after(once, value, 1, 0);
    end else begin
      once = drop_count_after(drop_count, value, 1, 0);
      twice = drop_count_after(once, value, 1, 0);
    end
    write_across_reset(0, addr, 16'(value), offset, after_ack, seen);
    reg_read(addr, word);
    if (after_ack ? word != 32'(twice) : offset < 0 || seen == 0 ? word != 32'(once) :
        word != 32'(once) && word != 32'(twice))
      fail($sformatf("register %03h reads %04h after a write of %0d cut by rst_reg_n at offset %0d (reg_ack seen %0d), once %04h, twice %04h",
                     addr, word, value, offset, seen, once, twice));
    if (addr == ADDR_PULSE_COUNT)
      pulse_count = int'(word);
    else
      drop_count = int'(word);
  endtask

  task automatic test_counters();
    logic [31:0] word;
    logic [31:0] again;
    logic [31:0] status;
    logic [31:0] ring;
    logic [31:0] earlier;
    logic [11:0] addr;
    int value;
    int once;
    int twice;
    int seen;
    int received;
    int filled;
    bit acknowledged;
    watchdog_ns = 3_000_000;
    pulse_count = 0;
    drop_count = 0;
    for (int m = 0; m < 8; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), random32());

    // writes with no event: modulo 2^16, floored at 0, bits 31:16 ignored, the other counter kept
    expect_counters("after reset");
    counter_write(ADDR_PULSE_COUNT, 32'hABCD_0005);
    expect_counters("after a write to 0");
    counter_write(ADDR_DROP_COUNT, 32'h0000_0003);
    expect_counters("after a write below 0");
    counter_write(ADDR_PULSE_COUNT, 32'(random_range(1, 65535)));
    counter_write(ADDR_PULSE_COUNT, 32'hFFFF_0000);
    expect_counters("after a write of 0 in bits 15:0");

    // captures count on from the written value
    drive_samples = 1;
    noise_level = 0;
    setup_detector(0, 9000, 4000, 0, 0);
    configure(ADDR_TEMPLATE_SELECT, 0);
    set_template(0, 0, 8, 2);
    set_control(1, 1);
    repeat (20) @(posedge clk_core);
    for (int n = 0; n < 3; n++)
      capture_one();
    expect_counters("after captures");

    // read, captures, write back: the captures after the read stay
    reg_read(ADDR_PULSE_COUNT, earlier);
    for (int n = 0; n < 4; n++)
      capture_one();
    counter_write(ADDR_PULSE_COUNT, earlier);
    expect_counters("after a write-back of the value read before 4 captures");

    // a capture opening before, in and after the clock of the write
    for (int lead = 0; lead < LEADS; lead++) begin
      value = random_range(0, 65535);
      received = local_received;
      write_against_event(ADDR_PULSE_COUNT, 16'(value), lead);
      while (local_received == received)
        @(posedge clk_core);
      pulse_count = pulse_count_after(pulse_count, value, 1, 1);
      expect_counters($sformatf("after a write of %04h with a capture %0d pairs after the write was queued", value,
                                lead));
    end

    // no credit: 48 records fill the ring, the engine waits with the next and both buffers stay busy
    receiver_stop = 1;
    for (int s = 0; s < RING_SLOTS; s++)
      ring_known[s] = 0;
    status = 0;
    filled = 0;
    while (filled < 60 && status[2:1] != 2'b11) begin
      push_zeros(4);
      push_event();
      push_zeros(110);
      pulse_count = pulse_count_after(pulse_count, 0, 0, 1);
      wait_samples();
      if (++filled >= 48)
        read_status(status, ring);
    end
    if (status[2:1] != 2'b11 || ring[13:8] != 48)
      fail($sformatf("STATUS %08h and RING_STATUS %08h with no credit after %0d captures", status, ring, filled));
    expect_counters("with both buffers busy");

    // read, drops, write back: the drops after the read stay
    drop_pulses(300);
    reg_read(ADDR_DROP_COUNT, earlier);
    drop_pulses(37);
    counter_write(ADDR_DROP_COUNT, earlier);
    expect_counters("after a write-back of the value read before 37 drops");
    reg_read(ADDR_DROP_COUNT, earlier);
    push_drop_pulses(300);
    repeat (200) @(posedge clk_core);
    counter_write(ADDR_DROP_COUNT, earlier);
    wait_samples();
    repeat (16) @(posedge clk_core);
    drop_count = 300;
    expect_counters("after a write-back, during 300 drops, of the value read before them");

    // DROP_COUNT writes withdrawn before reg_ack and cut by rst_reg_n
    for (int hold = 1; hold <= 6; hold++)
      abort_counter_write(ADDR_DROP_COUNT, random_range(1, 16), hold);
    for (int offset = -1; offset < 11; offset++)
      reset_counter_write(ADDR_DROP_COUNT, random_range(1, 8), offset, offset == 10);

    // drops up to saturation, and PULSE_COUNT meanwhile, where no capture can open
    push_drop_pulses(65535 - drop_count + 4);
    for (int hold = 1; hold <= 6; hold++)
      abort_counter_write(ADDR_PULSE_COUNT, random_range(1, 65535), hold);
    for (int offset = -1; offset < 11; offset++)
      reset_counter_write(ADDR_PULSE_COUNT, random_range(1, 65535), offset, offset == 10);
    for (int n = 0; n < 4; n++) begin
      counter_write(ADDR_PULSE_COUNT, 32'(random32()));
      reg_read(ADDR_DROP_COUNT, earlier);
      reg_read(ADDR_PULSE_COUNT, word);
      reg_read(ADDR_DROP_COUNT, again);
      if (word != 32'(pulse_count) || again < earlier)
        fail($sformatf("PULSE_COUNT reads %04h, expected %04h, and DROP_COUNT %04h after %04h during drops", word,
                       pulse_count, again, earlier));
    end
    wait_samples();
    repeat (16) @(posedge clk_core);
    drop_count = 65535;
    expect_counters("when saturated");

    // saturated at 0xFFFF: a write takes its value off and the count goes on from there
    counter_write(ADDR_DROP_COUNT, 32'h5A5A_0010);
    expect_counters("after a write to the saturated count");
    drop_pulses(3);
    expect_counters("after a write to the saturated count and 3 drops");

    // a drop meeting a write one below saturation, before, in and after its clock
    drop_pulses(65535 - drop_count);
    counter_write(ADDR_DROP_COUNT, 1);
    for (int lead = 0; lead < LEADS; lead++) begin
      value = random_range(1, 6);
      write_against_event(ADDR_DROP_COUNT, 16'(value), lead);
      drop_count = drop_count_after(drop_count, value, 1, 1);
      expect_counters($sformatf("after a write of %0d one below saturation with a drop %0d pairs after it was queued",
                                value, lead));
      drop_pulses(value - 1);
    end

    // FFFF clears a saturated count
    drop_pulses(1);
    counter_write(ADDR_DROP_COUNT, 32'h0000_FFFF);
    expect_counters("after a write of FFFF to the saturated count");
    drop_pulses(2);
    expect_counters("after a clear and 2 drops");

    // rst_core_n with the request held: the counters restart from 0 and a write served afresh subtracts
    for (int offset = -1; offset < 11; offset++) begin
      addr = offset % 2 ? ADDR_DROP_COUNT : ADDR_PULSE_COUNT;
      value = random_range(1, 65535);
      forget_unsent_slots();
      write_across_reset(1, addr, 16'(value), offset, offset == 10, seen);
      receiver_stop = 0;
      pulse_count = 0;
      drop_count = 0;
      if (seen == 2 && addr == ADDR_PULSE_COUNT)
        pulse_count = pulse_count_after(0, value, 1, 0);
      expect_counters($sformatf("after a write of %04h across rst_core_n at offset %0d (reg_ack seen %0d)", value,
                                offset, seen));
      counter_write(ADDR_PULSE_COUNT, 32'(pulse_count));
    end

    // traffic after the resets
    drive_samples = 1;
    setup_detector(0, 9000, 4000, 0, 0);
    set_template(0, 0, 8, 2);
    set_control(1, 1);
    short_pulse();
    settle_and_check();
  endtask

  // CLIPPED
  // Shift 0 with one input at 256 gives a power of exactly 0x10000 in that lane.
  localparam int CLEAR_LEADS = 16;  // clip positions swept against a clearing write

  task automatic expect_clipped(bit want, string what);
    logic [31:0] word;
    wait_samples();
    repeat (CLIP_DELAY + 4) @(posedge clk_core);
    reg_read(ADDR_STATUS, word);
    if (word !== 32'(want) << STATUS_CLIPPED)
      fail($sformatf("STATUS reads %08h %s, expected CLIPPED %0d and the block idle", word, what, want));
  endtask

  task automatic clear_clipped();
    reg_write(ADDR_STATUS, 32'h0000_0020);
    expect_clipped(0, "after a clearing write");
  endtask

  task automatic push_clip();
    push_exact(256, 0, 0, 0);
  endtask

  // A clearing write raised two clk_reg edges after lead pairs of zeros and one clipped pair were queued. The
  // phase between the clocks is the same at every call, so over a sweep of lead the clip moves one clock at a
  // time from before the clearing clock, through it, to after it.
  task automatic clear_against_clip(int lead, output bit kept);
    logic [31:0] word;
    longint request_cycle;
    int edges;
    host_lock();
    while (reg_ack !== 1'b0)
      @(posedge clk_reg);
    @(posedge clk_reg);
    push_zeros(lead);
    push_clip();
    push_zeros(8);
    @(posedge clk_reg);
    request_cycle = cycle;
    reg_we <= #(DRIVE_DELAY) 1;
    reg_addr <= #(DRIVE_DELAY) ADDR_STATUS;
    reg_wdata <= #(DRIVE_DELAY) random32() | 32'h20;
    reg_req <= #(DRIVE_DELAY) 1;
    edges = 0;
    do begin
      @(posedge clk_reg);
      if (++edges > host_timeout_edges)
        fail("no reg_ack for the clearing write");
    end while (reg_ack !== 1'b1);
    clipped_model.clear(request_cycle, cycle, 1);
    reg_req <= #(DRIVE_DELAY) 0;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
    reg_we <= #(DRIVE_DELAY) 0;
    host_busy = 0;
    wait_samples();
    repeat (CLIP_DELAY + 4) @(posedge clk_core);
    reg_read(ADDR_STATUS, word);
    kept = word[STATUS_CLIPPED];
  endtask

  task automatic test_clipped();
    logic [31:0] word;
    bit acknowledged;
    bit kept;
    int first_kept;
    int cleared;
    int stayed;
    logic [11:0] others[$];
    watchdog_ns = 1_000_000;
    drive_samples = 1;
    noise_level = 0;
    reg_expect(ADDR_ID, 32'h0003_0000 | 32'(lanes), "ID");
    expect_clipped(0, "after reset");

    // each lane alone at shift 0; reads and writes with bit 5 clear leave it
    push_clip();
    expect_clipped(1, "after 0x10000 in lane 0");
    expect_clipped(1, "when read again");
    reg_write(ADDR_STATUS, 32'hFFFF_FFDF);
    expect_clipped(1, "after a write with bit 5 clear");
    clear_clipped();
    push_exact(0, 0, 0, -256);
    expect_clipped(1, "after 0x10000 in lane 1");
    clear_clipped();
    push_exact(142, 213, -213, -142);
    expect_clipped(0, "after 65,533 in both lanes");

    // shift 3: 0xFFFF exactly does not clip, 0x10000 does
    configure(ADDR_SHIFT, 3);
    push_exact(300, 659, -659, -300);
    expect_clipped(0, "after 0xFFFF in both lanes at shift 3");
    push_exact(101, -717, 0, 0);
    expect_clipped(1, "after 0x10000 in lane 0 at shift 3");
    clear_clipped();
    push_exact(0, 0, -717, 101);
    expect_clipped(1, "after 0x10000 in lane 1 at shift 3");
    clear_clipped();

    // full scale: both inputs at -2048 give 2^23, which clips at shift 7 and not at 8 or above
    configure(ADDR_SHIFT, 7);
    push_exact(2047, -2047, -2047, 2047);
    expect_clipped(0, "after 2 x 2047^2 in both lanes at shift 7");
    push_exact(-2048, -2048, 0, 0);
    expect_clipped(1, "after -2048, -2048 in lane 0 at shift 7");
    clear_clipped();
    push_exact(0, 0, -2048, -2048);
    expect_clipped(1, "after -2048, -2048 in lane 1 at shift 7");
    clear_clipped();
    configure(ADDR_SHIFT, 8);
    push_exact(-2048, -2048, -2048, -2048);
    expect_clipped(0, "after -2048, -2048 in both lanes at shift 8");
    configure(ADDR_SHIFT, 15);
    push_exact(-2048, -2048, -2048, -2048);
    expect_clipped(0, "after -2048, -2048 in both lanes at shift 15");
    configure(ADDR_SHIFT, 0);

    // clocks without smp_valid are not taken, although the last power taken still clips
    gap_percent = 100;
    push_exact(-2048, -2048, -2048, -2048);
    expect_clipped(1, "after -2048, -2048 in both lanes at shift 0");
    clear_clipped();
    pair_queue.push_back('{0, -2048, -2048, 256, 0});
    expect_clipped(0, "after clipped values without smp_valid");
    gap_percent = 0;

    // writes elsewhere with bit 5 set leave it, and no other address reads it
    push_clip();
    others = '{12'h000, 12'h022, 12'h023, 12'h030, 12'h060, 12'h3E0, 12'hE20};
    foreach (others[n])
      reg_write(others[n], 32'hFFFF_FFFF);
    expect_clipped(1, "after writes with bit 5 set to other addresses");
    others = '{12'h030, 12'h040, 12'h060, 12'h3E0, 12'hE00, 12'hE20};
    foreach (others[n])
      reg_expect(others[n], 0, "unmapped, with CLIPPED set");
    reg_expect(ADDR_ID, 32'h0003_0000 | 32'(lanes), "with CLIPPED set");

    // a read withdrawn before reg_ack leaves it; a withdrawn clear is done once or not at all
    reg_abort(0, ADDR_STATUS, 0, 2, acknowledged);
    expect_clipped(1, "after a withdrawn read");
    reg_abort(1, ADDR_STATUS, 32'hFFFF_FFDF, 2, acknowledged);
    expect_clipped(1, "after a withdrawn write with bit 5 clear");
    cleared = 0;
    stayed = 0;
    for (int hold = 1; hold <= 4; hold++) begin
      push_clip();
      wait_samples();
      repeat (CLIP_DELAY + 4) @(posedge clk_core);
      reg_abort(1, ADDR_STATUS, 32'h0000_0020, hold, acknowledged);
      reg_read(ADDR_STATUS, word);
      if (word[STATUS_CLIPPED]) begin
        if (acknowledged)
          fail("a withdrawn clearing write was acknowledged and left CLIPPED set");
        stayed++;
      end else begin
        cleared++;
      end
    end
    $display("withdrawn clearing writes: %0d cleared, %0d left CLIPPED set", cleared, stayed);
    if (word[STATUS_CLIPPED])
      clear_clipped();

    // a clip before, in and after the clearing clock: the first clip that stays set met the write in its clock
    first_kept = -1;
    for (int lead = 0; lead < CLEAR_LEADS; lead++) begin
      clear_against_clip(lead, kept);
      if (kept && first_kept < 0)
        first_kept = lead;
      if (!kept && first_kept >= 0)
        fail($sformatf("a clip %0d pairs after the write was queued was cleared, one at %0d stayed", lead,
                       first_kept));
      if (kept)
        clear_clipped();
    end
    if (first_kept <= 0)
      fail($sformatf("the sweep of clips against a clearing write did not span its clock (first kept %0d)",
                     first_kept));
    $display("clip in the clearing clock at lead %0d", first_kept);

    // rst_reg_n alone leaves it, rst_core_n clears it
    push_clip();
    expect_clipped(1, "before the resets");
    reg_reset(shortest_reset);
    expect_clipped(1, "after rst_reg_n alone");
    core_reset(shortest_reset);
    drive_samples = 1;
    expect_clipped(0, "after rst_core_n");
    push_clip();
    expect_clipped(1, "after a clip following rst_core_n");
    both_resets(shortest_reset);
    expect_clipped(0, "after both resets");
  endtask

  // PARTS AFTER A LOCKED RUN
  // The checks below follow a locked run in the same simulation. Both resets and the bench's own settings
  // give each of them the start that it would have after power-on, apart from the template store.
  task automatic fresh_start();
    logic [31:0] word;
    stop_background();
    ring_reader_on = 0;
    wait (!ring_reader_running);
    test_mode = 0;
    forget_unsent_slots();
    both_resets(shortest_reset);
    for (int s = 0; s < RING_SLOTS; s++) begin
      ring_known[s] = 0;
      ring_previous_known[s] = 0;
    end
    gap_percent = 0;
    source_stall_percent = 0;
    pure_forwarding = 0;
    receiver_drain_percent = 100;
    receiver_stop = 0;
    drops_possible = 0;
    check_first_beat = 0;
    check_turns = 0;
    template_pinned = 0;
    ring_reader_checks = 1;
    noise_level = 0;
    reg_read(ADDR_ID, word);
  endtask

  // HISTORY AFTER A CORE RESET
  // The capture that opens with the first enabled pair has no history. OPEN_THRESHOLD and CLOSE_THRESHOLD at 0
  // make every pair high and none low, so the capture opens in the first clock of CAPTURE_ENABLE and closes
  // truncated. The port carries zeros meanwhile, so the clock in which each write acts does not change the record.
  task automatic open_at_enable();
    noise_level = 0;
    settle_and_check();
    configure(ADDR_PRETRIGGER, 31);
    configure(ADDR_OPEN_THRESHOLD, 0);
    configure(ADDR_CLOSE_THRESHOLD, 0);
    set_control(1, 1);
    set_control(0, 1);
    settle_and_check();
    configure(ADDR_OPEN_THRESHOLD, 9000);
    configure(ADDR_CLOSE_THRESHOLD, 4000);
  endtask

  // rst_core_n at its minimum length in the middle of captures with the history full, or in odd rounds
  // CAPTURE_ENABLE cleared and set again, before a capture that opens with the first enabled pair.
  task automatic test_core_reset();
    watchdog_ns = 3_000_000;
    kept_word = random32();
    reg_write(ADDR_TEMPLATE_STORE + 12'd1000, kept_word);
    for (int m = 0; m < 64; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), random32());

    for (int round = 0; round < 16; round++) begin
      start_traffic(2, 31, 3);
      start_background();
      repeat (random_range(300, 2500)) @(posedge clk_core);
      #(random_range(0, int'(core_period * 1000.0) - 1) / 1000.0);
      traffic_on = 0;
      if (round % 2 == 0) begin
        forget_unsent_slots();
        core_reset(shortest_reset);
        stop_background();
        check_reset_values();
      end else begin
        stop_background();
        set_control(0, 1);
      end
      drive_samples = 1;
      open_at_enable();
    end
  endtask

  // REGISTER RESET ACROSS A TRANSFER
  // The host holds a read across rst_reg_n, which is asserted a given time after the request rose. The read
  // must be served afresh with its own data, and the next accesses too.
  task automatic register_reset_at(logic [11:0] addr, logic [31:0] want, real delay_ns, real length_ns,
                                   string what);
    logic [31:0] word;
    fork
      reg_read(addr, word);
      begin
        @(posedge reg_req);
        #(delay_ns);
        reg_reset(length_ns);
      end
    join
    if (word !== want)
      fail($sformatf("read of %03h returned %08h across a register reset %s, expected %08h", addr, word, what,
                     want));
    reg_expect(ADDR_PRETRIGGER, configuration_value(ADDR_PRETRIGGER), {"after a register reset ", what});
    reg_expect(ADDR_ID, ID_REVISION | 32'(lanes), {"after a register reset ", what});
  endtask

  // rst_reg_n at its minimum length and up to 1.5 clk_core periods longer, asserted at 120 points a third of a
  // clk_core period apart from the rise of the request, on ID and on a template word, once in functional mode
  // and once in test mode, where the pin drives the reset directly. Then eight resets land while a template
  // read waits for the end of an alignment pass.
  task automatic test_register_reset();
    logic [11:0] addr;
    logic [31:0] want;
    longint pulse_end;
    watchdog_ns = 3_000_000;
    drive_samples = 1;
    noise_level = 0;
    setup_detector(1, 10000, 4000, 2, 2);
    set_template(3, 512, 256, 4);
    for (int n = 0; n < 256; n++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(512 + n), 32'hFFFF_0000);
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(612 + n), 32'hC0DE_0000 | 32'(n));
    configure(ADDR_TEMPLATE_SELECT, 3);
    noise_level = 1500;
    set_control(1, 1);

    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      for (int offset = 0; offset < 120; offset++) begin
        addr = offset % 2 ? ADDR_TEMPLATE_STORE + 12'(612 + offset % 8) : ADDR_ID;
        want = offset % 2 ? masks.read(612 + offset % 8) : ID_REVISION | 32'(lanes);
        register_reset_at(addr, want, offset * core_period / 3.0 + 0.25, shortest_reset + (offset % 4) * core_period / 2.0,
                          $sformatf("at offset %0d in mode %0d", offset, mode));
      end
    end
    test_mode = 0;

    for (int n = 0; n < 8; n++) begin
      push_noise(20);
      push_samples('{4000, 6000, 12000, 20000});
      for (int p = 0; p < 496; p++)
        pair_queue.push_back(pair_for(random_range(18000, 22000), random_range(18000, 22000)));
      push_samples('{7000, 6000, 2000, 1000});
      wait_samples();
      pulse_end = cycle;
      while (cycle < pulse_end + 1000 / lanes)
        @(posedge clk_core);
      register_reset_at(ADDR_TEMPLATE_STORE + 12'(612 + n), masks.read(612 + n), 30.0 + 120.0 * n, shortest_reset,
                        $sformatf("during an alignment pass, %0d ns after the request", 30 + 120 * n));
      settle_and_check();
    end
  endtask

  // RING READS AGAINST THE WRITER AND THE REPORTER
  // Host reads of the three newest records while short pulses keep the writer and the reporter on every bank,
  // with the receiver draining at random. Each word must equal the word that the chain carried.
  task automatic test_ring_reads();
    logic [31:0] word;
    int slot;
    int w;
    watchdog_ns = 3_000_000;
    for (int m = 0; m < 64; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), random32());
    start_traffic(2, 6, 4);
    receiver_drain_percent = 70;
    traffic_on = 1;
    fork
      pulse_generator();
    join_none
    #0;
    for (int access = 0; access < 600; access++) begin
      if (records_since_reset < 3) begin
        reg_read(ADDR_ID, word);
        continue;
      end
      slot = (records_since_reset - 1 - random_range(0, 2)) % RING_SLOTS;
      w = random_range(0, RECORD_WORDS - 1);
      reg_read(ADDR_RING + 12'(32 * slot + w), word);
      if (ring_known[slot] && word !== ring_shadow[slot][w])
        fail($sformatf("ring slot %0d word %0d reads %08h among the newest records, the chain carried %08h", slot, w,
                       word, ring_shadow[slot][w]));
    end
    traffic_on = 0;
    while (generator_running)
      @(posedge clk_core);
    settle_and_check();
  endtask

  // WINDOWS
  // Each pass ends in one window, with misses in it, and the pass after it ends a window lower, so a count that
  // is written after its pass or kept from the pass before shows in the next record. The template of window w
  // has 16(w + 1) samples with its edge 8 samples before window w, and its base maps that window onto mask
  // samples 0 to 15, so a short pulse tests the window and 128 mask samples, all 0, serve every pass. Every
  // tested sample of the pulse misses. The sweep starts at window 63, and a last pass leaves window 0 untested.
  task automatic test_windows();
    int values[$];
    int received;
    watchdog_ns = 3_000_000;
    drive_samples = 1;
    noise_level = 0;
    setup_detector(0, 9000, 4000, 0, 0);
    for (int m = -64; m < 64; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'((m + MASK_SAMPLES) % MASK_SAMPLES), 32'h0000_0000);
    set_template(1, 0, 64, 24);
    configure(ADDR_TEMPLATE_SELECT, 0);
    set_control(1, 1);

    for (int w = WINDOWS - 1; w >= -1; w--) begin
      if (w >= 0)
        set_template(0, (MASK_SAMPLES - WINDOW_SIZE * w) % MASK_SAMPLES, WINDOW_SIZE * (w + 1),
                     w > 0 ? WINDOW_SIZE * w - 8 : 0);
      else
        configure(ADDR_TEMPLATE_SELECT, 1);
      received = local_received;
      values.delete();
      add_noise(values, 8);
      make_pulse(values, 20000, 2, 40, 2, 500, 0, 0);
      add_noise(values, 16);
      push_samples(values);
      while (local_received == received)
        @(posedge clk_core);
    end
    settle_and_check();
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 40.0;
    shortest_reset = 4.0 * reg_period;
    rng = new(32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B));
    watchdog_ns = 0;
    $timeformat(-9, 1, " ns", 0);

    // reset state of everything the bench drives or keeps
    cycle = 0;
    receiver_reset_sync = 0;
    source_credit = 0;
    source_beat = 0;
    credit_pulses_seen = 0;
    first_credit_cycle = 0;
    core_release_cycle = 0;
    last_access_edges = 0;
    traffic_on = 0;
    generator_running = 0;
    ring_reader_on = 0;
    ring_reader_running = 0;
    ring_reader_checks = 1;
    template_pinned = 0;
    pinned_select = 0;
    pinned_template = '0;
    host_traffic_on = 0;
    host_running = 0;
    kept_word = 0;
    forever_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    checks_on = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    smp_valid = 0;
    smp_i0 = 0;
    smp_q0 = 0;
    smp_i1 = 0;
    smp_q1 = 0;
    chi_valid = 0;
    chi_last = 0;
    chi_data = 0;
    cho_credit = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    drive_samples = 0;
    noise_level = 0;
    gap_percent = 0;
    source_stall_percent = 0;
    source_sent = 0;
    pure_forwarding = 0;
    receiver_drain_percent = 100;
    receiver_stop = 0;
    local_received = 0;
    forwarded_received = 0;
    host_busy = 0;
    host_timeout_edges = 2000;
    drops_possible = 0;
    check_first_beat = 0;
    check_turns = 0;
    worst_first_beat = 0;
    worst_first_beat_length = 0;
    lanes = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    since_reset_edges = 0;
    for (int s = 0; s < RING_SLOTS; s++) begin
      ring_known[s] = 0;
      ring_previous_known[s] = 0;
    end
    masks = new();
    stream = new();
    clipped_model = new();
    clipped_reads = 0;
    reset_configuration();
    reset_scoreboard();
    watchdog_ns = 4_000_000;

    // power-on reset
    #(200.3);
    checks_on = 1;
    rst_reg_n = 1;
    #(13.1);
    rst_core_n = 1;
    @(posedge clk_core);
    core_release_cycle = cycle;
    reg_read(ADDR_ID, lanes_word);
    lanes = int'(lanes_word[3:0]);
    if (lanes_word[31:16] != ID_REVISION[31:16] || lanes < 1 || lanes > 2)
      fail($sformatf("ID reads %08h", lanes_word));

    case (test_name)
      "workload": test_workload();
      "throughput": test_throughput();
      "random": test_random();
      "lengths": begin
        test_lengths();
        fresh_start();
        test_windows();
      end
      "registers": test_registers();
      "chain": begin
        test_chain();
        fresh_start();
        test_ring_reads();
      end
      "resets": begin
        test_resets();
        fresh_start();
        test_core_reset();
      end
      "crossing": begin
        test_crossing();
        fresh_start();
        test_register_reset();
      end
      "counters": test_counters();
      "clipped": test_clipped();
      "core_reset": test_core_reset();
      "register_reset": test_register_reset();
      "ring_reads": test_ring_reads();
      "windows": test_windows();
      default: fail({"unknown test ", test_name});
    endcase

    $display("STATUS reads in which the model required CLIPPED: %0d", clipped_reads);
    $display("BENCH PASS");
    $finish;
  end

endmodule
