// Reference model of graupel_pte: envelope, detector, measurement, alignment and the record.
package pte_model_pkg;

  // SIZES
  localparam int CAPTURE_MAX  = 1024;
  localparam int GUARD        = 4;
  localparam int WINDOWS      = 64;
  localparam int WINDOW_SIZE  = 16;
  localparam int MASK_SAMPLES = 1024;
  localparam int RECORD_WORDS = 20;
  localparam int RING_SLOTS   = 48;
  localparam int TEMPLATES    = 4;

  // RECORD FLAGS
  localparam int FLAG_TRUNCATED   = 0;
  localparam int FLAG_SHORT       = 1;
  localparam int FLAG_NO_R50      = 2;
  localparam int FLAG_NO_R10      = 3;
  localparam int FLAG_NO_R90      = 4;
  localparam int FLAG_NO_F50      = 5;
  localparam int FLAG_NO_F90      = 6;
  localparam int FLAG_NONE_TESTED = 7;
  localparam int FLAG_CUT         = 8;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h001;
  localparam logic [11:0] ADDR_CHANNEL         = 12'h002;
  localparam logic [11:0] ADDR_SHIFT           = 12'h003;
  localparam logic [11:0] ADDR_OPEN_THRESHOLD  = 12'h004;
  localparam logic [11:0] ADDR_CLOSE_THRESHOLD = 12'h005;
  localparam logic [11:0] ADDR_PRETRIGGER      = 12'h006;
  localparam logic [11:0] ADDR_TAIL            = 12'h007;
  localparam logic [11:0] ADDR_TEMPLATE_SELECT = 12'h008;
  localparam logic [11:0] ADDR_TEMPLATE_BASE   = 12'h010;
  localparam logic [11:0] ADDR_TEMPLATE_LENGTH = 12'h011;
  localparam logic [11:0] ADDR_TEMPLATE_EDGE   = 12'h012;
  localparam logic [11:0] ADDR_STATUS          = 12'h020;
  localparam logic [11:0] ADDR_PULSE_COUNT     = 12'h021;
  localparam logic [11:0] ADDR_DROP_COUNT      = 12'h022;
  localparam logic [11:0] ADDR_RING_STATUS     = 12'h023;
  localparam logic [11:0] ADDR_TEMPLATE_STORE  = 12'h400;
  localparam logic [11:0] ADDR_RING            = 12'h800;

  localparam logic [31:0] ID_REVISION = 32'h0003_0000;

  // STATUS BITS
  localparam int STATUS_CLIPPED = 5;

  // COUNTERS
  // A register write of value takes it out of the counter in one clock, together with that clock's event.
  function automatic int pulse_count_after(int count, int value, bit write, bit counted);
    int next;
    next = count + int'(counted);
    if (write)
      next -= value & 16'hFFFF;
    return next & 16'hFFFF;
  endfunction

  function automatic int drop_count_after(int count, int value, bit write, bit counted);
    int next;
    next = count;
    if (write)
      next = next > (value & 16'hFFFF) ? next - (value & 16'hFFFF) : 0;
    next += int'(counted);
    return next > 16'hFFFF ? 16'hFFFF : next;
  endfunction

  typedef struct packed {
    logic [9:0]  base;
    logic [10:0] length;
    logic [9:0]  edge_sample;
  } template_t;

  // ENVELOPE
  function automatic int envelope(int i, int q, int shift);
    int power;
    int amount;
    power = i * i + q * q;
    amount = shift > 8 ? 8 : shift;
    power = power >> amount;
    return power > 65535 ? 65535 : power;
  endfunction

  // Values of SHIFT above 8 act as 8, which the register still reads back as written.
  function automatic int effective_shift(int shift);
    return shift > 8 ? 8 : shift;
  endfunction

  // A sample clips when its shifted I^2 + Q^2 is above 0xFFFF, the value that the envelope saturates to.
  function automatic bit clips(int i, int q, int shift);
    return ((i * i + q * q) >> effective_shift(shift)) > 65535;
  endfunction

  // CLIPPED
  // Times are clk_core clocks as the bench counts them. A clipped pair that is on the sample port in clock c sets
  // CLIPPED at an edge from c + 1 to c + CLIP_DELAY. An access whose request rose in clock first and whose
  // acknowledge was seen in clock last is done by the core half at an edge from first + 1 to last. A clearing
  // write clears what was set before its edge and keeps a clip taken at that edge. A pair that the block may
  // have ignored, because its reset was still being released, can set the bit but need not.
  localparam int CLIP_DELAY = 8;

  class clip_status;
    longint clips[$];      // clocks of the clipped pairs since the last core reset
    bit taken[$];          // the block surely took that pair
    bit cleared;           // a write has surely cleared
    longint clear_first;   // request clock of the last such write
    bit touched;           // a write may have cleared, aborted ones included
    longint touch_last;    // acknowledge clock of the last such write

    function new();
      reset();
    endfunction

    function void reset();
      clips.delete();
      taken.delete();
      cleared = 0;
      clear_first = 0;
      touched = 0;
      touch_last = 0;
    endfunction

    function void clip(longint c, bit sure = 1);
      clips.push_back(c);
      taken.push_back(sure);
    endfunction

    function void clear(longint first, longint last, bit sure);
      if (sure) begin
        cleared = 1;
        clear_first = first;
        while (clips.size() > 1 && clips[1] + CLIP_DELAY <= first) begin
          void'(clips.pop_front());
          void'(taken.pop_front());
        end
      end
      touched = 1;
      touch_last = last;
    endfunction

    // The last clipped pair in clock c or earlier, or -1.
    function longint latest(longint c, bit sure);
      for (int n = clips.size() - 1; n >= 0; n--)
        if (clips[n] <= c && (taken[n] || !sure))
          return clips[n];
      return -1;
    endfunction

    // A read can see the bit set when a clip may have reached it and no sure clear came surely after that clip.
    function bit may_read_set(longint last);
      longint c;
      c = latest(last, 0);
      return c >= 0 && (!cleared || c + CLIP_DELAY > clear_first);
    endfunction

    // A read must see it set when a clip surely reached it after every write that may have cleared.
    function bit must_read_set(longint first);
      longint c;
      c = latest(first - CLIP_DELAY, 1);
      return c >= 0 && (!touched || c >= touch_last);
    endfunction
  endclass

  // TEMPLATE STORE
  class mask_store;
    int upper[MASK_SAMPLES];
    int lower[MASK_SAMPLES];
    bit known[MASK_SAMPLES];

    function new();
      for (int m = 0; m < MASK_SAMPLES; m++) begin
        upper[m] = 0;
        lower[m] = 0;
        known[m] = 0;
      end
    endfunction

    function mask_store copy();
      mask_store other;
      other = new();
      other.upper = upper;
      other.lower = lower;
      other.known = known;
      return other;
    endfunction

    function void write(int m, logic [31:0] word);
      upper[m] = int'(word[31:16]);
      lower[m] = int'(word[15:0]);
      known[m] = 1;
    endfunction

    function logic [31:0] read(int m);
      return {upper[m][15:0], lower[m][15:0]};
    endfunction
  endclass

  // CAPTURE
  class capture;
    int samples[$];
    int history;
    int body_length;
    bit truncated;
    bit cut;
    int first_sample;  // stream index of samples[0]
    int last_pair;     // stream pair index of the last captured pair
    int resume_pair;   // where the detector goes on after the capture closes
    bit resume_blocked;
  endclass

  // CROSSINGS
  function automatic bit rising_at(const ref int e[$], input int k, input int level);
    return e[k] <= level && level < e[k + 1];
  endfunction

  function automatic bit falling_at(const ref int e[$], input int k, input int level);
    return e[k] >= level && level > e[k + 1];
  endfunction

  // Returns the crossing's k, or -1 when the range holds none.
  function automatic int find_crossing(const ref int e[$], input int level, input bit falling, input int first,
                                       input int last, input bit take_last);
    int found;
    found = -1;
    if (first < 0)
      first = 0;
    if (last > e.size() - 2)
      last = e.size() - 2;
    for (int k = first; k <= last; k++) begin
      if (falling ? falling_at(e, k, level) : rising_at(e, k, level)) begin
        found = k;
        if (!take_last)
          break;
      end
    end
    return found;
  endfunction

  function automatic int crossing_position(const ref int e[$], input int k, input int level, input bit falling);
    int fraction;
    if (falling)
      fraction = (64 * (e[k] - level)) / (e[k] - e[k + 1]);
    else
      fraction = (64 * (level - e[k])) / (e[k + 1] - e[k]);
    return 64 * k + fraction;
  endfunction

  // MEASUREMENT AND ALIGNMENT
  function automatic int clamp_fraction(longint numerator, int top);
    longint value;
    value = (numerator * 1024) / longint'(top);
    return value > 1023 ? 1023 : int'(value);
  endfunction

  class measurement;
    int length;
    int history;
    int top;
    int peak;
    int level10;
    int level50;
    int level90;
    int k_r10, k_r50, k_r90, k_f50, k_f90;  // -1 when missing
    int r10, r50, r90, f50, f90;            // positions in 1/64 sample
    int rise;
    int width;
    int droop;
    int overshoot;
    int windows[WINDOWS];
    int first_window;
    int last_window;
    int first_tested;
    int last_tested;
    int aligned[MASK_SAMPLES];  // a[k] of every tested k
    logic [8:0] flags;
    bit unknown_mask;  // a tested sample used a mask sample that was never written

    function void run(capture c, template_t tmpl, mask_store masks);
      int e[$];
      int body_first;
      int body_last;
      longint sum;
      int count;
      int template_length;
      int shift;
      int fraction;
      int a;
      int x;
      int m;

      e = c.samples;
      length = e.size();
      history = c.history;
      flags = '0;
      flags[FLAG_TRUNCATED] = c.truncated;
      flags[FLAG_CUT] = c.cut;
      unknown_mask = 0;

      // peak and guarded top
      body_first = c.history;
      body_last = c.history + c.body_length - 1;
      peak = 0;
      for (int k = body_first; k <= body_last; k++)
        if (e[k] > peak)
          peak = e[k];
      if (c.body_length <= 2 * GUARD) begin
        flags[FLAG_SHORT] = 1;
        top = peak;
      end else begin
        sum = 0;
        count = 0;
        for (int k = body_first + GUARD; k <= body_last - GUARD; k++) begin
          sum += longint'(e[k]);
          count++;
        end
        top = int'(sum / longint'(count));
      end

      // levels
      level10 = (top * 10) / 100;
      level50 = (top * 50) / 100;
      level90 = (top * 90) / 100;

      // crossings
      k_r50 = find_crossing(e, level50, 0, 0, length - 2, 0);
      k_r10 = -1;
      k_r90 = -1;
      if (k_r50 >= 0) begin
        k_r10 = find_crossing(e, level10, 0, 0, k_r50, 1);
        k_r90 = find_crossing(e, level90, 0, k_r50, length - 2, 0);
      end
      k_f50 = find_crossing(e, level50, 1, 0, length - 2, 1);
      k_f90 = -1;
      if (k_f50 >= 0)
        k_f90 = find_crossing(e, level90, 1, 0, k_f50, 1);
      r10 = k_r10 >= 0 ? crossing_position(e, k_r10, level10, 0) : 0;
      r50 = k_r50 >= 0 ? crossing_position(e, k_r50, level50, 0) : 0;
      r90 = k_r90 >= 0 ? crossing_position(e, k_r90, level90, 0) : 0;
      f50 = k_f50 >= 0 ? crossing_position(e, k_f50, level50, 1) : 0;
      f90 = k_f90 >= 0 ? crossing_position(e, k_f90, level90, 1) : 0;
      flags[FLAG_NO_R50] = k_r50 < 0;
      flags[FLAG_NO_R10] = k_r10 < 0;
      flags[FLAG_NO_R90] = k_r90 < 0;
      flags[FLAG_NO_F50] = k_f50 < 0;
      flags[FLAG_NO_F90] = k_f90 < 0;

      // pulse parameters
      rise = 0;
      if (k_r10 >= 0 && k_r90 >= 0 && r90 > r10)
        rise = r90 - r10;
      width = 0;
      if (k_r50 >= 0 && k_f50 >= 0 && f50 > r50)
        width = f50 - r50;
      droop = 0;
      if (k_r90 >= 0 && k_f90 >= 0 && top > 0 && e[k_r90 + 1] > e[k_f90])
        droop = clamp_fraction(longint'(e[k_r90 + 1]) - longint'(e[k_f90]), top);
      overshoot = 0;
      if (top > 0)
        overshoot = clamp_fraction(longint'(peak) - longint'(top), top);

      // alignment and mask test
      for (int w = 0; w < WINDOWS; w++)
        windows[w] = 0;
      first_tested = -1;
      last_tested = -1;
      template_length = int'(tmpl.length) > MASK_SAMPLES ? MASK_SAMPLES : int'(tmpl.length);
      if (k_r50 >= 0) begin
        shift = (r50 - 64 * int'(tmpl.edge_sample)) >>> 6;
        fraction = (r50 - 64 * int'(tmpl.edge_sample)) & 63;
        for (int k = 0; k < template_length; k++) begin
          x = k + shift;
          if (x < 0 || x > length - 2)
            continue;
          a = e[x] + (((e[x + 1] - e[x]) * fraction) >>> 6);
          aligned[k] = a;
          m = (int'(tmpl.base) + k) % MASK_SAMPLES;
          if (!masks.known[m])
            unknown_mask = 1;
          if (a > masks.upper[m] || a < masks.lower[m])
            windows[k / WINDOW_SIZE]++;
          if (first_tested < 0)
            first_tested = k;
          last_tested = k;
        end
      end
      flags[FLAG_NONE_TESTED] = first_tested < 0;
      first_window = first_tested < 0 ? 0 : first_tested / WINDOW_SIZE;
      last_window = last_tested < 0 ? 0 : last_tested / WINDOW_SIZE;
    endfunction

    function void pack(int seq, int channel, int template_index, output logic [31:0] words[RECORD_WORDS]);
      logic [7:0] count;
      words[0] = {seq[7:0], channel[1:0], template_index[1:0], length[10:0], flags};
      for (int j = 0; j < 16; j++) begin
        words[1 + j] = '0;
        for (int b = 0; b < 4; b++) begin
          count = windows[4 * j + b] > 255 ? 8'd255 : windows[4 * j + b][7:0];
          words[1 + j][8 * b +: 8] = count;
        end
      end
      words[17] = {top[15:0], rise[15:0]};
      words[18] = {width[15:0], droop[9:0], first_window[5:0]};
      words[19] = {seq[7:0], overshoot[9:0], last_window[5:0], history[7:0]};
    endfunction
  endclass

  function automatic measurement measure(capture c, template_t tmpl, mask_store masks);
    measurement result;
    result = new();
    result.run(c, tmpl, masks);
    return result;
  endfunction

  // DETECTOR
  // The stream is logged pair by pair, and captures are found in order as their records come in,
  // because where a capture ends depends on the history that the record reports, and a dropped pulse
  // leaves the detector in another state than a captured one.
  class detector;
    int samples[$];
    bit high[$];
    bit low[$];
    bit enabled[$];
    int pretrigger[$];
    int tail[$];
    int resume_pair;   // first pair not yet taken by a capture or a drop
    bit resume_blocked;

    function new();
      clear();
    endfunction

    function void clear();
      samples.delete();
      high.delete();
      low.delete();
      enabled.delete();
      pretrigger.delete();
      tail.delete();
      resume_pair = 0;
      resume_blocked = 0;
    endfunction

    function int pairs();
      return high.size();
    endfunction

    function void step(int e0, int e1, int open_threshold, int close_threshold, int pretrigger_pairs,
                       int tail_pairs, bit enable);
      samples.push_back(e0);
      samples.push_back(e1);
      high.push_back(e0 >= open_threshold || e1 >= open_threshold);
      low.push_back(e0 < close_threshold && e1 < close_threshold);
      enabled.push_back(enable);
      pretrigger.push_back(pretrigger_pairs);
      tail.push_back(tail_pairs);
    endfunction

    function int first_low(int from);
      for (int p = from; p < pairs(); p++)
        if (low[p])
          return p;
      return -1;
    endfunction

    // The pair that opens the next capture, or -1 when the stream shows none yet.
    function int next_open();
      int p;
      if (resume_blocked) begin
        p = first_low(resume_pair);
        if (p < 0)
          return -1;
        resume_pair = p + 1;
        resume_blocked = 0;
      end
      for (p = resume_pair; p < pairs(); p++)
        if (high[p] && enabled[p])
          return p;
      return -1;
    endfunction

    // A pulse dropped at open_pair blocks the detector until its first low pair.
    function void drop(int open_pair);
      resume_pair = open_pair + 1;
      resume_blocked = 1;
    endfunction

    // Builds the capture that opened at open_pair with the given history, in samples. Returns 1 when
    // done, 0 while the stream does not yet show where the capture ends, and -1 for a history that the
    // rules forbid.
    function int resolve(int open_pair, int history, output capture c);
      int room;
      int low_pair;
      int body_pairs;
      int tail_pairs;
      int written;
      bit cut;
      int first;
      int length;

      c = null;
      written = 0;
      while (open_pair - written - 1 >= 0 && enabled[open_pair - written - 1])
        written++;
      if (history < 0 || history % 2 != 0 || history > 2 * pretrigger[open_pair] || history > 2 * written)
        return -1;

      room = (CAPTURE_MAX - history) / 2;
      low_pair = first_low(open_pair + 1);
      body_pairs = (low_pair >= 0 ? low_pair : pairs()) - open_pair;
      tail_pairs = 0;
      cut = 0;
      if (body_pairs >= room) begin
        body_pairs = room;
      end else begin
        if (low_pair < 0)
          return 0;
        tail_pairs = tail[open_pair];
        for (int p = low_pair + 1; p < low_pair + tail[open_pair]; p++) begin
          if (p >= pairs())
            return 0;
          if (high[p]) begin
            tail_pairs = p - low_pair;
            cut = 1;
            break;
          end
        end
        if (!cut && low_pair + tail_pairs > pairs())
          return 0;
        if (body_pairs + tail_pairs >= room) begin
          tail_pairs = room - body_pairs;
          cut = 0;
        end
      end

      first = 2 * open_pair - history;
      length = history + 2 * (body_pairs + tail_pairs);
      c = new();
      for (int i = 0; i < length; i++)
        c.samples.push_back(samples[first + i]);
      c.history = history;
      c.body_length = 2 * body_pairs;
      c.truncated = length == CAPTURE_MAX;
      c.cut = cut;
      c.first_sample = first;
      c.last_pair = open_pair + body_pairs + tail_pairs - 1;
      if (c.truncated) begin
        c.resume_pair = c.last_pair + 1;
        c.resume_blocked = 1;
      end else if (tail_pairs == 0) begin
        c.resume_pair = low_pair + 1;
        c.resume_blocked = 0;
      end else begin
        c.resume_pair = c.last_pair + 1;
        c.resume_blocked = 0;
      end
      return 1;
    endfunction

    function void take(capture c);
      resume_pair = c.resume_pair;
      resume_blocked = c.resume_blocked;
    endfunction
  endclass

endpackage
