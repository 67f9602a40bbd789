// Alignment of the capture onto the template edge, mask test, window counts and the template store port.
`default_nettype none

module pte_align #(
  parameter int LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                rst_gate_n,
  input  wire                scan_en,

  input  wire  [1:0]         cfg_template_select,
  input  wire  [3:0][9:0]    cfg_template_base,
  input  wire  [3:0][10:0]   cfg_template_length,
  input  wire  [3:0][9:0]    cfg_template_edge,

  input  wire                align_load,
  input  wire                align_start,
  input  wire                align_edge_found,
  input  wire  [9:0]         align_edge_sample,
  input  wire  [5:0]         align_edge_fraction,
  input  wire  [8:0]         align_capture_start,
  input  wire  [10:0]        align_capture_length,
  output logic               align_read_en,
  output logic [8:0]         align_read_addr,
  input  wire  [31:0]        eng_read_data,
  output logic               align_done,
  output logic               align_none_tested,

  output logic [1:0]         rec_template,
  output logic [63:0][4:0]   rec_windows,
  output logic [5:0]         rec_first_window,
  output logic [5:0]         rec_last_window,

  output logic               tmpl_mem_enable,
  output logic               tmpl_mem_write,
  output logic [8:0]         tmpl_mem_addr,
  output logic [63:0]        tmpl_mem_wdata,
  output logic [1:0]         tmpl_mem_wmask,
  input  wire  [63:0]        tmpl_mem_rdata,

  input  wire                tmpl_req,
  input  wire                tmpl_we,
  input  wire  [9:0]         tmpl_addr,
  input  wire  [31:0]        tmpl_wdata,
  output logic               tmpl_done,
  output logic [31:0]        tmpl_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    RANGE,
    BASES,
    ARMED,
    FEED,
    DRAIN
  } pass_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT,
    ACCESS_DATA,
    ACCESS_DONE
  } access_t;

  pass_t       state;
  access_t     access;
  logic        access_begin;
  logic        served;
  logic        pass_clk;
  logic        pass_change;
  logic        delay_clk;
  logic        delay_change;

  // template in use
  logic        load_clk;
  logic [9:0]  base;
  logic [9:0]  edge_sample;
  logic signed [10:0] last_entry;      // T - 1, with T at most 1,024
  logic [10:0] entries;

  // setup
  logic        shift_clk;
  logic signed [10:0] shift;           // d div 64 = k of R50 - E
  logic signed [11:0] upper;           // L - 2 - shift
  logic        found;
  logic        range_clk;
  logic [9:0]  k_first;
  logic signed [10:0] k_last;
  logic        bases_clk;
  logic        tested;
  logic        tested_next;
  logic [9:0]  k_even;
  logic [9:0]  k_base;
  logic [9:0]  x_base;                 // modulo 1,024, for its parity and word
  logic [9:0]  m_base;
  logic [9:0]  feed_count;
  logic [8:0]  capture_preroll;
  logic [8:0]  mask_preroll;

  // feed
  logic        feed_begin;
  logic        feed_pre;
  logic        feed_active;
  logic [9:0]  feed_left;
  logic        next_capture_read;
  logic        next_mask_read;
  logic [9:1]  active_delay;
  logic        first8;
  logic        mask_preroll_due;
  logic        capture_read1;
  logic        mask_pass_read;
  logic        read_addr_clk;

  // lanes
  logic        stage0_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        stage5_clk;
  logic [LANES-1:0][15:0] sample0;
  logic [LANES-1:0][15:0] sample1;
  logic [LANES-1:0][15:0] upper_mask;
  logic [LANES-1:0][15:0] lower_mask;
  logic [LANES-1:0]       miss;

  // windows
  logic        count_clk;
  logic [9:0]  k_count;
  logic [4:0]  hits;
  logic [4:0]  window_count;
  logic [4:0]  window_next;
  logic        window_clear;
  logic        window_write;
  logic [5:0]  write_window;
  logic [4:0]  write_count;

  // register access
  logic        mask_addr_clk;
  logic        write_clk;
  logic [31:0] write_word;
  logic        read_upper;           // copy of the write mask's upper bit for the read select
  logic        read_clk;

  // TEMPLATE IN USE
  pte_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (align_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  assign entries = cfg_template_length[cfg_template_select][10] ? 11'd1024 : cfg_template_length[cfg_template_select];

  always_ff @(posedge load_clk) begin
    rec_template <= cfg_template_select;
    base         <= cfg_template_base[cfg_template_select];
    edge_sample  <= cfg_template_edge[cfg_template_select];
    last_entry   <= $signed(entries) - 11'sd1;
  end

  // PASS STATE
  // The state and the feed count move from the start of a pass to the end of its feed, and at the end of the drain
  assign pass_change = (state == IDLE && align_start) || state == RANGE || state == BASES || state == ARMED
                    || state == FEED || (state == DRAIN && active_delay[8] && !active_delay[7]) || !rst_gate_n;

  pte_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_change),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      feed_pre    <= 1'b0;
      feed_active <= 1'b0;
      feed_left   <= '0;
    end else begin
      unique case (state)
        IDLE: begin
          if (align_start)
            state <= RANGE;
        end
        RANGE: begin
          state <= BASES;
        end
        BASES: begin
          state <= ARMED;
        end
        ARMED: begin
          state    <= tested ? FEED : IDLE;
          feed_pre <= tested;
        end
        FEED: begin
          feed_pre <= 1'b0;
          if (feed_pre) begin
            feed_active <= 1'b1;
            feed_left   <= feed_count;
          end else if (feed_left == '0) begin
            feed_active <= 1'b0;
            state       <= DRAIN;
          end else begin
            feed_left <= feed_left - 1'b1;
          end
        end
        DRAIN: begin
          if (active_delay[8] && !active_delay[7])
            state <= IDLE;
        end
      endcase
    end
  end

  // SETUP
  // The tested range is k_first <= k <= k_last, from 0 <= k + shift <= L - 2 and k <= T - 1. With two lanes the
  // pass starts at the even k_base, so that both samples of a clock always fall into one window.
  pte_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (state == IDLE && align_start),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift <= $signed({1'b0, align_edge_sample}) - $signed({1'b0, edge_sample});
    upper <= $signed({1'b0, align_capture_length} - 12'd2 + {2'b0, edge_sample} - {2'b0, align_edge_sample});
    found <= align_edge_found;
  end

  pte_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (state == RANGE),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    k_first <= shift[10] ? 10'(-shift) : 10'd0;
    k_last  <= (upper < 12'(last_entry)) ? 11'(upper) : last_entry;
  end

  pte_clock_gate u_bases_gate (
    .clk         (clk),
    .enable      (state == BASES),
    .test_enable (scan_en),
    .gated_clk   (bases_clk)
  );

  assign k_even      = (LANES == 2) ? {k_first[9:1], 1'b0} : k_first;
  assign tested_next = found && !k_last[10] && k_last[9:0] >= k_first;

  always_ff @(posedge bases_clk) begin
    tested            <= tested_next;
    k_base            <= k_even;
    x_base            <= k_even + 10'(shift);
    m_base            <= base + k_even;
    feed_count        <= 10'((k_last[9:0] - k_even) >> (LANES - 1));
    align_none_tested <= !tested_next;
    rec_first_window  <= tested_next ? k_first[9:4] : 6'd0;
    rec_last_window   <= tested_next ? k_last[9:4] : 6'd0;
  end

  // FEED
  // The capture word read in a clock holds sample x + LANES and the word before it sits in a register, so the
  // lanes see samples x to x + LANES. A pre-roll read loads that register. The masks follow the same scheme four
  // clocks later and are registered beside the interpolated samples.
  assign capture_preroll = x_base[9:1] - {8'd0, LANES == 1 && !x_base[0]};
  assign mask_preroll    = m_base[9:1] - {8'd0, LANES == 1 || !m_base[0]};

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_delay   <= '0;
      align_read_en  <= 1'b0;
      capture_read1  <= 1'b0;
      mask_pass_read <= 1'b0;
      align_done     <= 1'b0;
    end else begin
      active_delay   <= {active_delay[8:1], feed_active};
      align_read_en  <= next_capture_read;
      capture_read1  <= align_read_en;
      mask_pass_read <= next_mask_read;
      align_done     <= (state == ARMED && !tested) || (active_delay[8] && !active_delay[7]);
    end
  end

  assign feed_begin       = state == ARMED && tested;
  assign mask_preroll_due = active_delay[2] && !active_delay[3];
  assign first8           = active_delay[8] && !active_delay[9];

  pte_clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (feed_begin || align_read_en),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk)
    align_read_addr <= (state == ARMED) ? align_capture_start + capture_preroll : align_read_addr + 1'b1;

  // LANE WINDOWS
  if (LANES == 2) begin : g_two
    logic        capture_clk;
    logic [31:0] capture_prev;
    logic        mask_pass_read1;
    logic        mask_clk;
    logic [31:0] mask_prev;                // upper half of the previous mask word
    logic [LANES-1:0] lane_tested;

    assign next_capture_read = feed_begin || feed_pre || (feed_active && feed_left != '0);
    assign next_mask_read    = mask_preroll_due || active_delay[3];

    pte_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_read1),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk)
      capture_prev <= eng_read_data;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        mask_pass_read1 <= 1'b0;
      else
        mask_pass_read1 <= mask_pass_read;

    pte_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_pass_read1),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk)
      mask_prev <= tmpl_mem_rdata[63:32];

    // x and m keep their parity through the pass
    always_ff @(posedge stage0_clk) begin
      sample0[0] <= x_base[0] ? capture_prev[31:16] : capture_prev[15:0];
      sample1[0] <= x_base[0] ? eng_read_data[15:0] : capture_prev[31:16];
      sample0[1] <= x_base[0] ? eng_read_data[15:0] : capture_prev[31:16];
      sample1[1] <= x_base[0] ? eng_read_data[31:16] : eng_read_data[15:0];
    end

    assign upper_mask[0] = m_base[0] ? mask_prev[31:16]      : tmpl_mem_rdata[31:16];
    assign lower_mask[0] = m_base[0] ? mask_prev[15:0]       : tmpl_mem_rdata[15:0];
    assign upper_mask[1] = m_base[0] ? tmpl_mem_rdata[31:16] : tmpl_mem_rdata[63:48];
    assign lower_mask[1] = m_base[0] ? tmpl_mem_rdata[15:0]  : tmpl_mem_rdata[47:32];

    assign lane_tested[0] = !(first8 && k_first[0]);
    assign lane_tested[1] = k_count != k_last[9:0];
    assign hits           = 5'(miss[0] && lane_tested[0]) + 5'(miss[1] && lane_tested[1]);
  end else begin : g_one
    logic        capture_clk;
    logic [15:0] capture_prev;
    logic        odd;
    logic [6:1]  odd_delay;
    logic        first3;

    // x and m step by one, so the parity of the clock picks the samples and the words to read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd       <= 1'b0;
        odd_delay <= '0;
      end else begin
        odd       <= feed_active && !odd;
        odd_delay <= {odd_delay[5:1], odd};
      end
    end

    assign first3            = active_delay[3] && !active_delay[4];
    assign next_capture_read = feed_begin || feed_pre
                               || (feed_active && feed_left != '0 && (x_base[0] == odd));
    assign next_mask_read    = mask_preroll_due || (active_delay[3] && (first3 || (m_base[0] == odd_delay[3])));

    pte_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_read1),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk)
      capture_prev <= eng_read_data[31:16];

    always_ff @(posedge stage0_clk) begin
      sample0[0] <= (x_base[0] != odd_delay[2]) ? capture_prev : eng_read_data[15:0];
      sample1[0] <= (x_base[0] != odd_delay[2]) ? eng_read_data[15:0] : eng_read_data[31:16];
    end

    assign upper_mask[0] = (m_base[0] != odd_delay[6]) ? tmpl_mem_rdata[63:48] : tmpl_mem_rdata[31:16];
    assign lower_mask[0] = (m_base[0] != odd_delay[6]) ? tmpl_mem_rdata[47:32] : tmpl_mem_rdata[15:0];

    assign hits = 5'(miss[0]);
  end

  // INTERPOLATION AND MASK TEST
  // a = e[x] + floor((e[x+1] - e[x]) * f / 64), with the product signed so that the shift rounds down. The
  // product is formed in two clocks, from the upper and lower three bits of f.
  pte_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (active_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  pte_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (active_delay[3]),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  pte_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (active_delay[4]),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  pte_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (active_delay[5]),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  pte_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (active_delay[6]),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  pte_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (active_delay[7]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [5:0]         fraction;            // lane's own copy of f
    logic signed [16:0] slope;
    logic [15:0]        base1;
    logic signed [19:0] product_high;        // slope * f[5:3]
    logic signed [19:0] product_low;         // slope * f[2:0]
    logic [15:0]        base2;
    logic signed [22:0] product;
    logic signed [16:0] step;                // product / 64, rounded down
    logic [15:0]        base3;
    logic [15:0]        aligned;
    logic [15:0]        upper_limit;
    logic [15:0]        lower_limit;

    // The fraction register in the measurement unit is written a clock after the start, so it is copied here in
    // RANGE, and each lane keeps its own copy beside its multiplier.
    always_ff @(posedge range_clk)
      fraction <= align_edge_fraction;

    always_ff @(posedge stage1_clk) begin
      slope <= $signed({1'b0, sample1[lane]}) - $signed({1'b0, sample0[lane]});
      base1 <= sample0[lane];
    end

    always_ff @(posedge stage2_clk) begin
      product_high <= slope * $signed({1'b0, fraction[5:3]});
      product_low  <= slope * $signed({1'b0, fraction[2:0]});
      base2        <= base1;
    end

    assign product = $signed({product_high, 3'b0}) + 23'(product_low);

    always_ff @(posedge stage3_clk) begin
      step  <= 17'(product >>> 6);
      base3 <= base2;
    end

    always_ff @(posedge stage4_clk) begin
      aligned     <= 16'($signed({1'b0, base3}) + step);
      upper_limit <= upper_mask[lane];
      lower_limit <= lower_mask[lane];
    end

    always_ff @(posedge stage5_clk)
      miss[lane] <= aligned > upper_limit || aligned < lower_limit;
  end

  // WINDOW COUNTS
  // The running count is written into its window a clock after it is formed, and the windows are cleared a
  // clock after the load, so that neither the count nor the engine's take reaches the 64 windows directly.
  pte_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((state == ARMED) || active_delay[8]),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  assign window_next = ((first8 || k_count[3:0] == 4'd0) ? 5'd0 : window_count) + hits;

  always_ff @(posedge count_clk) begin
    k_count      <= (state == ARMED) ? k_base : k_count + 10'(LANES);
    window_count <= window_next;
    write_window <= k_count[9:4];
    write_count  <= window_next;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      window_clear <= 1'b0;
    else
      window_clear <= align_load;

  assign window_write = active_delay[9];

  for (genvar w = 0; w < 64; w++) begin : g_window
    logic       window_clk;
    logic [4:0] count;

    pte_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_clear || (window_write && write_window == 6'(w))),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk)
      count <= window_clear ? 5'd0 : write_count;

    assign rec_windows[w] = count;
  end

  // REGISTER ACCESS
  // A request is served between passes, once, and served again only after the request has fallen.
  assign access_begin = access == ACCESS_IDLE && tmpl_req && !served && state == IDLE && !align_start;
  assign tmpl_done    = access == ACCESS_DONE;

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= ACCESS_IDLE;
      served <= 1'b0;
    end else begin
      if (!tmpl_req)
        served <= 1'b0;
      else if (access == ACCESS_DONE)
        served <= 1'b1;
      unique case (access)
        ACCESS_IDLE:  access <= access_begin ? ACCESS_ISSUE : ACCESS_IDLE;
        ACCESS_ISSUE: access <= ACCESS_WAIT;
        ACCESS_WAIT:  access <= ACCESS_DATA;
        ACCESS_DATA:  access <= ACCESS_DONE;
        ACCESS_DONE:  access <= ACCESS_IDLE;
      endcase
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_mem_enable <= 1'b0;
      tmpl_mem_write  <= 1'b0;
    end else begin
      tmpl_mem_enable <= access_begin || next_mask_read;
      tmpl_mem_write  <= access_begin && tmpl_we;
    end
  end

  pte_clock_gate u_mask_addr_gate (
    .clk         (clk),
    .enable      (access_begin || feed_begin || mask_pass_read),
    .test_enable (scan_en),
    .gated_clk   (mask_addr_clk)
  );

  always_ff @(posedge mask_addr_clk)
    if (access_begin)
      tmpl_mem_addr <= tmpl_addr[9:1];
    else if (state == ARMED)
      tmpl_mem_addr <= mask_preroll;
    else
      tmpl_mem_addr <= tmpl_mem_addr + 1'b1;

  pte_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (access_begin),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    tmpl_mem_wmask <= {tmpl_addr[0], !tmpl_addr[0]};
    read_upper     <= tmpl_addr[0];
    write_word     <= tmpl_wdata;
  end

  assign tmpl_mem_wdata = {write_word, write_word};

  // DELAY AND PORT CLOCK
  // The read and feed delays, the template port's enables and the access state hold still through the feed and
  // between passes, so their clock runs only where one of them would change
  assign delay_change = (active_delay != {active_delay[8:1], feed_active})
                     || (align_read_en != next_capture_read) || (capture_read1 != align_read_en)
                     || (mask_pass_read != next_mask_read)
                     || (align_done != ((state == ARMED && !tested) || (active_delay[8] && !active_delay[7])))
                     || (tmpl_mem_enable != (access_begin || next_mask_read))
                     || (tmpl_mem_write != (access_begin && tmpl_we))
                     || access != ACCESS_IDLE || access_begin || (served && !tmpl_req) || !rst_gate_n;

  pte_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_change),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  pte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access == ACCESS_DATA && !tmpl_we),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    tmpl_rdata <= read_upper ? tmpl_mem_rdata[63:32] : tmpl_mem_rdata[31:0];

endmodule

`default_nettype wire
