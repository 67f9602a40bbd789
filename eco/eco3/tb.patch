--- a/tb/graupel_pte_tb.sv
+++ b/tb/graupel_pte_tb.sv
@@ -298,6 +298,26 @@
     endcase
   endfunction
 
+  // CLIPPED
+  // Every STATUS read that the host process makes is held to the model's CLIPPED.
+  clip_status clipped_model;
+  int clipped_reads;      // STATUS reads in which the model required CLIPPED
+
+  function automatic void status_access(bit write, logic [31:0] data, longint first, longint last);
+    if (write) begin
+      if (data[STATUS_CLIPPED])
+        clipped_model.clear(first, last, 1);
+      return;
+    end
+    if (data[STATUS_CLIPPED] && !clipped_model.may_read_set(last))
+      fail($sformatf("STATUS reads %08h with no clipped pair since CLIPPED was cleared", data));
+    if (clipped_model.must_read_set(first)) begin
+      if (!data[STATUS_CLIPPED])
+        fail($sformatf("STATUS reads %08h after a clipped pair, CLIPPED expected", data));
+      clipped_reads++;
+    end
+  endfunction
+
   // SAMPLE DRIVER
   typedef struct {
     bit valid;
@@ -376,6 +396,8 @@
       stream.step(envelope(p.i0, p.q0, int'(cfg_shift)), envelope(p.i1, p.q1, int'(cfg_shift)), int'(cfg_open),
                   int'(cfg_close), int'(cfg_pretrigger), int'(cfg_tail), cfg_control[0]);
       pair_cycle.push_back(cycle + 1);
+      if (clips(p.i0, p.q0, int'(cfg_shift)) || clips(p.i1, p.q1, int'(cfg_shift)))
+        clipped_model.clip(cycle + 1);
     end
   end
 
@@ -579,6 +601,7 @@
 
   function automatic void reset_scoreboard();
     stream.clear();
+    clipped_model.reset();
     pair_cycle.delete();
     records_since_reset = 0;
     drops_seen = 0;
@@ -839,13 +862,17 @@
   logic [31:0] host_results[$];
   int host_asked;
   int host_done;
+  event host_finished;
 
+  // The callers sleep on one event. A wait on host_done gives the simulator a trigger of its own at every call
+  // site, and it evaluates all of them in every step, which slowed every run by about a tenth.
   task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                             input bit quiet = 0);
     int ticket;
     ticket = host_asked++;
     host_requests.push_back('{write, quiet, addr, wdata});
-    wait (host_done > ticket);
+    while (host_done <= ticket)
+      @(host_finished);
     rdata = host_results[ticket];
   endtask
 
@@ -854,6 +881,7 @@
     logic [31:0] data;
     int edges;
     int saved_noise;
+    longint request_cycle;
     host_asked = 0;
     host_done = 0;
     forever begin
@@ -874,6 +902,7 @@
           fail($sformatf("reg_ack stays high before an access to %03h", r.addr));
       end
       @(posedge clk_reg);
+      request_cycle = cycle;
       reg_we <= #(DRIVE_DELAY) r.write;
       reg_addr <= #(DRIVE_DELAY) r.addr;
       reg_wdata <= #(DRIVE_DELAY) r.wdata;
@@ -890,6 +919,8 @@
       if (edges > 240 && since_reset_edges > edges)
         fail($sformatf("the access to %03h took %0d clk_reg clocks, more than a memory wait allows", r.addr, edges));
       data = reg_rdata;
+      if (r.addr == ADDR_STATUS)
+        status_access(r.write, r.write ? r.wdata : data, request_cycle, cycle);
       reg_req <= #(DRIVE_DELAY) 0;
       edges = 0;
       do begin
@@ -907,6 +938,7 @@
       end
       host_results.push_back(data);
       host_done++;
+      -> host_finished;
     end
   end
 
@@ -931,10 +963,12 @@
   task automatic reg_abort(bit write, logic [11:0] addr, logic [31:0] wdata, int hold_edges,
                            output bit acknowledged);
     int edges;
+    longint request_cycle;
     host_lock();
     while (reg_ack !== 1'b0)
       @(posedge clk_reg);
     @(posedge clk_reg);
+    request_cycle = cycle;
     reg_we <= #(DRIVE_DELAY) write;
     reg_addr <= #(DRIVE_DELAY) addr;
     reg_wdata <= #(DRIVE_DELAY) wdata;
@@ -956,6 +990,8 @@
     end
     if (reg_ack !== 1'b0)
       fail("reg_ack stays high after a withdrawn request");
+    if (write && addr == ADDR_STATUS && wdata[STATUS_CLIPPED])
+      clipped_model.clear(request_cycle, cycle, acknowledged);
     host_busy = 0;
   endtask
 
@@ -1101,7 +1137,7 @@
         fail($sformatf("RING_STATUS %08h after %0d records", ring, records_since_reset));
       if (ring[31:24] != 0 || ring[15:14] != 0 || ring[7:6] != 0)
         fail($sformatf("RING_STATUS %08h has bits set outside its fields", ring));
-      if (status[31:5] != 0)
+      if (status[31:6] != 0)
         fail($sformatf("STATUS %08h has bits set outside its fields", status));
       settle_done++;
     end
@@ -2801,6 +2837,199 @@
     settle_and_check();
   endtask
 
+  // CLIPPED
+  // Shift 0 with one input at 256 gives a power of exactly 0x10000 in that lane.
+  localparam int CLEAR_LEADS = 16;  // clip positions swept against a clearing write
+
+  task automatic expect_clipped(bit want, string what);
+    logic [31:0] word;
+    wait_samples();
+    repeat (CLIP_DELAY + 4) @(posedge clk_core);
+    reg_read(ADDR_STATUS, word);
+    if (word !== 32'(want) << STATUS_CLIPPED)
+      fail($sformatf("STATUS reads %08h %s, expected CLIPPED %0d and the block idle", word, what, want));
+  endtask
+
+  task automatic clear_clipped();
+    reg_write(ADDR_STATUS, 32'h0000_0020);
+    expect_clipped(0, "after a clearing write");
+  endtask
+
+  task automatic push_clip();
+    push_exact(256, 0, 0, 0);
+  endtask
+
+  // A clearing write raised two clk_reg edges after lead pairs of zeros and one clipped pair were queued. The
+  // phase between the clocks is the same at every call, so over a sweep of lead the clip moves one clock at a
+  // time from before the clearing clock, through it, to after it.
+  task automatic clear_against_clip(int lead, output bit kept);
+    logic [31:0] word;
+    longint request_cycle;
+    int edges;
+    host_lock();
+    while (reg_ack !== 1'b0)
+      @(posedge clk_reg);
+    @(posedge clk_reg);
+    push_zeros(lead);
+    push_clip();
+    push_zeros(8);
+    @(posedge clk_reg);
+    request_cycle = cycle;
+    reg_we <= #(DRIVE_DELAY) 1;
+    reg_addr <= #(DRIVE_DELAY) ADDR_STATUS;
+    reg_wdata <= #(DRIVE_DELAY) random32() | 32'h20;
+    reg_req <= #(DRIVE_DELAY) 1;
+    edges = 0;
+    do begin
+      @(posedge clk_reg);
+      if (++edges > host_timeout_edges)
+        fail("no reg_ack for the clearing write");
+    end while (reg_ack !== 1'b1);
+    clipped_model.clear(request_cycle, cycle, 1);
+    reg_req <= #(DRIVE_DELAY) 0;
+    do
+      @(posedge clk_reg);
+    while (reg_ack !== 1'b0);
+    reg_we <= #(DRIVE_DELAY) 0;
+    host_busy = 0;
+    wait_samples();
+    repeat (CLIP_DELAY + 4) @(posedge clk_core);
+    reg_read(ADDR_STATUS, word);
+    kept = word[STATUS_CLIPPED];
+  endtask
+
+  task automatic test_clipped();
+    logic [31:0] word;
+    bit acknowledged;
+    bit kept;
+    int first_kept;
+    int cleared;
+    int stayed;
+    logic [11:0] others[$];
+    watchdog_ns = 1_000_000;
+    drive_samples = 1;
+    noise_level = 0;
+    reg_expect(ADDR_ID, 32'h0003_0000 | 32'(lanes), "ID");
+    expect_clipped(0, "after reset");
+
+    // each lane alone at shift 0; reads and writes with bit 5 clear leave it
+    push_clip();
+    expect_clipped(1, "after 0x10000 in lane 0");
+    expect_clipped(1, "when read again");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFDF);
+    expect_clipped(1, "after a write with bit 5 clear");
+    clear_clipped();
+    push_exact(0, 0, 0, -256);
+    expect_clipped(1, "after 0x10000 in lane 1");
+    clear_clipped();
+    push_exact(142, 213, -213, -142);
+    expect_clipped(0, "after 65,533 in both lanes");
+
+    // shift 3: 0xFFFF exactly does not clip, 0x10000 does
+    configure(ADDR_SHIFT, 3);
+    push_exact(300, 659, -659, -300);
+    expect_clipped(0, "after 0xFFFF in both lanes at shift 3");
+    push_exact(101, -717, 0, 0);
+    expect_clipped(1, "after 0x10000 in lane 0 at shift 3");
+    clear_clipped();
+    push_exact(0, 0, -717, 101);
+    expect_clipped(1, "after 0x10000 in lane 1 at shift 3");
+    clear_clipped();
+
+    // full scale: both inputs at -2048 give 2^23, which clips at shift 7 and not at 8 or above
+    configure(ADDR_SHIFT, 7);
+    push_exact(2047, -2047, -2047, 2047);
+    expect_clipped(0, "after 2 x 2047^2 in both lanes at shift 7");
+    push_exact(-2048, -2048, 0, 0);
+    expect_clipped(1, "after -2048, -2048 in lane 0 at shift 7");
+    clear_clipped();
+    push_exact(0, 0, -2048, -2048);
+    expect_clipped(1, "after -2048, -2048 in lane 1 at shift 7");
+    clear_clipped();
+    configure(ADDR_SHIFT, 8);
+    push_exact(-2048, -2048, -2048, -2048);
+    expect_clipped(0, "after -2048, -2048 in both lanes at shift 8");
+    configure(ADDR_SHIFT, 15);
+    push_exact(-2048, -2048, -2048, -2048);
+    expect_clipped(0, "after -2048, -2048 in both lanes at shift 15");
+    configure(ADDR_SHIFT, 0);
+
+    // clocks without smp_valid are not taken, although the last power taken still clips
+    gap_percent = 100;
+    push_exact(-2048, -2048, -2048, -2048);
+    expect_clipped(1, "after -2048, -2048 in both lanes at shift 0");
+    clear_clipped();
+    pair_queue.push_back('{0, -2048, -2048, 256, 0});
+    expect_clipped(0, "after clipped values without smp_valid");
+    gap_percent = 0;
+
+    // writes elsewhere with bit 5 set leave it, and no other address reads it
+    push_clip();
+    others = '{12'h000, 12'h022, 12'h023, 12'h030, 12'h060, 12'h3E0, 12'hE20};
+    foreach (others[n])
+      reg_write(others[n], 32'hFFFF_FFFF);
+    expect_clipped(1, "after writes with bit 5 set to other addresses");
+    others = '{12'h030, 12'h040, 12'h060, 12'h3E0, 12'hE00, 12'hE20};
+    foreach (others[n])
+      reg_expect(others[n], 0, "unmapped, with CLIPPED set");
+    reg_expect(ADDR_ID, 32'h0003_0000 | 32'(lanes), "with CLIPPED set");
+
+    // a read withdrawn before reg_ack leaves it; a withdrawn clear is done once or not at all
+    reg_abort(0, ADDR_STATUS, 0, 2, acknowledged);
+    expect_clipped(1, "after a withdrawn read");
+    reg_abort(1, ADDR_STATUS, 32'hFFFF_FFDF, 2, acknowledged);
+    expect_clipped(1, "after a withdrawn write with bit 5 clear");
+    cleared = 0;
+    stayed = 0;
+    for (int hold = 1; hold <= 4; hold++) begin
+      push_clip();
+      wait_samples();
+      repeat (CLIP_DELAY + 4) @(posedge clk_core);
+      reg_abort(1, ADDR_STATUS, 32'h0000_0020, hold, acknowledged);
+      reg_read(ADDR_STATUS, word);
+      if (word[STATUS_CLIPPED]) begin
+        if (acknowledged)
+          fail("a withdrawn clearing write was acknowledged and left CLIPPED set");
+        stayed++;
+      end else begin
+        cleared++;
+      end
+    end
+    $display("withdrawn clearing writes: %0d cleared, %0d left CLIPPED set", cleared, stayed);
+    if (word[STATUS_CLIPPED])
+      clear_clipped();
+
+    // a clip before, in and after the clearing clock: the first clip that stays set met the write in its clock
+    first_kept = -1;
+    for (int lead = 0; lead < CLEAR_LEADS; lead++) begin
+      clear_against_clip(lead, kept);
+      if (kept && first_kept < 0)
+        first_kept = lead;
+      if (!kept && first_kept >= 0)
+        fail($sformatf("a clip %0d pairs after the write was queued was cleared, one at %0d stayed", lead,
+                       first_kept));
+      if (kept)
+        clear_clipped();
+    end
+    if (first_kept <= 0)
+      fail($sformatf("the sweep of clips against a clearing write did not span its clock (first kept %0d)",
+                     first_kept));
+    $display("clip in the clearing clock at lead %0d", first_kept);
+
+    // rst_reg_n alone leaves it, rst_core_n clears it
+    push_clip();
+    expect_clipped(1, "before the resets");
+    reg_reset(shortest_reset);
+    expect_clipped(1, "after rst_reg_n alone");
+    core_reset(shortest_reset);
+    drive_samples = 1;
+    expect_clipped(0, "after rst_core_n");
+    push_clip();
+    expect_clipped(1, "after a clip following rst_core_n");
+    both_resets(shortest_reset);
+    expect_clipped(0, "after both resets");
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -2884,6 +3113,8 @@
     end
     masks = new();
     stream = new();
+    clipped_model = new();
+    clipped_reads = 0;
     reset_configuration();
     reset_scoreboard();
     watchdog_ns = 4_000_000;
@@ -2911,9 +3142,11 @@
       "resets": test_resets();
       "crossing": test_crossing();
       "counters": test_counters();
+      "clipped": test_clipped();
       default: fail({"unknown test ", test_name});
     endcase
 
+    $display("STATUS reads in which the model required CLIPPED: %0d", clipped_reads);
     $display("BENCH PASS");
     $finish;
   end
--- a/tb/graupel_pair_tb.sv
+++ b/tb/graupel_pair_tb.sv
@@ -8,7 +8,7 @@
   localparam int DEPTH = 8;
   localparam real REG_PERIOD = 40.0;
   localparam real RESET_NS = 160.0;
-  localparam logic [31:0] ID_VALUE = 32'h0002_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0003_0002;
   localparam int ERROR_LIMIT = 20;
   localparam int ACK_LIMIT = 600;          // clk_reg cycles
   localparam int TEMPLATE_SAMPLES = 48;
@@ -180,6 +180,7 @@
   // CONFIGURATION OF EACH CHANNEL
   int cfg_channel [2] = '{0, 1};
   int cfg_shift [2] = '{0, 0};
+  int block_shift [2] = '{0, 0};                 // SHIFT as the block holds it, 0 after a core reset
   int cfg_open [2] = '{65535, 65535};
   int cfg_close [2] = '{0, 0};
   int cfg_pretrigger [2] = '{0, 0};
@@ -208,17 +209,20 @@
   record_t ring_copy [2][RING_SLOTS];
   bit ring_known [2][RING_SLOTS];
   int core_resets = 0;
+  longint core_release_cycle = 0;
   int reg_resets = 0;
 
   // REFERENCE MODEL OF EACH CHANNEL
   detector stream [2];
   mask_store masks [2];
   template_t templates [2][TEMPLATES];
+  clip_status clipped_model [2];
 
   initial begin
     for (int ch = 0; ch < 2; ch++) begin
       stream[ch] = new();
       masks[ch] = new();
+      clipped_model[ch] = new();
       for (int t = 0; t < TEMPLATES; t++)
         templates[ch][t] = '0;
     end
@@ -228,6 +232,7 @@
   Pulse queued [2][$];
   bit source_idle [2] = '{1'b1, 1'b1};
   int valid_gap_percent = 0;
+  bit gap_after_pulse [2] = '{1'b0, 1'b0};   // smp_valid stays low once the queue is empty
 
   function automatic int clamp_sample(input real value);
     int result;
@@ -318,7 +323,8 @@
     pair_index = 0;
     forever begin
       @(posedge clk_core);
-      if (valid_gap_percent > 0 && random_below(100) < valid_gap_percent) begin
+      if ((valid_gap_percent > 0 && random_below(100) < valid_gap_percent) ||
+          (gap_after_pulse[ch] && pulse == null && queued[ch].size() == 0)) begin
         smp_valid[ch] <= 1'b0;
         smp_i0[ch] <= 12'(random_word());
         smp_q0[ch] <= 12'(random_word());
@@ -344,10 +350,13 @@
           sample_q[s] = random_range(-40, 40);
         end
       end
-      if (rst_core_n)
+      if (rst_core_n) begin
         stream[ch].step(envelope(sample_i[0], sample_q[0], cfg_shift[ch]),
                         envelope(sample_i[1], sample_q[1], cfg_shift[ch]), cfg_open[ch], cfg_close[ch],
                         cfg_pretrigger[ch], cfg_tail[ch], capture_on[ch]);
+        if (clips(sample_i[0], sample_q[0], block_shift[ch]) || clips(sample_i[1], sample_q[1], block_shift[ch]))
+          clipped_model[ch].clip(cycle + 1, cycle + 1 - core_release_cycle > 4);
+      end
       smp_valid[ch] <= 1'b1;
       smp_i0[ch] <= 12'(sample_i[0]);
       smp_q0[ch] <= 12'(sample_q[0]);
@@ -845,6 +854,8 @@
     port_busy[ch] = 1'b1;
     done = 1'b0;
     result = '0;
+    if (write && address == ADDR_SHIFT)
+      block_shift[ch] = int'(data[3:0]);
     reg_we[ch] <= write;
     reg_addr[ch] <= address;
     reg_wdata[ch] <= data;
@@ -918,6 +929,25 @@
       fail($sformatf("ch%0d register 0x%03h reads 0x%08h, expected 0x%08h", ch, address, data, value));
   endtask
 
+  // A STATUS read whose request rose in clock first and whose acknowledge was seen in clock last.
+  function automatic void check_clipped(input int ch, input logic [31:0] status, input longint first,
+                                        input longint last);
+    if (status[STATUS_CLIPPED] && !clipped_model[ch].may_read_set(last))
+      fail($sformatf("u_ch%0d STATUS 0x%08h with no clipped pair since CLIPPED was cleared", ch, status));
+    if (!status[STATUS_CLIPPED] && clipped_model[ch].must_read_set(first))
+      fail($sformatf("u_ch%0d STATUS 0x%08h after a clipped pair, CLIPPED expected", ch, status));
+  endfunction
+
+  task automatic expect_status(input int ch, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    longint first;
+    first = cycle;
+    reg_read(ch, ADDR_STATUS, data);
+    check_clipped(ch, data, first, cycle);
+    if (data !== value)
+      fail($sformatf("u_ch%0d STATUS 0x%08h %s, expected 0x%08h", ch, data, what, value));
+  endtask
+
   function automatic bit allowed(input logic [31:0] value, input logic [31:0] first [$], input logic [31:0] second [$],
                                  input bit zero_too);
     if (zero_too && value == 0)
@@ -1111,6 +1141,8 @@
       expected[ch].delete();
       scratch_allowed[ch] = '{32'h0};
       stream[ch].clear();
+      clipped_model[ch].reset();
+      block_shift[ch] = 0;
       for (int slot = 0; slot < RING_SLOTS; slot++)
         ring_known[ch][slot] = 1'b0;
     end
@@ -1121,6 +1153,9 @@
   always @(negedge rst_reg_n)
     reg_resets++;
 
+  always @(posedge rst_core_n)
+    core_release_cycle = cycle;
+
   task automatic assert_core_reset();
     rst_core_n = 1'b0;
     receiver_rst_n = 1'b0;
@@ -1176,6 +1211,7 @@
     logic [31:0] pulses [2];
     logic [31:0] drops [2];
     longint limit;
+    longint first;
 
     streams_on = 1'b0;
     stream_generation++;
@@ -1191,11 +1227,13 @@
       fail("the chain did not drain");
 
     for (int ch = 0; ch < 2; ch++) begin
+      first = cycle;
       reg_read(ch, ADDR_STATUS, status[ch]);
+      check_clipped(ch, status[ch], first, cycle);
       reg_read(ch, ADDR_RING_STATUS, ring[ch]);
       reg_read(ch, ADDR_PULSE_COUNT, pulses[ch]);
       reg_read(ch, ADDR_DROP_COUNT, drops[ch]);
-      if (status[ch] != 0)
+      if ((status[ch] & ~(32'h1 << STATUS_CLIPPED)) != 0)
         fail($sformatf("u_ch%0d STATUS 0x%08h after the chain drained", ch, status[ch]));
       if (ring[ch][13:8] != 0)
         fail($sformatf("u_ch%0d has %0d unsent records after the chain drained", ch, ring[ch][13:8]));
@@ -1758,6 +1796,77 @@
     drain_and_account();
   endtask
 
+  // CLIPPED
+  // Each instance keeps its own CLIPPED. At shift 0 an input of 256 gives exactly 0x10000.
+  task automatic clip_pair(input int ch, input int i0, input int q0, input int i1, input int q1);
+    Pulse pulse;
+    pulse = new;
+    pulse.wave_i = '{i0, i1};
+    pulse.wave_q = '{q0, q1};
+    pulse.open_pair = -1;
+    pulse.end_pair = -1;
+    queued[ch].push_back(pulse);
+    source_idle[ch] = 1'b0;
+    wait_source_idle(ch);
+    repeat (12) @(posedge clk_core);
+  endtask
+
+  task automatic clear_clipped(input int ch);
+    longint first;
+    first = cycle;
+    reg_write(ch, ADDR_STATUS, 32'h0000_0020);
+    clipped_model[ch].clear(first, cycle, 1'b1);
+  endtask
+
+  task automatic test_clipped();
+    start_up();
+    clip_pair(0, 256, 0, 0, 0);
+    expect_status(0, 32'h20, "after 0x10000 in lane 0 of u_ch0");
+    expect_status(1, 32'h00, "after 0x10000 in lane 0 of u_ch0");
+    clear_clipped(0);
+    expect_status(0, 32'h00, "after a clearing write");
+    clip_pair(1, 0, 0, -2048, -2048);
+    expect_status(1, 32'h20, "after -2048, -2048 in lane 1 of u_ch1");
+    expect_status(0, 32'h00, "after -2048, -2048 in lane 1 of u_ch1");
+    clear_clipped(1);
+
+    // full scale clips at shift 7 and not at 8
+    reg_write(0, ADDR_SHIFT, 7);
+    reg_write(1, ADDR_SHIFT, 8);
+    clip_pair(0, -2048, -2048, -2048, -2048);
+    clip_pair(1, -2048, -2048, -2048, -2048);
+    expect_status(0, 32'h20, "after -2048, -2048 at shift 7");
+    expect_status(1, 32'h00, "after -2048, -2048 at shift 8");
+
+    // clocks without smp_valid are not taken, although the last power taken still clips
+    clear_clipped(0);
+    for (int ch = 0; ch < 2; ch++) begin
+      gap_after_pulse[ch] = 1'b1;
+      reg_write(ch, ADDR_SHIFT, 0);
+      clip_pair(ch, 0, 0, 256, 0);
+      expect_status(ch, 32'h20, "after 0x10000 in lane 1 with smp_valid low after it");
+      clear_clipped(ch);
+      expect_status(ch, 32'h00, "after a clearing write with smp_valid low since the clipped pair");
+      gap_after_pulse[ch] = 1'b0;
+    end
+    clip_pair(0, -2048, -2048, 0, 0);
+
+    // rst_reg_n alone keeps it, rst_core_n clears it
+    rst_reg_n = 1'b0;
+    #(RESET_NS);
+    rst_reg_n = 1'b1;
+    expect_status(0, 32'h20, "after rst_reg_n");
+    expect_status(1, 32'h00, "after rst_reg_n");
+    assert_core_reset();
+    #(RESET_NS);
+    release_core_reset(1, 0);
+    @(posedge clk_reg);
+    expect_reset_state(0);
+    expect_reset_state(1);
+    expect_status(0, 32'h00, "after rst_core_n");
+    expect_status(1, 32'h00, "after rst_core_n");
+  endtask
+
   // WATCHDOG AND MAIN
   initial begin
     #(1_500_000.0);
@@ -1780,6 +1889,7 @@
       "shapes": test_shapes();
       "turns": test_turns();
       "test_mode": test_test_mode();
+      "clipped": test_clipped();
       default: fail({"unknown test ", test_name});
     endcase
     finish_bench();
