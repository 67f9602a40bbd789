// Release 2.0's graupel_pte beside release 1.3's, with their records, register reads and chain beats compared.
module graupel_pte #(
  parameter int LANES = 2
) (
  input  wire         clk_core,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_reg_n,

  input  wire         smp_valid,
  input  wire  [11:0] smp_i0,
  input  wire  [11:0] smp_q0,
  input  wire  [11:0] smp_i1,
  input  wire  [11:0] smp_q1,

  input  wire         chi_valid,
  input  wire         chi_last,
  input  wire  [31:0] chi_data,
  output wire         chi_credit,

  output wire         cho_valid,
  output wire         cho_last,
  output wire  [31:0] cho_data,
  input  wire         cho_credit,

  input  wire         reg_req,
  input  wire         reg_we,
  input  wire  [11:0] reg_addr,
  input  wire  [31:0] reg_wdata,
  output wire         reg_ack,
  output wire  [31:0] reg_rdata,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire  [7:0]  scan_in,
  output wire  [7:0]  scan_out
);

  // Signals that this wrapper drives into release 1.3's instance change this long after the clock edge, as the
  // bench's own do, so that no gated register of the instance races them.
  localparam real DRIVE_DELAY = 1.0;

  // RELEASE 2.0, DRIVING THE PINS
  r2_graupel_pte #(
    .LANES (LANES)
  ) u_r2 (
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

  // RELEASE 1.3, COMPARED
  logic        old_chi_valid;
  logic        old_chi_last;
  logic [31:0] old_chi_data;
  wire         old_chi_credit;
  wire         old_cho_valid;
  wire         old_cho_last;
  wire  [31:0] old_cho_data;
  logic        old_cho_credit;
  wire         old_reg_ack;
  wire  [31:0] old_reg_rdata;
  wire  [7:0]  old_scan_out;

  r13_graupel_pte #(
    .LANES (LANES)
  ) u_r13 (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .smp_valid  (smp_valid),
    .smp_i0     (smp_i0),
    .smp_q0     (smp_q0),
    .smp_i1     (smp_i1),
    .smp_q1     (smp_q1),
    .chi_valid  (old_chi_valid),
    .chi_last   (old_chi_last),
    .chi_data   (old_chi_data),
    .chi_credit (old_chi_credit),
    .cho_valid  (old_cho_valid),
    .cho_last   (old_cho_last),
    .cho_data   (old_cho_data),
    .cho_credit (old_cho_credit),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (old_reg_ack),
    .reg_rdata  (old_reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (old_scan_out)
  );

  // CHAIN INPUT OF RELEASE 1.3
  // The source above spends release 2.0's credits. A beat goes straight on to release 1.3 when that instance
  // holds a credit of its own, else it waits in a queue until release 1.3 returns one, so that a record that
  // moves in time can overflow neither receiver buffer. With equal timing the queue stays empty.
  logic        pass_through;
  logic        queued_valid;
  logic        queued_last;
  logic [31:0] queued_data;
  logic [32:0] input_queue[$];
  int          input_credits;
  int          input_queue_peak;

  assign old_chi_valid = pass_through ? chi_valid : queued_valid;
  assign old_chi_last  = pass_through ? chi_last : queued_last;
  assign old_chi_data  = pass_through ? chi_data : queued_data;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_queue.delete();
      input_credits = 0;
      pass_through <= 1'b0;
      queued_valid <= 1'b0;
      queued_last  <= 1'b0;
      queued_data  <= '0;
    end else begin
      input_credits += int'(old_chi_credit === 1'b1) - int'(old_chi_valid === 1'b1);
      if (!pass_through && chi_valid === 1'b1)
        input_queue.push_back({chi_last, chi_data});
      if (input_queue.size() > input_queue_peak)
        input_queue_peak = input_queue.size();
      if (input_queue.size() > 0 && input_credits > 0) begin
        {queued_last, queued_data} <= #(DRIVE_DELAY) input_queue.pop_front();
        queued_valid <= #(DRIVE_DELAY) 1'b1;
        pass_through <= #(DRIVE_DELAY) 1'b0;
      end else begin
        queued_valid <= #(DRIVE_DELAY) 1'b0;
        queued_last  <= #(DRIVE_DELAY) 1'b0;
        pass_through <= #(DRIVE_DELAY) input_queue.size() == 0 && input_credits > 0;
      end
    end
  end

  // CREDITS TO RELEASE 1.3
  // Release 1.3 gets each credit pulse of the receiver below when release 2.0 does, but never ahead of the
  // beats that it has sent itself, as a receiver of its own would give them.
  int   credit_backlog;
  int   credits_given;
  int   beats_sent;
  logic backlog_waiting;
  logic receiver_room;
  int   credit_backlog_peak;

  assign old_cho_credit = (backlog_waiting | cho_credit === 1'b1) & receiver_room;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credit_backlog = 0;
      credits_given = 0;
      beats_sent = 0;
      backlog_waiting <= 1'b0;
      receiver_room   <= 1'b0;
    end else begin
      credit_backlog += int'(cho_credit === 1'b1) - int'(old_cho_credit === 1'b1);
      credits_given += int'(old_cho_credit === 1'b1);
      beats_sent += int'(old_cho_valid === 1'b1);
      if (credit_backlog > credit_backlog_peak)
        credit_backlog_peak = credit_backlog;
      backlog_waiting <= #(DRIVE_DELAY) credit_backlog > 0;
      receiver_room   <= #(DRIVE_DELAY) credits_given < 8 + beats_sent;
    end
  end

  // STREAMS
  typedef struct {
    realtime          at;
    logic [5:0]       slot;
    logic [19:0]      written;  // words of the slot written, all ones for a whole record
    logic [19:0][31:0] words;
  } record_t;

  typedef struct {
    realtime     at;
    logic [11:0] addr;
    logic [31:0] data;
  } read_t;

  typedef struct {
    realtime     at;
    logic        last;
    logic [31:0] data;
  } beat_t;

  localparam int NEW = 0;
  localparam int OLD = 1;
  string side_name[2] = '{"release 2.0", "release 1.3"};

  record_t records[2][$];
  read_t   reads[2][$];
  beat_t   local_beats[2][$];
  beat_t   forwarded_beats[2][$];
  bit      record_turns[2][$];    // source of each record on the chain, 1 for a local one
  int      records_compared;
  int      reads_compared;
  int      local_compared;
  int      forwarded_compared;
  int      partial_records[2];
  realtime record_skew;
  realtime read_skew;
  realtime local_skew;
  realtime forwarded_skew;
  bit      failed;

  function automatic void report_counts();
    $display("side by side (release 2.0/1.3): records %0d/%0d, register reads %0d/%0d, local beats %0d/%0d, forwarded beats %0d/%0d; compared %0d, %0d, %0d, %0d",
             records_compared + records[NEW].size(), records_compared + records[OLD].size(),
             reads_compared + reads[NEW].size(), reads_compared + reads[OLD].size(),
             local_compared + local_beats[NEW].size(), local_compared + local_beats[OLD].size(),
             forwarded_compared + forwarded_beats[NEW].size(), forwarded_compared + forwarded_beats[OLD].size(),
             records_compared, reads_compared, local_compared, forwarded_compared);
  endfunction

  // The first difference of each stream is printed and the run goes on, so that the other streams are judged
  // too. The verdict comes at the end of the run.
  bit      reported[string];
  int      differences;

  function automatic void mismatch(string stream_name, int index, realtime new_at, realtime old_at, string detail);
    differences++;
    failed = 1;
    if (reported.exists(stream_name))
      return;
    reported[stream_name] = 1;
    $display("SIDE BY SIDE FAIL: %s %0d differs (release 2.0 at %0t, release 1.3 at %0t): %s",
             stream_name, index, new_at, old_at, detail);
    report_counts();
  endfunction

  function automatic string record_text(record_t r);
    string text;
    text = $sformatf("slot %0d:", r.slot);
    for (int w = 0; w < 20; w++)
      text = {text, r.written[w] ? $sformatf(" %08h", r.words[w]) : " --------"};
    return text;
  endfunction

  function automatic realtime distance(realtime a, realtime b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic void compare_streams();
    while (records[NEW].size() > 0 && records[OLD].size() > 0) begin
      record_t a = records[NEW].pop_front();
      record_t b = records[OLD].pop_front();
      if (a.slot != b.slot || a.written != b.written || a.words != b.words) begin
        string which;
        which = "";
        for (int w = 0; w < 20; w++)
          if (a.written[w] != b.written[w] || (a.written[w] && a.words[w] !== b.words[w]))
            which = {which, $sformatf(" %0d", w)};
        mismatch("record", records_compared, a.at, b.at,
                 $sformatf("words%s\n  release 2.0 %s\n  release 1.3 %s", which, record_text(a), record_text(b)));
      end
      if (distance(a.at, b.at) > record_skew)
        record_skew = distance(a.at, b.at);
      records_compared++;
    end
    while (reads[NEW].size() > 0 && reads[OLD].size() > 0) begin
      read_t a = reads[NEW].pop_front();
      read_t b = reads[OLD].pop_front();
      if (a.addr !== b.addr || a.data !== b.data)
        mismatch("register read", reads_compared, a.at, b.at,
                 $sformatf("%03h reads %08h against %03h reads %08h", a.addr, a.data, b.addr, b.data));
      if (distance(a.at, b.at) > read_skew)
        read_skew = distance(a.at, b.at);
      reads_compared++;
    end
    while (local_beats[NEW].size() > 0 && local_beats[OLD].size() > 0) begin
      beat_t a = local_beats[NEW].pop_front();
      beat_t b = local_beats[OLD].pop_front();
      if (a.last !== b.last || a.data !== b.data)
        mismatch("local chain beat", local_compared, a.at, b.at,
                 $sformatf("%08h last %b against %08h last %b", a.data, a.last, b.data, b.last));
      if (distance(a.at, b.at) > local_skew)
        local_skew = distance(a.at, b.at);
      local_compared++;
    end
    while (forwarded_beats[NEW].size() > 0 && forwarded_beats[OLD].size() > 0) begin
      beat_t a = forwarded_beats[NEW].pop_front();
      beat_t b = forwarded_beats[OLD].pop_front();
      if (a.last !== b.last || a.data !== b.data)
        mismatch("forwarded chain beat", forwarded_compared, a.at, b.at,
                 $sformatf("%08h last %b against %08h last %b", a.data, a.last, b.data, b.last));
      if (distance(a.at, b.at) > forwarded_skew)
        forwarded_skew = distance(a.at, b.at);
      forwarded_compared++;
    end
  endfunction

  // RING WRITES
  // Word w of slot s is written to bank w mod 4 at address 5 s + w div 4. The banks of one record may finish
  // a clock or two apart, so the words are gathered by slot and the record joins its stream once all 20 are
  // in. A reset pushes what a record had written so far.
  logic [1:0][3:0]       ring_enable;
  logic [1:0][3:0]       ring_write;
  logic [1:0][3:0][7:0]  ring_addr;
  logic [1:0][3:0][31:0] ring_wdata;
  logic [1:0]            local_beat_next;
  logic [1:0]            chain_valid;
  logic [1:0]            chain_last;
  logic [1:0][31:0]      chain_data;

  assign ring_enable[NEW] = u_r2.ring_mem_enable;
  assign ring_write[NEW]  = u_r2.ring_mem_write;
  assign ring_addr[NEW]   = u_r2.ring_mem_addr;
  assign ring_wdata[NEW]  = u_r2.ring_mem_wdata;
  assign ring_enable[OLD] = u_r13.ring_mem_enable;
  assign ring_write[OLD]  = u_r13.ring_mem_write;
  assign ring_addr[OLD]   = u_r13.ring_mem_addr;
  assign ring_wdata[OLD]  = u_r13.ring_mem_wdata;

  assign chain_valid = {old_cho_valid, cho_valid};
  assign chain_last  = {old_cho_last, cho_last};
  assign chain_data  = {old_cho_data, cho_data};

  record_t assembly[2];
  int      beat_index[2];


  function automatic void flush_assembly(int side);
    if (assembly[side].written != 0) begin
      assembly[side].at = $realtime;
      records[side].push_back(assembly[side]);
      if (assembly[side].written != '1)
        partial_records[side]++;
    end
    assembly[side].written = '0;
    assembly[side].words = '0;
  endfunction

  always @(posedge clk_core) begin
    for (int side = 0; side < 2; side++) begin
      if (rst_core_n !== 1'b1)
        flush_assembly(side);

      // record words
      for (int bank = 0; bank < 4; bank++) begin
        if (scan_en === 1'b0 && ring_enable[side][bank] === 1'b1 && ring_write[side][bank] === 1'b1) begin
          int slot;
          int word;
          slot = int'(ring_addr[side][bank]) / 5;
          word = 4 * (int'(ring_addr[side][bank]) % 5) + bank;
          if (assembly[side].written != 0 && (assembly[side].slot != 6'(slot) || assembly[side].written[word]))
            flush_assembly(side);
          assembly[side].slot = 6'(slot);
          assembly[side].written[word] = 1'b1;
          assembly[side].words[word] = ring_wdata[side][bank];
        end
      end
      if (assembly[side].written == '1)
        flush_assembly(side);

      // chain beats, local when the output register was loaded from the reporter
      if (chain_valid[side] === 1'b1) begin
        beat_t beat;
        beat.at = $realtime;
        beat.last = chain_last[side];
        beat.data = chain_data[side];
        if (beat_index[side] == 0)
          record_turns[side].push_back(local_beat_next[side]);
        if (local_beat_next[side])
          local_beats[side].push_back(beat);
        else
          forwarded_beats[side].push_back(beat);
        beat_index[side] = chain_last[side] === 1'b1 ? 0 : beat_index[side] + 1;
      end
      if (rst_core_n !== 1'b1)
        beat_index[side] = 0;
    end
    local_beat_next[NEW] = u_r2.u_chain.rpt_beat_valid === 1'b1;
    local_beat_next[OLD] = u_r13.u_chain.rpt_beat_valid === 1'b1;
    compare_streams();
  end

  // REGISTER READS
  logic [1:0]       ack_seen;
  logic [1:0]       host_ack;
  logic [1:0][31:0] host_rdata;

  assign host_ack   = {old_reg_ack, reg_ack};
  assign host_rdata = {old_reg_rdata, reg_rdata};

  initial begin
    for (int side = 0; side < 2; side++) begin
      assembly[side].written = '0;
      assembly[side].words = '0;
      beat_index[side] = 0;
      partial_records[side] = 0;
      local_beat_next[side] = 1'b0;
      ack_seen[side] = 1'b0;
    end
  end

  always @(posedge clk_reg) begin
    for (int side = 0; side < 2; side++) begin
      if (host_ack[side] === 1'b1 && !ack_seen[side] && reg_we === 1'b0) begin
        read_t read;
        read.at = $realtime;
        read.addr = reg_addr;
        read.data = host_rdata[side];
        reads[side].push_back(read);
      end
      ack_seen[side] = host_ack[side] === 1'b1;
    end
    compare_streams();
  end

  // VERDICT
  // Records of the two sides may take turns with forwarded ones in another order when a record moves in time,
  // which the chain's rules allow, so the turns are counted and printed but decide nothing.
  final begin
    int turns_moved;
    compare_streams();
    turns_moved = 0;
    for (int i = 0; i < record_turns[NEW].size() && i < record_turns[OLD].size(); i++)
      if (record_turns[NEW][i] != record_turns[OLD][i])
        turns_moved++;
    for (int side = 0; side < 2; side++)
      if (assembly[side].written != 0)
        $display("side by side: %s has %0d record words not yet complete", side_name[side],
                 $countones(assembly[side].written));
    report_counts();
    $display("side by side: largest time differences: records %0t, reads %0t, local beats %0t, forwarded beats %0t",
             record_skew, read_skew, local_skew, forwarded_skew);
    $display("side by side: partial records at a reset %0d/%0d, records taking another turn %0d, input queue peak %0d, credit backlog peak %0d",
             partial_records[NEW], partial_records[OLD], turns_moved, input_queue_peak, credit_backlog_peak);
    if (records[NEW].size() != records[OLD].size() || reads[NEW].size() != reads[OLD].size()
        || local_beats[NEW].size() != local_beats[OLD].size()
        || forwarded_beats[NEW].size() != forwarded_beats[OLD].size()
        || assembly[NEW].written != assembly[OLD].written) begin
      $display("SIDE BY SIDE FAIL: the streams end with different lengths");
      failed = 1;
    end
    if (failed) begin
      $display("SIDE BY SIDE FAIL: %0d differences", differences);
      $error("SIDE BY SIDE FAIL");
    end else begin
      $display("SIDE BY SIDE PASS");
    end
  end

endmodule
