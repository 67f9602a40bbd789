// The 150 MHz derivative's graupel_pte beside release 2.0's, with their records and chain beats compared.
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

  // Signals that this wrapper drives into release 2.0's instance change this long after the clock edge, as the
  // bench's own do, so that no gated register of the instance races them.
  localparam real DRIVE_DELAY = 1.0;

  // DERIVATIVE, DRIVING THE PINS
  f150_graupel_pte #(
    .LANES (LANES)
  ) u_new (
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

  // RELEASE 2.0, COMPARED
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

  r20_graupel_pte #(
    .LANES (LANES)
  ) u_old (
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

  // CHAIN INPUT OF RELEASE 2.0
  // The source above spends the derivative's credits. A beat goes straight on to release 2.0 when that instance
  // holds a credit of its own, else it waits in a queue until release 2.0 returns one, so that neither receiver
  // buffer can overflow when the two merge their records in other clocks.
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

  // CREDITS TO RELEASE 2.0
  // Release 2.0 gets each credit pulse of the receiver below when the derivative does, but never ahead of the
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

  // PROBES
  // Unit boundary signals named in the specification, and the detector's open and drop strobes.
  localparam int NEW = 0;
  localparam int OLD = 1;
  string side_name[2] = '{"derivative", "release 2.0"};

  logic [1:0]            engine_busy;
  logic [1:0][1:0]       buffer_busy;
  logic [1:0]            capture_open;
  logic [1:0]            opens;
  logic [1:0]            drops;
  logic [1:0]            pair_in;
  logic [1:0][4:0]       pretrigger;
  logic [1:0]            takes;
  logic [1:0]            offers;
  logic [1:0]            offered_before;
  logic [1:0]            releases;
  logic [1:0][3:0]       ring_enable;
  logic [1:0][3:0]       ring_write;
  logic [1:0][3:0][7:0]  ring_addr;
  logic [1:0][3:0][31:0] ring_wdata;
  logic [1:0]            report_valid;
  logic [1:0][31:0]      report_data;
  logic [1:0]            chain_valid;
  logic [1:0]            chain_last;
  logic [1:0][31:0]      chain_data;

  assign engine_busy  = {u_old.sts_engine_busy, u_new.sts_engine_busy};
  assign buffer_busy  = {u_old.sts_buffer_busy, u_new.sts_buffer_busy};
  assign capture_open = {u_old.sts_capture_open, u_new.sts_capture_open};
  assign opens        = {u_old.u_detector.open_capture, u_new.u_detector.open_capture};
  assign drops        = {u_old.u_detector.drop_pulse, u_new.u_detector.drop_pulse};
  assign pair_in      = {u_old.u_detector.env_valid, u_new.u_detector.env_valid};
  assign pretrigger   = {u_old.cfg_pretrigger, u_new.cfg_pretrigger};
  assign takes        = {u_old.job_valid & u_old.job_ready, u_new.job_valid & u_new.job_ready};
  assign offers       = {u_old.job_valid, u_new.job_valid};
  assign releases     = {u_old.eng_release, u_new.eng_release};
  assign ring_enable  = {u_old.ring_mem_enable, u_new.ring_mem_enable};
  assign ring_write   = {u_old.ring_mem_write, u_new.ring_mem_write};
  assign ring_addr    = {u_old.ring_mem_addr, u_new.ring_mem_addr};
  assign ring_wdata   = {u_old.ring_mem_wdata, u_new.ring_mem_wdata};
  assign report_valid = {u_old.rpt_beat_valid, u_new.rpt_beat_valid};
  assign report_data  = {u_old.rpt_beat_data, u_new.rpt_beat_data};
  assign chain_valid  = {old_cho_valid, cho_valid};
  assign chain_last   = {old_cho_last, cho_last};
  assign chain_data   = {old_cho_data, cho_data};

  // Both engines idle with both buffers free, for a bench that spaces its pulses just beyond the engine time
  wire both_idle = rst_core_n === 1'b1 && engine_busy === 2'b00 && buffer_busy === 4'b0000
                   && capture_open === 2'b00;

  // RUN SETTINGS
  // +side_reads=1 compares register reads too, for a bench that reads only while both sides are idle.
  // +side_drained=1 fails a record or chain record left without its twin at the end of the run.
  bit compare_reads;
  bit expect_drained;
  int plusarg_value;

  initial begin
    compare_reads = $value$plusargs("side_reads=%d", plusarg_value) && plusarg_value != 0;
    expect_drained = $value$plusargs("side_drained=%d", plusarg_value) && plusarg_value != 0;
  end

  // CAPTURES
  // A capture is clear when, on both sides, the engine has been idle for more valid pairs than the pre-trigger
  // history holds when it opens, and no side has dropped a pulse that the other took. Its record then cannot
  // depend on how long the engine takes, and records of clear captures are compared. Records are counted
  // from each core reset, which starts an epoch, and the n-th record of an epoch belongs to its n-th capture.
  typedef struct {
    bit      clear;
    int      drops_before;
  } capture_t;

  capture_t captures[2][$];
  int       idle_pairs[2];
  int       epoch;
  int       epoch_drops[2];
  bit       epoch_apart;        // the sides have dropped different pulses in this epoch
  int       captures_opened[2];
  int       captures_clear;
  int       drops_seen[2];
  longint   cycle;

  // ENGINE TIME
  // Clocks from the detector's offer of a job, or from the engine's idle where the job waited for it, to the
  // engine's release of the buffer and to its idle again, less L, per side.
  typedef struct {
    longint taken;
    longint released;
    longint idle;
    int     length;             // L, from the record's word 0
  } job_t;

  job_t    jobs[2][$];
  bit      engine_was_busy[2];
  int      release_min[2];
  int      release_max[2];
  int      release_length[2];
  int      idle_min[2];
  int      idle_max[2];
  int      jobs_timed[2];

  // RECORDS
  typedef struct {
    int               key;
    bit               clear;
    bit               complete;
    logic [5:0]       slot;
    logic [19:0]      written;  // words of the slot written
    logic [19:0][31:0] words;
  } record_t;

  record_t assembly[2];
  int      records_in_epoch[2];
  record_t records[2][int];     // by key, until the twin arrives
  int      seq_key[2][int];     // SEQ of each side's last records to their keys
  int      records_total[2];
  int      records_compared;
  int      records_skipped;
  int      records_skipped_equal;   // not compared, yet equal
  int      partial_records[2];
  int      record_writes_max[2];
  longint  record_first_write[2];
  bit      failed;
  int      differences;
  bit      reported[string];

  // chain records of the block's own, by the key of their ring record
  typedef struct {
    logic [19:0][31:0] words;
  } chain_record_t;

  chain_record_t local_records[2][int];
  int            last_local_key[2];
  logic [31:0]   report_queue[2][$];
  logic [19:0][31:0] chain_words[2];
  int            chain_index[2];
  bit            chain_is_local[2];
  int            local_compared;
  int            local_skipped;
  int            local_total[2];

  // forwarded beats, in order within an epoch
  typedef struct {
    logic        last;
    logic [31:0] data;
  } beat_t;

  beat_t forwarded[2][$];
  int    forwarded_compared;
  int    forwarded_cut;
  int    forwarded_total[2];

  // register reads
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
  } read_t;

  read_t reads[2][$];
  int    reads_compared;

  function automatic void time_release(int side, job_t job);
    int clocks;
    if (job.released == 0)
      return;
    clocks = int'(job.released - job.taken) - job.length;
    if (clocks < release_min[side])
      release_min[side] = clocks;
    if (clocks > release_max[side]) begin
      release_max[side] = clocks;
      release_length[side] = job.length;
    end
    jobs_timed[side]++;
  endfunction

  function automatic void time_idle(int side, job_t job);
    int clocks;
    clocks = int'(job.idle - job.taken) - job.length;
    if (clocks < idle_min[side])
      idle_min[side] = clocks;
    if (clocks > idle_max[side])
      idle_max[side] = clocks;
  endfunction

  function automatic int record_key(int ordinal);
    return epoch * 65536 + ordinal;
  endfunction

  function automatic void mismatch(string stream_name, string detail);
    differences++;
    failed = 1;
    if (reported.exists(stream_name))
      return;
    reported[stream_name] = 1;
    $display("SIDE BY SIDE FAIL: %s differs at cycle %0d: %s", stream_name, cycle, detail);
  endfunction

  function automatic string words_text(logic [19:0] written, logic [19:0][31:0] words);
    string text;
    text = "";
    for (int w = 0; w < 20; w++)
      text = {text, written[w] ? $sformatf(" %08h", words[w]) : " --------"};
    return text;
  endfunction

  function automatic void compare_records(int key);
    record_t a;
    record_t b;
    string which;
    if (!records[NEW].exists(key) || !records[OLD].exists(key))
      return;
    a = records[NEW][key];
    b = records[OLD][key];
    records[NEW].delete(key);
    records[OLD].delete(key);
    if (!(a.clear && b.clear && a.complete && b.complete)) begin
      records_skipped++;
      if (a.complete && b.complete && a.slot == b.slot && a.words === b.words)
        records_skipped_equal++;
      return;
    end
    records_compared++;
    if (a.slot == b.slot && a.words === b.words)
      return;
    which = "";
    for (int w = 0; w < 20; w++)
      if (a.words[w] !== b.words[w])
        which = {which, $sformatf(" %0d", w)};
    mismatch("record", $sformatf("record %0d of epoch %0d, slot %0d and %0d, words%s\n  derivative  %s\n  release 2.0 %s",
             key % 65536, key / 65536, a.slot, b.slot, which, words_text(a.written, a.words),
             words_text(b.written, b.words)));
  endfunction

  function automatic void compare_local(int key);
    chain_record_t a;
    chain_record_t b;
    if (!local_records[NEW].exists(key) || !local_records[OLD].exists(key))
      return;
    a = local_records[NEW][key];
    b = local_records[OLD][key];
    local_records[NEW].delete(key);
    local_records[OLD].delete(key);
    local_compared++;
    if (a.words !== b.words)
      mismatch("local chain record", $sformatf("record %0d of epoch %0d\n  derivative  %s\n  release 2.0 %s",
               key % 65536, key / 65536, words_text('1, a.words), words_text('1, b.words)));
  endfunction

  function automatic void compare_forwarded();
    while (forwarded[NEW].size() > 0 && forwarded[OLD].size() > 0) begin
      beat_t a = forwarded[NEW].pop_front();
      beat_t b = forwarded[OLD].pop_front();
      if (a.last !== b.last || a.data !== b.data)
        mismatch("forwarded chain beat", $sformatf("beat %0d: %08h last %b against %08h last %b",
                 forwarded_compared, a.data, a.last, b.data, b.last));
      forwarded_compared++;
    end
  endfunction

  function automatic void compare_reads_now();
    while (reads[NEW].size() > 0 && reads[OLD].size() > 0) begin
      read_t a = reads[NEW].pop_front();
      read_t b = reads[OLD].pop_front();
      if (a.addr !== b.addr || a.data !== b.data)
        mismatch("register read", $sformatf("read %0d: %03h reads %08h against %03h reads %08h",
                 reads_compared, a.addr, a.data, b.addr, b.data));
      reads_compared++;
    end
  endfunction

  // A record joins its side's records once its 20 words are in, or at a reset with what it has
  function automatic void finish_record(int side, bit complete);
    if (assembly[side].written == 0)
      return;
    assembly[side].complete = complete && assembly[side].written == '1;
    if (!assembly[side].complete)
      partial_records[side]++;
    assembly[side].key = record_key(records_in_epoch[side]);
    if (captures[side].size() > 0) begin
      capture_t c = captures[side].pop_front();
      assembly[side].clear = c.clear && c.drops_before == 0;
    end else begin
      assembly[side].clear = 0;
    end
    records_in_epoch[side]++;
    records_total[side]++;
    if (assembly[side].complete)
      seq_key[side][int'(assembly[side].words[0][31:24])] = assembly[side].clear ? assembly[side].key : -1;
    records[side][assembly[side].key] = assembly[side];
    compare_records(assembly[side].key);
    assembly[side].written = '0;
    assembly[side].words = '0;
  endfunction

  // At a core reset the streams of the epoch are wound up: what one side had and the other had not is left
  // uncompared, since the reset cut the two at different points of their work.
  function automatic void new_epoch();
    for (int side = 0; side < 2; side++) begin
      finish_record(side, 0);
      captures[side].delete();
      records_in_epoch[side] = 0;
      epoch_drops[side] = 0;
      idle_pairs[side] = 0;
      chain_index[side] = 0;
      report_queue[side].delete();
      seq_key[side].delete();
      jobs[side].delete();
    end
    compare_forwarded();
    forwarded_cut += forwarded[NEW].size() + forwarded[OLD].size();
    forwarded[NEW].delete();
    forwarded[OLD].delete();
    epoch_apart = 0;
    records[NEW].delete();
    records[OLD].delete();
    local_records[NEW].delete();
    local_records[OLD].delete();
    epoch++;
  endfunction

  initial begin
    epoch = 0;
    cycle = 0;
    for (int side = 0; side < 2; side++) begin
      assembly[side].written = '0;
      assembly[side].words = '0;
      records_in_epoch[side] = 0;
      epoch_drops[side] = 0;
      idle_pairs[side] = 0;
      chain_index[side] = 0;
      last_local_key[side] = -1;
      release_min[side] = 1 << 30;
      release_max[side] = -(1 << 30);
      idle_min[side] = 1 << 30;
      idle_max[side] = -(1 << 30);
    end
  end

  logic reset_seen;

  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n !== 1'b1) begin
      if (!reset_seen)
        new_epoch();
      reset_seen = 1;
    end else begin
      reset_seen = 0;
      for (int side = 0; side < 2; side++) begin
        // captures, drops and idle pairs
        if (drops[side] === 1'b1) begin
          epoch_drops[side]++;
          drops_seen[side]++;
        end
        if (opens[side] === 1'b1) begin
          capture_t c;
          c.clear = 1;
          for (int other = 0; other < 2; other++)
            if (engine_busy[other] !== 1'b0 || idle_pairs[other] <= int'(pretrigger[other]))
              c.clear = 0;
          if (epoch_drops[NEW] != epoch_drops[OLD])
            epoch_apart = 1;
          c.drops_before = epoch_apart ? 1 : 0;
          captures[side].push_back(c);
          captures_opened[side]++;
          if (side == NEW && c.clear)
            captures_clear++;
        end

        // engine time, each job in the order of the takes
        // a job is timed from the clock in which the detector offers it
        if (offers[side] === 1'b1 && offered_before[side] !== 1'b1) begin
          job_t job;
          job.taken = cycle;
          job.released = 0;
          job.idle = 0;
          job.length = -1;
          jobs[side].push_back(job);
        end
        if (releases[side] === 1'b1)
          foreach (jobs[side][j])
            if (jobs[side][j].released == 0) begin
              jobs[side][j].released = cycle;
              break;
            end
        if (engine_busy[side] === 1'b0 && engine_was_busy[side])
          foreach (jobs[side][j])
            if (jobs[side][j].idle == 0) begin
              jobs[side][j].idle = cycle;
              if (jobs[side][j].length >= 0)
                time_idle(side, jobs[side][j]);
              // a job offered while the engine was busy is timed from the engine's idle
              if (j + 1 < jobs[side].size() && jobs[side][j + 1].taken < cycle)
                jobs[side][j + 1].taken = cycle;
              break;
            end
        while (jobs[side].size() > 0 && jobs[side][0].idle != 0 && jobs[side][0].length >= 0)
          void'(jobs[side].pop_front());
        engine_was_busy[side] = engine_busy[side] === 1'b1;
        offered_before[side] = offers[side] === 1'b1 && takes[side] !== 1'b1;

        // record words: word w of slot s is in bank w mod 4 at address 5 s + w div 4
        for (int bank = 0; bank < 4; bank++) begin
          if (scan_en === 1'b0 && ring_enable[side][bank] === 1'b1 && ring_write[side][bank] === 1'b1) begin
            int slot;
            int word;
            slot = int'(ring_addr[side][bank]) / 5;
            word = 4 * (int'(ring_addr[side][bank]) % 5) + bank;
            if (assembly[side].written != 0 && (assembly[side].slot != 6'(slot) || assembly[side].written[word]))
              finish_record(side, 0);
            if (assembly[side].written == 0)
              record_first_write[side] = cycle;
            assembly[side].slot = 6'(slot);
            assembly[side].written[word] = 1'b1;
            assembly[side].words[word] = ring_wdata[side][bank];
          end
        end
        if (assembly[side].written == '1) begin
          int clocks;
          clocks = int'(cycle - record_first_write[side]) + 1;
          if (clocks > record_writes_max[side])
            record_writes_max[side] = clocks;
          // the engine time of the record's job, now that L is known from word 0
          foreach (jobs[side][j])
            if (jobs[side][j].length < 0) begin
              jobs[side][j].length = int'(assembly[side].words[0][19:9]);
              time_release(side, jobs[side][j]);
              if (jobs[side][j].idle != 0)
                time_idle(side, jobs[side][j]);
              break;
            end
          finish_record(side, 1);
        end

        // chain beats; a record is the block's own when its first beat is the reporter's oldest word
        if (report_valid[side] === 1'b1)
          report_queue[side].push_back(report_data[side]);
        if (chain_valid[side] === 1'b1) begin
          if (chain_index[side] == 0)
            chain_is_local[side] = report_queue[side].size() > 0 && report_queue[side][0] === chain_data[side];
          if (chain_is_local[side]) begin
            if (report_queue[side].size() > 0)
              void'(report_queue[side].pop_front());
            chain_words[side][chain_index[side]] = chain_data[side];
          end else begin
            beat_t beat;
            beat.last = chain_last[side];
            beat.data = chain_data[side];
            forwarded[side].push_back(beat);
            forwarded_total[side]++;
          end
          chain_index[side] = chain_last[side] === 1'b1 ? 0 : chain_index[side] + 1;
          if (chain_is_local[side] && chain_last[side] === 1'b1) begin
            chain_record_t r;
            int key;
            r.words = chain_words[side];
            key = seq_key[side].exists(int'(r.words[0][31:24])) ? seq_key[side][int'(r.words[0][31:24])] : -1;
            local_total[side]++;
            if (key >= 0) begin
              // the block's own records keep their order on the chain
              if (key <= last_local_key[side])
                mismatch($sformatf("local chain order of the %s", side_name[side]),
                         $sformatf("record %0d after record %0d", key % 65536, last_local_key[side] % 65536));
              last_local_key[side] = key;
              local_records[side][key] = r;
              compare_local(key);
            end else if (side == NEW) begin
              local_skipped++;
            end
          end
        end

        // valid pairs at the detector since the engine was last busy
        if (engine_busy[side] !== 1'b0)
          idle_pairs[side] = 0;
        else if (pair_in[side] === 1'b1)
          idle_pairs[side]++;
      end
      compare_forwarded();
    end
  end

  // REGISTER READS
  logic [1:0]       ack_seen;
  logic [1:0]       host_ack;
  logic [1:0][31:0] host_rdata;

  assign host_ack   = {old_reg_ack, reg_ack};
  assign host_rdata = {old_reg_rdata, reg_rdata};

  initial
    ack_seen = '0;

  always @(posedge clk_reg) begin
    for (int side = 0; side < 2; side++) begin
      if (compare_reads && host_ack[side] === 1'b1 && !ack_seen[side] && reg_we === 1'b0) begin
        read_t read;
        read.addr = reg_addr;
        read.data = host_rdata[side];
        reads[side].push_back(read);
      end
      ack_seen[side] = host_ack[side] === 1'b1;
    end
    compare_reads_now();
  end

  // VERDICT
  final begin
    int left_records;
    int left_local;
    for (int side = 0; side < 2; side++)
      if (assembly[side].written != 0)
        $display("side by side: the %s has %0d record words not yet complete", side_name[side],
                 $countones(assembly[side].written));
    compare_forwarded();
    compare_reads_now();
    left_records = 0;
    foreach (records[NEW][key])
      if (records[NEW][key].clear)
        left_records++;
    foreach (records[OLD][key])
      if (records[OLD][key].clear)
        left_records++;
    left_local = local_records[NEW].size() + local_records[OLD].size();
    $display("side by side (derivative/release 2.0): captures %0d/%0d, %0d clear; drops %0d/%0d; records %0d/%0d, compared %0d, skipped %0d (%0d of them equal all the same); local chain records %0d/%0d, compared %0d (%0d words), skipped %0d; forwarded beats %0d/%0d, compared %0d, cut by a reset %0d; register reads compared %0d",
             captures_opened[NEW], captures_opened[OLD], captures_clear, drops_seen[NEW], drops_seen[OLD],
             records_total[NEW], records_total[OLD], records_compared, records_skipped, records_skipped_equal,
             local_total[NEW],
             local_total[OLD], local_compared, 20 * local_compared, local_skipped, forwarded_total[NEW],
             forwarded_total[OLD], forwarded_compared, forwarded_cut, reads_compared);
    // An engine that waits for room in the ring stays busy, so the idle figure holds only where the chain drains
    for (int side = 0; side < 2; side++)
      if (jobs_timed[side] > 0)
        $display("side by side: engine of the %s over %0d jobs: release at most L + %0d clocks after the offer (at L = %0d), idle at most L + %0d, record written within %0d clocks",
                 side_name[side], jobs_timed[side], release_max[side], release_length[side], idle_max[side],
                 record_writes_max[side]);
    $display("side by side: partial records at a reset %0d/%0d, input queue peak %0d, credit backlog peak %0d",
             partial_records[NEW], partial_records[OLD], input_queue_peak, credit_backlog_peak);
    if (expect_drained && (left_records > 0 || left_local > 0 || forwarded[NEW].size() != forwarded[OLD].size()
                           || reads[NEW].size() != reads[OLD].size())) begin
      $display("SIDE BY SIDE FAIL: the streams end with different lengths (%0d records, %0d chain records, %0d/%0d forwarded beats, %0d/%0d reads without a twin)",
               left_records, left_local, forwarded[NEW].size(), forwarded[OLD].size(), reads[NEW].size(),
               reads[OLD].size());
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
