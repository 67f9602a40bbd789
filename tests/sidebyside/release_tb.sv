// Cases at the derivative's engine release: drops, busy bits, ring status and reads of a slot being rewritten.
module release_tb;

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
    .chi_valid  (1'b0),
    .chi_last   (1'b0),
    .chi_data   (32'd0),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  localparam real DRIVE_DELAY = 1.0;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CONTROL         = 12'h001;
  localparam logic [11:0] ADDR_SHIFT           = 12'h003;
  localparam logic [11:0] ADDR_OPEN_THRESHOLD  = 12'h004;
  localparam logic [11:0] ADDR_CLOSE_THRESHOLD = 12'h005;
  localparam logic [11:0] ADDR_PRETRIGGER      = 12'h006;
  localparam logic [11:0] ADDR_TAIL            = 12'h007;
  localparam logic [11:0] ADDR_TEMPLATE_BASE   = 12'h010;
  localparam logic [11:0] ADDR_STATUS          = 12'h020;
  localparam logic [11:0] ADDR_PULSE_COUNT     = 12'h021;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h022;
  localparam logic [11:0] ADDR_RING_STATUS     = 12'h023;
  localparam logic [11:0] ADDR_TEMPLATE_STORE  = 12'h400;
  localparam logic [11:0] ADDR_RING            = 12'h800;

  // RUN CONTROL
  real    core_period;
  longint cycle;
  string  case_name;
  int     checks;

  function automatic void fail(string message);
    $display("ERROR at %0t, cycle %0d: %s", $time, cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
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
  longint ack_cycle;

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    @(posedge clk_reg);
    reg_we    <= #(DRIVE_DELAY) write;
    reg_addr  <= #(DRIVE_DELAY) addr;
    reg_wdata <= #(DRIVE_DELAY) data;
    reg_req   <= #(DRIVE_DELAY) 1'b1;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b1);
    ack_cycle = cycle;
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

  // CHAIN RECEIVER
  // Grants every credit at once and drains every beat, so the chain never holds a record back.
  logic [2:0]  receiver_sync;
  int          receiver_wait;
  int          receiver_owed;
  logic [31:0] beat_words[$];
  logic [31:0] chain_records[$][20];
  int          records_started;
  int          records_received;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      receiver_sync <= '0;
    else
      receiver_sync <= {receiver_sync[1:0], 1'b1};
  end

  always @(posedge clk_core) begin
    if (!receiver_sync[2]) begin
      receiver_wait = 0;
      receiver_owed = 0;
      beat_words.delete();
      cho_credit <= #(DRIVE_DELAY) 1'b0;
    end else begin
      if (cho_valid === 1'b1) begin
        if (beat_words.size() == 0)
          records_started++;
        beat_words.push_back(cho_data);
        receiver_owed++;
        if (cho_last === 1'b1) begin
          logic [31:0] words[20];
          if (beat_words.size() != 20)
            fail($sformatf("a chain record of %0d beats", beat_words.size()));
          foreach (words[w])
            words[w] = beat_words[w];
          chain_records.push_back(words);
          records_received++;
          beat_words.delete();
        end
      end
      if (receiver_wait < 4) begin
        receiver_wait++;
        if (receiver_wait == 4)
          receiver_owed += 8;
      end
      if (receiver_wait == 4 && receiver_owed > 0) begin
        cho_credit <= #(DRIVE_DELAY) 1'b1;
        receiver_owed--;
      end else begin
        cho_credit <= #(DRIVE_DELAY) 1'b0;
      end
    end
  end

  // SAMPLES
  // Every clock carries a valid pair, so that each trial from reset repeats the same clocks.
  localparam int SHIFT       = 6;
  localparam int OPEN_LEVEL  = 3000;
  localparam int CLOSE_LEVEL = 2000;

  // I = sqrt(envelope << SHIFT), Q = 0
  function automatic logic [11:0] amplitude(int envelope);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= (envelope << SHIFT) && root < 2047)
      root++;
    return 12'(root);
  endfunction

  // A pair driven after a rising edge is on the port in the period that the edge starts, which is period
  // cycle + 1 while the edge is being handled. step() returns that period.
  task automatic drive(int first, int second);
    smp_valid <= #(DRIVE_DELAY) 1'b1;
    smp_i0    <= #(DRIVE_DELAY) amplitude(first);
    smp_q0    <= #(DRIVE_DELAY) 12'd0;
    smp_i1    <= #(DRIVE_DELAY) amplitude(second);
    smp_q1    <= #(DRIVE_DELAY) 12'd0;
  endtask

  task automatic step(int first, int second, output longint period);
    @(posedge clk_core);
    period = cycle + 1;
    drive(first, second);
  endtask

  task automatic pair(int first, int second);
    longint unused;
    step(first, second, unused);
  endtask

  task automatic low(int pairs);
    repeat (pairs)
      pair(100, 100);
  endtask

  task automatic high(int pairs);
    repeat (pairs)
      pair(20000, 20000);
  endtask

  // PROBES
  // STATUS and RING_STATUS as the register port reads them, from the unit boundaries of the specification
  wire [1:0]  buffer_busy = dut.sts_buffer_busy;
  wire        engine_busy = dut.sts_engine_busy;
  wire        capture_open = dut.sts_capture_open;
  wire [15:0] pulse_count = dut.sts_pulse_count;
  wire [15:0] drop_count = dut.sts_drop_count;
  wire        release_strobe = dut.eng_release;

  // Each rising edge logs the period that it ends: cycle still holds that period's number, and every signal
  // its value in it.
  localparam logic [11:0] HIGH_AMPLITUDE = 12'd1131;   // amplitude(20000)

  longint     release_cycles[$];
  longint     high_periods[$];
  longint     open_periods[$];
  longint     drop_periods[$];
  logic [1:0] busy_log[longint];
  logic       last_open;
  logic [15:0] last_drops;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      if (release_strobe === 1'b1)
        release_cycles.push_back(cycle);
      if (smp_valid === 1'b1 && smp_i0 === HIGH_AMPLITUDE)
        high_periods.push_back(cycle);
      if (capture_open === 1'b1 && last_open !== 1'b1)
        open_periods.push_back(cycle);
      if (drop_count !== last_drops)
        drop_periods.push_back(cycle);
      busy_log[cycle] = buffer_busy;
    end
    last_open = capture_open;
    last_drops = drop_count;
  end

  task automatic clear_logs();
    release_cycles.delete();
    high_periods.delete();
    open_periods.delete();
    drop_periods.delete();
    busy_log.delete();
  endtask

  longint origin;             // period of pulse A's first pair on the port
  int     pretrigger;         // PRETRIGGER of every case but the rewrite

  // SET-UP
  task automatic start(bit report_enable, int template_length = 64);
    rst_core_n = 0;
    rst_reg_n = 0;
    smp_valid = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    #(200.3);
    rst_reg_n = 1;
    #(13.1);
    rst_core_n = 1;
    repeat (10)
      @(posedge clk_core);
    chain_records.delete();
    records_started = 0;
    records_received = 0;
    reg_write(ADDR_SHIFT, SHIFT);
    reg_write(ADDR_OPEN_THRESHOLD, OPEN_LEVEL);
    reg_write(ADDR_CLOSE_THRESHOLD, CLOSE_LEVEL);
    reg_write(ADDR_PRETRIGGER, pretrigger);
    reg_write(ADDR_TAIL, 0);
    reg_write(ADDR_TEMPLATE_BASE, 0);
    reg_write(ADDR_TEMPLATE_BASE + 12'd1, 32'(template_length));
    reg_write(ADDR_TEMPLATE_BASE + 12'd2, 8);
    reg_write(ADDR_CONTROL, {30'd0, report_enable, 1'b1});
    clear_logs();
  endtask

  task automatic load_masks();
    for (int m = 0; m < 64; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), {16'(m < 8 ? 4000 : 30000), 16'(m < 8 ? 0 : 10000)});
  endtask

  // Pulse A of 128 samples, then pulse B of 8 samples while the engine measures A, so both buffers are busy
  // until the engine releases A's. origin is the period of A's first pair on the port.
  task automatic two_pulses();
    low(40);
    step(20000, 20000, origin);
    high(63);
    low(12);
    high(4);
  endtask

  task automatic wait_idle();
    int polls;
    polls = 0;
    do begin
      low(50);
      polls++;
      if (polls > 400)
        fail("the block did not go idle");
    end while (buffer_busy !== 2'b00 || engine_busy !== 1'b0 || capture_open !== 1'b0
               || records_received != records_started || beat_words.size() != 0);
    low(20);
  endtask

  // CASE drop: a pulse whose pair reaches the detector OFFSET clocks after the clock of the engine's release
  // of pulse A's buffer. The rule: the pulse is dropped when both buffers read busy in the clock in which its
  // pair is judged, else it is taken. One clock before the release it must be dropped, one clock after taken.
  // A taken pulse goes into A's buffer, whose history starts in the clock after the release, so it carries
  // one history pair for each clock between that clock and its judgement, up to PRETRIGGER.
  int     detector_latency;   // periods from a pair on the port to the period that judges it
  longint release_after;      // periods from origin to the engine's release of A's buffer

  task automatic calibrate();
    longint port_period;
    start(1'b1);
    load_masks();
    two_pulses();
    wait_idle();
    if (release_cycles.size() < 1)
      fail("no engine release seen");
    release_after = release_cycles[0] - origin;

    // a lone pair on an idle block: the capture reads open from the period after the one that judged it
    open_periods.delete();
    step(20000, 100, port_period);
    low(40);
    if (open_periods.size() != 1)
      fail("the lone pair opened no capture");
    detector_latency = int'(open_periods[0] - port_period) - 1;
    wait_idle();
    $display("calibration: the engine releases pulse A's buffer in the period %0d after A's first pair, and a pair is judged %0d periods after it is on the port",
             release_after, detector_latency);
  endtask

  task automatic case_drop(int offset);
    longint judge;
    longint release_period;
    longint period;
    logic [1:0] busy_at_judge;
    logic [1:0] busy_after;
    int history;
    bit dropped;
    bit taken;
    logic [31:0] value;

    calibrate();
    start(1'b1);
    two_pulses();
    release_period = origin + release_after;
    judge = release_period + offset;
    do begin
      @(posedge clk_core);
      period = cycle + 1;
      if (period == judge - detector_latency)
        drive(20000, 100);
      else
        drive(100, 100);
    end while (period < judge - detector_latency);
    if (period != judge - detector_latency)
      fail("pulse C would have to start before pulse B ends");
    low(40);
    expect_true(release_cycles.size() >= 1 && release_cycles[0] == release_period,
                "the engine released A's buffer in another period than in the calibration");
    expect_true(high_periods.size() == 64 + 4 + 1 && high_periods[high_periods.size() - 1] == judge - detector_latency,
                "pulse C is not on the port in its period");
    busy_at_judge = busy_log.exists(judge) ? busy_log[judge] : 2'bxx;
    busy_after = busy_log.exists(judge + 1) ? busy_log[judge + 1] : 2'bxx;
    dropped = 0;
    taken = 0;
    foreach (drop_periods[n])
      if (drop_periods[n] > judge - detector_latency) begin
        dropped = 1;
        expect_true(drop_periods[n] == judge + 1, $sformatf("the drop shows in period %0d, not %0d", drop_periods[n],
                                                            judge + 1));
      end
    foreach (open_periods[n])
      if (open_periods[n] > judge - detector_latency) begin
        taken = 1;
        expect_true(open_periods[n] == judge + 1, $sformatf("the capture shows in period %0d, not %0d", open_periods[n],
                                                            judge + 1));
      end
    expect_true(dropped != taken, $sformatf("pulse C was %s", dropped ? "dropped and taken" : "neither dropped nor taken"));
    expect_true(dropped == (busy_at_judge == 2'b11),
                $sformatf("pulse C was %s with buffers busy %b in its judging period", dropped ? "dropped" : "taken",
                          busy_at_judge));
    if (offset <= -1)
      expect_true(dropped, "pulse C was taken before the engine released a buffer");
    if (offset >= 1)
      expect_true(taken, "pulse C was dropped after the engine released a buffer");
    if (taken)
      expect_true(busy_at_judge != 2'b11 && busy_after == 2'b11,
                  $sformatf("pulse C was taken with buffers busy %b when judged and %b after", busy_at_judge,
                            busy_after));
    history = 2 * (judge - release_period - 1 < pretrigger ? int'(judge - release_period - 1) : pretrigger);
    wait_idle();

    // counters, status and records
    reg_read(ADDR_PULSE_COUNT, value);
    expect_true(value[15:0] == (taken ? 16'd3 : 16'd2), $sformatf("PULSE_COUNT reads %0d", value[15:0]));
    reg_read(ADDR_DROP_COUNT, value);
    expect_true(value[15:0] == (dropped ? 16'd1 : 16'd0), $sformatf("DROP_COUNT reads %0d", value[15:0]));
    reg_read(ADDR_STATUS, value);
    expect_true(value[4:0] == 5'd0, $sformatf("STATUS reads %08h when idle", value));
    reg_read(ADDR_RING_STATUS, value);
    expect_true(value[5:0] == (taken ? 6'd3 : 6'd2) && value[13:8] == 6'd0 && value[23:16] == (taken ? 8'd3 : 8'd2),
                $sformatf("RING_STATUS reads %08h", value));
    expect_true(chain_records.size() == (taken ? 3 : 2), $sformatf("%0d records on the chain", chain_records.size()));
    // A and B find their buffers free since the capture was enabled, so their history is whole
    foreach (chain_records[r]) begin
      int length;
      int expected_history;
      expected_history = r == 2 ? history : 2 * pretrigger;
      length = (r == 0 ? 128 : r == 1 ? 8 : 2) + expected_history;
      expect_true(chain_records[r][0][31:24] == 8'(r) && chain_records[r][19][31:24] == 8'(r),
                  $sformatf("record %0d carries SEQ %0d and %0d", r, chain_records[r][0][31:24], chain_records[r][19][31:24]));
      expect_true(int'(chain_records[r][0][19:9]) == length,
                  $sformatf("record %0d has L = %0d, not %0d", r, chain_records[r][0][19:9], length));
      expect_true(int'(chain_records[r][19][7:0]) == expected_history,
                  $sformatf("record %0d has %0d history samples, not %0d", r, chain_records[r][19][7:0],
                            expected_history));
    end
    $display("case drop, offset %0d: pulse C judged in period %0d, the engine's release in period %0d: %s, buffers busy %b when judged%s",
             offset, judge, release_period, dropped ? "dropped" : "taken", busy_at_judge,
             taken ? $sformatf(", %0d history samples of PRETRIGGER %0d", history, pretrigger) : "");
  endtask

  // CASE status: STATUS and RING_STATUS read back to back, the first read started START clocks before A's
  // release, in a run of its own for each start. Busy bits go from both busy to one and then none, a bit once
  // clear stays clear, the engine reads busy while a buffer holds a closed capture, and RING_STATUS keeps its
  // slot and SEQ in step, with the unsent count between what the chain has started and finished.
  task automatic case_status(int first_start, int last_start);
    logic [31:0] value;
    int transitions;
    calibrate();
    for (int lead = first_start; lead <= last_start; lead++) begin
      logic [1:0] last_busy;
      logic [1:0] b_buffer;
      int last_seq;
      start(1'b1);
      origin = 0;
      fork
        two_pulses();
        begin
          wait (origin != 0);
          // the buffer busy alone while A is captured is A's
          while (cycle < origin + 8)
            @(posedge clk_core);
          b_buffer = ~buffer_busy;
          while (cycle + 1 < origin + release_after - lead)
            @(posedge clk_core);
          last_busy = 2'b11;
          last_seq = 0;
          for (int n = 0; n < 16; n++) begin
            int finished_before;
            finished_before = records_received;
            reg_read(ADDR_STATUS, value);
            // no new capture opens in this window, so busy bits only fall
            expect_true((value[2:1] & ~last_busy) == 2'b00, $sformatf("a buffer reads busy again: STATUS %08h", value));
            if (value[2:1] != last_busy)
              transitions++;
            // buffers are released in the order of their captures, so a buffer alone busy is B's
            if (value[2:1] == 2'b01 || value[2:1] == 2'b10)
              expect_true(value[2:1] == b_buffer, $sformatf("A's buffer is busy without B's: STATUS %08h", value));
            last_busy = value[2:1];
            reg_read(ADDR_RING_STATUS, value);
            expect_true(value[5:0] == 6'(value[23:16] % 48), $sformatf("RING_STATUS %08h: slot and SEQ apart", value));
            expect_true(int'(value[23:16]) >= last_seq, $sformatf("RING_STATUS %08h: SEQ went back", value));
            expect_true(int'(value[13:8]) <= int'(value[23:16]) - finished_before,
                        $sformatf("RING_STATUS %08h: %0d unsent with %0d records finished on the chain", value,
                                  value[13:8], finished_before));
            expect_true(int'(value[13:8]) >= int'(value[23:16]) - records_started,
                        $sformatf("RING_STATUS %08h: %0d unsent with %0d records started on the chain", value,
                                  value[13:8], records_started));
            last_seq = int'(value[23:16]);
          end
        end
      join
      wait_idle();
      reg_read(ADDR_RING_STATUS, value);
      expect_true(value == 32'h0002_0002, $sformatf("RING_STATUS reads %08h when idle", value));
    end
    expect_true(transitions > 0, "no read saw a busy bit fall");
    $display("case status: starts %0d to %0d clocks before the release, %0d busy bit changes seen", first_start,
             last_start, transitions);
  endtask

  // CASE rewrite: with REPORT_ENABLE at 0 the ring keeps the last 48 records, and pulse 49 rewrites slot 0
  // while the host reads it word by word. The read starts LEAD clocks after the pulse, so that over the runs
  // the rewrite meets each word of the read. Every word read is the old or the new record's, the old ones
  // before the new ones, and SEQ agrees in words 0 and 19 exactly when the words read are of one record.
  task automatic case_rewrite(int first_lead, int last_lead, int lead_step);
    logic [31:0] old_words[20];
    logic [31:0] new_words[20];
    logic [31:0] read_words[20];
    int switched[$];
    int differing;
    // upper masks of 15000 over the whole store, which pulse 49 misses in every window and the others in few
    start(1'b0, 1024);
    for (int m = 0; m < 1024; m++)
      reg_write(ADDR_TEMPLATE_STORE + 12'(m), {16'd15000, 16'd0});
    for (int lead = first_lead; lead <= last_lead; lead += lead_step) begin
      int last_old;
      int first_new;
      bit mixed;
      start(1'b0, 1024);
      // history ahead of each pulse, so that it has a rising 50% crossing and is aligned
      reg_write(ADDR_PRETRIGGER, 4);
      // slots 0 to 47, low and short
      for (int p = 0; p < 48; p++) begin
        repeat (1 + p % 3)
          pair(8000, 8000);
        low(80);
      end
      wait_idle();
      for (int w = 0; w < 20; w++)
        reg_read(ADDR_RING + 12'(w), old_words[w]);
      fork
        begin
          high(500);
          low(1800);
        end
        begin
          repeat (lead)
            @(posedge clk_core);
          for (int w = 0; w < 20; w++)
            reg_read(ADDR_RING + 12'(w), read_words[w]);
        end
      join
      wait_idle();
      for (int w = 0; w < 20; w++)
        reg_read(ADDR_RING + 12'(w), new_words[w]);
      expect_true(new_words[0][31:24] == 8'd48 && old_words[0][31:24] == 8'd0,
                  $sformatf("slot 0 holds SEQ %0d and then %0d", old_words[0][31:24], new_words[0][31:24]));
      differing = 0;
      last_old = -1;
      first_new = 20;
      for (int w = 0; w < 20; w++) begin
        bit is_old;
        bit is_new;
        is_old = read_words[w] === old_words[w];
        is_new = read_words[w] === new_words[w];
        expect_true(is_old || is_new, $sformatf("word %0d reads %08h, neither %08h nor %08h", w, read_words[w],
                                                 old_words[w], new_words[w]));
        if (old_words[w] !== new_words[w])
          differing++;
        if (is_old && !is_new)
          last_old = w;
        if (is_new && !is_old && first_new == 20)
          first_new = w;
      end
      expect_true(last_old < first_new, $sformatf("word %0d reads old after word %0d read new", last_old, first_new));
      mixed = last_old >= 0 && first_new < 20;
      if (read_words[0][31:24] == read_words[19][31:24])
        expect_true(!mixed, "SEQ agrees in words 0 and 19 of a slot read from two records");
      else
        expect_true(mixed, "SEQ differs in words 0 and 19 of a slot read from one record");
      switched.push_back(first_new);
    end
    begin
      string text;
      text = "";
      foreach (switched[n])
        text = {text, $sformatf(" %0d", switched[n])};
      $display("case rewrite: reads start %0d to %0d clocks after pulse 49, %0d of 20 words differ, first new word of each read:%s",
               first_lead, last_lead, differing, text);
    end
    foreach (switched[n])
      if (switched[n] > 1 && switched[n] < 19)
        return;
    fail("no read met the rewrite inside the slot");
  endtask

  // MAIN
  initial begin
    int offset;
    int first;
    int last;
    int step;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "drop";
    if (!$value$plusargs("offset=%d", offset))
      offset = 0;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("last=%d", last))
      last = 0;
    if (!$value$plusargs("step=%d", step))
      step = 1;
    if (!$value$plusargs("pretrigger=%d", pretrigger))
      pretrigger = 0;
    $timeformat(-9, 1, " ns", 0);
    cycle = 0;
    checks = 0;
    smp_valid = 0;
    smp_i0 = 0;
    smp_q0 = 0;
    smp_i1 = 0;
    smp_q1 = 0;
    case (case_name)
      "drop": case_drop(offset);
      "status": case_status(first, last);
      "rewrite": case_rewrite(first, last, step);
      default: fail({"no case ", case_name});
    endcase
    $display("%0d checks passed", checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
