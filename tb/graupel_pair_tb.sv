`timescale 1ns / 1ps

module graupel_pair_tb;

  import pte_model_pkg::*;

  // SETTINGS
  localparam int DEPTH = 8;
  localparam real REG_PERIOD = 40.0;
  localparam real RESET_NS = 160.0;
  localparam logic [31:0] ID_VALUE = 32'h0003_0002;
  localparam int ERROR_LIMIT = 20;
  localparam int ACK_LIMIT = 600;          // clk_reg cycles
  localparam int TEMPLATE_SAMPLES = 48;
  localparam int TEMPLATE_EDGE = 8;
  localparam int FAR_TEMPLATE = 2;         // edge near the end, so that the last windows are tested
  localparam int FAR_BASE = 400;
  localparam int FAR_EDGE = 985;
  localparam int FAR_FIRST = 900;          // first template sample written
  localparam int DROP_TRAIN = 300;         // pulses dropped before the counter writes
  localparam logic [11:0] ADDR_SCRATCH = 12'h01C;   // TEMPLATE_BASE[3], never selected

  // PULSE KINDS
  localparam int RANDOM = 0;
  localparam int WORKLOAD = 1;
  localparam int DENSE = 2;
  localparam int SHAPES = 3;

  typedef logic [RECORD_WORDS-1:0][31:0] record_t;

  class Pulse;
    int wave_i[$];
    int wave_q[$];
    int open_pair;          // first high pair, counted from the first pair of the wave
    int body_pairs;
    int tail;
    int pretrigger;         // history samples the record must report
    int end_pair;           // last captured pair
    longint open_cycle;
    longint end_cycle;
  endclass

  // RUN OPTIONS AND BOOKKEEPING
  string test_name = "chain";
  int unsigned seed = 1;
  real core_period = 8.0;
  int errors = 0;
  bit finished = 1'b0;
  int unsigned random_state = 32'h2545_F491;
  longint cycle = 0;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string text);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #13.7;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic test_mode = 1'b0;
  logic receiver_rst_n = 1'b0;   // report receiver below the pair
  logic sender_rst_n = 1'b0;     // instance above the pair

  logic [1:0] smp_valid = '0;
  logic [1:0][11:0] smp_i0 = '0;
  logic [1:0][11:0] smp_q0 = '0;
  logic [1:0][11:0] smp_i1 = '0;
  logic [1:0][11:0] smp_q1 = '0;

  logic chi_valid = 1'b0;
  logic chi_last = 1'b0;
  logic [31:0] chi_data = '0;
  wire chi_credit;
  wire cho_valid;
  wire cho_last;
  wire [31:0] cho_data;
  logic cho_credit = 1'b0;

  logic [1:0] reg_req = '0;
  logic [1:0] reg_we = '0;
  logic [1:0][11:0] reg_addr = '0;
  logic [1:0][31:0] reg_wdata = '0;
  wire [1:0] reg_ack;
  wire [1:0][31:0] reg_rdata;

  wire [1:0][7:0] scan_out;

  graupel_pair dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .ch0_smp_valid  (smp_valid[0]),
    .ch0_smp_i0     (smp_i0[0]),
    .ch0_smp_q0     (smp_q0[0]),
    .ch0_smp_i1     (smp_i1[0]),
    .ch0_smp_q1     (smp_q1[0]),
    .ch1_smp_valid  (smp_valid[1]),
    .ch1_smp_i0     (smp_i0[1]),
    .ch1_smp_q0     (smp_q0[1]),
    .ch1_smp_i1     (smp_i1[1]),
    .ch1_smp_q1     (smp_q1[1]),
    .chi_valid      (chi_valid),
    .chi_last       (chi_last),
    .chi_data       (chi_data),
    .chi_credit     (chi_credit),
    .cho_valid      (cho_valid),
    .cho_last       (cho_last),
    .cho_data       (cho_data),
    .cho_credit     (cho_credit),
    .ch0_reg_req    (reg_req[0]),
    .ch0_reg_we     (reg_we[0]),
    .ch0_reg_addr   (reg_addr[0]),
    .ch0_reg_wdata  (reg_wdata[0]),
    .ch0_reg_ack    (reg_ack[0]),
    .ch0_reg_rdata  (reg_rdata[0]),
    .ch1_reg_req    (reg_req[1]),
    .ch1_reg_we     (reg_we[1]),
    .ch1_reg_addr   (reg_addr[1]),
    .ch1_reg_wdata  (reg_wdata[1]),
    .ch1_reg_ack    (reg_ack[1]),
    .ch1_reg_rdata  (reg_rdata[1]),
    .ch0_scan_in    (8'h00),
    .ch0_scan_out   (scan_out[0]),
    .ch1_scan_in    (8'h00),
    .ch1_scan_out   (scan_out[1])
  );

  // CONFIGURATION OF EACH CHANNEL
  int cfg_channel [2] = '{0, 1};
  int cfg_shift [2] = '{0, 0};
  int block_shift [2] = '{0, 0};                 // SHIFT as the block holds it, 0 after a core reset
  int cfg_open [2] = '{65535, 65535};
  int cfg_close [2] = '{0, 0};
  int cfg_pretrigger [2] = '{0, 0};
  int cfg_tail [2] = '{0, 0};
  int cfg_template [2] = '{0, 0};
  int source_of_channel [4] = '{0, 1, 2, 2};     // 0 and 1 for u_ch0 and u_ch1, 2 for records from above
  int lanes = 2;

  // EXPECTATIONS
  bit capture_on [2] = '{1'b0, 1'b0};
  bit streams_on = 1'b0;
  bit drops_possible = 1'b0;
  bit latency_checked = 1'b0;
  int latency_slack = 0;         // clocks that records from above may add to the first-beat bound
  bit gapless_required = 1'b0;
  bit history_probe [2] = '{1'b0, 1'b0};  // the next record opened with the first enabled pair
  Pulse expected [2][$];
  int next_seq [2] = '{0, 0};
  int received [2] = '{0, 0};
  int started [2] = '{0, 0};
  longint release_estimate [2] = '{0, 0};
  longint previous_release [2] = '{0, 0};
  int stream_generation = 0;
  int first_beat_max [2] = '{0, 0};
  int gapped [2] = '{0, 0};
  record_t injected_sent [$];
  record_t ring_copy [2][RING_SLOTS];
  bit ring_known [2][RING_SLOTS];
  int core_resets = 0;
  longint core_release_cycle = 0;
  int reg_resets = 0;

  // REFERENCE MODEL OF EACH CHANNEL
  detector stream [2];
  mask_store masks [2];
  template_t templates [2][TEMPLATES];
  clip_status clipped_model [2];

  initial begin
    for (int ch = 0; ch < 2; ch++) begin
      stream[ch] = new();
      masks[ch] = new();
      clipped_model[ch] = new();
      for (int t = 0; t < TEMPLATES; t++)
        templates[ch][t] = '0;
    end
  end

  // SAMPLE SOURCES
  Pulse queued [2][$];
  bit source_idle [2] = '{1'b1, 1'b1};
  int valid_gap_percent = 0;
  bit gap_after_pulse [2] = '{1'b0, 1'b0};   // smp_valid stays low once the queue is empty
  bit zero_source [2] = '{1'b0, 1'b0};       // zero samples in place of noise between pulses

  function automatic int clamp_sample(input real value);
    int result;
    result = $rtoi(value);
    if (result > 2047)
      result = 2047;
    if (result < -2047)
      result = -2047;
    return result;
  endfunction

  // A trapezoid at a random phase, classified pair by pair with the detector's rules. Droop lowers the envelope
  // along the flat top and a spike raises its first two samples, both in 1/1000 of the envelope.
  function automatic Pulse make_pulse(input int ch, input int flat_samples, input int top_level, input int rise,
                                      input int fall, input int droop = 0, input int spike = 0);
    Pulse pulse;
    real magnitude;
    real angle;
    real level;
    int total;
    int pairs;
    int first_low;
    int e0;
    int e1;

    pulse = new;
    magnitude = $sqrt(real'(top_level) * real'(1 << ((cfg_shift[ch] > 8) ? 8 : cfg_shift[ch])));
    if (magnitude > 2040.0)
      magnitude = 2040.0;
    angle = real'(random_below(3600)) * 3.14159265 / 1800.0;
    total = rise + flat_samples + fall;
    total += total % 2;

    for (int n = 0; n < total; n++) begin
      if (n < rise)
        level = magnitude * real'(n + 1) / real'(rise + 1);
      else if (n < rise + flat_samples) begin
        level = magnitude * (0.97 + 0.03 * real'(random_below(1000)) / 1000.0);
        level *= $sqrt(1.0 - real'(droop) * real'(n - rise) / (1000.0 * real'(flat_samples)));
        if (n < rise + 2)
          level *= $sqrt(1.0 + real'(spike) / 1000.0);
      end else if (n < rise + flat_samples + fall)
        level = magnitude * real'(rise + flat_samples + fall - n) / real'(fall + 1);
      else
        level = 0.0;
      pulse.wave_i.push_back(clamp_sample(level * $cos(angle)));
      pulse.wave_q.push_back(clamp_sample(level * $sin(angle)));
    end

    pairs = total / 2;
    pulse.open_pair = -1;
    first_low = -1;
    for (int p = 0; p < pairs; p++) begin
      e0 = envelope(pulse.wave_i[2 * p], pulse.wave_q[2 * p], cfg_shift[ch]);
      e1 = envelope(pulse.wave_i[2 * p + 1], pulse.wave_q[2 * p + 1], cfg_shift[ch]);
      if (pulse.open_pair < 0) begin
        if (e0 >= cfg_open[ch] || e1 >= cfg_open[ch])
          pulse.open_pair = p;
      end else if (first_low < 0 && e0 < cfg_close[ch] && e1 < cfg_close[ch]) begin
        first_low = p;
      end
    end
    if (pulse.open_pair < 0)
      fail("bench: pulse built below the open threshold");
    if (first_low < 0)
      first_low = pairs;
    pulse.body_pairs = first_low - pulse.open_pair;
    pulse.tail = cfg_tail[ch];
    pulse.pretrigger = 2 * cfg_pretrigger[ch];
    pulse.end_pair = (pulse.tail > 0) ? first_low + pulse.tail - 1 : first_low - 1;
    return pulse;
  endfunction

  function automatic int capture_length(input Pulse pulse);
    return pulse.pretrigger + 2 * (pulse.body_pairs + pulse.tail);
  endfunction

  // Samples are garbage in clocks without smp_valid, so that the detector must ignore them.
  task automatic sample_source(input int ch);
    Pulse pulse;
    int position;
    int pair_index;
    int sample_i [2];
    int sample_q [2];

    pulse = null;
    position = 0;
    pair_index = 0;
    forever begin
      @(posedge clk_core);
      if ((valid_gap_percent > 0 && random_below(100) < valid_gap_percent) ||
          (gap_after_pulse[ch] && pulse == null && queued[ch].size() == 0)) begin
        smp_valid[ch] <= 1'b0;
        smp_i0[ch] <= 12'(random_word());
        smp_q0[ch] <= 12'(random_word());
        smp_i1[ch] <= 12'(random_word());
        smp_q1[ch] <= 12'(random_word());
        continue;
      end

      if (pulse == null && queued[ch].size() > 0) begin
        pulse = queued[ch].pop_front();
        position = 0;
        pair_index = 0;
      end
      source_idle[ch] = (pulse == null);

      for (int s = 0; s < 2; s++) begin
        if (pulse != null && position < pulse.wave_i.size()) begin
          sample_i[s] = pulse.wave_i[position];
          sample_q[s] = pulse.wave_q[position];
          position++;
        end else if (zero_source[ch]) begin
          sample_i[s] = 0;
          sample_q[s] = 0;
        end else begin
          sample_i[s] = random_range(-40, 40);
          sample_q[s] = random_range(-40, 40);
        end
      end
      if (rst_core_n) begin
        stream[ch].step(envelope(sample_i[0], sample_q[0], cfg_shift[ch]),
                        envelope(sample_i[1], sample_q[1], cfg_shift[ch]), cfg_open[ch], cfg_close[ch],
                        cfg_pretrigger[ch], cfg_tail[ch], capture_on[ch]);
        if (clips(sample_i[0], sample_q[0], block_shift[ch]) || clips(sample_i[1], sample_q[1], block_shift[ch]))
          clipped_model[ch].clip(cycle + 1, cycle + 1 - core_release_cycle > 4);
      end
      smp_valid[ch] <= 1'b1;
      smp_i0[ch] <= 12'(sample_i[0]);
      smp_q0[ch] <= 12'(sample_q[0]);
      smp_i1[ch] <= 12'(sample_i[1]);
      smp_q1[ch] <= 12'(sample_q[1]);

      if (pulse != null) begin
        if (pair_index == pulse.open_pair) begin
          pulse.open_cycle = cycle + 1;
          if (capture_on[ch]) begin
            started[ch]++;
            if (!drops_possible)
              expected[ch].push_back(pulse);
          end
        end
        if (pair_index == pulse.end_pair)
          pulse.end_cycle = cycle + 1;
        pair_index++;
        if (position >= pulse.wave_i.size() && pair_index > pulse.end_pair) begin
          pulse = null;
          source_idle[ch] = (queued[ch].size() == 0);
        end
      end
    end
  endtask

  initial begin
    fork
      sample_source(0);
      sample_source(1);
    join_none
  end

  task automatic wait_source_idle(input int ch);
    while (!source_idle[ch] || queued[ch].size() > 0)
      @(posedge clk_core);
  endtask

  // A pulse opens only once the buffer of the one before last is free, by the engine's bound.
  task automatic pulse_stream(input int ch, input int kind, input int count);
    Pulse pulse;
    longint target;
    int body_target;
    int flat;
    int rise;
    int fall;
    int level;
    int droop;
    int spike;
    int sent;
    int generation;

    generation = stream_generation;
    sent = 0;
    target = cycle + 300 * ch + 200;
    while (streams_on && generation == stream_generation && (count == 0 || sent < count)) begin
      if (!capture_on[ch]) begin
        @(posedge clk_core);
        continue;
      end

      case (kind)
        WORKLOAD: begin
          body_target = 256 - cfg_pretrigger[ch] - cfg_tail[ch];
          flat = 2 * body_target;
          rise = random_below(7);
          fall = random_below(7);
          level = random_range(2 * cfg_open[ch], 60000);
          pulse = make_pulse(ch, flat, level, rise, fall);
          for (int attempt = 0; attempt < 4 && pulse.body_pairs != body_target; attempt++) begin
            flat += 2 * (body_target - pulse.body_pairs);
            pulse = make_pulse(ch, flat, level, rise, fall);
          end
          if (pulse.body_pairs != body_target)
            fail("bench: workload pulse not shaped to 512 samples");
          while (cycle < target - pulse.open_pair - 1)
            @(posedge clk_core);
          target += 600;
        end
        DENSE: begin
          pulse = make_pulse(ch, random_range(16, 60), random_range(2 * cfg_open[ch], 60000), random_below(4),
                             random_below(4));
          repeat (random_range(90, 200)) @(posedge clk_core);
        end
        SHAPES: begin
          if (random_below(3) == 0) begin
            pulse = make_pulse(ch, 2 * random_range(1, 6), random_range(cfg_open[ch] + cfg_open[ch] / 2, 60000),
                               0, 0);
          end else begin
            droop = (random_below(2) == 0) ? random_below(600) : 0;
            spike = (random_below(2) == 0) ? random_below(1200) : 0;
            level = random_range(2 * cfg_open[ch], 60000 * 1000 / (1000 + spike));
            pulse = make_pulse(ch, random_range(24, 160), level, random_below(4), random_below(4), droop, spike);
          end
          while (cycle < previous_release[ch])
            @(posedge clk_core);
          repeat (random_range(40 + cfg_pretrigger[ch], 240)) @(posedge clk_core);
        end
        default: begin
          pulse = make_pulse(ch, random_range(8, 2 * (500 - cfg_pretrigger[ch] - cfg_tail[ch]) - 16),
                             random_range(cfg_open[ch] + cfg_open[ch] / 2, 60000), random_below(7), random_below(7));
          while (cycle < previous_release[ch])
            @(posedge clk_core);
          repeat (random_range(40 + cfg_pretrigger[ch], 240)) @(posedge clk_core);
        end
      endcase

      if (!capture_on[ch] || !streams_on || generation != stream_generation)
        continue;
      queued[ch].push_back(pulse);
      source_idle[ch] = 1'b0;
      wait_source_idle(ch);
      sent++;
      previous_release[ch] = release_estimate[ch];
      if (pulse.end_cycle > release_estimate[ch])
        release_estimate[ch] = pulse.end_cycle;
      release_estimate[ch] += 2 * capture_length(pulse) / lanes + 104;
    end
  endtask

  // RECORDS FROM ABOVE
  record_t sender_pending [$];
  record_t sender_record = '0;
  int sender_beat = 0;
  bit sender_active = 1'b0;
  int sender_credit = 0;
  int sender_gap_percent = 0;
  int injected_seq [2] = '{0, 0};
  bit latency_probe = 1'b0;
  longint probe_cycles [$];

  function automatic record_t make_record_from_above(input int which);
    record_t record;
    int channels [$];
    int channel;
    for (int c = 0; c < 4; c++)
      if (source_of_channel[c] == 2)
        channels.push_back(c);
    channel = channels[which % channels.size()];
    for (int w = 0; w < RECORD_WORDS; w++)
      record[w] = random_word();
    record[0][31:24] = 8'(injected_seq[channel % 2]);
    record[0][23:22] = 2'(channel);
    record[19][31:24] = 8'(injected_seq[channel % 2]);
    injected_seq[channel % 2]++;
    return record;
  endfunction

  task automatic inject_stream(input int count, input int low_gap, input int high_gap);
    int generation;
    generation = stream_generation;
    for (int n = 0; n < count && streams_on && generation == stream_generation; n++) begin
      sender_pending.push_back(make_record_from_above(random_below(2)));
      repeat (random_range(low_gap, high_gap)) @(posedge clk_core);
    end
  endtask

  // The sender spends a credit in the clock in which it sees it, the most a neighbour can do.
  always @(posedge clk_core or negedge sender_rst_n) begin
    if (!sender_rst_n) begin
      sender_credit = 0;
      sender_active = 1'b0;
      chi_valid <= 1'b0;
      chi_last <= 1'b0;
    end else begin
      if (chi_credit) begin
        if (sender_credit >= DEPTH)
          fail("chi_credit beyond the 8 entries of the buffer");
        else
          sender_credit++;
      end
      if (!sender_active && sender_pending.size() > 0) begin
        sender_record = sender_pending.pop_front();
        sender_active = 1'b1;
        sender_beat = 0;
        injected_sent.push_back(sender_record);
      end
      if (sender_active && sender_credit > 0 && random_below(100) >= sender_gap_percent) begin
        chi_valid <= 1'b1;
        chi_last <= (sender_beat == RECORD_WORDS - 1);
        chi_data <= sender_record[sender_beat];
        if (latency_probe)
          probe_cycles.push_back(cycle + 1);
        sender_credit--;
        sender_beat++;
        if (sender_beat == RECORD_WORDS)
          sender_active = 1'b0;
      end else begin
        chi_valid <= 1'b0;
        chi_last <= 1'b0;
        chi_data <= random_word();
      end
    end
  end

  // REPORT RECEIVER BELOW THE PAIR
  int receiver_fill = 0;
  int receiver_wait = 0;
  int receiver_initial = 0;
  int stall_percent = 0;
  int stall_left = 0;
  bit receiver_stopped = 1'b0;

  function automatic bit receiver_drains();
    if (receiver_stopped)
      return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_percent > 0 && random_below(1000) < 4)
      stall_left = random_range(20, 300);
    return random_below(100) >= stall_percent;
  endfunction

  always @(posedge clk_core or negedge receiver_rst_n) begin
    if (!receiver_rst_n) begin
      receiver_fill = 0;
      receiver_wait = 0;
      receiver_initial = 0;
      cho_credit <= 1'b0;
    end else begin
      if (cho_valid) begin
        if (receiver_fill >= DEPTH)
          fail("beat on cho_ without a credit from the receiver");
        else
          receiver_fill++;
      end
      if (receiver_wait < 4) begin
        receiver_wait++;
        cho_credit <= 1'b0;
      end else if (receiver_initial < DEPTH) begin
        receiver_initial++;
        cho_credit <= 1'b1;
      end else if (receiver_fill > 0 && receiver_drains()) begin
        receiver_fill--;
        cho_credit <= 1'b1;
      end else begin
        cho_credit <= 1'b0;
      end
    end
  end

  // RECORD CHECKS
  // Where pulses can be dropped, the model tries the next pulses of the stream until one gives the record.
  function automatic void compare_with_model(input int source, input record_t words);
    capture taken;
    measurement result;
    logic [31:0] model_words [RECORD_WORDS];
    int open_pair;
    int history;
    int differences;
    string text;

    history = int'(words[19][7:0]);
    for (int attempt = 0; attempt < (drops_possible ? 500 : 1); attempt++) begin
      open_pair = stream[source].next_open();
      if (open_pair < 0)
        break;
      if (stream[source].resolve(open_pair, history, taken) == 1) begin
        result = measure(taken, templates[source][cfg_template[source]], masks[source]);
        result.pack(int'(words[0][31:24]), cfg_channel[source], cfg_template[source], model_words);
        if (result.unknown_mask)
          fail("bench: the model aligned against a mask sample that was never written");
        differences = 0;
        text = "";
        for (int w = 0; w < RECORD_WORDS; w++)
          if (words[w] != model_words[w]) begin
            differences++;
            if (differences <= 4)
              text = {text, $sformatf(" word %0d 0x%08h (model 0x%08h)", w, words[w], model_words[w])};
          end
        if (differences == 0 || !drops_possible) begin
          stream[source].take(taken);
          if (differences != 0)
            fail($sformatf("u_ch%0d SEQ %0d differs from the model in %0d words:%s", source, words[0][31:24],
                           differences, text));
          return;
        end
      end else if (!drops_possible) begin
        fail($sformatf("u_ch%0d SEQ %0d reports %0d history samples, which the stream does not allow", source,
                       words[0][31:24], history));
        return;
      end
      stream[source].drop(open_pair);
    end
    fail($sformatf("u_ch%0d SEQ %0d matches no pulse of the stream", source, words[0][31:24]));
  endfunction

  // The capture that opens with the first enabled pair of a zero stream holds 1,024 zero samples, no history, and
  // is truncated. Its record must equal the model's in every word.
  function automatic void compare_probe(input int source, input record_t words);
    capture zeros;
    measurement result;
    logic [31:0] model_words [RECORD_WORDS];
    int differences;
    string text;
    zeros = new();
    for (int i = 0; i < CAPTURE_MAX; i++)
      zeros.samples.push_back(0);
    zeros.history = 0;
    zeros.body_length = CAPTURE_MAX;
    zeros.truncated = 1'b1;
    zeros.cut = 1'b0;
    result = measure(zeros, templates[source][cfg_template[source]], masks[source]);
    result.pack(int'(words[0][31:24]), cfg_channel[source], cfg_template[source], model_words);
    if (result.unknown_mask)
      fail("bench: the model aligned against a mask sample that was never written");
    differences = 0;
    text = "";
    for (int w = 0; w < RECORD_WORDS; w++)
      if (words[w] != model_words[w]) begin
        differences++;
        if (differences <= 4)
          text = {text, $sformatf(" word %0d 0x%08h (model 0x%08h)", w, words[w], model_words[w])};
      end
    if (differences != 0)
      fail($sformatf("u_ch%0d SEQ %0d of the capture opened with the first enabled pair differs from the model in %0d words:%s",
                     source, words[0][31:24], differences, text));
  endfunction

  function automatic void check_record(input record_t words, input longint first_cycle, input bit gapless);
    int channel;
    int seq;
    int source;
    int length;
    int pretrigger;
    int limit;
    logic [8:0] flags;
    Pulse pulse;
    record_t sent;

    seq = int'(words[0][31:24]);
    channel = int'(words[0][23:22]);
    source = source_of_channel[channel];
    if (words[19][31:24] != words[0][31:24])
      fail($sformatf("SEQ %0d in word 0 but %0d in word 19 (channel %0d)", seq, words[19][31:24], channel));

    if (source == 2) begin
      if (injected_sent.size() == 0) begin
        fail($sformatf("record of channel %0d SEQ %0d was never sent from above", channel, seq));
      end else begin
        sent = injected_sent.pop_front();
        if (sent != words)
          fail($sformatf("record from above (channel %0d SEQ %0d) arrived changed or out of order", channel, seq));
      end
      return;
    end

    if (seq != next_seq[source])
      fail($sformatf("u_ch%0d sent SEQ %0d where %0d was due", source, seq, next_seq[source]));
    next_seq[source] = (seq + 1) % 256;
    ring_copy[source][received[source] % RING_SLOTS] = words;
    ring_known[source][received[source] % RING_SLOTS] = 1'b1;
    received[source]++;

    length = int'(words[0][19:9]);
    pretrigger = int'(words[19][7:0]);
    flags = words[0][8:0];
    if (history_probe[source]) begin
      history_probe[source] = 1'b0;
      if (pretrigger != 0)
        fail($sformatf("u_ch%0d SEQ %0d reports %0d history samples in the capture that opened with the first enabled pair",
                       source, seq, pretrigger));
      compare_probe(source, words);
      return;
    end
    if (int'(words[0][21:20]) != cfg_template[source])
      fail($sformatf("u_ch%0d SEQ %0d used template %0d, %0d selected", source, seq, words[0][21:20],
                     cfg_template[source]));
    if (flags[0] || flags[8])
      fail($sformatf("u_ch%0d SEQ %0d flagged truncated or cut (flags 0x%03h) for an isolated pulse", source, seq,
                     flags));
    if (pretrigger > 2 * cfg_pretrigger[source])
      fail($sformatf("u_ch%0d SEQ %0d reports %0d history samples, PRETRIGGER is %0d pairs", source, seq,
                     pretrigger, cfg_pretrigger[source]));
    if (gapless_required && !gapless) begin
      if (gapped[source] == 0)
        fail($sformatf("u_ch%0d SEQ %0d left with gaps on an idle chain", source, seq));
      gapped[source]++;
    end

    compare_with_model(source, words);
    if (drops_possible)
      return;

    if (expected[source].size() == 0) begin
      fail($sformatf("u_ch%0d sent SEQ %0d for no captured pulse", source, seq));
      return;
    end
    pulse = expected[source].pop_front();
    if (length != capture_length(pulse) || pretrigger != pulse.pretrigger)
      fail($sformatf("u_ch%0d SEQ %0d has L %0d with %0d history samples, expected %0d with %0d", source, seq,
                     length, pretrigger, capture_length(pulse), pulse.pretrigger));
    if (flags[1] != (2 * pulse.body_pairs <= 8))
      fail($sformatf("u_ch%0d SEQ %0d short flag %0d for a body of %0d samples", source, seq, flags[1],
                     2 * pulse.body_pairs));
    if (latency_checked) begin
      limit = length + 72 + ((source == 0) ? 2 : 0) + latency_slack;
      if (first_cycle - pulse.end_cycle > limit)
        fail($sformatf("u_ch%0d SEQ %0d first beat %0d clocks after pulse end, bound %0d", source, seq,
                       first_cycle - pulse.end_cycle, limit));
      if (first_cycle - pulse.end_cycle > first_beat_max[source])
        first_beat_max[source] = int'(first_cycle - pulse.end_cycle);
    end
  endfunction

  record_t assembling = '0;
  int beat_count = 0;
  longint record_first_cycle = 0;
  longint last_beat_cycle = 0;
  bit record_gapless = 1'b1;
  longint quiet_since = 0;

  always @(posedge clk_core) begin
    if (!receiver_rst_n) begin
      beat_count = 0;
    end else if (cho_valid) begin
      if (beat_count == 0) begin
        record_first_cycle = cycle;
        record_gapless = 1'b1;
      end else if (cycle != last_beat_cycle + 1) begin
        record_gapless = 1'b0;
      end
      last_beat_cycle = cycle;
      assembling[beat_count] = cho_data;
      if (cho_last != (beat_count == RECORD_WORDS - 1))
        fail($sformatf("cho_last is %0d on beat %0d of a record", cho_last, beat_count));
      if (latency_probe || probe_cycles.size() > 0) begin
        if (probe_cycles.size() == 0)
          fail("beat on cho_ with none sent from above");
        else if (cycle - probe_cycles.pop_front() != 4)
          fail("a beat took other than four clocks from chi_ to cho_ through the idle pair");
      end
      beat_count++;
      if (cho_last || beat_count == RECORD_WORDS) begin
        if (beat_count == RECORD_WORDS)
          check_record(assembling, record_first_cycle, record_gapless);
        beat_count = 0;
      end
    end

    if (cho_valid || chi_valid)
      quiet_since = cycle;
  end

  // CHAIN PORT RULES
  // Flops that start at random take the reset only at the first edges, which are therefore not judged. A reset
  // asserted in the same instant as an edge may still see that edge's outputs, so the rules below also wait for
  // a reset that was already low at the edge before.
  longint release_cycle = -1;
  int credit_delay = -1;         // clocks from the core reset release to the first chi_credit
  int first_credits = 0;
  bit credits_watched = 1'b0;
  bit core_reset_before = 1'b1;
  bit receiver_reset_before = 1'b1;
  bit sender_reset_before = 1'b1;

  always @(posedge clk_core) begin
    if ($isunknown({cho_valid, cho_last, chi_credit, reg_ack}) && rst_core_n && rst_reg_n && cycle > 64)
      fail("unknown control output");
    if (cycle >= 4) begin
      if (!rst_core_n && core_reset_before && (cho_valid || chi_credit))
        fail("cho_valid or chi_credit high while rst_core_n is asserted");
      if (!receiver_rst_n && receiver_reset_before && cho_valid)
        fail("beat on cho_ while the receiver is in reset");
      if (!sender_rst_n && sender_reset_before && chi_credit)
        fail("chi_credit while the instance above is still in reset");
    end

    if (!rst_core_n) begin
      credits_watched = 1'b1;
      first_credits = 0;
      release_cycle = -1;
      credit_delay = -1;
    end else if (credits_watched) begin
      if (release_cycle < 0)
        release_cycle = cycle;
      if (chi_credit) begin
        if (first_credits == 0 && cycle - release_cycle < 4)
          fail("first chi_credit sooner than 4 clocks after reset release");
        if (first_credits == 0)
          credit_delay = int'(cycle - release_cycle);
        first_credits++;
        if (first_credits == DEPTH)
          credits_watched = 1'b0;
      end else if (first_credits > 0) begin
        fail($sformatf("first credits after reset not in 8 consecutive clocks (%0d)", first_credits));
        credits_watched = 1'b0;
      end
    end

    core_reset_before = !rst_core_n;
    receiver_reset_before = !receiver_rst_n;
    sender_reset_before = !sender_rst_n;
  end

  // REGISTER PORT
  bit port_busy [2] = '{1'b0, 1'b0};
  bit host_drop [2] = '{1'b0, 1'b0};
  bit traffic_on [2] = '{1'b0, 1'b0};
  int traffic_generation [2] = '{0, 0};
  logic [31:0] scratch_allowed [2][$];
  bit [1:0] ack_before = '0;
  bit [1:0] req_before = '0;
  int reset_reg_edges = 0;
  int quiet_reg_edges = 0;
  int reg_edges = 0;

  // An acknowledge may rise only for a request that was held at the clock before, and falls only after the
  // request has fallen, unless a reset came between.
  always @(posedge clk_reg) begin
    reg_edges++;
    quiet_reg_edges = (rst_core_n && rst_reg_n) ? quiet_reg_edges + 1 : 0;
    for (int ch = 0; ch < 2 && reg_edges > 4; ch++) begin
      if (reg_ack[ch] && !ack_before[ch] && !req_before[ch])
        fail($sformatf("ch%0d_reg_ack rose without a request", ch));
      if (!reg_ack[ch] && ack_before[ch] && req_before[ch] && quiet_reg_edges > 6)
        fail($sformatf("ch%0d_reg_ack fell while the request was held", ch));
      if (reg_ack[ch] && reset_reg_edges >= 3)
        fail($sformatf("ch%0d_reg_ack high while a reset is asserted", ch));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    reset_reg_edges = (rst_core_n && rst_reg_n) ? 0 : reset_reg_edges + 1;
  end

  task automatic reg_access(input int ch, input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit done, input int give_up = -1);
    int waited;
    int resets;

    while (port_busy[ch])
      @(posedge clk_reg);
    port_busy[ch] = 1'b1;
    done = 1'b0;
    result = '0;
    if (write && address == ADDR_SHIFT)
      block_shift[ch] = int'(data[3:0]);
    reg_we[ch] <= write;
    reg_addr[ch] <= address;
    reg_wdata[ch] <= data;
    reg_req[ch] <= 1'b1;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack[ch]) begin
        done = 1'b1;
        result = reg_rdata[ch];
        break;
      end
      if (host_drop[ch])
        break;
      if (give_up >= 0 && waited >= give_up) begin
        #(0.25 * REG_PERIOD);
        break;
      end
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("ch%0d register access to 0x%03h not acknowledged", ch, address));
        break;
      end
    end

    // HOLD AFTER THE ACKNOWLEDGE
    resets = core_resets + reg_resets;
    repeat (done ? random_below(4) : 0) begin
      @(posedge clk_reg);
      if (core_resets + reg_resets != resets || !rst_core_n || !rst_reg_n)
        break;
      if (!reg_ack[ch] || (!write && reg_rdata[ch] !== result))
        fail($sformatf("ch%0d acknowledge or read data of 0x%03h changed while the request was held", ch,
                       address));
    end

    reg_req[ch] <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack[ch] && waited < ACK_LIMIT);
    if (reg_ack[ch])
      fail($sformatf("ch%0d_reg_ack stays high after the request fell", ch));

    // A request given up is kept low for one more edge, so that the block sees it fall before the next one
    if (!done)
      @(posedge clk_reg);
    port_busy[ch] = 1'b0;
  endtask

  task automatic reg_write(input int ch, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit done;
    reg_access(ch, 1'b1, address, data, result, done);
    if (!done)
      fail($sformatf("ch%0d write to 0x%03h not done", ch, address));
  endtask

  task automatic reg_read(input int ch, input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(ch, 1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("ch%0d read of 0x%03h not done", ch, address));
  endtask

  task automatic expect_read(input int ch, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(ch, address, data);
    if (data !== value)
      fail($sformatf("ch%0d register 0x%03h reads 0x%08h, expected 0x%08h", ch, address, data, value));
  endtask

  // A STATUS read whose request rose in clock first and whose acknowledge was seen in clock last.
  function automatic void check_clipped(input int ch, input logic [31:0] status, input longint first,
                                        input longint last);
    if (status[STATUS_CLIPPED] && !clipped_model[ch].may_read_set(last))
      fail($sformatf("u_ch%0d STATUS 0x%08h with no clipped pair since CLIPPED was cleared", ch, status));
    if (!status[STATUS_CLIPPED] && clipped_model[ch].must_read_set(first))
      fail($sformatf("u_ch%0d STATUS 0x%08h after a clipped pair, CLIPPED expected", ch, status));
  endfunction

  task automatic expect_status(input int ch, input logic [31:0] value, input string what);
    logic [31:0] data;
    longint first;
    first = cycle;
    reg_read(ch, ADDR_STATUS, data);
    check_clipped(ch, data, first, cycle);
    if (data !== value)
      fail($sformatf("u_ch%0d STATUS 0x%08h %s, expected 0x%08h", ch, data, what, value));
  endtask

  function automatic bit allowed(input logic [31:0] value, input logic [31:0] first [$], input logic [31:0] second [$],
                                 input bit zero_too);
    if (zero_too && value == 0)
      return 1'b1;
    foreach (first[n])
      if (first[n] == value)
        return 1'b1;
    foreach (second[n])
      if (second[n] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int known_mask_sample(input int ch);
    int base;
    int length;
    int edge_sample;
    int first;
    template_layout(cfg_template[ch], base, length, edge_sample, first);
    return (base + random_range(first, length - 1)) % MASK_SAMPLES;
  endfunction

  // Reads of ID, of the template store and of a spare template register, and writes to the latter, across
  // whatever resets come. Some writes are given up before their acknowledge, and may then be done or not.
  task automatic register_traffic(input int ch);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] earlier [$];
    bit done;
    int mask;
    int core_epoch;
    int reg_epoch;
    int generation;

    generation = ++traffic_generation[ch];
    while (traffic_on[ch] && generation == traffic_generation[ch]) begin
      core_epoch = core_resets;
      reg_epoch = reg_resets;
      earlier = scratch_allowed[ch];
      case (random_below(4))
        0: begin
          reg_access(ch, 1'b0, ADDR_ID, '0, data, done);
          if (done && data != ID_VALUE)
            fail($sformatf("ch%0d ID read 0x%08h", ch, data));
        end
        1: begin
          value = 32'(random_below(1024));
          reg_access(ch, 1'b1, ADDR_SCRATCH, value, data, done, (random_below(6) == 0) ? random_below(4) : -1);
          if (core_resets != core_epoch)
            scratch_allowed[ch] = '{32'h0, value};
          else if (done)
            scratch_allowed[ch] = '{value};
          else
            scratch_allowed[ch].push_back(value);
        end
        2: begin
          mask = known_mask_sample(ch);
          reg_access(ch, 1'b0, ADDR_TEMPLATE_STORE + 12'(mask), '0, data, done);
          if (done && data != masks[ch].read(mask))
            fail($sformatf("ch%0d template word %0d reads 0x%08h, written 0x%08h", ch, mask, data,
                           masks[ch].read(mask)));
        end
        default: begin
          reg_access(ch, 1'b0, ADDR_SCRATCH, '0, data, done);
          if (done) begin
            if (!allowed(data, earlier, scratch_allowed[ch], core_resets != core_epoch))
              fail($sformatf("ch%0d spare register reads 0x%08h, which was never written", ch, data));
            else if (core_resets == core_epoch && reg_resets == reg_epoch)
              scratch_allowed[ch] = '{data};
          end
        end
      endcase
      repeat (random_below(4)) @(posedge clk_reg);
    end
  endtask

  task automatic wait_port_free(input int ch);
    while (port_busy[ch])
      @(posedge clk_reg);
  endtask

  // SET-UP
  // The far template is written only from FAR_FIRST on, which covers every sample that its pulses test.
  function automatic void template_layout(input int t, output int base, output int length, output int edge_sample,
                                          output int first);
    if (t == FAR_TEMPLATE) begin
      base = FAR_BASE;
      length = MASK_SAMPLES;
      edge_sample = FAR_EDGE;
      first = FAR_FIRST;
    end else begin
      base = 100 * t;
      length = TEMPLATE_SAMPLES;
      edge_sample = TEMPLATE_EDGE;
      first = 0;
    end
  endfunction

  task automatic load_template(input int ch);
    int base;
    int length;
    int edge_sample;
    int first;
    int upper;
    int lower;
    int m;
    template_layout(cfg_template[ch], base, length, edge_sample, first);
    for (int k = first; k < length; k++) begin
      upper = (k < edge_sample - 3) ? 2 * cfg_open[ch] : 16'hFFFF;
      if (cfg_template[ch] == FAR_TEMPLATE && k >= edge_sample + 3 && k % 3 == 0)
        upper = 30000;
      lower = (k < edge_sample + 3) ? 0 : cfg_close[ch] + 500;
      m = (base + k) % MASK_SAMPLES;
      reg_write(ch, ADDR_TEMPLATE_STORE + 12'(m), {16'(upper), 16'(lower)});
      masks[ch].write(m, {16'(upper), 16'(lower)});
    end

    // READ BACK
    for (int k = first; k < length; k++) begin
      m = (base + k) % MASK_SAMPLES;
      expect_read(ch, ADDR_TEMPLATE_STORE + 12'(m), masks[ch].read(m));
    end
  endtask

  task automatic configure(input int ch);
    int t;
    int base;
    int length;
    int edge_sample;
    int first;
    t = cfg_template[ch];
    template_layout(t, base, length, edge_sample, first);
    wait_source_idle(ch);
    reg_write(ch, ADDR_CHANNEL, cfg_channel[ch]);
    reg_write(ch, ADDR_SHIFT, cfg_shift[ch]);
    reg_write(ch, ADDR_OPEN_THRESHOLD, cfg_open[ch]);
    reg_write(ch, ADDR_CLOSE_THRESHOLD, cfg_close[ch]);
    reg_write(ch, ADDR_PRETRIGGER, cfg_pretrigger[ch]);
    reg_write(ch, ADDR_TAIL, cfg_tail[ch]);
    reg_write(ch, ADDR_TEMPLATE_BASE + 12'(4 * t), base);
    reg_write(ch, ADDR_TEMPLATE_LENGTH + 12'(4 * t), length);
    reg_write(ch, ADDR_TEMPLATE_EDGE + 12'(4 * t), edge_sample);
    reg_write(ch, ADDR_TEMPLATE_SELECT, t);
    templates[ch][t].base = 10'(base);
    templates[ch][t].length = 11'(length);
    templates[ch][t].edge_sample = 10'(edge_sample);
    expect_read(ch, ADDR_CHANNEL, cfg_channel[ch]);
    wait_source_idle(ch);
    reg_write(ch, ADDR_CONTROL, 32'h3);
    release_estimate[ch] = cycle;
    previous_release[ch] = cycle;
    capture_on[ch] = 1'b1;
  endtask

  task automatic expect_reset_state(input int ch);
    expect_read(ch, ADDR_ID, ID_VALUE);
    expect_read(ch, ADDR_CONTROL, 32'h0);
    expect_read(ch, ADDR_CHANNEL, 32'h0);
    expect_read(ch, ADDR_OPEN_THRESHOLD, 32'h0000_FFFF);
    expect_read(ch, ADDR_RING_STATUS, 32'h0);
    expect_read(ch, ADDR_PULSE_COUNT, 32'h0);
  endtask

  function automatic void choose_settings(input int first_channel, input int second_channel);
    for (int c = 0; c < 4; c++)
      source_of_channel[c] = 2;
    cfg_channel[0] = first_channel;
    cfg_channel[1] = second_channel;
    source_of_channel[first_channel] = 0;
    source_of_channel[second_channel] = 1;
    for (int ch = 0; ch < 2; ch++) begin
      cfg_shift[ch] = 6;
      cfg_open[ch] = 3000 + 1000 * ch;
      cfg_close[ch] = 1500 + 200 * ch;
      cfg_pretrigger[ch] = random_range(1, 31);
      cfg_tail[ch] = random_range(0, 31);
      cfg_template[ch] = ch;
      scratch_allowed[ch] = '{32'h0};
    end
  endfunction

  // RESETS
  // Every expectation that lives in clk_core restarts with the core reset.
  always @(negedge rst_core_n) begin
    core_resets++;
    for (int ch = 0; ch < 2; ch++) begin
      capture_on[ch] = 1'b0;
      next_seq[ch] = 0;
      received[ch] = 0;
      started[ch] = 0;
      expected[ch].delete();
      scratch_allowed[ch] = '{32'h0};
      stream[ch].clear();
      clipped_model[ch].reset();
      block_shift[ch] = 0;
      for (int slot = 0; slot < RING_SLOTS; slot++)
        ring_known[ch][slot] = 1'b0;
    end
    injected_sent.delete();
    probe_cycles.delete();
  end

  always @(negedge rst_reg_n)
    reg_resets++;

  always @(posedge rst_core_n)
    core_release_cycle = cycle;

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    receiver_rst_n = 1'b0;
    sender_rst_n = 1'b0;
  endtask

  // The neighbours leave reset the given number of clocks after the pair, and never before it.
  task automatic release_core_reset(input int receiver_delay, input int sender_delay);
    rst_core_n = 1'b1;
    fork
      begin
        repeat (receiver_delay) @(posedge clk_core);
        #0.1;
        receiver_rst_n = 1'b1;
      end
      begin
        repeat (sender_delay) @(posedge clk_core);
        #0.1;
        sender_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic start_up();
    assert_core_reset();
    rst_reg_n = 1'b0;
    repeat (30) @(posedge clk_core);
    #(0.3 * core_period);
    rst_reg_n = 1'b1;
    #(0.2 * core_period);
    release_core_reset(1, 0);
    repeat (8) @(posedge clk_reg);
    fork
      expect_reset_state(0);
      expect_reset_state(1);
    join
  endtask

  task automatic wait_mid_record();
    longint limit;
    int beat;
    limit = cycle + 4000;
    beat = random_range(2, RECORD_WORDS - 3);
    while (!(cho_valid && beat_count == beat) && cycle < limit)
      @(posedge clk_core);
    #(random_range(1, 7000) * 0.001);
  endtask

  // Stops every source, waits for the chain to fall quiet, and compares the counts of both instances.
  task automatic drain_and_account();
    logic [31:0] status [2];
    logic [31:0] ring [2];
    logic [31:0] pulses [2];
    logic [31:0] drops [2];
    longint limit;
    longint first;

    streams_on = 1'b0;
    stream_generation++;
    for (int ch = 0; ch < 2; ch++)
      wait_source_idle(ch);
    stall_percent = 0;
    stall_left = 0;
    receiver_stopped = 1'b0;
    limit = cycle + 60000;
    while ((cycle - quiet_since < 2500 || sender_pending.size() > 0 || sender_active) && cycle < limit)
      @(posedge clk_core);
    if (cycle >= limit)
      fail("the chain did not drain");

    for (int ch = 0; ch < 2; ch++) begin
      first = cycle;
      reg_read(ch, ADDR_STATUS, status[ch]);
      check_clipped(ch, status[ch], first, cycle);
      reg_read(ch, ADDR_RING_STATUS, ring[ch]);
      reg_read(ch, ADDR_PULSE_COUNT, pulses[ch]);
      reg_read(ch, ADDR_DROP_COUNT, drops[ch]);
      if ((status[ch] & ~(32'h1 << STATUS_CLIPPED)) != 0)
        fail($sformatf("u_ch%0d STATUS 0x%08h after the chain drained", ch, status[ch]));
      if (ring[ch][13:8] != 0)
        fail($sformatf("u_ch%0d has %0d unsent records after the chain drained", ch, ring[ch][13:8]));
      if (int'(ring[ch][23:16]) != next_seq[ch])
        fail($sformatf("u_ch%0d next SEQ %0d, records received give %0d", ch, ring[ch][23:16], next_seq[ch]));
      if (int'(ring[ch][5:0]) != received[ch] % 48)
        fail($sformatf("u_ch%0d next slot %0d after %0d records", ch, ring[ch][5:0], received[ch]));
      if (int'(pulses[ch]) != received[ch])
        fail($sformatf("u_ch%0d PULSE_COUNT %0d, records received %0d", ch, pulses[ch], received[ch]));
      if (int'(pulses[ch] + drops[ch]) != started[ch])
        fail($sformatf("u_ch%0d counts %0d captures and %0d drops of %0d pulses", ch, pulses[ch], drops[ch],
                       started[ch]));
      if (!drops_possible && drops[ch] != 0)
        fail($sformatf("u_ch%0d dropped %0d pulses that a free buffer should have taken", ch, drops[ch]));
      if (expected[ch].size() != 0)
        fail($sformatf("u_ch%0d captured %0d pulses that gave no record", ch, expected[ch].size()));
      if (gapped[ch] > 1)
        fail($sformatf("u_ch%0d left %0d of %0d records with gaps", ch, gapped[ch], received[ch]));
      $display("u_ch%0d: %0d records, %0d drops", ch, received[ch], drops[ch]);
    end
    if (injected_sent.size() != 0)
      fail($sformatf("%0d records from above did not arrive", injected_sent.size()));
    if (sender_credit != DEPTH)
      fail($sformatf("the instance above holds %0d credits after the chain drained", sender_credit));
    if (beat_count != 0)
      fail("a record ended without its last beat");
  endtask

  // Reads the latest records back from the ring, and words and slots outside it, on a quiet chain.
  task automatic check_ring(input int ch);
    int slot;
    logic [11:0] address;
    for (int back = 1; back <= 3 && back <= received[ch]; back++) begin
      slot = (received[ch] - back) % RING_SLOTS;
      if (!ring_known[ch][slot])
        continue;
      for (int w = 0; w < RECORD_WORDS; w++)
        expect_read(ch, ADDR_RING + 12'(32 * slot + w), ring_copy[ch][slot][w]);
      expect_read(ch, ADDR_RING + 12'(32 * slot + random_range(RECORD_WORDS, 31)), 32'h0);
    end
    address = ADDR_RING + 12'(32 * random_range(RING_SLOTS, 63) + random_below(RECORD_WORDS));
    expect_read(ch, address, 32'h0);
  endtask

  // TESTS
  task automatic start_traffic(input int kind, input int records_from_above);
    streams_on = 1'b1;
    stream_generation++;
    fork
      pulse_stream(0, kind, 0);
      pulse_stream(1, kind, 0);
      inject_stream(records_from_above, 100, 900);
    join_none
  endtask

  task automatic test_chain();
    choose_settings((seed % 2 == 1) ? 0 : 3, (seed % 2 == 1) ? 1 : 2);
    start_up();
    fork
      load_template(0);
      load_template(1);
    join

    latency_probe = 1'b1;
    streams_on = 1'b1;
    inject_stream(3, 0, 0);
    repeat (200) @(posedge clk_core);
    latency_probe = 1'b0;
    if (probe_cycles.size() != 0 || injected_sent.size() != 0)
      fail("records from above did not pass the idle pair");

    fork
      configure(0);
      configure(1);
    join
    valid_gap_percent = 10;
    stall_percent = 30;
    sender_gap_percent = 15;
    start_traffic(RANDOM, 40);
    repeat (30000) @(posedge clk_core);
    drain_and_account();
  endtask

  task automatic test_workload();
    longint first_open;
    choose_settings(0, 1);
    cfg_pretrigger[0] = 8;
    cfg_pretrigger[1] = 8;
    cfg_tail[0] = 8;
    cfg_tail[1] = 8;
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    latency_checked = 1'b1;
    gapless_required = 1'b1;
    first_open = cycle;
    streams_on = 1'b1;
    stream_generation++;
    fork
      pulse_stream(0, WORKLOAD, 20);
      pulse_stream(1, WORKLOAD, 20);
    join
    drain_and_account();
    if (received[0] != 20 || received[1] != 20)
      fail("the workload did not report every pulse");
    $display("FIGURE cycles %0d", last_beat_cycle - first_open);
    $display("FIGURE first_beat_cycles %0d", first_beat_max[1]);
    $display("FIGURE pulse_interval_cycles 600");
  endtask

  // With both buffers held busy, each single high pair of the train is dropped, so DROP_COUNT reaches a known
  // count of a few hundred. The streams are stopped, so no event falls between a write and its read-back.
  task automatic check_counter_writes(input int ch);
    logic [31:0] status;
    logic [31:0] pulses;
    logic [31:0] drops;
    int value;

    wait_source_idle(ch);
    repeat (16) @(posedge clk_core);
    reg_read(ch, ADDR_STATUS, status);
    if (status[2:0] != 3'b110)
      fail($sformatf("u_ch%0d STATUS 0x%08h before the drop train, both buffers busy expected", ch, status));
    reg_read(ch, ADDR_PULSE_COUNT, pulses);
    reg_read(ch, ADDR_DROP_COUNT, drops);
    for (int n = 0; n < DROP_TRAIN; n++)
      queued[ch].push_back(make_pulse(ch, 2, random_range(2 * cfg_open[ch], 60000), 0, 0));
    source_idle[ch] = 1'b0;
    wait_source_idle(ch);
    repeat (16) @(posedge clk_core);
    drops += DROP_TRAIN;
    expect_read(ch, ADDR_DROP_COUNT, drops);

    // DROP_COUNT less a value with bit 7 set
    value = 128 + random_below(128);
    reg_write(ch, ADDR_DROP_COUNT, {16'(random_word()), 16'(value)});
    drops = drop_count_after(drops, value, 1'b1, 1'b0);
    expect_read(ch, ADDR_DROP_COUNT, drops);
    expect_read(ch, ADDR_PULSE_COUNT, pulses);
    // The value written leaves DROP_COUNT, so the final account of captures and drops expects that many fewer
    // pulses.
    started[ch] -= value;

    // PULSE_COUNT through zero and back
    value = int'(pulses) + 1 + random_below(65535 - int'(pulses));
    value |= 128;
    reg_write(ch, ADDR_PULSE_COUNT, 32'(value));
    expect_read(ch, ADDR_PULSE_COUNT, pulse_count_after(pulses, value, 1'b1, 1'b0));
    expect_read(ch, ADDR_DROP_COUNT, drops);
    reg_write(ch, ADDR_PULSE_COUNT, 32'(65536 - value));
    expect_read(ch, ADDR_PULSE_COUNT, pulses);
  endtask

  task automatic test_stall();
    logic [31:0] ring;
    choose_settings(0, 1);
    for (int ch = 0; ch < 2; ch++) begin
      cfg_pretrigger[ch] = 4;
      cfg_tail[ch] = 4;
    end
    start_up();
    drops_possible = 1'b1;
    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    stall_percent = 20;
    start_traffic(DENSE, 0);
    repeat (1000) @(posedge clk_core);
    receiver_stopped = 1'b1;
    repeat (10000) @(posedge clk_core);
    for (int ch = 0; ch < 2; ch++) begin
      reg_read(ch, ADDR_RING_STATUS, ring);
      if (ring[13:8] != 48)
        fail($sformatf("u_ch%0d holds %0d unsent records during a long credit stop", ch, ring[13:8]));
    end

    // COUNTER WRITES
    streams_on = 1'b0;
    stream_generation++;
    fork
      check_counter_writes(0);
      check_counter_writes(1);
    join
    start_traffic(DENSE, 0);

    receiver_stopped = 1'b0;
    repeat (4000) @(posedge clk_core);
    drain_and_account();
  endtask

  // One port keeps its access across the reset, the other starts one in the first clk_reg cycle after it. The
  // last round asserts both resets together.
  task automatic test_core_reset();
    int quiet;
    choose_settings(0, 1);
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    stall_percent = 20;
    sender_gap_percent = 10;
    start_traffic(RANDOM, 1000);
    for (int ch = 0; ch < 2; ch++) begin
      traffic_on[ch] = 1'b1;
      fork
        automatic int c = ch;
        register_traffic(c);
      join_none
    end

    for (int round = 0; round < 3; round++) begin
      repeat (random_range(1500, 3000)) @(posedge clk_core);
      quiet = round % 2;
      traffic_on[quiet] = 1'b0;
      wait_port_free(quiet);
      wait_mid_record();
      assert_core_reset();
      if (round == 2)
        rst_reg_n = 1'b0;
      #(RESET_NS);
      rst_reg_n = 1'b1;
      release_core_reset(round % 2, (round + 1) % 2);
      @(posedge clk_reg);
      expect_reset_state(quiet);
      fork
        configure(0);
        configure(1);
      join
      traffic_on[quiet] = 1'b1;
      fork
        automatic int c = quiet;
        register_traffic(c);
      join_none
    end

    repeat (3000) @(posedge clk_core);
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_port_free(0);
    wait_port_free(1);
    drain_and_account();
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    choose_settings(0, 1);
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    stall_percent = 20;
    sender_gap_percent = 10;
    start_traffic(RANDOM, 1000);
    for (int ch = 0; ch < 2; ch++) begin
      traffic_on[ch] = 1'b1;
      fork
        automatic int c = ch;
        register_traffic(c);
      join_none
    end

    for (int round = 0; round < 3; round++) begin
      repeat (random_range(1500, 3000)) @(posedge clk_core);
      wait_mid_record();
      traffic_on[1] = 1'b0;
      host_drop[1] = 1'b1;
      rst_reg_n = 1'b0;
      #(RESET_NS + round * random_range(0, 3000) * 0.001);
      rst_reg_n = 1'b1;
      wait_port_free(1);
      host_drop[1] = 1'b0;
      @(posedge clk_reg);
      expect_read(1, ADDR_ID, ID_VALUE);
      for (int ch = 0; ch < 2; ch++) begin
        expect_read(ch, ADDR_CONTROL, 32'h3);
        expect_read(ch, ADDR_CHANNEL, cfg_channel[ch]);
        expect_read(ch, ADDR_OPEN_THRESHOLD, cfg_open[ch]);
      end
      traffic_on[1] = 1'b1;
      fork
        register_traffic(1);
      join_none
    end

    repeat (3000) @(posedge clk_core);
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_port_free(0);
    wait_port_free(1);
    drain_and_account();
  endtask

  // Releases of rst_core_n on both sides of a clk_core edge, with the receiver below a clock or two later.
  task automatic test_release();
    real offsets [4];
    offsets = '{-0.05, -0.01, 0.0, 0.02};
    choose_settings(0, 1);
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    stall_percent = 10;
    for (int round = 0; round < 4; round++) begin
      fork
        configure(0);
        configure(1);
      join
      sender_gap_percent = 0;
      start_traffic(RANDOM, 12);
      repeat (random_range(3000, 5000)) @(posedge clk_core);
      drain_and_account();
      for (int n = 0; n < 12; n++)
        sender_pending.push_back(make_record_from_above(n % 2));
      wait_mid_record();
      assert_core_reset();
      #(RESET_NS);
      @(posedge clk_core);
      #(core_period + offsets[round]);
      release_core_reset((round == 3) ? 2 : 1, round % 2);
      repeat (200) @(posedge clk_core);
    end
    fork
      configure(0);
      configure(1);
    join
    drain_and_account();
  endtask

  // Short bodies around the guard, droop and overshoot over their whole range, and then a template whose edge
  // lies near its end, so that the last windows are tested. The ring is read back after each part.
  task automatic test_shapes();
    choose_settings(0, 1);
    start_up();
    for (int part = 0; part < 2; part++) begin
      if (part == 1)
        for (int ch = 0; ch < 2; ch++)
          cfg_template[ch] = FAR_TEMPLATE;
      fork
        load_template(0);
        load_template(1);
      join
      fork
        configure(0);
        configure(1);
      join
      valid_gap_percent = 10;
      stall_percent = 10;
      sender_gap_percent = 10;
      start_traffic(SHAPES, 10);
      for (int ch = 0; ch < 2; ch++) begin
        traffic_on[ch] = 1'b1;
        fork
          automatic int c = ch;
          register_traffic(c);
        join_none
      end
      repeat (25000) @(posedge clk_core);
      traffic_on = '{1'b0, 1'b0};
      wait_port_free(0);
      wait_port_free(1);
      drain_and_account();
      fork
        check_ring(0);
        check_ring(1);
      join
    end
  endtask

  // Bursts from above start at the end of a pulse. Because the merge takes turns, the pulse's record waits for at
  // most the record from above in progress, which the first-beat bound is given for.
  task automatic test_turns();
    Pulse pulse;
    longint limit;
    int ch;
    choose_settings(0, 1);
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    latency_checked = 1'b1;
    latency_slack = RECORD_WORDS;
    for (int round = 0; round < 6; round++) begin
      ch = round % 2;
      repeat (100) @(posedge clk_core);
      pulse = make_pulse(ch, random_range(40, 300), random_range(2 * cfg_open[ch], 60000), random_below(4),
                         random_below(4));
      queued[ch].push_back(pulse);
      source_idle[ch] = 1'b0;
      wait_source_idle(ch);
      for (int n = 0; n < 30; n++)
        sender_pending.push_back(make_record_from_above(n));
      limit = cycle + 3000;
      while ((sender_pending.size() > 0 || sender_active) && cycle < limit)
        @(posedge clk_core);
      repeat (random_range(100, 300)) @(posedge clk_core);
    end
    drain_and_account();
  endtask

  // TEST MODE
  // The core reset is released in mid-cycle, so that the first credit comes a fixed number of clocks later.
  task automatic measure_core_release(output int delay);
    longint limit;
    assert_core_reset();
    #1;
    if (cho_valid || chi_credit)
      fail("cho_valid or chi_credit still high after rst_core_n was asserted");
    #(RESET_NS);
    @(posedge clk_core);
    #(0.5 * core_period);
    release_core_reset(0, 0);
    limit = cycle + 100;
    while (credit_delay < 0 && cycle < limit)
      @(posedge clk_core);
    delay = credit_delay;
    if (delay < 0)
      fail("no chi_credit after the core reset");
    repeat (20) @(posedge clk_core);
  endtask

  // An acknowledge held by its request falls with the reset pin, and a request raised during the reset is
  // acknowledged a fixed number of clk_reg edges after the release.
  task automatic measure_reg_release(output int edges [2]);
    int waited;
    for (int ch = 0; ch < 2; ch++) begin
      wait_port_free(ch);
      port_busy[ch] = 1'b1;
      reg_we[ch] <= 1'b0;
      reg_addr[ch] <= ADDR_ID;
      reg_req[ch] <= 1'b1;
    end
    waited = 0;
    while (reg_ack != 2'b11 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    #(0.3 * REG_PERIOD);
    rst_reg_n = 1'b0;
    #1;
    if (reg_ack != 2'b00)
      fail("reg_ack still high after rst_reg_n was asserted");
    reg_req = 2'b00;
    #(RESET_NS);
    reg_req = 2'b11;
    @(posedge clk_reg);
    #(0.3 * REG_PERIOD);
    rst_reg_n = 1'b1;

    edges = '{-1, -1};
    waited = 0;
    while ((edges[0] < 0 || edges[1] < 0) && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
      for (int ch = 0; ch < 2; ch++)
        if (edges[ch] < 0 && reg_ack[ch]) begin
          edges[ch] = waited;
          if (reg_rdata[ch] != ID_VALUE)
            fail($sformatf("ch%0d ID read 0x%08h after the reset", ch, reg_rdata[ch]));
          reg_req[ch] <= 1'b0;
        end
    end
    if (edges[0] < 0 || edges[1] < 0)
      fail("a request held across rst_reg_n was not acknowledged");
    reg_req <= 2'b00;
    waited = 0;
    while (reg_ack != 2'b00 && waited < ACK_LIMIT) begin
      @(posedge clk_reg);
      waited++;
    end
    port_busy = '{1'b0, 1'b0};
  endtask

  // test_mode takes both resets straight from their pins, so each release is seen two clocks of its domain
  // sooner than through the synchronizers. Traffic then runs in test mode across a core reset.
  task automatic test_test_mode();
    int credit_clocks [2];
    int ack_edges [2][2];
    choose_settings(0, 1);
    start_up();
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      measure_core_release(credit_clocks[mode]);
      measure_reg_release(ack_edges[mode]);
    end
    $display("first chi_credit %0d clocks after the core reset release, %0d in test mode", credit_clocks[0],
             credit_clocks[1]);
    if (credit_clocks[1] != credit_clocks[0] - 2)
      fail("the core reset release is not seen two clocks sooner in test mode");
    for (int ch = 0; ch < 2; ch++) begin
      $display("ch%0d_reg_ack %0d clk_reg edges after the register reset release, %0d in test mode", ch,
               ack_edges[0][ch], ack_edges[1][ch]);
      if (ack_edges[1][ch] != ack_edges[0][ch] - 2)
        fail($sformatf("the register reset release of ch%0d is not seen two clocks sooner in test mode", ch));
    end

    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    stall_percent = 10;
    sender_gap_percent = 10;
    start_traffic(RANDOM, 1000);
    for (int ch = 0; ch < 2; ch++) begin
      traffic_on[ch] = 1'b1;
      fork
        automatic int c = ch;
        register_traffic(c);
      join_none
    end
    repeat (random_range(3000, 5000)) @(posedge clk_core);
    traffic_on[0] = 1'b0;
    wait_port_free(0);
    wait_mid_record();
    assert_core_reset();
    #1;
    if (cho_valid || chi_credit)
      fail("cho_valid or chi_credit still high after rst_core_n was asserted in test mode");
    #(RESET_NS);
    release_core_reset(1, 0);
    @(posedge clk_reg);
    expect_reset_state(0);
    fork
      configure(0);
      configure(1);
    join
    repeat (6000) @(posedge clk_core);
    traffic_on[1] = 1'b0;
    wait_port_free(1);
    drain_and_account();
  endtask

  // CLIPPED
  // Each instance keeps its own CLIPPED. At shift 0 an input of 256 gives exactly 0x10000.
  task automatic clip_pair(input int ch, input int i0, input int q0, input int i1, input int q1);
    Pulse pulse;
    pulse = new;
    pulse.wave_i = '{i0, i1};
    pulse.wave_q = '{q0, q1};
    pulse.open_pair = -1;
    pulse.end_pair = -1;
    queued[ch].push_back(pulse);
    source_idle[ch] = 1'b0;
    wait_source_idle(ch);
    repeat (12) @(posedge clk_core);
  endtask

  task automatic clear_clipped(input int ch);
    longint first;
    first = cycle;
    reg_write(ch, ADDR_STATUS, 32'h0000_0020);
    clipped_model[ch].clear(first, cycle, 1'b1);
  endtask

  task automatic test_clipped();
    start_up();
    clip_pair(0, 256, 0, 0, 0);
    expect_status(0, 32'h20, "after 0x10000 in lane 0 of u_ch0");
    expect_status(1, 32'h00, "after 0x10000 in lane 0 of u_ch0");
    clear_clipped(0);
    expect_status(0, 32'h00, "after a clearing write");
    clip_pair(1, 0, 0, -2048, -2048);
    expect_status(1, 32'h20, "after -2048, -2048 in lane 1 of u_ch1");
    expect_status(0, 32'h00, "after -2048, -2048 in lane 1 of u_ch1");
    clear_clipped(1);

    // full scale clips at shift 7 and not at 8
    reg_write(0, ADDR_SHIFT, 7);
    reg_write(1, ADDR_SHIFT, 8);
    clip_pair(0, -2048, -2048, -2048, -2048);
    clip_pair(1, -2048, -2048, -2048, -2048);
    expect_status(0, 32'h20, "after -2048, -2048 at shift 7");
    expect_status(1, 32'h00, "after -2048, -2048 at shift 8");

    // clocks without smp_valid are not taken, although the last power taken still clips
    clear_clipped(0);
    for (int ch = 0; ch < 2; ch++) begin
      gap_after_pulse[ch] = 1'b1;
      reg_write(ch, ADDR_SHIFT, 0);
      clip_pair(ch, 0, 0, 256, 0);
      expect_status(ch, 32'h20, "after 0x10000 in lane 1 with smp_valid low after it");
      clear_clipped(ch);
      expect_status(ch, 32'h00, "after a clearing write with smp_valid low since the clipped pair");
      gap_after_pulse[ch] = 1'b0;
    end
    clip_pair(0, -2048, -2048, 0, 0);

    // rst_reg_n alone keeps it, rst_core_n clears it
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_reg_n = 1'b1;
    expect_status(0, 32'h20, "after rst_reg_n");
    expect_status(1, 32'h00, "after rst_reg_n");
    assert_core_reset();
    #(RESET_NS);
    release_core_reset(1, 0);
    @(posedge clk_reg);
    expect_reset_state(0);
    expect_reset_state(1);
    expect_status(0, 32'h00, "after rst_core_n");
    expect_status(1, 32'h00, "after rst_core_n");
  endtask

  // PARTS AFTER A LOCKED RUN
  // The checks below follow a locked run in the same simulation, each from the bench settings that it would
  // have at the start of a run. Each part resets the pair itself.
  task automatic fresh_start();
    streams_on = 1'b0;
    traffic_on = '{1'b0, 1'b0};
    wait_port_free(0);
    wait_port_free(1);
    drops_possible = 1'b0;
    latency_checked = 1'b0;
    latency_slack = 0;
    gapless_required = 1'b0;
    valid_gap_percent = 0;
    gap_after_pulse = '{1'b0, 1'b0};
    sender_gap_percent = 0;
    stall_percent = 0;
    receiver_stopped = 1'b0;
    test_mode = 1'b0;
  endtask

  // HISTORY AFTER A CORE RESET
  // CAPTURE_ENABLE is cleared first, which a core reset has done already. With OPEN_THRESHOLD and CLOSE_THRESHOLD
  // at 0 every pair is high and none low, so a capture opens in the first clock of CAPTURE_ENABLE and closes
  // truncated. The source gives zeros meanwhile, so the record is known whichever clock each write acts in.
  // The model of the stream starts afresh after it.
  task automatic open_at_enable(input int ch);
    int count;
    longint limit;
    int t;
    int base;
    int length;
    int edge_sample;
    int first;
    zero_source[ch] = 1'b1;
    reg_write(ch, ADDR_CONTROL, 32'h2);
    capture_on[ch] = 1'b0;
    reg_write(ch, ADDR_CHANNEL, cfg_channel[ch]);

    // TEMPLATE, WHICH A CORE RESET CLEARS
    t = cfg_template[ch];
    template_layout(t, base, length, edge_sample, first);
    reg_write(ch, ADDR_TEMPLATE_BASE + 12'(4 * t), base);
    reg_write(ch, ADDR_TEMPLATE_LENGTH + 12'(4 * t), length);
    reg_write(ch, ADDR_TEMPLATE_EDGE + 12'(4 * t), edge_sample);
    reg_write(ch, ADDR_TEMPLATE_SELECT, t);
    templates[ch][t].base = 10'(base);
    templates[ch][t].length = 11'(length);
    templates[ch][t].edge_sample = 10'(edge_sample);

    reg_write(ch, ADDR_PRETRIGGER, 31);
    reg_write(ch, ADDR_OPEN_THRESHOLD, 0);
    reg_write(ch, ADDR_CLOSE_THRESHOLD, 0);
    count = received[ch];
    history_probe[ch] = 1'b1;
    started[ch]++;
    reg_write(ch, ADDR_CONTROL, 32'h3);
    reg_write(ch, ADDR_CONTROL, 32'h2);
    limit = cycle + 6000;
    while (received[ch] == count && cycle < limit)
      @(posedge clk_core);
    if (received[ch] == count)
      fail($sformatf("u_ch%0d sent no record for the capture opened with CAPTURE_ENABLE", ch));
    stream[ch].clear();
    zero_source[ch] = 1'b0;
  endtask

  // rst_core_n at its minimum length in the middle of captures with the history full, or in odd rounds
  // CAPTURE_ENABLE cleared and set again, before a capture that opens with the first enabled pair.
  task automatic test_history_reset();
    choose_settings(0, 1);
    for (int ch = 0; ch < 2; ch++)
      cfg_pretrigger[ch] = 31;
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    for (int round = 0; round < 4; round++) begin
      fork
        configure(0);
        configure(1);
      join
      stall_percent = 10;
      start_traffic(RANDOM, 4);
      repeat (random_range(1000, 2500)) @(posedge clk_core);
      if (round % 2 == 0) begin
        wait_mid_record();
        assert_core_reset();
        #(RESET_NS);
        release_core_reset(1, 0);
        @(posedge clk_reg);
        fork
          expect_reset_state(0);
          expect_reset_state(1);
        join
        streams_on = 1'b0;
        stream_generation++;
      end else begin
        drain_and_account();
      end
      fork
        open_at_enable(0);
        open_at_enable(1);
      join
    end
    fork
      configure(0);
      configure(1);
    join
    drain_and_account();
  endtask

  // REGISTER RESET ACROSS A TRANSFER
  // One port holds a read across rst_reg_n, asserted a given time after its request rose. The read must be
  // served afresh with its own data, and the next accesses too.
  task automatic register_reset_at(input int ch, input logic [11:0] address, input logic [31:0] want,
                                   input real delay_ns, input real length_ns);
    logic [31:0] data;
    bit done;
    fork
      reg_access(ch, 1'b0, address, '0, data, done);
      // The host raises its request with a nonblocking assignment, which the sign-off simulator may carry out
      // at once, before this branch starts. A wait on the level sees it either way.
      begin
        wait (reg_req[ch] === 1'b1);
        #(delay_ns);
        rst_reg_n = 1'b0;
        #(length_ns);
        rst_reg_n = 1'b1;
      end
    join
    if (!done || data !== want)
      fail($sformatf("ch%0d read of 0x%03h returned 0x%08h across a register reset %0.2f ns after the request, expected 0x%08h",
                     ch, address, data, delay_ns, want));
    expect_read(ch, ADDR_CHANNEL, cfg_channel[ch]);
    expect_read(ch, ADDR_ID, ID_VALUE);
  endtask

  // rst_reg_n at its minimum length and up to 1.5 clk_core periods longer, asserted at 60 points half a clk_core
  // period apart from the rise of a request, and in test mode at 30 points a period apart, on ID and a template
  // word of each port in turn, while both instances capture and report. The graupel_pte bench sweeps finer.
  task automatic test_register_reset();
    int ch;
    int mask;
    logic [11:0] address;
    logic [31:0] want;
    choose_settings(0, 1);
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    stall_percent = 10;
    start_traffic(RANDOM, 10);
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = 1'(mode);
      for (int offset = 0; offset < (mode ? 30 : 60); offset++) begin
        ch = offset % 2;
        mask = known_mask_sample(ch);
        address = (offset / 2) % 2 ? ADDR_TEMPLATE_STORE + 12'(mask) : ADDR_ID;
        want = (offset / 2) % 2 ? masks[ch].read(mask) : ID_VALUE;
        register_reset_at(ch, address, want, offset * core_period / (mode ? 1.0 : 2.0) + 0.25,
                          RESET_NS + (offset % 4) * core_period / 2.0);
      end
    end
    test_mode = 1'b0;
    drain_and_account();
  endtask

  // RING READS AGAINST THE WRITER AND THE REPORTER
  // Each port reads words of its three newest records while both instances capture and report under random
  // stalls, so that register reads meet the writer and the reporter on every bank. Each word must equal the
  // word that the chain carried.
  task automatic newest_ring_reads(input int ch, input int accesses);
    logic [31:0] data;
    int slot;
    int w;
    for (int n = 0; n < accesses; n++) begin
      if (received[ch] < 3) begin
        reg_read(ch, ADDR_ID, data);
        continue;
      end
      slot = (received[ch] - 1 - random_below(3)) % RING_SLOTS;
      w = random_below(RECORD_WORDS);
      reg_read(ch, ADDR_RING + 12'(32 * slot + w), data);
      if (ring_known[ch][slot] && data !== ring_copy[ch][slot][w])
        fail($sformatf("u_ch%0d ring slot %0d word %0d reads 0x%08h among the newest records, the chain carried 0x%08h",
                       ch, slot, w, data, ring_copy[ch][slot][w]));
    end
  endtask

  task automatic test_ring_reads();
    choose_settings(0, 1);
    for (int ch = 0; ch < 2; ch++) begin
      cfg_pretrigger[ch] = random_range(1, 8);
      cfg_tail[ch] = random_range(0, 8);
    end
    start_up();
    fork
      load_template(0);
      load_template(1);
    join
    fork
      configure(0);
      configure(1);
    join
    drops_possible = 1'b1;
    stall_percent = 30;
    sender_gap_percent = 10;
    start_traffic(DENSE, 20);
    fork
      newest_ring_reads(0, 300);
      newest_ring_reads(1, 300);
    join
    drain_and_account();
  endtask

  // WINDOWS
  // Each pass ends in one window with misses in it, and the pass after it ends a window lower, so a count that is
  // written after its pass or kept from the pass before shows in the next record. The template of window w has
  // 16(w + 1) samples with its edge 8 samples before window w, and its base maps that window onto mask samples 0
  // to 15, so a short pulse tests the window and 128 mask samples, all 0, serve every pass. Every tested sample
  // misses. The sweep runs in both instances at once, from window 63 down, and a last pass leaves window 0
  // untested.
  task automatic window_sweep(input int ch);
    Pulse pulse;
    int count;
    int m;
    longint limit;
    for (int n = -64; n < 64; n++) begin
      m = (n + MASK_SAMPLES) % MASK_SAMPLES;
      reg_write(ch, ADDR_TEMPLATE_STORE + 12'(m), 32'h0);
      masks[ch].write(m, 32'h0);
    end
    reg_write(ch, ADDR_TEMPLATE_BASE + 12'd4, 0);
    reg_write(ch, ADDR_TEMPLATE_LENGTH + 12'd4, 64);
    reg_write(ch, ADDR_TEMPLATE_EDGE + 12'd4, 24);
    templates[ch][1] = '{base: 10'd0, length: 11'd64, edge_sample: 10'd24};

    for (int w = WINDOWS - 1; w >= -1; w--) begin
      if (w >= 0) begin
        templates[ch][0].base = 10'((MASK_SAMPLES - WINDOW_SIZE * w) % MASK_SAMPLES);
        templates[ch][0].length = 11'(WINDOW_SIZE * (w + 1));
        templates[ch][0].edge_sample = 10'(w > 0 ? WINDOW_SIZE * w - 8 : 0);
        reg_write(ch, ADDR_TEMPLATE_BASE, 32'(templates[ch][0].base));
        reg_write(ch, ADDR_TEMPLATE_LENGTH, 32'(templates[ch][0].length));
        reg_write(ch, ADDR_TEMPLATE_EDGE, 32'(templates[ch][0].edge_sample));
      end else begin
        reg_write(ch, ADDR_TEMPLATE_SELECT, 1);
        cfg_template[ch] = 1;
      end
      count = received[ch];
      pulse = make_pulse(ch, 40, random_range(2 * cfg_open[ch], 60000), 1, 1);
      queued[ch].push_back(pulse);
      source_idle[ch] = 1'b0;
      wait_source_idle(ch);
      limit = cycle + 3000;
      while (received[ch] == count && cycle < limit)
        @(posedge clk_core);
      if (received[ch] == count)
        fail($sformatf("u_ch%0d sent no record for the pass ending in window %0d", ch, w));
    end
  endtask

  task automatic test_windows();
    choose_settings(0, 1);
    for (int ch = 0; ch < 2; ch++) begin
      cfg_pretrigger[ch] = 2;
      cfg_tail[ch] = 2;
      cfg_template[ch] = 0;
    end
    start_up();
    fork
      configure(0);
      configure(1);
    join
    fork
      window_sweep(0);
      window_sweep(1);
    join
    drain_and_account();
  endtask

  // WATCHDOG AND MAIN
  initial begin
    #(1_500_000.0);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed * 32'h9E37_79B9) | 32'h1;
    #1;
    case (test_name)
      "chain": test_chain();
      "workload": test_workload();
      "stall": begin
        test_stall();
        fresh_start();
        test_ring_reads();
      end
      "core_reset": begin
        test_core_reset();
        fresh_start();
        test_history_reset();
      end
      "reg_reset": begin
        test_reg_reset();
        fresh_start();
        test_register_reset();
      end
      "release": test_release();
      "shapes": begin
        test_shapes();
        fresh_start();
        test_windows();
      end
      "turns": test_turns();
      "test_mode": test_test_mode();
      "clipped": test_clipped();
      "history_reset": test_history_reset();
      "register_reset": test_register_reset();
      "ring_reads": test_ring_reads();
      "windows": test_windows();
      default: fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
