// Random pulse trains for the side-by-side run: drooping, shortest, longest and back-to-back pulses, each
// spaced just beyond the slower engine.
module random_tb;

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

  // Inputs change this long after the clock edge, clear of the block's gated registers
  localparam real DRIVE_DELAY = 1.0;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CONTROL         = 12'h001;
  localparam logic [11:0] ADDR_CHANNEL         = 12'h002;
  localparam logic [11:0] ADDR_SHIFT           = 12'h003;
  localparam logic [11:0] ADDR_OPEN_THRESHOLD  = 12'h004;
  localparam logic [11:0] ADDR_CLOSE_THRESHOLD = 12'h005;
  localparam logic [11:0] ADDR_PRETRIGGER      = 12'h006;
  localparam logic [11:0] ADDR_TAIL            = 12'h007;
  localparam logic [11:0] ADDR_TEMPLATE_SELECT = 12'h008;
  localparam logic [11:0] ADDR_TEMPLATE_BASE   = 12'h010;
  localparam logic [11:0] ADDR_STATUS          = 12'h020;
  localparam logic [11:0] ADDR_PULSE_COUNT     = 12'h021;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h022;
  localparam logic [11:0] ADDR_RING_STATUS     = 12'h023;
  localparam logic [11:0] ADDR_TEMPLATE_STORE  = 12'h400;
  localparam logic [11:0] ADDR_RING            = 12'h800;

  localparam int OPEN_LEVEL  = 3000;
  localparam int CLOSE_LEVEL = 2000;
  localparam int SHIFT       = 6;

  // RUN CONTROL
  real    core_period;
  int     seed;
  longint cycle;
  bit     failed;

  function automatic void fail(string message);
    $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "BENCH FAIL");
  endfunction

  // Our own generator, so that a seed repeats whatever the simulator does with $urandom
  int unsigned state;

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  // The chain's source and receiver draw from a generator of their own, because they draw in clocks that depend
  // on the block's timing, and the pulse train must stay the same whatever the RTL does.
  int unsigned chain_state;

  function automatic int unsigned chain_next();
    chain_state ^= chain_state << 13;
    chain_state ^= chain_state >> 17;
    chain_state ^= chain_state << 5;
    return chain_state;
  endfunction

  function automatic bit chain_chance(int percent);
    return chain_next() % 100 < percent;
  endfunction

  // The low pairs that wait for the engines draw from a third generator, since their number depends on the
  // engine time.
  int unsigned spacing_state;

  function automatic int unsigned spacing_next();
    spacing_state ^= spacing_state << 13;
    spacing_state ^= spacing_state >> 17;
    spacing_state ^= spacing_state << 5;
    return spacing_state;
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

  initial begin
    clk_reg = 0;
    #(3.7);
    forever begin
      clk_reg = ~clk_reg;
      #(20.0);
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  initial begin
    #(20_000_000.0);
    fail("watchdog after 20 ms");
  end

  // REGISTER HOST
  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    @(posedge clk_reg);
    reg_we    <= #(DRIVE_DELAY) write;
    reg_addr  <= #(DRIVE_DELAY) addr;
    reg_wdata <= #(DRIVE_DELAY) data;
    reg_req   <= #(DRIVE_DELAY) 1'b1;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_req <= #(DRIVE_DELAY) 1'b0;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  // CHAIN SOURCE
  // Records from above carry different bytes at the SEQ places of words 0 and 19, so they are told apart from
  // the block's own records at the receiver.
  logic [31:0] source_queue[$];
  logic [31:0] forwarded_sent[$];
  int          source_credit;
  int          source_stall_percent;
  int          source_records;

  task automatic queue_forwarded_record();
    logic [31:0] word;
    for (int w = 0; w < 20; w++) begin
      word = next();
      if (w == 19)
        word[31:24] = source_queue[source_queue.size() - 19][31:24] ^ 8'h5A;
      source_queue.push_back(word);
    end
    source_records++;
  endtask

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      source_credit = 0;
      chi_valid <= 1'b0;
      chi_last  <= 1'b0;
      chi_data  <= '0;
    end else begin
      if (chi_credit === 1'b1)
        source_credit++;
      if (source_queue.size() > 0 && source_credit > 0 && !chain_chance(source_stall_percent)) begin
        chi_valid <= #(DRIVE_DELAY) 1'b1;
        chi_last  <= #(DRIVE_DELAY) (source_queue.size() - 1) % 20 == 0;
        chi_data  <= #(DRIVE_DELAY) source_queue[0];
        forwarded_sent.push_back(source_queue.pop_front());
        source_credit--;
      end else begin
        chi_valid <= #(DRIVE_DELAY) 1'b0;
        chi_last  <= #(DRIVE_DELAY) 1'b0;
        chi_data  <= #(DRIVE_DELAY) chain_next();
      end
    end
  end

  // CHAIN RECEIVER
  logic [2:0]  receiver_reset_sync;
  int          receiver_wait;
  int          receiver_fill;
  int          credits_owed;
  int          drain_percent;
  logic [31:0] receive_words[$];
  int          local_records;
  int          forwarded_records;
  int          length_two;
  int          truncated;
  int          cut;
  int          short_body;
  int          drooping;
  int          f90_missing;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      receiver_reset_sync <= '0;
    else
      receiver_reset_sync <= {receiver_reset_sync[1:0], 1'b1};
  end

  task automatic record_received();
    logic [31:0] word0;
    logic [31:0] word19;
    word0 = receive_words[0];
    word19 = receive_words[19];
    if (word0[31:24] == word19[31:24]) begin
      local_records++;
      if (word0[19:9] == 11'd2)
        length_two++;
      if (word0[0])
        truncated++;
      if (word0[1])
        short_body++;
      if (word0[8])
        cut++;
      if (receive_words[18][15:6] != 0 && !word0[6])
        drooping++;
      if (word0[6])
        f90_missing++;
    end else begin
      if (forwarded_sent.size() < 20)
        fail("a record from above arrived that was never sent");
      for (int w = 0; w < 20; w++)
        if (receive_words[w] !== forwarded_sent[w])
          fail($sformatf("forwarded word %0d is %08h, sent %08h", w, receive_words[w], forwarded_sent[w]));
      for (int w = 0; w < 20; w++)
        void'(forwarded_sent.pop_front());
      forwarded_records++;
    end
  endtask

  always @(posedge clk_core) begin
    if (!receiver_reset_sync[2]) begin
      receiver_wait = 0;
      receiver_fill = 0;
      credits_owed = 0;
      receive_words.delete();
      cho_credit <= #(DRIVE_DELAY) 1'b0;
    end else begin
      if (cho_valid === 1'b1) begin
        if (receiver_fill >= 8)
          fail("receiver buffer overflow");
        if (cho_last !== (receive_words.size() == 19))
          fail($sformatf("cho_last is %b on beat %0d", cho_last, receive_words.size()));
        receiver_fill++;
        receive_words.push_back(cho_data);
        if (receive_words.size() == 20) begin
          record_received();
          receive_words.delete();
        end
      end
      if (receiver_wait < 4) begin
        receiver_wait++;
        if (receiver_wait == 4)
          credits_owed = 8;
      end
      if (receiver_fill > 0 && chain_chance(drain_percent)) begin
        receiver_fill--;
        credits_owed++;
      end
      if (receiver_wait == 4 && credits_owed > 0) begin
        cho_credit <= #(DRIVE_DELAY) 1'b1;
        credits_owed--;
      end else begin
        cho_credit <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // SAMPLES
  int gap_percent;

  function automatic int isqrt(longint value);
    longint root;
    root = 0;
    for (longint b = 4096; b > 0; b >>= 1)
      if ((root + b) * (root + b) <= value)
        root += b;
    return int'(root);
  endfunction

  // I and Q whose power, shifted right by SHIFT, comes close to the envelope asked for
  function automatic void iq_for(int envelope, output logic [11:0] i, output logic [11:0] q);
    longint power;
    int a;
    int b;
    if (envelope < 0)
      envelope = 0;
    if (envelope > 65000)
      envelope = 65000;
    power = (longint'(envelope) << SHIFT) + longint'(range(0, (1 << SHIFT) - 1));
    a = isqrt(power * longint'(range(0, 256)) / 256);
    b = isqrt(power - longint'(a) * a);
    if (a > 2047)
      a = 2047;
    if (b > 2047)
      b = 2047;
    i = 12'(chance(50) ? -a : a);
    q = 12'(chance(50) ? -b : b);
  endfunction

  task automatic pair(int first, int second);
    logic [11:0] i0;
    logic [11:0] q0;
    logic [11:0] i1;
    logic [11:0] q1;
    while (chance(gap_percent)) begin
      @(posedge clk_core);
      smp_valid <= #(DRIVE_DELAY) 1'b0;
      smp_i0    <= #(DRIVE_DELAY) 12'(next());
    end
    iq_for(first, i0, q0);
    iq_for(second, i1, q1);
    @(posedge clk_core);
    smp_valid <= #(DRIVE_DELAY) 1'b1;
    smp_i0    <= #(DRIVE_DELAY) i0;
    smp_q0    <= #(DRIVE_DELAY) q0;
    smp_i1    <= #(DRIVE_DELAY) i1;
    smp_q1    <= #(DRIVE_DELAY) q1;
  endtask

  task automatic quiet(int pairs);
    for (int n = 0; n < pairs; n++)
      pair(range(0, CLOSE_LEVEL / 4), range(0, CLOSE_LEVEL / 4));
  endtask

  task automatic idle();
    @(posedge clk_core);
    smp_valid <= #(DRIVE_DELAY) 1'b0;
  endtask

  // A pulse rises over rise_samples, droops linearly by droop_permille of its top over the body and falls over
  // fall_samples. Noise is in permille of the top.

  task automatic pulse(int rise_samples, int body_samples, int top, int droop_permille, int fall_samples,
                       int noise_permille);
    int total;
    int envelope[2];
    int k;
    total = rise_samples + body_samples + fall_samples;
    k = 0;
    while (k < total) begin
      for (int s = 0; s < 2; s++) begin
        int level;
        if (k < rise_samples)
          level = top * (k + 1) / (rise_samples + 1);
        else if (k < rise_samples + body_samples)
          level = top - int'(longint'(top) * droop_permille * (k - rise_samples) / (1000 * body_samples));
        else if (k < total)
          level = (top - top * droop_permille / 1000) * (total - k) / (fall_samples + 1);
        else
          level = 0;
        if (k >= rise_samples && k < rise_samples + body_samples && noise_permille > 0)
          level += top * range(-noise_permille, noise_permille) / 1000;
        envelope[s] = level;
        k++;
      end
      pair(envelope[0], envelope[1]);
    end
  endtask

  // SEGMENTS
  // Every pulse opens once both engines have been idle for more pairs than the pre-trigger history holds, so
  // its record cannot depend on how long either engine takes. Drop bursts are left to the project's own cases.
  int pretrigger_pairs;

  task automatic set_capture(int pretrigger, int tail);
    idle();
    reg_write(ADDR_PRETRIGGER, 32'(pretrigger));
    reg_write(ADDR_TAIL, 32'(tail));
    pretrigger_pairs = pretrigger;
    repeat (pretrigger + 1)
      low_pair();
  endtask

  // Low pairs until both engines are idle with both buffers free, then one more than the history holds
  int spacing_pairs;

  task automatic low_pair();
    @(posedge clk_core);
    smp_valid <= #(DRIVE_DELAY) 1'b1;
    smp_i0    <= #(DRIVE_DELAY) 12'(spacing_next() % 32);
    smp_q0    <= #(DRIVE_DELAY) 12'(spacing_next() % 32);
    smp_i1    <= #(DRIVE_DELAY) 12'(spacing_next() % 32);
    smp_q1    <= #(DRIVE_DELAY) 12'(spacing_next() % 32);
    spacing_pairs++;
  endtask

  task automatic settle();
    // the last pulse's pairs are still in the block's pipeline when the bench is done with them
    repeat (8)
      low_pair();
    while (dut.both_idle !== 1'b1)
      low_pair();
    repeat (pretrigger_pairs + 1)
      low_pair();
  endtask

  // The 90% level of a linear droop D (as a fraction of the start) is crossed at (0.1 + 0.45 D) / D of the
  // body, so a droop of 25 to 45% puts F90 between 55 and 85% of the body, far from the falling edge.
  task automatic drooping_pulses(int count);
    set_capture(range(0, 31), range(0, 8));
    for (int n = 0; n < count; n++) begin
      pulse(range(1, 12), range(60, 900), range(12000, 60000), range(250, 450), range(1, 12), range(0, 3));
      settle();
    end
  endtask

  task automatic shortest_pulses(int count);
    set_capture(0, 0);
    for (int n = 0; n < count; n++) begin
      if (chance(50))
        pair(range(OPEN_LEVEL, 60000), range(0, CLOSE_LEVEL - 1));
      else
        pair(range(0, CLOSE_LEVEL - 1), range(OPEN_LEVEL, 60000));
      settle();
    end
  endtask

  task automatic longest_pulses(int count);
    set_capture(31, 31);
    for (int n = 0; n < count; n++) begin
      pulse(range(0, 6), range(880, 1100), range(8000, 60000), range(0, 300), range(0, 6), range(0, 20));
      settle();
    end
  endtask

  // Two pulses one to three low pairs apart, or the second inside the first one's tail, take both buffers
  task automatic back_to_back_pulses(int count);
    set_capture(range(0, 8), 6);
    for (int n = 0; n < count; n++) begin
      pulse(range(0, 4), range(8, 400), range(8000, 60000), range(0, 400), range(0, 4), range(0, 10));
      quiet(range(1, 5));
      pulse(range(0, 4), range(8, 400), range(8000, 60000), range(0, 400), range(0, 4), range(0, 10));
      settle();
    end
  endtask

  task automatic mixed_pulses(int count);
    set_capture(range(0, 31), range(0, 31));
    for (int n = 0; n < count; n++) begin
      pulse(range(0, 20), range(2, 1000), range(OPEN_LEVEL, 65000), range(0, 500), range(0, 20), range(0, 50));
      settle();
    end
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] ring_status;
    logic [31:0] dropped;
    int polls;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (state == 0)
      state = 1;
    chain_state = state ^ 32'h6A09_E667;
    if (chain_state == 0)
      chain_state = 1;
    spacing_state = state ^ 32'hBB67_AE85;
    if (spacing_state == 0)
      spacing_state = 1;
    $timeformat(-9, 1, " ns", 0);

    cycle = 0;
    rst_core_n = 0;
    rst_reg_n = 0;
    smp_valid = 0;
    smp_i0 = 0;
    smp_q0 = 0;
    smp_i1 = 0;
    smp_q1 = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    source_stall_percent = range(0, 40);
    drain_percent = range(60, 100);
    gap_percent = range(0, 10);
    source_records = 0;
    local_records = 0;
    forwarded_records = 0;
    length_two = 0;
    truncated = 0;
    cut = 0;
    short_body = 0;
    drooping = 0;
    f90_missing = 0;

    #(200.3);
    rst_reg_n = 1;
    #(13.1);
    rst_core_n = 1;
    repeat (10)
      @(posedge clk_core);

    // configuration
    reg_write(ADDR_SHIFT, SHIFT);
    reg_write(ADDR_OPEN_THRESHOLD, OPEN_LEVEL);
    reg_write(ADDR_CLOSE_THRESHOLD, CLOSE_LEVEL);
    reg_write(ADDR_CHANNEL, 32'(range(0, 3)));
    for (int t = 0; t < 4; t++) begin
      reg_write(ADDR_TEMPLATE_BASE + 12'(4 * t), 32'(64 * t));
      reg_write(ADDR_TEMPLATE_BASE + 12'(4 * t + 1), 32'(range(16, 1024)));
      reg_write(ADDR_TEMPLATE_BASE + 12'(4 * t + 2), 32'(range(0, 200)));
    end
    for (int m = 0; m < 320; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), {16'(range(20000, 65535)), 16'(range(0, 6000))});
    reg_write(ADDR_TEMPLATE_SELECT, 32'(range(0, 3)));
    reg_write(ADDR_CONTROL, 32'h3);

    // pulse trains, with records from above meeting the block's own
    for (int r = 0; r < 12; r++)
      queue_forwarded_record();
    drooping_pulses(8);
    for (int r = 0; r < 6; r++)
      queue_forwarded_record();
    shortest_pulses(6);
    longest_pulses(4);
    for (int r = 0; r < 6; r++)
      queue_forwarded_record();
    back_to_back_pulses(6);
    reg_write(ADDR_TEMPLATE_SELECT, 32'(range(0, 3)));
    mixed_pulses(10);
    idle();

    // drain, reading the status as a host would once both releases should be idle
    repeat (2000)
      @(posedge clk_core);
    polls = 0;
    do begin
      repeat (200)
        @(posedge clk_core);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_RING_STATUS, ring_status);
      polls++;
      if (polls > 2000)
        fail("the block did not go idle");
    end while (status[3:0] != 0 || ring_status[13:8] != 0 || source_queue.size() > 0 || forwarded_sent.size() > 0
               || receive_words.size() > 0);

    // every ring word and the counters
    for (int slot = 0; slot < 48; slot++)
      for (int word = 0; word < 20; word++)
        reg_read(ADDR_RING + 12'(32 * slot + word), value);
    reg_read(ADDR_PULSE_COUNT, value);
    reg_read(ADDR_DROP_COUNT, dropped);

    $display("random pulse trains, seed %0d: %0d low pairs spent waiting for the engines", seed, spacing_pairs);
    $display("random pulse trains, seed %0d: %0d local records (%0d of length 2, %0d truncated, %0d short, %0d cut, %0d drooping with F90, %0d without F90), %0d forwarded of %0d, %0d dropped, %0d pulses",
             seed, local_records, length_two, truncated, short_body, cut, drooping, f90_missing, forwarded_records,
             source_records, dropped[15:0], value[15:0]);
    if (forwarded_records != source_records)
      fail("records from above were lost");
    if (length_two == 0)
      fail("no record of the shortest length");
    if (truncated == 0)
      fail("no record of the longest length");
    if (drooping == 0)
      fail("no drooping record with F90");
    if (cut == 0)
      fail("no back-to-back pulse was cut");
    if (dropped[15:0] != 0)
      fail("a pulse was dropped, so the train did not wait for the engines");
    $display("BENCH PASS");
    $finish;
  end

endmodule
