--- a/tb/graupel_pte_tb.sv
+++ b/tb/graupel_pte_tb.sv
@@ -1771,10 +1771,12 @@
     end
     check_configuration();
 
-    // read-only registers ignore writes
-    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_PULSE_COUNT, ADDR_DROP_COUNT, ADDR_RING_STATUS};
+    // read-only registers ignore writes, and the counters a write of 0 in bits 15:0
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_RING_STATUS};
     foreach (read_only[n])
       reg_write(read_only[n], 32'hFFFF_FFFF);
+    reg_write(ADDR_PULSE_COUNT, 32'hFFFF_0000);
+    reg_write(ADDR_DROP_COUNT, 32'hFFFF_0000);
     reg_expect(ADDR_ID, ID_REVISION | 32'(lanes), "ID");
     reg_expect(ADDR_STATUS, 0, "STATUS");
     reg_expect(ADDR_PULSE_COUNT, 0, "PULSE_COUNT");
@@ -2425,6 +2427,380 @@
     check_reset_values();
   endtask
 
+  // COUNTERS
+  int pulse_count;  // PULSE_COUNT as the bench expects it
+  int drop_count;
+  localparam int LEADS = 16;  // event positions swept against a write
+
+  task automatic expect_counters(string what);
+    reg_expect(ADDR_PULSE_COUNT, 32'(pulse_count), {"PULSE_COUNT ", what});
+    reg_expect(ADDR_DROP_COUNT, 32'(drop_count), {"DROP_COUNT ", what});
+  endtask
+
+  task automatic counter_write(logic [11:0] addr, logic [31:0] data);
+    reg_write(addr, data);
+    if (addr == ADDR_PULSE_COUNT)
+      pulse_count = pulse_count_after(pulse_count, int'(data[15:0]), 1, 0);
+    else
+      drop_count = drop_count_after(drop_count, int'(data[15:0]), 1, 0);
+  endtask
+
+  // Shift 0 and Q = 0 give an envelope of I squared: 14400 opens, 0 is low.
+  task automatic push_event();
+    push_exact(120, 0, 120, 0);
+  endtask
+
+  task automatic push_zeros(int pairs);
+    for (int n = 0; n < pairs; n++)
+      push_exact(0, 0, 0, 0);
+  endtask
+
+  // With both buffers held busy every high pair after a low one is dropped, one drop in two clocks.
+  task automatic push_drop_pulses(int count);
+    for (int n = 0; n < count; n++) begin
+      push_event();
+      push_exact(0, 0, 0, 0);
+    end
+  endtask
+
+  task automatic drop_pulses(int count);
+    push_drop_pulses(count);
+    wait_samples();
+    repeat (16) @(posedge clk_core);
+    for (int n = 0; n < count; n++)
+      drop_count = drop_count_after(drop_count, 0, 0, 1);
+  endtask
+
+  // One capture of a single high pair, waited for until its record has been checked on the chain.
+  task automatic capture_one();
+    int received;
+    received = local_received;
+    push_zeros(4);
+    push_event();
+    push_zeros(40);
+    wait_samples();
+    while (local_received == received)
+      @(posedge clk_core);
+    pulse_count = pulse_count_after(pulse_count, 0, 0, 1);
+  endtask
+
+  // A counter write raised two clk_reg edges after lead pairs of zeros and one high pair were queued.
+  // The core takes the write a few clocks after the request, so over a sweep of lead the event falls
+  // before the write, in its clock and after it.
+  task automatic write_against_event(logic [11:0] addr, logic [15:0] value, int lead);
+    int edges;
+    host_lock();
+    while (reg_ack !== 1'b0)
+      @(posedge clk_reg);
+    @(posedge clk_reg);
+    push_zeros(lead);
+    push_event();
+    push_zeros(8);
+    @(posedge clk_reg);
+    reg_we <= #(DRIVE_DELAY) 1;
+    reg_addr <= #(DRIVE_DELAY) addr;
+    reg_wdata <= #(DRIVE_DELAY) {16'(random32()), value};
+    reg_req <= #(DRIVE_DELAY) 1;
+    edges = 0;
+    do begin
+      @(posedge clk_reg);
+      if (++edges > host_timeout_edges)
+        fail($sformatf("no reg_ack for the write to %03h", addr));
+    end while (reg_ack !== 1'b1);
+    reg_req <= #(DRIVE_DELAY) 0;
+    do
+      @(posedge clk_reg);
+    while (reg_ack !== 1'b0);
+    reg_we <= #(DRIVE_DELAY) 0;
+    host_busy = 0;
+    wait_samples();
+    repeat (16) @(posedge clk_core);
+  endtask
+
+  // A counter write whose request the host holds across a reset, asserted before the first clk_reg edge
+  // that can take the request (offset -1), offset clk_core edges after the request, or once reg_ack has
+  // been seen (after_ack). Returns when reg_ack was seen for it: 0 before the reset, 1 during it, 2 after.
+  task automatic write_across_reset(bit core, logic [11:0] addr, logic [15:0] value, int offset, bit after_ack,
+                                    output int seen);
+    bit asserted;
+    bit released;
+    int edges;
+    host_lock();
+    while (reg_ack !== 1'b0)
+      @(posedge clk_reg);
+    @(posedge clk_reg);
+    reg_we <= #(DRIVE_DELAY) 1;
+    reg_addr <= #(DRIVE_DELAY) addr;
+    reg_wdata <= #(DRIVE_DELAY) {16'hA5A5, value};
+    reg_req <= #(DRIVE_DELAY) 1;
+    asserted = 0;
+    released = 0;
+    seen = -1;
+    fork
+      begin
+        if (after_ack) begin
+          wait (seen == 0);
+          repeat (2) @(posedge clk_reg);
+          #(random_range(100, 39900) / 1000.0);
+        end else if (offset < 0) begin
+          #(DRIVE_DELAY + 2.0);
+        end else begin
+          repeat (offset) @(posedge clk_core);
+          #(random_range(100, 7900) / 1000.0);
+        end
+        asserted = 1;
+        if (core)
+          core_reset(shortest_reset);
+        else
+          reg_reset(shortest_reset);
+        released = 1;
+      end
+      begin
+        edges = 0;
+        do begin
+          @(posedge clk_reg);
+          if (++edges > host_timeout_edges)
+            fail($sformatf("no reg_ack for the write to %03h across a reset", addr));
+        end while (reg_ack !== 1'b1);
+        seen = !asserted ? 0 : !released ? 1 : 2;
+        if (after_ack) begin
+          wait (released);
+          do begin
+            @(posedge clk_reg);
+            if (++edges > host_timeout_edges)
+              fail($sformatf("the write to %03h held across a reset was not served afresh", addr));
+          end while (reg_ack !== 1'b1);
+          seen = 2;
+        end
+        reg_req <= #(DRIVE_DELAY) 0;
+      end
+    join
+    do
+      @(posedge clk_reg);
+    while (reg_ack !== 1'b0);
+    reg_we <= #(DRIVE_DELAY) 0;
+    host_busy = 0;
+  endtask
+
+  // Withdrawn before reg_ack: taken off once or not at all, and once exactly when acknowledged. A read
+  // withdrawn after it changes neither counter.
+  task automatic abort_counter_write(logic [11:0] addr, int value, int hold);
+    logic [31:0] word;
+    int earlier;
+    int once;
+    bit acknowledged;
+    earlier = addr == ADDR_PULSE_COUNT ? pulse_count : drop_count;
+    once = addr == ADDR_PULSE_COUNT ? pulse_count_after(earlier, value, 1, 0) : drop_count_after(earlier, value, 1, 0);
+    reg_abort(1, addr, 32'(value), hold, acknowledged);
+    reg_read(addr, word);
+    if (word != 32'(once) && (acknowledged || word != 32'(earlier)))
+      fail($sformatf("register %03h reads %04h after a withdrawn write of %0d to %04h (reg_ack seen %0d)", addr, word,
+                     value, earlier, acknowledged));
+    if (addr == ADDR_PULSE_COUNT)
+      pulse_count = int'(word);
+    else
+      drop_count = int'(word);
+    reg_abort(0, addr, 0, hold, acknowledged);
+    reg_expect(addr, word, "after a withdrawn read");
+  endtask
+
+  // Cut by rst_reg_n and served afresh: taken off once if the core half had not taken the access, which
+  // is sure for a reset before the first clk_reg edge of the request, and twice once reg_ack was seen.
+  task automatic reset_counter_write(logic [11:0] addr, int value, int offset, bit after_ack);
+    logic [31:0] word;
+    int once;
+    int twice;
+    int seen;
+    if (addr == ADDR_PULSE_COUNT) begin
+      once = pulse_count_after(pulse_count, value, 1, 0);
+      twice = pulse_count_after(once, value, 1, 0);
+    end else begin
+      once = drop_count_after(drop_count, value, 1, 0);
+      twice = drop_count_after(once, value, 1, 0);
+    end
+    write_across_reset(0, addr, 16'(value), offset, after_ack, seen);
+    reg_read(addr, word);
+    if (after_ack ? word != 32'(twice) : offset < 0 || seen == 0 ? word != 32'(once) :
+        word != 32'(once) && word != 32'(twice))
+      fail($sformatf("register %03h reads %04h after a write of %0d cut by rst_reg_n at offset %0d (reg_ack seen %0d), once %04h, twice %04h",
+                     addr, word, value, offset, seen, once, twice));
+    if (addr == ADDR_PULSE_COUNT)
+      pulse_count = int'(word);
+    else
+      drop_count = int'(word);
+  endtask
+
+  task automatic test_counters();
+    logic [31:0] word;
+    logic [31:0] again;
+    logic [31:0] status;
+    logic [31:0] ring;
+    logic [31:0] earlier;
+    logic [11:0] addr;
+    int value;
+    int once;
+    int twice;
+    int seen;
+    int received;
+    int filled;
+    bit acknowledged;
+    watchdog_ns = 3_000_000;
+    pulse_count = 0;
+    drop_count = 0;
+    for (int m = 0; m < 8; m++)
+      reg_write(ADDR_TEMPLATE_STORE + 12'(m), random32());
+
+    // writes with no event: modulo 2^16, floored at 0, bits 31:16 ignored, the other counter kept
+    expect_counters("after reset");
+    counter_write(ADDR_PULSE_COUNT, 32'hABCD_0005);
+    expect_counters("after a write to 0");
+    counter_write(ADDR_DROP_COUNT, 32'h0000_0003);
+    expect_counters("after a write below 0");
+    counter_write(ADDR_PULSE_COUNT, 32'(random_range(1, 65535)));
+    counter_write(ADDR_PULSE_COUNT, 32'hFFFF_0000);
+    expect_counters("after a write of 0 in bits 15:0");
+
+    // captures count on from the written value
+    drive_samples = 1;
+    noise_level = 0;
+    setup_detector(0, 9000, 4000, 0, 0);
+    configure(ADDR_TEMPLATE_SELECT, 0);
+    set_template(0, 0, 8, 2);
+    set_control(1, 1);
+    repeat (20) @(posedge clk_core);
+    for (int n = 0; n < 3; n++)
+      capture_one();
+    expect_counters("after captures");
+
+    // read, captures, write back: the captures after the read stay
+    reg_read(ADDR_PULSE_COUNT, earlier);
+    for (int n = 0; n < 4; n++)
+      capture_one();
+    counter_write(ADDR_PULSE_COUNT, earlier);
+    expect_counters("after a write-back of the value read before 4 captures");
+
+    // a capture opening before, in and after the clock of the write
+    for (int lead = 0; lead < LEADS; lead++) begin
+      value = random_range(0, 65535);
+      received = local_received;
+      write_against_event(ADDR_PULSE_COUNT, 16'(value), lead);
+      while (local_received == received)
+        @(posedge clk_core);
+      pulse_count = pulse_count_after(pulse_count, value, 1, 1);
+      expect_counters($sformatf("after a write of %04h with a capture %0d pairs after the write was queued", value,
+                                lead));
+    end
+
+    // no credit: 48 records fill the ring, the engine waits with the next and both buffers stay busy
+    receiver_stop = 1;
+    for (int s = 0; s < RING_SLOTS; s++)
+      ring_known[s] = 0;
+    status = 0;
+    filled = 0;
+    while (filled < 60 && status[2:1] != 2'b11) begin
+      push_zeros(4);
+      push_event();
+      push_zeros(110);
+      pulse_count = pulse_count_after(pulse_count, 0, 0, 1);
+      wait_samples();
+      if (++filled >= 48)
+        read_status(status, ring);
+    end
+    if (status[2:1] != 2'b11 || ring[13:8] != 48)
+      fail($sformatf("STATUS %08h and RING_STATUS %08h with no credit after %0d captures", status, ring, filled));
+    expect_counters("with both buffers busy");
+
+    // read, drops, write back: the drops after the read stay
+    drop_pulses(300);
+    reg_read(ADDR_DROP_COUNT, earlier);
+    drop_pulses(37);
+    counter_write(ADDR_DROP_COUNT, earlier);
+    expect_counters("after a write-back of the value read before 37 drops");
+    reg_read(ADDR_DROP_COUNT, earlier);
+    push_drop_pulses(300);
+    repeat (200) @(posedge clk_core);
+    counter_write(ADDR_DROP_COUNT, earlier);
+    wait_samples();
+    repeat (16) @(posedge clk_core);
+    drop_count = 300;
+    expect_counters("after a write-back, during 300 drops, of the value read before them");
+
+    // DROP_COUNT writes withdrawn before reg_ack and cut by rst_reg_n
+    for (int hold = 1; hold <= 6; hold++)
+      abort_counter_write(ADDR_DROP_COUNT, random_range(1, 16), hold);
+    for (int offset = -1; offset < 11; offset++)
+      reset_counter_write(ADDR_DROP_COUNT, random_range(1, 8), offset, offset == 10);
+
+    // drops up to saturation, and PULSE_COUNT meanwhile, where no capture can open
+    push_drop_pulses(65535 - drop_count + 4);
+    for (int hold = 1; hold <= 6; hold++)
+      abort_counter_write(ADDR_PULSE_COUNT, random_range(1, 65535), hold);
+    for (int offset = -1; offset < 11; offset++)
+      reset_counter_write(ADDR_PULSE_COUNT, random_range(1, 65535), offset, offset == 10);
+    for (int n = 0; n < 4; n++) begin
+      counter_write(ADDR_PULSE_COUNT, 32'(random32()));
+      reg_read(ADDR_DROP_COUNT, earlier);
+      reg_read(ADDR_PULSE_COUNT, word);
+      reg_read(ADDR_DROP_COUNT, again);
+      if (word != 32'(pulse_count) || again < earlier)
+        fail($sformatf("PULSE_COUNT reads %04h, expected %04h, and DROP_COUNT %04h after %04h during drops", word,
+                       pulse_count, again, earlier));
+    end
+    wait_samples();
+    repeat (16) @(posedge clk_core);
+    drop_count = 65535;
+    expect_counters("when saturated");
+
+    // saturated at 0xFFFF: a write takes its value off and the count goes on from there
+    counter_write(ADDR_DROP_COUNT, 32'h5A5A_0010);
+    expect_counters("after a write to the saturated count");
+    drop_pulses(3);
+    expect_counters("after a write to the saturated count and 3 drops");
+
+    // a drop meeting a write one below saturation, before, in and after its clock
+    drop_pulses(65535 - drop_count);
+    counter_write(ADDR_DROP_COUNT, 1);
+    for (int lead = 0; lead < LEADS; lead++) begin
+      value = random_range(1, 6);
+      write_against_event(ADDR_DROP_COUNT, 16'(value), lead);
+      drop_count = drop_count_after(drop_count, value, 1, 1);
+      expect_counters($sformatf("after a write of %0d one below saturation with a drop %0d pairs after it was queued",
+                                value, lead));
+      drop_pulses(value - 1);
+    end
+
+    // FFFF clears a saturated count
+    drop_pulses(1);
+    counter_write(ADDR_DROP_COUNT, 32'h0000_FFFF);
+    expect_counters("after a write of FFFF to the saturated count");
+    drop_pulses(2);
+    expect_counters("after a clear and 2 drops");
+
+    // rst_core_n with the request held: the counters restart from 0 and a write served afresh subtracts
+    for (int offset = -1; offset < 11; offset++) begin
+      addr = offset % 2 ? ADDR_DROP_COUNT : ADDR_PULSE_COUNT;
+      value = random_range(1, 65535);
+      forget_unsent_slots();
+      write_across_reset(1, addr, 16'(value), offset, offset == 10, seen);
+      receiver_stop = 0;
+      pulse_count = 0;
+      drop_count = 0;
+      if (seen == 2 && addr == ADDR_PULSE_COUNT)
+        pulse_count = pulse_count_after(0, value, 1, 0);
+      expect_counters($sformatf("after a write of %04h across rst_core_n at offset %0d (reg_ack seen %0d)", value,
+                                offset, seen));
+      counter_write(ADDR_PULSE_COUNT, 32'(pulse_count));
+    end
+
+    // traffic after the resets
+    drive_samples = 1;
+    setup_detector(0, 9000, 4000, 0, 0);
+    set_template(0, 0, 8, 2);
+    set_control(1, 1);
+    short_pulse();
+    settle_and_check();
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -2522,7 +2898,7 @@
     core_release_cycle = cycle;
     reg_read(ADDR_ID, lanes_word);
     lanes = int'(lanes_word[3:0]);
-    if (lanes_word[31:16] != 1 || lanes < 1 || lanes > 2)
+    if (lanes_word[31:16] != ID_REVISION[31:16] || lanes < 1 || lanes > 2)
       fail($sformatf("ID reads %08h", lanes_word));
 
     case (test_name)
@@ -2534,6 +2910,7 @@
       "chain": test_chain();
       "resets": test_resets();
       "crossing": test_crossing();
+      "counters": test_counters();
       default: fail({"unknown test ", test_name});
     endcase
 
--- a/tb/graupel_pair_tb.sv
+++ b/tb/graupel_pair_tb.sv
@@ -8,7 +8,7 @@
   localparam int DEPTH = 8;
   localparam real REG_PERIOD = 40.0;
   localparam real RESET_NS = 160.0;
-  localparam logic [31:0] ID_VALUE = 32'h0001_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0002_0002;
   localparam int ERROR_LIMIT = 20;
   localparam int ACK_LIMIT = 600;          // clk_reg cycles
   localparam int TEMPLATE_SAMPLES = 48;
@@ -17,6 +17,7 @@
   localparam int FAR_BASE = 400;
   localparam int FAR_EDGE = 985;
   localparam int FAR_FIRST = 900;          // first template sample written
+  localparam int DROP_TRAIN = 300;         // pulses dropped before the counter writes
   localparam logic [11:0] ADDR_SCRATCH = 12'h01C;   // TEMPLATE_BASE[3], never selected
 
   // PULSE KINDS
@@ -602,7 +603,7 @@
     string text;
 
     history = int'(words[19][7:0]);
-    for (int attempt = 0; attempt < (drops_possible ? 200 : 1); attempt++) begin
+    for (int attempt = 0; attempt < (drops_possible ? 500 : 1); attempt++) begin
       open_pair = stream[source].next_open();
       if (open_pair < 0)
         break;
@@ -1072,6 +1073,7 @@
   endtask
 
   task automatic expect_reset_state(input int ch);
+    expect_read(ch, ADDR_ID, ID_VALUE);
     expect_read(ch, ADDR_CONTROL, 32'h0);
     expect_read(ch, ADDR_CHANNEL, 32'h0);
     expect_read(ch, ADDR_OPEN_THRESHOLD, 32'h0000_FFFF);
@@ -1310,6 +1312,49 @@
     $display("FIGURE pulse_interval_cycles 600");
   endtask
 
+  // With both buffers held busy, each single high pair of the train is dropped, so DROP_COUNT reaches a known
+  // count of a few hundred. The streams are stopped, so no event falls between a write and its read-back.
+  task automatic check_counter_writes(input int ch);
+    logic [31:0] status;
+    logic [31:0] pulses;
+    logic [31:0] drops;
+    int value;
+
+    wait_source_idle(ch);
+    repeat (16) @(posedge clk_core);
+    reg_read(ch, ADDR_STATUS, status);
+    if (status[2:0] != 3'b110)
+      fail($sformatf("u_ch%0d STATUS 0x%08h before the drop train, both buffers busy expected", ch, status));
+    reg_read(ch, ADDR_PULSE_COUNT, pulses);
+    reg_read(ch, ADDR_DROP_COUNT, drops);
+    for (int n = 0; n < DROP_TRAIN; n++)
+      queued[ch].push_back(make_pulse(ch, 2, random_range(2 * cfg_open[ch], 60000), 0, 0));
+    source_idle[ch] = 1'b0;
+    wait_source_idle(ch);
+    repeat (16) @(posedge clk_core);
+    drops += DROP_TRAIN;
+    expect_read(ch, ADDR_DROP_COUNT, drops);
+
+    // DROP_COUNT less a value with bit 7 set
+    value = 128 + random_below(128);
+    reg_write(ch, ADDR_DROP_COUNT, {16'(random_word()), 16'(value)});
+    drops = drop_count_after(drops, value, 1'b1, 1'b0);
+    expect_read(ch, ADDR_DROP_COUNT, drops);
+    expect_read(ch, ADDR_PULSE_COUNT, pulses);
+    // The value written leaves DROP_COUNT, so the final account of captures and drops expects that many fewer
+    // pulses.
+    started[ch] -= value;
+
+    // PULSE_COUNT through zero and back
+    value = int'(pulses) + 1 + random_below(65535 - int'(pulses));
+    value |= 128;
+    reg_write(ch, ADDR_PULSE_COUNT, 32'(value));
+    expect_read(ch, ADDR_PULSE_COUNT, pulse_count_after(pulses, value, 1'b1, 1'b0));
+    expect_read(ch, ADDR_DROP_COUNT, drops);
+    reg_write(ch, ADDR_PULSE_COUNT, 32'(65536 - value));
+    expect_read(ch, ADDR_PULSE_COUNT, pulses);
+  endtask
+
   task automatic test_stall();
     logic [31:0] ring;
     choose_settings(0, 1);
@@ -1337,6 +1382,16 @@
       if (ring[13:8] != 48)
         fail($sformatf("u_ch%0d holds %0d unsent records during a long credit stop", ch, ring[13:8]));
     end
+
+    // COUNTER WRITES
+    streams_on = 1'b0;
+    stream_generation++;
+    fork
+      check_counter_writes(0);
+      check_counter_writes(1);
+    join
+    start_traffic(DENSE, 0);
+
     receiver_stopped = 1'b0;
     repeat (4000) @(posedge clk_core);
     drain_and_account();
