// Pulse-parameter template test engine of one receive channel.
`default_nettype none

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [7:0]  scan_in,      // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output wire  [7:0]  scan_out
);

  // CORE RESET
  wire rst_n;
  wire rst_gate_n;                  // reset term of the clock-gate enables

  pte_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n),
    .rst_gate_n (rst_gate_n)
  );

  assign scan_out = 8'd0;

  // CONFIGURATION AND STATUS
  wire             cfg_capture_enable;
  wire             cfg_report_enable;
  wire [1:0]       cfg_channel;
  wire [3:0]       cfg_shift;
  wire [15:0]      cfg_open_threshold;
  wire [15:0]      cfg_close_threshold;
  wire [4:0]       cfg_pretrigger;
  wire [4:0]       cfg_tail;
  wire [1:0]       cfg_template_select;
  wire [3:0][9:0]  cfg_template_base;
  wire [3:0][10:0] cfg_template_length;
  wire [3:0][9:0]  cfg_template_edge;
  wire             cfg_threshold_write;

  wire             sts_capture_open;
  wire [1:0]       sts_buffer_busy;
  wire [15:0]      sts_pulse_count;
  wire [15:0]      sts_drop_count;
  wire             cnt_pulse_write;
  wire             cnt_drop_write;
  wire [15:0]      cnt_value;
  wire             sts_engine_busy;
  wire             sts_report_busy;
  wire [5:0]       sts_next_slot;
  wire [5:0]       sts_unsent;
  wire [7:0]       sts_next_seq;

  // SAMPLE PATH
  wire               sample_valid;
  wire signed [11:0] sample_i0;
  wire signed [11:0] sample_q0;
  wire signed [11:0] sample_i1;
  wire signed [11:0] sample_q1;
  wire [1:0][23:0]   power;
  wire               env_valid;
  wire [1:0][15:0]   env;
  wire               env_clip;

  pte_sample_in u_sample_in (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_i0       (smp_i0),
    .smp_q0       (smp_q0),
    .smp_i1       (smp_i1),
    .smp_q1       (smp_q1),
    .sample_valid (sample_valid),
    .sample_i0    (sample_i0),
    .sample_q0    (sample_q0),
    .sample_i1    (sample_i1),
    .sample_q1    (sample_q1)
  );

  pte_envelope u_envelope (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .rst_gate_n   (rst_gate_n),
    .scan_en      (scan_en),
    .cfg_shift    (cfg_shift),
    .sample_valid (sample_valid),
    .sample_i0    (sample_i0),
    .sample_q0    (sample_q0),
    .sample_i1    (sample_i1),
    .sample_q1    (sample_q1),
    .power        (power),
    .env_valid    (env_valid),
    .env          (env),
    .clip         (env_clip)
  );

  // DETECTOR AND CAPTURE BUFFERS
  wire             job_valid;
  wire             job_ready;
  wire [8:0]       job_start;
  wire [9:0]       job_pairs;
  wire [5:0]       job_pretrigger;
  wire [25:0]      job_sum;
  wire [10:0]      job_count;
  wire [15:0]      job_peak;
  wire [2:0]       job_flags;
  wire             eng_read_en;
  wire [8:0]       eng_read_addr;
  wire [31:0]      eng_read_data;
  wire             eng_release;

  wire [1:0]       cap_enable;
  wire [1:0]       cap_write;
  wire [1:0][8:0]  cap_addr;
  wire [1:0][31:0] cap_wdata;
  wire [1:0][31:0] cap_rdata;

  pte_detector u_detector (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .rst_gate_n          (rst_gate_n),
    .scan_en             (scan_en),
    .cfg_capture_enable  (cfg_capture_enable),
    .cfg_shift           (cfg_shift),
    .cfg_open_threshold  (cfg_open_threshold),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_pretrigger      (cfg_pretrigger),
    .cfg_tail            (cfg_tail),
    .cfg_threshold_write (cfg_threshold_write),
    .power               (power),
    .env_valid           (env_valid),
    .env                 (env),
    .sts_capture_open    (sts_capture_open),
    .sts_buffer_busy     (sts_buffer_busy),
    .sts_pulse_count     (sts_pulse_count),
    .sts_drop_count      (sts_drop_count),
    .cnt_pulse_write     (cnt_pulse_write),
    .cnt_drop_write      (cnt_drop_write),
    .cnt_value           (cnt_value),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_start           (job_start),
    .job_pairs           (job_pairs),
    .job_pretrigger      (job_pretrigger),
    .job_sum             (job_sum),
    .job_count           (job_count),
    .job_peak            (job_peak),
    .job_flags           (job_flags),
    .eng_read_en         (eng_read_en),
    .eng_read_addr       (eng_read_addr),
    .eng_read_data       (eng_read_data),
    .eng_release         (eng_release),
    .cap_enable          (cap_enable),
    .cap_write           (cap_write),
    .cap_addr            (cap_addr),
    .cap_wdata           (cap_wdata),
    .cap_rdata           (cap_rdata)
  );

  pte_sram_512x32 u_cap0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (cap_enable[0]),
    .write   (cap_write[0]),
    .addr    (cap_addr[0]),
    .wdata   (cap_wdata[0]),
    .rdata   (cap_rdata[0])
  );

  pte_sram_512x32 u_cap1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (cap_enable[1]),
    .write   (cap_write[1]),
    .addr    (cap_addr[1]),
    .wdata   (cap_wdata[1]),
    .rdata   (cap_rdata[1])
  );

  // MEASUREMENT AND ALIGNMENT ENGINE
  wire             rec_valid;
  wire             rec_done;
  wire [8:0]       rec_flags;
  wire [10:0]      rec_length;
  wire [7:0]       rec_pretrigger;
  wire [1:0]       rec_template;
  wire [15:0]      rec_top;
  wire [15:0]      rec_rise;
  wire [15:0]      rec_width;
  wire [9:0]       rec_droop;
  wire [9:0]       rec_overshoot;
  wire [5:0]       rec_first_window;
  wire [5:0]       rec_last_window;
  wire [63:0][4:0] rec_windows;

  wire             align_load;
  wire             align_start;
  wire             align_edge_found;
  wire [9:0]       align_edge_sample;
  wire [5:0]       align_edge_fraction;
  wire [8:0]       align_capture_start;
  wire [10:0]      align_capture_length;
  wire             align_read_en;
  wire [8:0]       align_read_addr;
  wire             align_done;
  wire             align_none_tested;

  wire             tmpl_req;
  wire             tmpl_we;
  wire [9:0]       tmpl_addr;
  wire [31:0]      tmpl_wdata;
  wire             tmpl_done;
  wire [31:0]      tmpl_rdata;

  wire             tmpl_mem_enable;
  wire             tmpl_mem_write;
  wire [1:0]       tmpl_mem_wmask;
  wire [8:0]       tmpl_mem_addr;
  wire [63:0]      tmpl_mem_wdata;
  wire [63:0]      tmpl_mem_rdata;

  pte_measure #(
    .LANES (LANES)
  ) u_measure (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .rst_gate_n           (rst_gate_n),
    .scan_en              (scan_en),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_start            (job_start),
    .job_pairs            (job_pairs),
    .job_pretrigger       (job_pretrigger),
    .job_sum              (job_sum),
    .job_count            (job_count),
    .job_peak             (job_peak),
    .job_flags            (job_flags),
    .eng_read_en          (eng_read_en),
    .eng_read_addr        (eng_read_addr),
    .eng_read_data        (eng_read_data),
    .eng_release          (eng_release),
    .align_load           (align_load),
    .align_start          (align_start),
    .align_edge_found     (align_edge_found),
    .align_edge_sample    (align_edge_sample),
    .align_edge_fraction  (align_edge_fraction),
    .align_capture_start  (align_capture_start),
    .align_capture_length (align_capture_length),
    .align_read_en        (align_read_en),
    .align_read_addr      (align_read_addr),
    .align_done           (align_done),
    .align_none_tested    (align_none_tested),
    .rec_valid            (rec_valid),
    .rec_done             (rec_done),
    .rec_flags            (rec_flags),
    .rec_length           (rec_length),
    .rec_pretrigger       (rec_pretrigger),
    .rec_top              (rec_top),
    .rec_rise             (rec_rise),
    .rec_width            (rec_width),
    .rec_droop            (rec_droop),
    .rec_overshoot        (rec_overshoot),
    .sts_engine_busy      (sts_engine_busy)
  );

  pte_align #(
    .LANES (LANES)
  ) u_align (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .rst_gate_n           (rst_gate_n),
    .scan_en              (scan_en),
    .cfg_template_select  (cfg_template_select),
    .cfg_template_base    (cfg_template_base),
    .cfg_template_length  (cfg_template_length),
    .cfg_template_edge    (cfg_template_edge),
    .align_load           (align_load),
    .align_start          (align_start),
    .align_edge_found     (align_edge_found),
    .align_edge_sample    (align_edge_sample),
    .align_edge_fraction  (align_edge_fraction),
    .align_capture_start  (align_capture_start),
    .align_capture_length (align_capture_length),
    .align_read_en        (align_read_en),
    .align_read_addr      (align_read_addr),
    .eng_read_data        (eng_read_data),
    .align_done           (align_done),
    .align_none_tested    (align_none_tested),
    .rec_template         (rec_template),
    .rec_windows          (rec_windows),
    .rec_first_window     (rec_first_window),
    .rec_last_window      (rec_last_window),
    .tmpl_mem_enable      (tmpl_mem_enable),
    .tmpl_mem_write       (tmpl_mem_write),
    .tmpl_mem_addr        (tmpl_mem_addr),
    .tmpl_mem_wdata       (tmpl_mem_wdata),
    .tmpl_mem_wmask       (tmpl_mem_wmask),
    .tmpl_mem_rdata       (tmpl_mem_rdata),
    .tmpl_req             (tmpl_req),
    .tmpl_we              (tmpl_we),
    .tmpl_addr            (tmpl_addr),
    .tmpl_wdata           (tmpl_wdata),
    .tmpl_done            (tmpl_done),
    .tmpl_rdata           (tmpl_rdata)
  );

  pte_sram_512x64 u_tmpl (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (tmpl_mem_enable),
    .write   (tmpl_mem_write),
    .wmask   (tmpl_mem_wmask),
    .addr    (tmpl_mem_addr),
    .wdata   (tmpl_mem_wdata),
    .rdata   (tmpl_mem_rdata)
  );

  // RECORD, RING AND REPORT CHAIN
  wire             ring_req;
  wire [10:0]      ring_addr;
  wire             ring_done;
  wire [31:0]      ring_rdata;

  wire             rpt_ready;
  wire             rpt_read;
  wire [4:0]       rpt_word;
  wire             rpt_beat_valid;
  wire             rpt_beat_last;
  wire [31:0]      rpt_beat_data;

  wire [3:0]       ring_mem_enable;
  wire [3:0]       ring_mem_write;
  wire [3:0][7:0]  ring_mem_addr;
  wire [3:0][31:0] ring_mem_wdata;
  wire [3:0][31:0] ring_mem_rdata;

  pte_record u_record (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .rst_gate_n        (rst_gate_n),
    .scan_en           (scan_en),
    .cfg_report_enable (cfg_report_enable),
    .cfg_channel       (cfg_channel),
    .rec_valid         (rec_valid),
    .rec_flags         (rec_flags),
    .rec_length        (rec_length),
    .rec_pretrigger    (rec_pretrigger),
    .rec_template      (rec_template),
    .rec_top           (rec_top),
    .rec_rise          (rec_rise),
    .rec_width         (rec_width),
    .rec_droop         (rec_droop),
    .rec_overshoot     (rec_overshoot),
    .rec_first_window  (rec_first_window),
    .rec_last_window   (rec_last_window),
    .rec_windows       (rec_windows),
    .rec_done          (rec_done),
    .ring_req          (ring_req),
    .ring_addr         (ring_addr),
    .ring_done         (ring_done),
    .ring_rdata        (ring_rdata),
    .rpt_ready         (rpt_ready),
    .rpt_read          (rpt_read),
    .rpt_word          (rpt_word),
    .rpt_beat_valid    (rpt_beat_valid),
    .rpt_beat_last     (rpt_beat_last),
    .rpt_beat_data     (rpt_beat_data),
    .ring_mem_enable   (ring_mem_enable),
    .ring_mem_write    (ring_mem_write),
    .ring_mem_addr     (ring_mem_addr),
    .ring_mem_wdata    (ring_mem_wdata),
    .ring_mem_rdata    (ring_mem_rdata),
    .sts_next_slot     (sts_next_slot),
    .sts_unsent        (sts_unsent),
    .sts_next_seq      (sts_next_seq)
  );

  pte_sram_256x32 u_ring0 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (ring_mem_enable[0]),
    .write   (ring_mem_write[0]),
    .addr    (ring_mem_addr[0]),
    .wdata   (ring_mem_wdata[0]),
    .rdata   (ring_mem_rdata[0])
  );

  pte_sram_256x32 u_ring1 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (ring_mem_enable[1]),
    .write   (ring_mem_write[1]),
    .addr    (ring_mem_addr[1]),
    .wdata   (ring_mem_wdata[1]),
    .rdata   (ring_mem_rdata[1])
  );

  pte_sram_256x32 u_ring2 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (ring_mem_enable[2]),
    .write   (ring_mem_write[2]),
    .addr    (ring_mem_addr[2]),
    .wdata   (ring_mem_wdata[2]),
    .rdata   (ring_mem_rdata[2])
  );

  pte_sram_256x32 u_ring3 (
    .clk     (clk_core),
    .scan_en (scan_en),
    .enable  (ring_mem_enable[3]),
    .write   (ring_mem_write[3]),
    .addr    (ring_mem_addr[3]),
    .wdata   (ring_mem_wdata[3]),
    .rdata   (ring_mem_rdata[3])
  );

  pte_chain u_chain (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rst_gate_n      (rst_gate_n),
    .scan_en         (scan_en),
    .chi_valid       (chi_valid),
    .chi_last        (chi_last),
    .chi_data        (chi_data),
    .chi_credit      (chi_credit),
    .cho_valid       (cho_valid),
    .cho_last        (cho_last),
    .cho_data        (cho_data),
    .cho_credit      (cho_credit),
    .rpt_ready       (rpt_ready),
    .rpt_read        (rpt_read),
    .rpt_word        (rpt_word),
    .rpt_beat_valid  (rpt_beat_valid),
    .rpt_beat_last   (rpt_beat_last),
    .rpt_beat_data   (rpt_beat_data),
    .sts_report_busy (sts_report_busy)
  );

  // REGISTER PORT
  pte_regif #(
    .LANES (LANES)
  ) u_regif (
    .clk_core            (clk_core),
    .clk_reg             (clk_reg),
    .rst_core_n          (rst_core_n),
    .rst_reg_n           (rst_reg_n),
    .test_mode           (test_mode),
    .rst_n               (rst_n),
    .rst_gate_n          (rst_gate_n),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .cfg_capture_enable  (cfg_capture_enable),
    .cfg_report_enable   (cfg_report_enable),
    .cfg_channel         (cfg_channel),
    .cfg_shift           (cfg_shift),
    .cfg_open_threshold  (cfg_open_threshold),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_pretrigger      (cfg_pretrigger),
    .cfg_tail            (cfg_tail),
    .cfg_template_select (cfg_template_select),
    .cfg_template_base   (cfg_template_base),
    .cfg_template_length (cfg_template_length),
    .cfg_template_edge   (cfg_template_edge),
    .cfg_threshold_write (cfg_threshold_write),
    .sts_capture_open    (sts_capture_open),
    .sts_buffer_busy     (sts_buffer_busy),
    .sts_pulse_count     (sts_pulse_count),
    .sts_drop_count      (sts_drop_count),
    .sts_engine_busy     (sts_engine_busy),
    .sts_report_busy     (sts_report_busy),
    .sts_next_slot       (sts_next_slot),
    .sts_unsent          (sts_unsent),
    .sts_next_seq        (sts_next_seq),
    .sts_clip            (env_clip),
    .cnt_pulse_write     (cnt_pulse_write),
    .cnt_drop_write      (cnt_drop_write),
    .cnt_value           (cnt_value),
    .tmpl_req            (tmpl_req),
    .tmpl_we             (tmpl_we),
    .tmpl_addr           (tmpl_addr),
    .tmpl_wdata          (tmpl_wdata),
    .tmpl_done           (tmpl_done),
    .tmpl_rdata          (tmpl_rdata),
    .ring_req            (ring_req),
    .ring_addr           (ring_addr),
    .ring_done           (ring_done),
    .ring_rdata          (ring_rdata)
  );

endmodule

`default_nettype wire
