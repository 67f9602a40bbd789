// Record writer, ring slot bookkeeping and arbiter of the four ring banks.
`default_nettype none

module pte_record (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               rst_gate_n,
  input  wire               scan_en,

  input  wire               cfg_report_enable,
  input  wire  [1:0]        cfg_channel,

  input  wire               rec_valid,
  input  wire  [8:0]        rec_flags,
  input  wire  [10:0]       rec_length,
  input  wire  [7:0]        rec_pretrigger,
  input  wire  [1:0]        rec_template,
  input  wire  [15:0]       rec_top,
  input  wire  [15:0]       rec_rise,
  input  wire  [15:0]       rec_width,
  input  wire  [9:0]        rec_droop,
  input  wire  [9:0]        rec_overshoot,
  input  wire  [5:0]        rec_first_window,
  input  wire  [5:0]        rec_last_window,
  input  wire  [63:0][4:0]  rec_windows,
  output logic              rec_done,

  input  wire               ring_req,
  input  wire  [10:0]       ring_addr,
  output logic              ring_done,
  output logic [31:0]       ring_rdata,

  output logic              rpt_ready,
  input  wire               rpt_read,
  input  wire  [4:0]        rpt_word,
  output logic              rpt_beat_valid,
  output logic              rpt_beat_last,
  output logic [31:0]       rpt_beat_data,

  output logic [3:0]        ring_mem_enable,
  output logic [3:0]        ring_mem_write,
  output logic [3:0][7:0]   ring_mem_addr,
  output logic [3:0][31:0]  ring_mem_wdata,
  input  wire  [3:0][31:0]  ring_mem_rdata,

  output logic [5:0]        sts_next_slot,
  output logic [5:0]        sts_unsent,
  output logic [7:0]        sts_next_seq
);

  localparam int SLOTS = 48;

  logic [5:0] head;               // next slot to write
  logic [7:0] head_base;          // 5 x head, its first bank address
  logic [5:0] tail;               // oldest unsent slot
  logic [7:0] tail_base;
  logic [5:0] unsent;
  logic [7:0] seq;
  logic       sending;            // the reporter has started a record and not yet read its last word
  logic       live;               // records written now are queued for the chain
  logic       pop;
  logic       control_clk;        // writer, register reads, reporter pipeline and bank ports

  // ---------------------------------------------------------------------------------------------------------------
  // RECORD WORDS
  // ---------------------------------------------------------------------------------------------------------------

  logic [19:0][31:0] record_word;

  assign record_word[0] = {seq, cfg_channel, rec_template, rec_length, rec_flags};

  for (genvar j = 0; j < 16; j++) begin : g_window_word
    assign record_word[1 + j] = {3'd0, rec_windows[4 * j + 3], 3'd0, rec_windows[4 * j + 2],
                                 3'd0, rec_windows[4 * j + 1], 3'd0, rec_windows[4 * j]};
  end

  assign record_word[17] = {rec_top, rec_rise};
  assign record_word[18] = {rec_width, rec_droop, rec_first_window};
  assign record_word[19] = {seq, rec_overshoot, rec_last_window, rec_pretrigger};

  // ---------------------------------------------------------------------------------------------------------------
  // WRITER
  // ---------------------------------------------------------------------------------------------------------------

  // Each bank takes its five words in turn and steps aside while the reporter reads it, so the banks may finish
  // a clock or two apart.
  logic            writing;
  logic            write_start;
  logic            write_active;
  logic [3:0][2:0] group;         // next word group of each bank, 5 when the bank is done
  logic [3:0]      bank_done;
  logic [3:0]      reporter_use;
  logic [3:0]      writer_use;
  logic [3:0][31:0] writer_word;

  assign write_start  = rec_valid & ~writing & (unsent != 6'(SLOTS));
  assign write_active = writing | write_start;

  for (genvar b = 0; b < 4; b++) begin : g_writer
    assign bank_done[b]    = (group[b] == 3'd5);
    assign reporter_use[b] = rpt_read & (rpt_word[1:0] == 2'(b));
    assign writer_use[b]   = write_active & ~bank_done[b] & ~reporter_use[b];

    always_comb begin
      case (group[b])
        3'd0:    writer_word[b] = record_word[b];
        3'd1:    writer_word[b] = record_word[4 + b];
        3'd2:    writer_word[b] = record_word[8 + b];
        3'd3:    writer_word[b] = record_word[12 + b];
        default: writer_word[b] = record_word[16 + b];
      endcase
    end
  end

  assign rec_done = writing & (&bank_done);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      group   <= '0;
    end else begin
      if (write_start)
        writing <= 1'b1;
      else if (rec_done)
        writing <= 1'b0;

      for (int b = 0; b < 4; b++) begin
        if (rec_done)
          group[b] <= 3'd0;
        else if (writer_use[b])
          group[b] <= group[b] + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // SLOT BOOKKEEPING
  // ---------------------------------------------------------------------------------------------------------------

  // Both gates stay open during reset, so that a two-state simulation that starts with the reset low and sees no
  // edge on it still resets the counters.
  logic [5:0] head_next;
  logic [7:0] head_base_next;
  logic       head_clk;
  logic       queue_clk;
  logic       queue_update;

  // Reports stay live through the record that the reporter has begun, so clearing REPORT_ENABLE drops the queue
  // only at a record boundary.
  assign live = cfg_report_enable | sending | rpt_read;
  assign pop  = rpt_read & (rpt_word == 5'd19);

  assign head_next      = (head == 6'(SLOTS - 1)) ? 6'd0 : head + 6'd1;
  assign head_base_next = (head == 6'(SLOTS - 1)) ? 8'd0 : head_base + 8'd5;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      sending <= 1'b0;
    else if (rpt_read)
      sending <= ~pop;
  end

  pte_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rec_done | ~rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head      <= 6'd0;
      head_base <= 8'd0;
      seq       <= 8'd0;
    end else begin
      head      <= head_next;
      head_base <= head_base_next;
      seq       <= seq + 8'd1;
    end
  end

  // Outside live reporting the tail follows the head, so that reporting resumes with the next record written
  assign queue_update = rec_done | pop | (~live & (unsent != 6'd0));

  pte_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_update | ~rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail      <= 6'd0;
      tail_base <= 8'd0;
      unsent    <= 6'd0;
    end else if (!live) begin
      tail      <= rec_done ? head_next : head;
      tail_base <= rec_done ? head_base_next : head_base;
      unsent    <= 6'd0;
    end else begin
      if (pop) begin
        tail      <= (tail == 6'(SLOTS - 1)) ? 6'd0 : tail + 6'd1;
        tail_base <= (tail == 6'(SLOTS - 1)) ? 8'd0 : tail_base + 8'd5;
      end
      unsent <= unsent + 6'(rec_done) - 6'(pop);
    end
  end

  assign rpt_ready     = cfg_report_enable & (unsent != 6'd0);
  assign sts_next_slot = head;
  assign sts_unsent    = unsent;
  assign sts_next_seq  = seq;

  // ---------------------------------------------------------------------------------------------------------------
  // REGISTER READS
  // ---------------------------------------------------------------------------------------------------------------

  logic       read_armed;         // bank address ready, waiting for its bank
  logic [2:0] read_stage;         // issued, at the macro, data in the wrapper register
  logic       read_load;
  logic       read_issue;
  logic [1:0] read_bank;
  logic [7:0] read_address;
  logic       read_clk;

  assign read_load  = ring_req & ~read_armed & (read_stage == 3'd0);
  assign read_bank  = ring_addr[1:0];
  assign read_issue = read_armed & ~reporter_use[read_bank] & ~writer_use[read_bank];

  pte_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_address <= {ring_addr[10:5], 2'd0} + {2'd0, ring_addr[10:5]} + {5'd0, ring_addr[4:2]};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_armed <= 1'b0;
      read_stage <= 3'd0;
    end else begin
      if (read_load)
        read_armed <= 1'b1;
      else if (read_issue)
        read_armed <= 1'b0;

      read_stage <= {read_stage[1:0], read_issue};
    end
  end

  assign ring_done  = read_stage[2];
  assign ring_rdata = ring_mem_rdata[read_bank];

  // ---------------------------------------------------------------------------------------------------------------
  // REPORTER READS
  // ---------------------------------------------------------------------------------------------------------------

  logic [7:0]      reporter_address;
  logic [2:0]      beat_valid;
  logic [2:0]      beat_last;
  logic [2:0][1:0] beat_bank;

  assign reporter_address = tail_base + {5'd0, rpt_word[4:2]};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 3'd0;
      beat_last  <= 3'd0;
    end else begin
      beat_valid <= {beat_valid[1:0], rpt_read};
      beat_last  <= {beat_last[1:0], pop};
    end
  end

  always_ff @(posedge control_clk)
    beat_bank <= {beat_bank[1:0], rpt_word[1:0]};

  assign rpt_beat_valid = beat_valid[2];
  assign rpt_beat_last  = beat_last[2];
  assign rpt_beat_data  = ring_mem_rdata[beat_bank[2]];

  // ---------------------------------------------------------------------------------------------------------------
  // BANK PORTS
  // ---------------------------------------------------------------------------------------------------------------

  // Reporter first, then writer, then register read. The ports are registered here, next to the banks.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        bank_use;
    logic        address_clk;
    logic        data_clk;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;

    assign bank_use = reporter_use[b] | writer_use[b] | (read_issue & (read_bank == 2'(b)));

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= bank_use;
        write  <= writer_use[b];
      end
    end

    pte_clock_gate u_address_gate (
      .clk         (clk),
      .enable      (bank_use),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      if (reporter_use[b])
        address <= reporter_address;
      else if (writer_use[b])
        address <= head_base + {5'd0, group[b]};
      else
        address <= read_address;
    end

    pte_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (writer_use[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk)
      data <= writer_word[b];

    assign ring_mem_enable[b] = enable;
    assign ring_mem_write[b]  = write;
    assign ring_mem_addr[b]   = address;
    assign ring_mem_wdata[b]  = data;
  end

  // CONTROL CLOCK
  // Between records, with no register read and the reporter at rest, none of these registers moves. A bank port
  // is used only by the reporter, the writer or a register read.
  pte_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_active | rpt_read | read_load | read_armed | (|read_stage) | (|beat_valid) | (|beat_last)
                  | (beat_bank != {beat_bank[1:0], rpt_word[1:0]}) | (|ring_mem_enable) | (|ring_mem_write)
                  | ~rst_gate_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

endmodule

`default_nettype wire
