// Measurement engine: top and levels, crossing rescan, fractions, droop, overshoot and the record handshake.
`default_nettype none

module pte_measure #(
  parameter int LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                rst_gate_n,
  input  wire                scan_en,

  input  wire                job_valid,
  output logic               job_ready,
  input  wire  [8:0]         job_start,
  input  wire  [9:0]         job_pairs,
  input  wire  [5:0]         job_pretrigger,
  input  wire  [25:0]        job_sum,
  input  wire  [10:0]        job_count,
  input  wire  [15:0]        job_peak,
  input  wire  [2:0]         job_flags,

  output logic               eng_read_en,
  output logic [8:0]         eng_read_addr,
  input  wire  [31:0]        eng_read_data,
  output logic               eng_release,

  output logic               align_load,
  output logic               align_start,
  output logic               align_edge_found,
  output logic [9:0]         align_edge_sample,
  output logic [5:0]         align_edge_fraction,
  output logic [8:0]         align_capture_start,
  output logic [10:0]        align_capture_length,
  input  wire                align_read_en,
  input  wire  [8:0]         align_read_addr,
  input  wire                align_done,
  input  wire                align_none_tested,

  output logic               rec_valid,
  input  wire                rec_done,
  output logic [8:0]         rec_flags,
  output logic [10:0]        rec_length,
  output logic [7:0]         rec_pretrigger,
  output logic [15:0]        rec_top,
  output logic [15:0]        rec_rise,
  output logic [15:0]        rec_width,
  output logic [9:0]         rec_droop,
  output logic [9:0]         rec_overshoot,

  output logic               sts_engine_busy
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    LEVELS,
    SCAN,
    DRAIN,
    ALIGN,
    FINISH,
    RECORD
  } state_t;

  // Crossing candidates, in the order of the rescan table
  localparam int R10 = 0;
  localparam int R50 = 1;
  localparam int R90 = 2;
  localparam int F50 = 3;

  state_t      state;
  logic        take;
  logic        short_body;
  logic        divide_load;
  logic [3:0]  divide_count;
  logic        main_step;
  logic        tenth_step;
  logic [9:0]  scan_left;
  logic        scan_phase;
  logic        scan_slot;
  logic        scan_last;
  logic        scan_read;
  logic        scan_back;            // reads run down from the capture's end
  logic        scan_turn;
  logic        rising_done;
  logic        falling_done;
  logic        scan_clk;
  logic [8:0]  scan_addr;
  logic        back_clk;
  logic [8:0]  back_addr;
  logic        scan_pipe_busy;
  logic        kick;
  logic        align_finished;
  logic        control_clk;
  logic        control_change;
  logic        count_clk;
  logic        tag_clk;
  logic        tag_change;
  logic        found_clk;
  logic        sequence_clk;

  // job
  logic        job_clk;
  logic [8:0]  capture_start;
  logic [9:0]  pairs;
  logic [5:0]  pretrigger;
  logic [2:0]  flags;                // cut, short, truncated
  logic [15:0] peak;
  logic [25:0] sum;
  logic [10:0] count;
  logic [8:0]  back_start;

  // top and levels
  logic        divisor_clk;
  logic        top_clk;
  logic        tenth_clk;
  logic        level_clk;
  logic [10:0] divide_rem;
  logic [15:0] top;                  // dividend bits while dividing, the top after
  logic [10:0] divisor;
  logic [12:0] divisor3;
  logic [12:0] partial;
  logic [12:0] divisor2;
  logic [13:0] trial3;
  logic [13:0] trial2;
  logic [13:0] trial1;
  logic [5:0]  tenth_digits;
  logic [1:0]  tenth_digit;
  logic [3:0]  tenth_rem;
  logic [12:0] level10;
  logic [15:0] level90;
  logic [15:0] level50;
  logic [15:0] level [3];
  logic        top_zero;

  // rescan pipeline
  logic        read_request;         // capture read, registered out to the buffers
  logic        request_clk;
  logic [8:0]  request_addr;
  logic        read_valid0;
  logic        read_phase0;
  logic        read_used0;
  logic        read_back0;
  logic        read_last0;
  logic        read_valid1;
  logic        read_valid2;
  logic        read_phase1;
  logic        read_phase2;
  logic        read_used1;           // a word was read, not skipped
  logic        read_used2;
  logic        read_back1;
  logic        read_back2;
  logic        read_last1;
  logic        read_last2;
  logic        word_clk;
  logic        word_valid;
  logic        word_phase;
  logic        word_used;
  logic        word_back;
  logic        word_last;
  logic [31:0] word;
  logic        sample_clk;
  logic        sample_valid;
  logic        sample_phase;
  logic        sample_used;
  logic        sample_back;
  logic        sample_last;
  logic [15:0] sample_lo;
  logic [15:0] sample_hi;
  logic [2:0]  above_lo;             // sample above V10, V50, V90
  logic [2:0]  above_hi;
  logic [2:0]  below_lo;             // sample below V10, V50, V90
  logic [2:0]  below_hi;
  logic        consume;
  logic        prev_clk;
  logic [15:0] prev_hi;
  logic [2:0]  above_prev;
  logic [2:0]  below_prev;
  logic [8:0]  scan_word;
  logic        next_clk;
  logic [15:0] next_lo;
  logic [2:0]  below_next;
  logic        next_valid;
  logic        back_word_clk;
  logic [8:0]  back_word;
  logic [8:0]  word_index;

  // pairs of the clock, at 2j-1, 2j and 2j+1 for word j
  logic [2:0]             pair_valid;
  logic [2:0][9:0]        pair_k;
  logic [2:0][15:0]       pair_a;
  logic [2:0][15:0]       pair_b;
  logic [2:0][2:0]        rise;
  logic [2:0][2:0]        fall;

  // candidates
  logic [3:0]             cand_update;
  logic [3:0][1:0]        cand_lane;   // pair of each update
  logic [3:0]             cand_found;
  logic [3:0][9:0]        cand_k;
  logic [3:0][15:0]       cand_a;
  logic [3:0][15:0]       cand_b;
  logic                   last90_update;
  logic [1:0]             last90_lane;
  logic                   last90_found;
  logic                   last90_clk;
  logic [15:0]            last90_a;
  logic                   f90_update;
  logic                   f90_from_lane;
  logic [1:0]             f90_lane;
  logic                   f90_found_next;
  logic                   f90_found;
  logic                   f90_clk;
  logic [15:0]            f90_a;     // e[b] of the droop
  logic                   r10_valid;
  logic                   back50_update;
  logic                   back90_update;
  logic                   back50_found;
  logic                   back90_found;

  // fractions
  logic [1:0]  fraction_job;
  logic [1:0]  prepare_job;          // fraction whose operands are formed next
  logic        fraction_prepare;
  logic        operand_clk;
  logic        fraction_start;
  logic        fraction_done;
  logic [5:0]  fraction;
  logic        fractions_finished;
  logic        falling;
  logic [15:0] level_sel;
  logic [15:0] a_sel;
  logic [15:0] b_sel;
  logic [15:0] fraction_num;
  logic [15:0] fraction_den;
  logic [15:0] numerator;
  logic [15:0] denominator;
  logic        edge_clk;
  logic [5:0]  fraction50;
  logic        chain_clk;
  logic [17:0] fraction_chain;       // R10, R90, F50

  // droop and overshoot
  logic        ratio_prep;
  logic        ratio_start;
  logic        ratio_job;
  logic        droop_next;           // the next ratio prepared is the droop
  logic [16:0] overshoot_diff;
  logic        ratio_done;
  logic [9:0]  ratio;
  logic        ratios_finished;
  logic        prep_clk;
  logic [15:0] ratio_num;
  logic        ratio_ok;
  logic [16:0] droop_diff;
  logic        ratio_chain_clk;
  logic [19:0] ratio_chain;          // overshoot, droop

  // rise and width
  logic        finish_clk;
  logic [15:0] pos_r10;
  logic [15:0] pos_r50;
  logic [15:0] pos_r90;
  logic [15:0] pos_f50;
  logic [16:0] rise_diff;
  logic [16:0] width_diff;
  logic        difference_clk;
  logic [16:0] rise_span;
  logic [16:0] width_span;

  // ENGINE STATE
  assign job_ready       = state == IDLE;
  assign sts_engine_busy = state != IDLE;
  assign rec_valid       = state == RECORD;
  assign take            = job_valid && job_ready;
  assign short_body      = count == '0;
  assign divide_load     = state == DIVIDE && divide_count == 4'd0;
  assign main_step       = state == DIVIDE && divide_count != 4'd0 && divide_count != 4'd9;
  assign tenth_step      = state == DIVIDE && divide_count > 4'd1;
  assign scan_pipe_busy  = read_valid0 || read_valid1 || read_valid2 || word_valid || sample_valid;
  assign kick            = state == DRAIN && !scan_pipe_busy;
  assign align_load      = take;

  // The state, the division count and the alignment flag move only at a change of state and while dividing
  assign control_change = (state == IDLE && (take || divide_count != '0)) || state == DIVIDE || state == LEVELS
                       || (state == SCAN && scan_left == '0) || state == DRAIN
                       || (state == ALIGN && (align_done || (align_finished && fractions_finished && ratios_finished)))
                       || state == FINISH || (state == RECORD && rec_done) || !rst_gate_n;

  pte_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_change),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      divide_count   <= '0;
      align_finished <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          divide_count <= '0;
          if (take)
            state <= DIVIDE;
        end
        DIVIDE: begin
          divide_count <= divide_count + 1'b1;
          if (divide_count == 4'd9)
            state <= LEVELS;
        end
        LEVELS: begin
          state <= SCAN;
        end
        SCAN: begin
          if (scan_left == '0)
            state <= DRAIN;
        end
        DRAIN: begin
          align_finished <= 1'b0;
          if (kick)
            state <= ALIGN;
        end
        ALIGN: begin
          if (align_done)
            align_finished <= 1'b1;
          if (align_finished && fractions_finished && ratios_finished)
            state <= FINISH;
        end
        FINISH: begin
          state <= RECORD;
        end
        RECORD: begin
          if (rec_done)
            state <= IDLE;
        end
      endcase
    end
  end

  // RESCAN COUNT
  pte_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (state == LEVELS || state == SCAN || !rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_left  <= '0;
      scan_phase <= 1'b0;
      scan_back  <= 1'b0;
    end else if (state == LEVELS) begin
      scan_phase <= 1'b0;
      scan_back  <= 1'b0;
      scan_left  <= (LANES == 2) ? pairs - 1'b1 : {pairs[8:0], 1'b0} - 1'b1;
    end else if (state == SCAN) begin
      scan_phase <= !scan_phase;
      scan_left  <= scan_left - 1'b1;
      if (scan_turn)
        scan_back <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eng_release <= 1'b0;
    else
      eng_release <= align_done;
  end

  // JOB FIELDS
  pte_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  // The job is taken into registers first and the division loads from them a clock later, so that the detector's
  // job select does not reach the division.
  always_ff @(posedge job_clk) begin
    capture_start <= job_start;
    pairs         <= job_pairs;
    pretrigger    <= job_pretrigger;
    flags         <= job_flags;
    peak          <= job_peak;
    sum           <= job_sum;
    count         <= job_count;
  end

  // TOP DIVISION
  // Radix 4 over 8 clocks after a load clock. The remainder stays below the count, so a step compares only 13
  // bits. A short body divides its peak by 1, which gives the by-ten digits below for free. The three trial
  // differences are formed side by side and their borrows pick the digit.
  pte_clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (divide_load),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    back_start <= 9'({1'b0, capture_start} + pairs - 10'd1);
    divisor    <= short_body ? 11'd1 : count;
    divisor3   <= short_body ? 13'd3 : {1'b0, count, 1'b0} + {2'b0, count};
  end

  pte_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (divide_load || main_step),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  assign partial  = {divide_rem, top[15:14]};
  assign divisor2 = {1'b0, divisor, 1'b0};
  assign trial3   = {1'b0, partial} - {1'b0, divisor3};
  assign trial2   = {1'b0, partial} - {1'b0, divisor2};
  assign trial1   = {1'b0, partial} - {3'b0, divisor};

  always_ff @(posedge top_clk) begin
    if (divide_load) begin
      divide_rem <= short_body ? '0 : {1'b0, sum[25:16]};
      top        <= short_body ? peak : sum[15:0];
    end else if (!trial3[13]) begin
      divide_rem <= trial3[10:0];
      top        <= {top[13:0], 2'd3};
    end else if (!trial2[13]) begin
      divide_rem <= trial2[10:0];
      top        <= {top[13:0], 2'd2};
    end else if (!trial1[13]) begin
      divide_rem <= trial1[10:0];
      top        <= {top[13:0], 2'd1};
    end else begin
      divide_rem <= partial[10:0];
      top        <= {top[13:0], 2'd0};
    end
  end

  // LEVELS
  // The top's digits are divided by ten one clock behind the division, so V10 and the remainder follow the top
  // by a clock. V90 = top - V10 - (remainder != 0).
  pte_clock_gate u_tenth_gate (
    .clk         (clk),
    .enable      (divide_load || tenth_step),
    .test_enable (scan_en),
    .gated_clk   (tenth_clk)
  );

  assign tenth_digits = {tenth_rem, top[1:0]};

  assign tenth_digit  = (tenth_digits >= 6'd30) ? 2'd3
                      : (tenth_digits >= 6'd20) ? 2'd2
                      : (tenth_digits >= 6'd10) ? 2'd1
                      : 2'd0;

  // The digit shifted in at the load is pushed out of the 13 bits by the eight steps that follow
  always_ff @(posedge tenth_clk) begin
    tenth_rem <= divide_load ? 4'd0 : 4'(tenth_digits - 6'd10 * tenth_digit);
    level10   <= {level10[10:0], tenth_digit};
  end

  pte_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (state == LEVELS),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    level90  <= top + ~{3'b0, level10} + {15'd0, tenth_rem == '0};
    top_zero <= top == '0;
  end

  assign level50 = {1'b0, top[15:1]};
  assign level   = '{{3'b0, level10}, level50, level90};

  // RESCAN READS
  // The rescan keeps its clocks but reads forward only until R50 and R90 are known, then backward from the last
  // word until F50 and F90 are known, so the flat top between them is not read. Backward reads that find no F90
  // end at the word after the last forward one, and a crossing that they did not find is the one that the
  // forward reads found. Both stops act a few words late, from registered flags, so that the compare stage is
  // not lengthened. With one lane a word serves two clocks, so it is read every other clock. The read request
  // and its address leave through registers, a clock after the decision, so that the state and the stop flags
  // do not reach the buffers' address and enable pins, and the tags carry one stage more for it.
  assign scan_slot    = state == SCAN && (LANES == 2 || !scan_phase);
  assign scan_last    = scan_left == ((LANES == 2) ? 10'd0 : 10'd1);
  assign rising_done  = cand_found[R50] && cand_found[R90];
  assign falling_done = back90_found;
  assign scan_turn    = scan_slot && !scan_back && rising_done;
  assign scan_read    = scan_slot && !(scan_back && falling_done);

  pte_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (state == LEVELS || (scan_read && !scan_back && !scan_turn)),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk)
    scan_addr <= (state == LEVELS) ? capture_start : scan_addr + 1'b1;

  pte_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (state == LEVELS || (scan_read && (scan_back || scan_turn))),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk)
    back_addr <= (state == LEVELS) ? back_start : back_addr - 1'b1;

  pte_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (scan_read),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk)
    request_addr <= (scan_back || scan_turn) ? back_addr : scan_addr;

  // The rescan and the alignment never read in the same clock
  assign eng_read_en   = read_request || align_read_en;
  assign eng_read_addr = align_read_en ? align_read_addr : request_addr;

  // RESCAN TAGS
  // The tags shift along with the reads, so their clock runs while any stage differs from the one ahead of it
  assign tag_change = ({read_valid0, read_valid1, read_valid2, word_valid, sample_valid}
                       != {state == SCAN, read_valid0, read_valid1, read_valid2, word_valid})
                   || (LANES == 1 && {read_phase0, read_phase1, read_phase2, word_phase, sample_phase}
                                     != {scan_phase, read_phase0, read_phase1, read_phase2, word_phase})
                   || ((LANES == 2 || !scan_phase)
                       && ({read_used0, read_back0, read_last0} != {scan_read, scan_back || scan_turn, scan_last}))
                   || ({read_used1, read_used2, word_used, sample_used} != {read_used0, read_used1, read_used2, word_used})
                   || ({read_back1, read_back2, word_back, sample_back} != {read_back0, read_back1, read_back2, word_back})
                   || ({read_last1, read_last2, word_last, sample_last} != {read_last0, read_last1, read_last2, word_last})
                   || (read_request != scan_read)
                   || !rst_gate_n;

  pte_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_change),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_valid0  <= 1'b0;
      read_valid1  <= 1'b0;
      read_valid2  <= 1'b0;
      word_valid   <= 1'b0;
      sample_valid <= 1'b0;
      read_phase0  <= 1'b0;
      read_phase1  <= 1'b0;
      read_phase2  <= 1'b0;
      word_phase   <= 1'b0;
      sample_phase <= 1'b0;
    end else begin
      read_request <= scan_read;
      read_valid0  <= state == SCAN;
      read_valid1  <= read_valid0;
      read_valid2  <= read_valid1;
      word_valid   <= read_valid2;
      sample_valid <= word_valid;
      read_phase0  <= scan_phase;
      read_phase1  <= read_phase0;
      read_phase2  <= read_phase1;
      word_phase   <= read_phase2;
      sample_phase <= word_phase;
    end
  end

  // The second clock of a one-lane word keeps its tags
  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_used0  <= 1'b0;
      read_used1  <= 1'b0;
      read_used2  <= 1'b0;
      word_used   <= 1'b0;
      sample_used <= 1'b0;
      read_back0  <= 1'b0;
      read_back1  <= 1'b0;
      read_back2  <= 1'b0;
      word_back   <= 1'b0;
      sample_back <= 1'b0;
      read_last0  <= 1'b0;
      read_last1  <= 1'b0;
      read_last2  <= 1'b0;
      word_last   <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      if (LANES == 2 || !scan_phase) begin
        read_used0 <= scan_read;
        read_back0 <= scan_back || scan_turn;
        read_last0 <= scan_last;
      end
      read_used1  <= read_used0;
      read_used2  <= read_used1;
      word_used   <= read_used2;
      sample_used <= word_used;
      read_back1  <= read_back0;
      read_back2  <= read_back1;
      word_back   <= read_back2;
      sample_back <= word_back;
      read_last1  <= read_last0;
      read_last2  <= read_last1;
      word_last   <= read_last2;
      sample_last <= word_last;
    end
  end

  // RESCAN COMPARES
  pte_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_used2),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word <= eng_read_data;

  pte_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (word_used),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_lo <= word[15:0];
    sample_hi <= word[31:16];
    for (int l = 0; l < 3; l++) begin
      above_lo[l] <= word[15:0] > level[l];
      above_hi[l] <= word[31:16] > level[l];
      below_lo[l] <= word[15:0] < level[l];
      below_hi[l] <= word[31:16] < level[l];
    end
  end

  // RESCAN PAIRS
  // Word j gives pairs 2j-1 (previous word's upper sample, lower sample), 2j (lower, upper sample) and, going
  // backward, 2j+1 (upper sample, next word's lower sample). The forward reads take 2j-1 and 2j, the backward reads
  // 2j+1 and 2j, and the last backward word also the seam pair 2j-1 with the last forward word.
  // A pair rises through a level when e[k] <= V < e[k+1] and falls when e[k] >= V > e[k+1].
  assign consume = sample_used && (LANES == 2 || sample_phase);

  // Word counts and found flags move only at a take or with a sample in the compare stage
  pte_clock_gate u_found_gate (
    .clk         (clk),
    .enable      (take || sample_used || !rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always_ff @(posedge found_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_word  <= '0;
      next_valid <= 1'b0;
    end else if (take) begin
      scan_word  <= '0;
      next_valid <= 1'b0;
    end else if (consume) begin
      if (sample_back)
        next_valid <= 1'b1;
      else
        scan_word <= scan_word + 1'b1;
    end
  end

  pte_clock_gate u_back_word_gate (
    .clk         (clk),
    .enable      (state == LEVELS || (consume && sample_back)),
    .test_enable (scan_en),
    .gated_clk   (back_word_clk)
  );

  always_ff @(posedge back_word_clk)
    back_word <= (state == LEVELS) ? 9'(pairs - 10'd1) : back_word - 1'b1;

  pte_clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (consume && !sample_back),
    .test_enable (scan_en),
    .gated_clk   (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_hi    <= sample_hi;
    above_prev <= above_hi;
    below_prev <= below_hi;
  end

  pte_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (consume && sample_back),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_lo    <= sample_lo;
    below_next <= below_lo;
  end

  assign word_index = sample_back ? back_word : scan_word;
  assign pair_k     = {{word_index, 1'b1}, {word_index, 1'b0}, {word_index, 1'b0} - 1'b1};
  assign pair_a     = {sample_hi, sample_lo, prev_hi};
  assign pair_b     = {next_lo, sample_hi, sample_lo};
  assign rise       = {3'b0, ~above_lo & above_hi, ~above_prev & above_lo};
  assign fall       = {~below_hi & below_next, ~below_lo & below_hi, ~below_prev & below_lo};

  if (LANES == 2) begin : g_pairs2
    assign pair_valid[0] = sample_used && (sample_back ? sample_last : scan_word != '0);
    assign pair_valid[1] = sample_used;
    assign pair_valid[2] = sample_used && sample_back && next_valid;
  end else begin : g_pairs1
    assign pair_valid[0] = sample_used && (sample_back ? sample_phase && sample_last
                                                       : !sample_phase && scan_word != '0);
    assign pair_valid[1] = sample_used && sample_phase;
    assign pair_valid[2] = sample_used && !sample_phase && sample_back && next_valid;
  end

  // CANDIDATE SELECTION
  // Forward pairs are taken in sample order, so R10 may share R50's pair and R90 may follow it in the same clock.
  // F90 is the last V90 fall up to F50's pair, copied from a running candidate whenever F50 moves. Backward pairs
  // are taken in reverse order: the first V50 fall is F50, and the first V90 fall from there on replaces the
  // running F90.
  always_comb begin
    logic seen50;
    logic seen90;
    logic lane90_seen;
    logic back50_seen;
    logic back90_seen;
    cand_update    = '0;
    cand_lane      = '0;
    last90_update  = 1'b0;
    last90_lane    = '0;
    f90_update     = 1'b0;
    f90_from_lane  = 1'b0;
    f90_lane       = '0;
    f90_found_next = last90_found;
    seen50         = cand_found[R50];
    seen90         = cand_found[R90];
    lane90_seen    = 1'b0;
    back50_update  = 1'b0;
    back90_update  = 1'b0;
    back50_seen    = back50_found;
    back90_seen    = back90_found;
    for (int lane = 0; lane < 2; lane++) begin
      if (pair_valid[lane] && !sample_back) begin
        if (!seen50 && rise[lane][0]) begin
          cand_update[R10] = 1'b1;
          cand_lane[R10]   = 2'(lane);
        end
        if (!seen50 && rise[lane][1]) begin
          cand_update[R50] = 1'b1;
          cand_lane[R50]   = 2'(lane);
          seen50           = 1'b1;
        end
        if (seen50 && !seen90 && rise[lane][2]) begin
          cand_update[R90] = 1'b1;
          cand_lane[R90]   = 2'(lane);
          seen90           = 1'b1;
        end
        if (fall[lane][2]) begin
          last90_update = 1'b1;
          last90_lane   = 2'(lane);
          lane90_seen   = 1'b1;
        end
        if (fall[lane][1]) begin
          cand_update[F50] = 1'b1;
          cand_lane[F50]   = 2'(lane);
          f90_update       = 1'b1;
          f90_from_lane    = lane90_seen;
          f90_lane         = last90_lane;
          f90_found_next   = last90_found || lane90_seen;
        end
      end
    end
    for (int lane = 2; lane >= 0; lane--) begin
      if (pair_valid[lane] && sample_back) begin
        if (!back50_seen && fall[lane][1]) begin
          cand_update[F50] = 1'b1;
          cand_lane[F50]   = 2'(lane);
          f90_update       = 1'b1;
          f90_from_lane    = 1'b0;
          f90_found_next   = last90_found;
          back50_update    = 1'b1;
          back50_seen      = 1'b1;
        end
        if (back50_seen && !back90_seen && fall[lane][2]) begin
          f90_update     = 1'b1;
          f90_from_lane  = 1'b1;
          f90_lane       = 2'(lane);
          f90_found_next = 1'b1;
          back90_update  = 1'b1;
          back90_seen    = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge found_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_found   <= '0;
      last90_found <= 1'b0;
      f90_found    <= 1'b0;
      back50_found <= 1'b0;
      back90_found <= 1'b0;
    end else if (take) begin
      cand_found   <= '0;
      last90_found <= 1'b0;
      f90_found    <= 1'b0;
      back50_found <= 1'b0;
      back90_found <= 1'b0;
    end else begin
      cand_found <= cand_found | cand_update;
      if (last90_update)
        last90_found <= 1'b1;
      if (f90_update)
        f90_found <= f90_found_next;
      if (back50_update)
        back50_found <= 1'b1;
      if (back90_update)
        back90_found <= 1'b1;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_candidate
    logic cand_clk;

    pte_clock_gate u_gate (
      .clk         (clk),
      .enable      (cand_update[c]),
      .test_enable (scan_en),
      .gated_clk   (cand_clk)
    );

    always_ff @(posedge cand_clk) begin
      cand_k[c] <= pair_k[cand_lane[c]];
      cand_a[c] <= pair_a[cand_lane[c]];
      cand_b[c] <= pair_b[cand_lane[c]];
    end
  end

  pte_clock_gate u_last90_gate (
    .clk         (clk),
    .enable      (last90_update),
    .test_enable (scan_en),
    .gated_clk   (last90_clk)
  );

  always_ff @(posedge last90_clk)
    last90_a <= pair_a[last90_lane];

  pte_clock_gate u_f90_gate (
    .clk         (clk),
    .enable      (f90_update),
    .test_enable (scan_en),
    .gated_clk   (f90_clk)
  );

  always_ff @(posedge f90_clk)
    f90_a <= f90_from_lane ? pair_a[f90_lane] : last90_a;

  assign r10_valid = cand_found[R10] && cand_found[R50];

  // FRACTIONS
  // One divider takes R50 first, then R10, R90 and F50. The alignment starts when R50's fraction is done, and
  // takes the fraction from the register below several clocks later. The job counts of both dividers move only
  // at a take, at the kick and when a divider is done.
  // Each fraction's operands are selected and subtracted into registers a clock ahead of its divider start, so
  // that the kick and the candidate select do not reach the divider. The select index is a register of its own,
  // cleared at the take.
  pte_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (take || kick || fraction_prepare || fraction_start || fraction_done || ratio_done || ratio_start || !rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_job       <= '0;
      fractions_finished <= 1'b0;
    end else if (kick) begin
      fraction_job       <= '0;
      fractions_finished <= 1'b0;
    end else if (fraction_done) begin
      fraction_job       <= fraction_job + 1'b1;
      fractions_finished <= fraction_job == 2'd3;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_job    <= '0;
      fraction_start <= 1'b0;
    end else begin
      fraction_start <= fraction_prepare;
      if (take)
        prepare_job <= '0;
      else if (fraction_prepare)
        prepare_job <= prepare_job + 1'b1;
    end
  end

  assign fraction_prepare = kick || (fraction_done && fraction_job != 2'd3);
  assign align_start      = fraction_done && fraction_job == 2'd0;

  assign falling = prepare_job == 2'd3;

  always_comb begin
    unique case (prepare_job)
      2'd0: begin
        level_sel = level50;
        a_sel     = cand_a[R50];
        b_sel     = cand_b[R50];
      end
      2'd1: begin
        level_sel = {3'b0, level10};
        a_sel     = cand_a[R10];
        b_sel     = cand_b[R10];
      end
      2'd2: begin
        level_sel = level90;
        a_sel     = cand_a[R90];
        b_sel     = cand_b[R90];
      end
      2'd3: begin
        level_sel = level50;
        a_sel     = cand_a[F50];
        b_sel     = cand_b[F50];
      end
    endcase
  end

  assign fraction_num = falling ? a_sel - level_sel : level_sel - a_sel;
  assign fraction_den = falling ? a_sel - b_sel : b_sel - a_sel;

  pte_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (fraction_prepare),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    numerator   <= fraction_num;
    denominator <= fraction_den;
  end

  pte_divider #(
    .WIDTH (6),
    .CLAMP (1'b0)
  ) u_fraction (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (fraction_start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (fraction_done),
    .quotient    (fraction)
  );

  pte_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (fraction_done && fraction_job == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk)
    fraction50 <= fraction;

  pte_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (fraction_done && fraction_job != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk)
    fraction_chain <= {fraction_chain[11:0], fraction};

  // DROOP AND OVERSHOOT
  // Overshoot is prepared at the kick and droop when the overshoot is done. The divider clamps at 1023 itself.
  // Which of the two is prepared comes from a register set at the kick, not from the kick itself.
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_start     <= 1'b0;
      ratio_job       <= 1'b0;
      ratios_finished <= 1'b0;
      droop_next      <= 1'b0;
    end else begin
      ratio_start <= ratio_prep;
      if (take)
        droop_next <= 1'b0;
      else if (kick)
        droop_next <= 1'b1;
      if (kick) begin
        ratio_job       <= 1'b0;
        ratios_finished <= 1'b0;
      end else if (ratio_done) begin
        ratio_job       <= 1'b1;
        ratios_finished <= ratio_job;
      end
    end
  end

  assign ratio_prep     = kick || (ratio_done && !ratio_job);
  assign droop_diff     = {1'b0, cand_b[R90]} - {1'b0, f90_a};
  assign overshoot_diff = {1'b0, peak} - {1'b0, top};

  pte_clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (ratio_prep),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    if (!droop_next) begin
      ratio_num <= overshoot_diff[15:0];
      ratio_ok  <= !top_zero;
    end else begin
      ratio_num <= droop_diff[15:0];
      ratio_ok  <= !top_zero && cand_found[R90] && f90_found && !droop_diff[16];
    end
  end

  pte_divider #(
    .WIDTH (10),
    .CLAMP (1'b1)
  ) u_ratio (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (ratio_start),
    .numerator   (ratio_num),
    .denominator (top),
    .done        (ratio_done),
    .quotient    (ratio)
  );

  pte_clock_gate u_ratio_chain_gate (
    .clk         (clk),
    .enable      (ratio_done),
    .test_enable (scan_en),
    .gated_clk   (ratio_chain_clk)
  );

  always_ff @(posedge ratio_chain_clk)
    ratio_chain <= {ratio_chain[9:0], ratio_ok ? ratio : 10'd0};

  // RISE AND WIDTH
  assign pos_r10    = {cand_k[R10], fraction_chain[17:12]};
  assign pos_r50    = {cand_k[R50], fraction50};
  assign pos_r90    = {cand_k[R90], fraction_chain[11:6]};
  assign pos_f50    = {cand_k[F50], fraction_chain[5:0]};
  assign rise_diff  = {1'b0, pos_r90} - {1'b0, pos_r10};
  assign width_diff = {1'b0, pos_f50} - {1'b0, pos_r50};

  // The spans are taken while the engine waits in ALIGN with every fraction known, so at least a clock before
  // FINISH applies the found flags and signs
  pte_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (state == ALIGN && fractions_finished),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    rise_span  <= rise_diff;
    width_span <= width_diff;
  end

  pte_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (state == FINISH),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    rec_rise  <= (r10_valid && cand_found[R90] && !rise_span[16]) ? rise_span[15:0] : '0;
    rec_width <= (cand_found[R50] && cand_found[F50] && !width_span[16]) ? width_span[15:0] : '0;
  end

  // RECORD AND ALIGNMENT FIELDS
  assign rec_flags      = {flags[2], align_none_tested, !f90_found, !cand_found[F50], !cand_found[R90], !r10_valid,
                           !cand_found[R50], flags[1:0]};
  assign rec_length     = {pairs, 1'b0};
  assign rec_pretrigger = {2'b0, pretrigger};
  assign rec_top        = top;
  assign rec_overshoot  = ratio_chain[19:10];
  assign rec_droop      = ratio_chain[9:0];

  assign align_edge_found     = cand_found[R50];
  assign align_edge_sample    = cand_k[R50];
  assign align_edge_fraction  = fraction50;
  assign align_capture_start  = capture_start;
  assign align_capture_length = {pairs, 1'b0};

endmodule

`default_nettype wire
