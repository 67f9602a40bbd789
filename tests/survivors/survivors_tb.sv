// Directed runs aimed at the logic of release 2.0's surviving mutants, on graupel_pte.
module survivors_tb;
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

  // Inputs change 1 ns after the clock edge, as from a register outside the block
  localparam real DRIVE_DELAY = 1.0;
  localparam logic [31:0] ID_VALUE = 32'h0003_0002;
  localparam int OPEN_LEVEL  = 20000;
  localparam int CLOSE_LEVEL = 10000;

  // RUN CONTROL
  string  test_name;
  real    core_period;
  real    reg_period;
  real    shortest_reset;
  longint cycle;
  int     errors;
  int     seed;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t, cycle %0d, test %s: %s", $time, cycle, test_name, message);
  endfunction

  function automatic int draw(int low, int high);
    seed = seed * 1103515245 + 12345;
    return low + ((seed >>> 8) & 32'h7FFFFF) % (high - low + 1);
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    cycle++;

  // REPORT CHAIN RECEIVER
  // The bench grants 8 credits 4 clocks after each core reset release and one for each beat it takes.
  int             credit_owed;
  logic [31:0]    beat_words[$];
  logic [31:0]    records[$][RECORD_WORDS];

  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    cho_credit = 1'b0;
    if (rst_core_n && credit_owed > 0) begin
      cho_credit = 1'b1;
      credit_owed--;
    end
  end

  always @(negedge clk_core) begin
    if (rst_core_n && cho_valid === 1'b1) begin
      credit_owed++;
      beat_words.push_back(cho_data);
      if (cho_last === 1'b1) begin
        logic [31:0] words[RECORD_WORDS];
        if (beat_words.size() != RECORD_WORDS)
          fail($sformatf("a record of %0d beats", beat_words.size()));
        foreach (words[w])
          words[w] = beat_words[w];
        if (words[0][31:24] != words[19][31:24])
          fail("the sequence numbers of a record's first and last words differ");
        records.push_back(words);
        beat_words.delete();
      end
    end
  end

  task automatic core_reset();
    @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    credit_owed = 0;
    beat_words.delete();
    #(shortest_reset);
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_core);
    credit_owed = 8;
  endtask

  task automatic register_reset(real length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // HOST
  // A request stays up until it is acknowledged, so an access that a reset aborts is served afresh.
  task automatic host_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    forever begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      if (reg_ack === 1'b1)
        break;
    end
    read_data = reg_rdata;
    reg_req   = 1'b0;
    forever begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      if (reg_ack === 1'b0)
        break;
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'd0, data);
  endtask

  task automatic configure(int pretrigger, int tail);
    write_register(ADDR_OPEN_THRESHOLD, OPEN_LEVEL);
    write_register(ADDR_CLOSE_THRESHOLD, CLOSE_LEVEL);
    write_register(ADDR_PRETRIGGER, pretrigger);
    write_register(ADDR_TAIL, tail);
    write_register(ADDR_CONTROL, 32'd3);
  endtask

  // SAMPLES
  // Q stays 0 and SHIFT 0, so each envelope sample is I squared.
  int amplitude_queue[$];

  function automatic int amplitude_for(int envelope_value);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= envelope_value && root < 255)
      root++;
    return root;
  endfunction

  always @(posedge clk_core) begin
    #(DRIVE_DELAY);
    smp_valid = 1'b1;
    smp_q0    = 12'd0;
    smp_q1    = 12'd0;
    if (amplitude_queue.size() >= 2) begin
      smp_i0 = 12'(amplitude_queue.pop_front());
      smp_i1 = 12'(amplitude_queue.pop_front());
    end else begin
      smp_i0 = 12'(draw(0, 40));
      smp_i1 = 12'(draw(0, 40));
    end
  end

  // One pulse, as envelope values: a rise, a top with droop and ripple, a fall with ringing.
  task automatic queue_pulse(int rise, int top_samples, int fall, int droop, bit ring);
    int top_level;
    int value;
    top_level = draw(40000, 64000);
    for (int k = 1; k <= rise; k++)
      amplitude_queue.push_back(amplitude_for(top_level * k / (rise + 1)));
    for (int k = 0; k < top_samples; k++) begin
      value = top_level - droop * k / (top_samples > 1 ? top_samples - 1 : 1) + draw(0, 600);
      amplitude_queue.push_back(amplitude_for(value));
    end
    for (int k = fall; k >= 1; k--) begin
      value = top_level * k / (fall + 1);
      if (ring && k % 2 == 0)
        value = value + top_level / 6;
      amplitude_queue.push_back(amplitude_for(value));
    end
    if (amplitude_queue.size() % 2 != 0)
      amplitude_queue.push_back(0);
  endtask

  task automatic wait_quiet(int clocks);
    while (amplitude_queue.size() > 0)
      @(posedge clk_core);
    repeat (clocks) @(posedge clk_core);
  endtask

  task automatic wait_records(int count, int clocks);
    repeat (clocks) begin
      if (records.size() >= count)
        break;
      @(posedge clk_core);
    end
    if (records.size() < count)
      fail($sformatf("%0d records after %0d clocks, %0d expected", records.size(), clocks, count));
  endtask

  // TESTS
  // rst_reg_n at its minimum length, asserted in every clk_core phase of a crossing, with the request held. The
  // access, a local register or a template word that waits for its memory port, must be served afresh with the
  // right data, and the next accesses too.
  task automatic test_register_reset();
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] expected;
    configure(8, 4);
    write_register(ADDR_TEMPLATE_STORE + 12'd5, 32'h5A3C_0F81);
    for (int offset = 0; offset < 120; offset++) begin
      address  = offset[0] ? ADDR_TEMPLATE_STORE + 12'd5 : ADDR_ID;
      expected = offset[0] ? 32'h5A3C_0F81 : ID_VALUE;
      fork
        read_register(address, data);
        begin
          @(posedge reg_req);
          #(offset * core_period / 3.0 + 0.25);
          register_reset(shortest_reset + (offset % 4) * core_period / 2.0);
        end
      join
      if (data !== expected)
        fail($sformatf("read of %h gave %h after a register reset at offset %0d", address, data, offset));
      read_register(ADDR_PRETRIGGER, data);
      if (data !== 32'd8)
        fail($sformatf("PRETRIGGER read %h after a register reset at offset %0d", data, offset));
      read_register(ADDR_ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("second ID read %h after a register reset at offset %0d", data, offset));
    end
  endtask

  // rst_core_n at its minimum length in the middle of captures, with the history full, then CAPTURE_ENABLE written
  // with OPEN_THRESHOLD at 0. The capture opens with the first enabled pair, so its history must be empty.
  task automatic test_core_reset();
    logic [31:0] data;
    configure(31, 6);
    for (int round = 0; round < 24; round++) begin
      repeat (40) @(posedge clk_core);
      queue_pulse(draw(2, 12), draw(20, 200), draw(2, 12), draw(0, 20000), round[0]);
      repeat (draw(10, 300)) @(posedge clk_core);
      core_reset();
      amplitude_queue.delete();
      records.delete();
      write_register(ADDR_PRETRIGGER, 31);
      write_register(ADDR_OPEN_THRESHOLD, 0);
      write_register(ADDR_CONTROL, 32'd3);
      write_register(ADDR_CONTROL, 32'd2);
      wait_records(1, 3000);
      if (records.size() > 0 && records[0][19][7:0] != 8'd0)
        fail($sformatf("history of %0d samples in the first capture after a core reset", records[0][19][7:0]));
      read_register(ADDR_PULSE_COUNT, data);
      if (data == 32'd0)
        fail("PULSE_COUNT 0 after CAPTURE_ENABLE with OPEN_THRESHOLD 0");
      configure(31, 6);
    end
  endtask

  // Bodies of 1 to 12 pairs and longer ones, so that every guard count is seen.
  task automatic test_guard();
    int expected;
    configure(4, 3);
    expected = 0;
    for (int body = 1; body <= 40; body++) begin
      queue_pulse(draw(1, 3), body <= 12 ? 2 * body : draw(2, 120), draw(1, 3), draw(0, 30000), 1'b0);
      expected++;
      wait_quiet(draw(260, 420));
    end
    wait_records(expected, 3000);
  endtask

  // Drooping tops, ringing falls and long flat tops, so that the backward rescan finds F90 early or late.
  task automatic test_droop();
    int expected;
    configure(10, 8);
    expected = 0;
    for (int pulse = 0; pulse < 36; pulse++) begin
      queue_pulse(draw(2, 30), draw(4, 700), draw(2, 40), draw(0, 36000), pulse[1]);
      expected++;
      wait_quiet(draw(80, 200) + 2 * 800);
    end
    wait_records(expected, 4000);
  endtask

  // Ring reads from the host while records are written and sent, so that register reads meet the writer and
  // the reporter at every bank. Each word read must equal the word that the chain carried.
  task automatic test_ring_reads();
    logic [31:0] data;
    int received;
    int slot;
    int word;
    configure(6, 4);
    fork
      begin
        for (int pulse = 0; pulse < 30; pulse++) begin
          queue_pulse(draw(2, 8), draw(8, 120), draw(2, 8), draw(0, 20000), pulse[0]);
          wait_quiet(draw(300, 500));
        end
      end
      begin
        repeat (400) @(posedge clk_core);
        for (int access = 0; access < 600; access++) begin
          received = records.size();
          if (received == 0) begin
            read_register(ADDR_ID, data);
            continue;
          end
          slot = draw(received > 3 ? received - 3 : 0, received - 1);
          word = draw(0, RECORD_WORDS - 1);
          read_register(ADDR_RING + 12'(slot % RING_SLOTS * 32 + word), data);
          if (data !== records[slot][word])
            fail($sformatf("ring slot %0d word %0d read %h, the chain carried %h", slot, word, data,
                           records[slot][word]));
        end
      end
    join
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "register_reset";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 40.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    shortest_reset = 4.0 * reg_period;
    test_mode = $test$plusargs("test_mode=1");
    cycle = 0;
    errors = 0;
    credit_owed = 0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    chi_valid = 1'b0;
    chi_last = 1'b0;
    chi_data = 32'd0;
    cho_credit = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    smp_valid = 1'b0;
    smp_i0 = 12'd0;
    smp_q0 = 12'd0;
    smp_i1 = 12'd0;
    smp_q1 = 12'd0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(shortest_reset + 3.0 * reg_period);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (5) @(posedge clk_core);
    credit_owed = 8;

    fork
      begin
        case (test_name)
          "register_reset": test_register_reset();
          "core_reset": test_core_reset();
          "guard": test_guard();
          "droop": test_droop();
          "ring_reads": test_ring_reads();
          default: fail({"unknown test ", test_name});
        endcase
      end
      begin
        #(4_000_000);
        fail("watchdog: the run took more than 4 ms");
      end
    join_any
    $display("test %s: %0d records, %0d clocks", test_name, records.size(), cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
