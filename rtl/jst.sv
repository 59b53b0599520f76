// Jitter-separation trigger, top level.
module jst #(
  parameter int NUM_TRACKERS = 5,
  parameter int SCAN_CHAINS  = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   lane_clk0,
  input  logic                   lane_clk1,
  input  logic                   lane_clk2,
  input  logic                   lane_clk3,
  input  logic                   lane_rst_n0,
  input  logic                   lane_rst_n1,
  input  logic                   lane_rst_n2,
  input  logic                   lane_rst_n3,
  input  logic [39:0]            lane_data0,
  input  logic [39:0]            lane_data1,
  input  logic [39:0]            lane_data2,
  input  logic [39:0]            lane_data3,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_data_in,
  input  logic                   ring_frame_in,
  output logic                   ring_data_out,
  output logic                   ring_frame_out,
  output logic                   trig_valid,
  output logic [31:0]            trig_event,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan flops are swapped in and stitched after placement
  assign scan_out = '0;

  // LANE PORTS
  logic [3:0]   lane_clk;
  logic [3:0]   lane_rst_n;
  logic [159:0] lane_data;

  assign lane_clk   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data  = {lane_data3, lane_data2, lane_data1, lane_data0};

  // CORE AND RING RESETS
  logic core_rst;
  logic ring_rst;
  logic core_rst_ring;

  jst_reset_sync core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .extra_rst (1'b0),
    .rst       (core_rst)
  );

  jst_reset_sync ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .extra_rst (1'b0),
    .rst       (ring_rst)
  );

  jst_reset_sync core_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (core_rst_n),
    .extra_rst (1'b0),
    .rst       (core_rst_ring)
  );

  // LANES
  logic [3:0]   lane_rst_core;
  logic [23:0]  wptr_gray;
  logic [23:0]  rptr_gray;
  logic [3:0]   buffer_ren;
  logic [19:0]  buffer_raddr;
  logic [183:0] buffer_rdata;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes

    logic        core_rst_lane;
    logic        rst;
    logic        wen;
    logic [4:0]  waddr;
    logic [45:0] wdata;

    jst_reset_sync core_lane_reset_sync (
      .clk       (lane_clk[lane]),
      .arst_n    (core_rst_n),
      .extra_rst (1'b0),
      .rst       (core_rst_lane)
    );

    // The lane clears on its own reset and on the core reset
    jst_reset_sync lane_reset_sync (
      .clk       (lane_clk[lane]),
      .arst_n    (lane_rst_n[lane]),
      .extra_rst (core_rst_lane),
      .rst       (rst)
    );

    jst_reset_sync lane_core_reset_sync (
      .clk       (core_clk),
      .arst_n    (lane_rst_n[lane]),
      .extra_rst (1'b0),
      .rst       (lane_rst_core[lane])
    );

    jst_lane_rx lane_rx (
      .lane_clk  (lane_clk[lane]),
      .rst       (rst),
      .lane_data (lane_data[40*lane +: 40]),
      .rptr_gray (rptr_gray[6*lane +: 6]),
      .wptr_gray (wptr_gray[6*lane +: 6]),
      .wen       (wen),
      .waddr     (waddr),
      .wdata     (wdata)
    );

    jst_ram_lane lane_buffer (
      .wclk  (lane_clk[lane]),
      .wen   (wen),
      .waddr (waddr),
      .wdata (wdata),
      .rclk  (core_clk),
      .ren   (buffer_ren[lane]),
      .raddr (buffer_raddr[5*lane +: 5]),
      .rdata (buffer_rdata[46*lane +: 46])
    );

  end

  // INGRESS
  logic        cfg_error_clear;
  logic        rec_valid;
  logic        rec_pol;
  logic [10:0] rec_run;
  logic [7:0]  rec_coarse;
  logic [8:0]  rec_fine_ref;
  logic [8:0]  rec_fine_data;
  logic [15:0] rec_stamp;
  logic        rec_marker;
  logic        rec_align;
  logic        aligned;
  logic [13:0] errors;
  logic [15:0] drops;
  logic [15:0] repeats;

  jst_ingress ingress (
    .clk           (core_clk),
    .rst           (core_rst),
    .lane_rst      (lane_rst_core),
    .wptr_gray     (wptr_gray),
    .rptr_gray     (rptr_gray),
    .ren           (buffer_ren),
    .raddr         (buffer_raddr),
    .rdata         (buffer_rdata),
    .error_clear   (cfg_error_clear),
    .rec_valid     (rec_valid),
    .rec_pol       (rec_pol),
    .rec_run       (rec_run),
    .rec_coarse    (rec_coarse),
    .rec_fine_ref  (rec_fine_ref),
    .rec_fine_data (rec_fine_data),
    .rec_stamp     (rec_stamp),
    .rec_marker    (rec_marker),
    .rec_align     (rec_align),
    .aligned       (aligned),
    .errors        (errors),
    .drops         (drops),
    .repeats       (repeats)
  );

  // LINEARIZATION
  logic        cfg_cal_start;
  logic [2:0]  cfg_cal_k;
  logic [3:0]  cfg_tie_shift;
  logic        bank_busy;
  logic        proc_e1;
  logic [11:0] tie_e3;
  logic        bank_clear;
  logic        tables_valid;
  logic        cal_busy;
  logic [15:0] decal_data;
  logic [15:0] decal_ref;

  jst_lin lin (
    .clk           (core_clk),
    .rst           (core_rst),
    .rec_valid     (rec_valid),
    .rec_pol       (rec_pol),
    .rec_run       (rec_run),
    .rec_coarse    (rec_coarse),
    .rec_fine_ref  (rec_fine_ref),
    .rec_fine_data (rec_fine_data),
    .rec_marker    (rec_marker),
    .cfg_cal_start (cfg_cal_start),
    .cfg_cal_k     (cfg_cal_k),
    .cfg_tie_shift (cfg_tie_shift),
    .bank_busy     (bank_busy),
    .proc_e1       (proc_e1),
    .tie_e3        (tie_e3),
    .bank_clear    (bank_clear),
    .tables_valid  (tables_valid),
    .cal_busy      (cal_busy),
    .decal_data    (decal_data),
    .decal_ref     (decal_ref)
  );

  // DATA-DEPENDENT JITTER
  logic [3:0]  cfg_s_max;
  logic [7:0]  cfg_min_count;
  logic        proc_e4;
  logic        settled_e4;
  logic [12:0] rddj_e4;

  jst_ddj ddj (
    .clk           (core_clk),
    .rst           (core_rst),
    .rec_valid     (rec_valid),
    .rec_pol       (rec_pol),
    .rec_run       (rec_run),
    .rec_align     (rec_align),
    .proc_e1       (proc_e1),
    .tie_e3        (tie_e3),
    .bank_clear    (bank_clear),
    .cfg_s_max     (cfg_s_max),
    .cfg_min_count (cfg_min_count),
    .bank_busy     (bank_busy),
    .proc_e4       (proc_e4),
    .settled_e4    (settled_e4),
    .rddj_e4       (rddj_e4)
  );

  // PERIODIC JITTER TRACKERS
  logic                       cfg_pj_enable;
  logic [NUM_TRACKERS*20-1:0] cfg_fcw;
  logic [4:0]                 cfg_mu_shift;
  logic [13:0]                rpj_e5;
  logic                       upd_e5;
  logic [NUM_TRACKERS*13-1:0] pred_e4;

  for (genvar tracker = 0; tracker < NUM_TRACKERS; tracker++) begin : trackers
    jst_pj pj (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .rec_valid     (rec_valid),
      .rec_run       (rec_run),
      .rec_align     (rec_align),
      .proc_e1       (proc_e1),
      .cfg_pj_enable (cfg_pj_enable),
      .cfg_fcw       (cfg_fcw[20*tracker +: 20]),
      .cfg_mu_shift  (cfg_mu_shift),
      .rpj_e5        (rpj_e5),
      .upd_e5        (upd_e5),
      .pred_e4       (pred_e4[13*tracker +: 13])
    );
  end

  // LIMIT TEST AND TRIGGER
  logic        cfg_trig_enable;
  logic [13:0] cfg_peak_limit;
  logic [25:0] cfg_ms_limit;
  logic [3:0]  cfg_k_rms;
  logic [31:0] ms_status;

  jst_limit #(
    .NUM_TRACKERS (NUM_TRACKERS)
  ) limit (
    .clk             (core_clk),
    .rst             (core_rst),
    .rec_stamp       (rec_stamp),
    .proc_e4         (proc_e4),
    .settled_e4      (settled_e4),
    .rddj_e4         (rddj_e4),
    .pred_e4         (pred_e4),
    .cfg_trig_enable (cfg_trig_enable),
    .cfg_peak_limit  (cfg_peak_limit),
    .cfg_ms_limit    (cfg_ms_limit),
    .cfg_k_rms       (cfg_k_rms),
    .rpj_e5          (rpj_e5),
    .upd_e5          (upd_e5),
    .trig_valid      (trig_valid),
    .trig_event      (trig_event),
    .ms_status       (ms_status)
  );

  // CONFIGURATION RING
  logic        load_req;
  logic        load_ack;
  logic        snap_req;
  logic        snap_ack;
  logic [6:0]  command_address;
  logic [31:0] command_data;
  logic [31:0] response;

  jst_ring_stop ring_stop (
    .clk             (ring_clk),
    .rst             (ring_rst),
    .core_rst        (core_rst_ring),
    .ring_data_in    (ring_data_in),
    .ring_frame_in   (ring_frame_in),
    .ring_data_out   (ring_data_out),
    .ring_frame_out  (ring_frame_out),
    .load_req        (load_req),
    .load_ack        (load_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .command_address (command_address),
    .command_data    (command_data),
    .response        (response)
  );

  jst_cfg_regs #(
    .NUM_TRACKERS (NUM_TRACKERS)
  ) cfg_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .load_req        (load_req),
    .load_ack        (load_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .command_address (command_address),
    .command_data    (command_data),
    .response        (response),
    .cfg_trig_enable (cfg_trig_enable),
    .cfg_pj_enable   (cfg_pj_enable),
    .cfg_cal_start   (cfg_cal_start),
    .cfg_error_clear (cfg_error_clear),
    .cfg_cal_k       (cfg_cal_k),
    .cfg_tie_shift   (cfg_tie_shift),
    .cfg_s_max       (cfg_s_max),
    .cfg_min_count   (cfg_min_count),
    .cfg_peak_limit  (cfg_peak_limit),
    .cfg_ms_limit    (cfg_ms_limit),
    .cfg_k_rms       (cfg_k_rms),
    .cfg_mu_shift    (cfg_mu_shift),
    .cfg_fcw         (cfg_fcw),
    .tables_valid    (tables_valid),
    .cal_busy        (cal_busy),
    .aligned         (aligned),
    .errors          (errors),
    .decal_data      (decal_data),
    .decal_ref       (decal_ref),
    .ms_status       (ms_status),
    .drops           (drops),
    .repeats         (repeats),
    .trig_valid      (trig_valid)
  );

endmodule
