// Register port: host handshake on clk_reg, crossing into clk_core, register file and memory windows.
`default_nettype none

module pte_regif #(
  parameter int LANES = 2
) (
  input  wire               clk_core,
  input  wire               clk_reg,
  // Each reset pin also feeds a synchronizer of the other domain's half of the crossing
  /* verilator lint_off SYNCASYNCNET */
  input  wire               rst_core_n,
  input  wire               rst_reg_n,
  /* verilator lint_on SYNCASYNCNET */
  input  wire               test_mode,
  input  wire               rst_n,               // core reset after its synchronizer
  input  wire               rst_gate_n,          // reset term of the clock-gate enables
  input  wire               scan_en,

  input  wire               reg_req,
  input  wire               reg_we,
  input  wire  [11:0]       reg_addr,
  input  wire  [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,

  output logic              cfg_capture_enable,
  output logic              cfg_report_enable,
  output logic [1:0]        cfg_channel,
  output logic [3:0]        cfg_shift,
  output logic [15:0]       cfg_open_threshold,
  output logic [15:0]       cfg_close_threshold,
  output logic [4:0]        cfg_pretrigger,
  output logic [4:0]        cfg_tail,
  output logic [1:0]        cfg_template_select,
  output logic [3:0][9:0]   cfg_template_base,
  output logic [3:0][10:0]  cfg_template_length,
  output logic [3:0][9:0]   cfg_template_edge,
  output logic              cfg_threshold_write, // SHIFT or a threshold written at the last edge, or reset

  input  wire               sts_capture_open,
  input  wire  [1:0]        sts_buffer_busy,
  input  wire  [15:0]       sts_pulse_count,
  input  wire  [15:0]       sts_drop_count,
  input  wire               sts_engine_busy,
  input  wire               sts_report_busy,
  input  wire  [5:0]        sts_next_slot,
  input  wire  [5:0]        sts_unsent,
  input  wire  [7:0]        sts_next_seq,
  input  wire               sts_clip,

  output logic              cnt_pulse_write,
  output logic              cnt_drop_write,
  output logic [15:0]       cnt_value,

  output logic              tmpl_req,
  output logic              tmpl_we,
  output logic [9:0]        tmpl_addr,
  output logic [31:0]       tmpl_wdata,
  input  wire               tmpl_done,
  input  wire  [31:0]       tmpl_rdata,

  output logic              ring_req,
  output logic [10:0]       ring_addr,
  input  wire               ring_done,
  input  wire  [31:0]       ring_rdata
);

  localparam logic [31:0] ID = {16'h0003, 12'h000, 4'(LANES)};

  logic        cross_req;         // request level, clk_reg to clk_core
  logic        cross_ack;         // acknowledge level, clk_core to clk_reg
  logic [31:0] core_rdata;        // read data, held for the host half
  logic        clipped;           // STATUS bit 5: a saturated envelope pair since the last clear

  // ---------------------------------------------------------------------------------------------------------------
  // HOST HALF (clk_reg)
  // ---------------------------------------------------------------------------------------------------------------

  // RESETS
  logic reg_rst_n;
  logic core_alive;

  pte_reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n),
    .rst_gate_n ()
  );

  // The core reset pin is synchronized as a level, so its assertion clears this half at a clk_reg edge
  pte_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (rst_core_n),
    .q     (core_alive)
  );

  // HANDSHAKE
  logic host_ack;
  logic aborted;                  // the host dropped reg_req before its acknowledge
  logic accept;
  logic complete;

  pte_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (cross_ack),
    .q     (host_ack)
  );

  // A new request waits until the acknowledge of the previous crossing has returned low
  assign accept   = reg_req & ~cross_req & ~reg_ack & ~host_ack;
  assign complete = cross_req & host_ack;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cross_req <= 1'b0;
      aborted   <= 1'b0;
      reg_ack   <= 1'b0;
    end else if (!core_alive) begin
      cross_req <= 1'b0;
      aborted   <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (accept)
        cross_req <= 1'b1;
      else if (complete)
        cross_req <= 1'b0;

      if (accept)
        aborted <= 1'b0;
      else if (cross_req & ~reg_req)
        aborted <= 1'b1;

      if (complete & reg_req & ~aborted)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;
    end
  end

  // HELD REQUEST
  logic        held_clk;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  pte_clock_gate u_held_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // READ DATA
  logic rdata_clk;
  logic rdata_load;

  assign rdata_load = complete & reg_req & ~aborted & ~held_we;

  pte_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk)
    reg_rdata <= core_rdata;

  // ---------------------------------------------------------------------------------------------------------------
  // CORE HALF (clk_core)
  // ---------------------------------------------------------------------------------------------------------------

  // SYNCHRONIZERS
  logic reg_alive;
  logic core_req;

  // The register-port reset pin is synchronized as a level, so an access in progress is never cut mid-cycle
  pte_sync #(.WIDTH(1)) u_reg_alive_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (rst_reg_n),
    .q     (reg_alive)
  );

  pte_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (core_req)
  );

  // ACCESS CONTROL
  logic busy;                     // access taken, not yet finished
  logic decode;                   // first clock of an access
  logic local_done;               // second clock of a register access, which ends it
  logic discard;                  // the host half was reset during this access
  logic start;
  logic finish;
  logic local_access;
  logic ring_read;
  logic in_registers;
  logic in_template;
  logic in_ring;

  logic        core_we;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;

  assign start = core_req & ~busy & ~cross_ack;

  assign in_registers = (core_addr[11:6] == 6'd0);
  assign in_template  = (core_addr[11:10] == 2'b01);
  assign in_ring      = core_addr[11] & ~(core_addr[10] & core_addr[9]) & (core_addr[4:0] < 5'd20);
  assign ring_read    = in_ring & ~core_we;
  assign local_access = ~in_template & ~ring_read;

  assign finish = local_done | (tmpl_req & tmpl_done) | (ring_req & ring_done);

  // A memory access that a host reset overtakes still runs to its done, so that its port sees a complete
  // request, and then ends without an acknowledge.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      decode     <= 1'b0;
      local_done <= 1'b0;
      discard    <= 1'b0;
      cross_ack  <= 1'b0;
      tmpl_req   <= 1'b0;
      ring_req   <= 1'b0;
    end else begin
      decode     <= start;
      local_done <= decode & local_access;

      if (start)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;

      if (start)
        discard <= 1'b0;
      else if (busy & ~reg_alive)
        discard <= 1'b1;

      cross_ack <= (finish & ~discard) | (cross_ack & core_req);

      if (decode & in_template)
        tmpl_req <= 1'b1;
      else if (tmpl_done)
        tmpl_req <= 1'b0;

      if (decode & ring_read)
        ring_req <= 1'b1;
      else if (ring_done)
        ring_req <= 1'b0;
    end
  end

  // REQUEST COPY
  logic copy_clk;

  pte_clock_gate u_copy_gate (
    .clk         (clk_core),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    core_we    <= held_we;
    core_addr  <= held_addr;
    core_wdata <= held_wdata;
  end

  assign tmpl_we    = core_we;
  assign tmpl_addr  = core_addr[9:0];
  assign tmpl_wdata = core_wdata;
  assign ring_addr  = core_addr[10:0];

  // REGISTER READ
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (in_registers) begin
      if (core_addr[5:4] == 2'b01) begin
        case (core_addr[1:0])
          2'd0:    local_rdata = {22'd0, cfg_template_base[core_addr[3:2]]};
          2'd1:    local_rdata = {21'd0, cfg_template_length[core_addr[3:2]]};
          2'd2:    local_rdata = {22'd0, cfg_template_edge[core_addr[3:2]]};
          default: local_rdata = 32'd0;
        endcase
      end else begin
        case (core_addr[5:0])
          6'h00:   local_rdata = ID;
          6'h01:   local_rdata = {30'd0, cfg_report_enable, cfg_capture_enable};
          6'h02:   local_rdata = {30'd0, cfg_channel};
          6'h03:   local_rdata = {28'd0, cfg_shift};
          6'h04:   local_rdata = {16'd0, cfg_open_threshold};
          6'h05:   local_rdata = {16'd0, cfg_close_threshold};
          6'h06:   local_rdata = {27'd0, cfg_pretrigger};
          6'h07:   local_rdata = {27'd0, cfg_tail};
          6'h08:   local_rdata = {30'd0, cfg_template_select};
          6'h20:   local_rdata = {26'd0, clipped, sts_report_busy, sts_engine_busy, sts_buffer_busy, sts_capture_open};
          6'h21:   local_rdata = {16'd0, sts_pulse_count};
          6'h22:   local_rdata = {16'd0, sts_drop_count};
          6'h23:   local_rdata = {8'd0, sts_next_seq, 2'd0, sts_unsent, 2'd0, sts_next_slot};
          default: local_rdata = 32'd0;
        endcase
      end
    end
  end

  // A register read is held here for a clock before it joins the template and ring data, so that the address
  // decode and the source select fall in different clocks.
  logic [31:0] local_read;
  logic        local_read_clk;

  pte_clock_gate u_local_read_gate (
    .clk         (clk_core),
    .enable      (decode & ~core_we),
    .test_enable (scan_en),
    .gated_clk   (local_read_clk)
  );

  always_ff @(posedge local_read_clk)
    local_read <= local_rdata;

  // READ DATA TO THE HOST HALF
  logic core_rdata_clk;
  logic core_rdata_load;

  assign core_rdata_load = finish & ~core_we;

  pte_clock_gate u_core_rdata_gate (
    .clk         (clk_core),
    .enable      (core_rdata_load),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    if (tmpl_req)
      core_rdata <= tmpl_rdata;
    else if (ring_req)
      core_rdata <= ring_rdata;
    else
      core_rdata <= local_read;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // REGISTER FILE (clk_core)
  // ---------------------------------------------------------------------------------------------------------------

  // The word gates stay open during reset, so that the registers are reset in a two-state simulation that starts
  // with the reset already low and sees no edge on it.
  logic       config_write;
  logic [8:1] word_write;         // one bit for each word at 0x001 to 0x008
  logic [8:1] word_clk;

  assign config_write = decode & core_we & in_registers;

  always_comb begin
    for (int i = 1; i < 9; i++)
      word_write[i] = config_write & (core_addr[5:0] == 6'(i));
  end

  for (genvar i = 1; i < 9; i++) begin : g_word_gate
    pte_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (word_write[i] | ~rst_gate_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );
  end

  // The detector's scaled thresholds load in the clock after a write of SHIFT or either threshold. The strobe is
  // also set by the reset, so that the levels take the thresholds' reset values.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      cfg_threshold_write <= 1'b1;
    else
      cfg_threshold_write <= word_write[3] | word_write[4] | word_write[5];
  end

  // COUNTER WRITES
  // Done by the counters themselves, which take the written value out of their count
  assign cnt_pulse_write = config_write & (core_addr[5:0] == 6'h21);
  assign cnt_drop_write  = config_write & (core_addr[5:0] == 6'h22);
  assign cnt_value       = core_wdata[15:0];

  // CLIPPED
  // A clip in the clock of a clearing write keeps the bit set.
  logic clip_clear;

  assign clip_clear = config_write & (core_addr[5:0] == 6'h20) & core_wdata[5];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      clipped <= 1'b0;
    else if (sts_clip)
      clipped <= 1'b1;
    else if (clip_clear)
      clipped <= 1'b0;
  end

  // CONTROL
  always_ff @(posedge word_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_capture_enable <= 1'b0;
      cfg_report_enable  <= 1'b0;
    end else begin
      cfg_capture_enable <= core_wdata[0];
      cfg_report_enable  <= core_wdata[1];
    end
  end

  // CHANNEL
  always_ff @(posedge word_clk[2] or negedge rst_n) begin
    if (!rst_n)
      cfg_channel <= 2'd0;
    else
      cfg_channel <= core_wdata[1:0];
  end

  // SHIFT
  always_ff @(posedge word_clk[3] or negedge rst_n) begin
    if (!rst_n)
      cfg_shift <= 4'd0;
    else
      cfg_shift <= core_wdata[3:0];
  end

  // THRESHOLDS
  always_ff @(posedge word_clk[4] or negedge rst_n) begin
    if (!rst_n)
      cfg_open_threshold <= 16'hFFFF;
    else
      cfg_open_threshold <= core_wdata[15:0];
  end

  always_ff @(posedge word_clk[5] or negedge rst_n) begin
    if (!rst_n)
      cfg_close_threshold <= 16'd0;
    else
      cfg_close_threshold <= core_wdata[15:0];
  end

  // CAPTURE WINDOW
  always_ff @(posedge word_clk[6] or negedge rst_n) begin
    if (!rst_n)
      cfg_pretrigger <= 5'd0;
    else
      cfg_pretrigger <= core_wdata[4:0];
  end

  always_ff @(posedge word_clk[7] or negedge rst_n) begin
    if (!rst_n)
      cfg_tail <= 5'd0;
    else
      cfg_tail <= core_wdata[4:0];
  end

  // TEMPLATE SELECT
  always_ff @(posedge word_clk[8] or negedge rst_n) begin
    if (!rst_n)
      cfg_template_select <= 2'd0;
    else
      cfg_template_select <= core_wdata[1:0];
  end

  // TEMPLATES
  for (genvar t = 0; t < 4; t++) begin : g_template
    logic [2:0] field_write;
    logic [2:0] field_clk;

    for (genvar f = 0; f < 3; f++) begin : g_field
      assign field_write[f] = config_write & (core_addr[5:0] == 6'(16 + 4 * t + f));

      pte_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (field_write[f] | ~rst_gate_n),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end

    logic [9:0]  base;
    logic [10:0] length;
    logic [9:0]  edge_position;

    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n)
        base <= 10'd0;
      else
        base <= core_wdata[9:0];
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n)
        length <= 11'd0;
      else
        length <= core_wdata[10:0];
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n)
        edge_position <= 10'd0;
      else
        edge_position <= core_wdata[9:0];
    end

    assign cfg_template_base[t]   = base;
    assign cfg_template_length[t] = length;
    assign cfg_template_edge[t]   = edge_position;
  end

endmodule

`default_nettype wire
