// Configuration and status registers with the core side of the ring handshakes.
module jst_cfg_regs #(
  parameter int NUM_TRACKERS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       load_req,
  output logic                       load_ack,
  input  logic                       snap_req,
  output logic                       snap_ack,
  input  logic [6:0]                 command_address,
  input  logic [31:0]                command_data,
  output logic [31:0]                response,
  output logic                       cfg_trig_enable,
  output logic                       cfg_pj_enable,
  output logic                       cfg_cal_start,
  output logic                       cfg_error_clear,
  output logic [2:0]                 cfg_cal_k,
  output logic [3:0]                 cfg_tie_shift,
  output logic [3:0]                 cfg_s_max,
  output logic [7:0]                 cfg_min_count,
  output logic [13:0]                cfg_peak_limit,
  output logic [25:0]                cfg_ms_limit,
  output logic [3:0]                 cfg_k_rms,
  output logic [4:0]                 cfg_mu_shift,
  output logic [NUM_TRACKERS*20-1:0] cfg_fcw,
  input  logic                       tables_valid,
  input  logic                       cal_busy,
  input  logic                       aligned,
  input  logic [13:0]                errors,
  input  logic [15:0]                decal_data,
  input  logic [15:0]                decal_ref,
  input  logic [31:0]                ms_status,
  input  logic [15:0]                drops,
  input  logic [15:0]                repeats,
  input  logic                       trig_valid
);

  // REGISTER MAP
  localparam logic [6:0] ADDRESS_CONTROL     = 7'h00;
  localparam logic [6:0] ADDRESS_CAL_CONFIG  = 7'h01;
  localparam logic [6:0] ADDRESS_TIE_CONFIG  = 7'h02;
  localparam logic [6:0] ADDRESS_DDJ_CONFIG  = 7'h03;
  localparam logic [6:0] ADDRESS_PEAK_LIMIT  = 7'h04;
  localparam logic [6:0] ADDRESS_MS_LIMIT    = 7'h05;
  localparam logic [6:0] ADDRESS_RMS_CONFIG  = 7'h06;
  localparam logic [6:0] ADDRESS_PJ_CONFIG   = 7'h07;
  localparam logic [6:0] ADDRESS_FCW         = 7'h08;
  localparam logic [6:0] ADDRESS_STATUS      = 7'h10;
  localparam logic [6:0] ADDRESS_ERRORS      = 7'h11;
  localparam logic [6:0] ADDRESS_DECAL       = 7'h12;
  localparam logic [6:0] ADDRESS_EVENTS      = 7'h13;
  localparam logic [6:0] ADDRESS_MEAN_SQUARE = 7'h14;
  localparam logic [6:0] ADDRESS_ADJUST      = 7'h15;
  localparam logic [6:0] ADDRESS_BUILD       = 7'h16;

  // REQUEST SYNCHRONIZERS
  // These are left out of the core reset so that a request still high from
  // before the reset is seen as high, and is not taken for a new one.
  logic load_req_sync;
  logic snap_req_sync;

  jst_sync load_req_synchronizer (
    .clk (clk),
    .rst (1'b0),
    .d   (load_req),
    .q   (load_req_sync)
  );

  jst_sync snap_req_synchronizer (
    .clk (clk),
    .rst (1'b0),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  // HANDSHAKES
  logic        load_armed;
  logic        snap_armed;
  logic        snap_pending;
  logic        write_pending;
  logic        load_accept;
  logic        snap_accept;
  logic [6:0]  address;
  logic [31:0] data;

  // After a core reset a request counts only once it has been seen low
  assign load_accept = load_req_sync && load_armed && !load_ack;
  assign snap_accept = snap_req_sync && snap_armed && !snap_ack && !snap_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_armed <= 1'b0;
      snap_armed <= 1'b0;
    end else begin
      if (!load_req_sync)
        load_armed <= 1'b1;
      if (!snap_req_sync)
        snap_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ack      <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= load_accept;
      if (load_accept)
        load_ack <= 1'b1;
      else if (!load_req_sync)
        load_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_ack     <= 1'b0;
      snap_pending <= 1'b0;
    end else begin
      snap_pending <= snap_accept;
      if (snap_pending)
        snap_ack <= 1'b1;
      else if (!snap_req_sync)
        snap_ack <= 1'b0;
    end
  end

  // The command is taken into the core domain first, so the registers and the
  // read select see only core-domain signals.
  always_ff @(posedge clk) begin
    if (load_accept || snap_accept) begin
      address <= command_address;
      data    <= command_data;
    end
  end

  // CONFIGURATION REGISTERS
  logic config_clk;

  jst_clock_gate config_gate (
    .clk     (clk),
    .enable  (write_pending || rst),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_trig_enable <= 1'b0;
      cfg_pj_enable   <= 1'b0;
      cfg_cal_k       <= 3'd0;
      cfg_tie_shift   <= 4'd4;
      cfg_s_max       <= 4'd8;
      cfg_min_count   <= 8'h10;
      cfg_peak_limit  <= 14'h3FFF;
      cfg_ms_limit    <= 26'h3FFFFFF;
      cfg_k_rms       <= 4'd8;
      cfg_mu_shift    <= 5'd16;
      cfg_fcw         <= '0;
    end else begin
      case (address)
        ADDRESS_CONTROL: begin
          cfg_trig_enable <= data[0];
          cfg_pj_enable   <= data[1];
        end
        ADDRESS_CAL_CONFIG:
          cfg_cal_k <= data[2:0];
        ADDRESS_TIE_CONFIG:
          cfg_tie_shift <= data[3:0];
        ADDRESS_DDJ_CONFIG: begin
          cfg_s_max     <= data[3:0];
          cfg_min_count <= data[15:8];
        end
        ADDRESS_PEAK_LIMIT:
          cfg_peak_limit <= data[13:0];
        ADDRESS_MS_LIMIT:
          cfg_ms_limit <= data[25:0];
        ADDRESS_RMS_CONFIG:
          cfg_k_rms <= data[3:0];
        ADDRESS_PJ_CONFIG:
          cfg_mu_shift <= data[4:0];
        default:
          for (int tracker = 0; tracker < NUM_TRACKERS; tracker++)
            if (address == ADDRESS_FCW + 7'(tracker))
              cfg_fcw[20*tracker +: 20] <= data[19:0];
      endcase
    end
  end

  // COMMAND PULSES
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_cal_start   <= 1'b0;
      cfg_error_clear <= 1'b0;
    end else begin
      cfg_cal_start   <= write_pending && address == ADDRESS_CONTROL && data[8];
      cfg_error_clear <= write_pending && address == ADDRESS_CONTROL && data[9];
    end
  end

  // EVENT COUNTER
  logic [31:0] events;

  always_ff @(posedge clk) begin
    if (rst)
      events <= '0;
    else if (trig_valid)
      events <= events + 32'd1;
  end

  // READ SELECT
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_CONTROL:     read_value = {30'd0, cfg_pj_enable, cfg_trig_enable};
      ADDRESS_CAL_CONFIG:  read_value = {29'd0, cfg_cal_k};
      ADDRESS_TIE_CONFIG:  read_value = {28'd0, cfg_tie_shift};
      ADDRESS_DDJ_CONFIG:  read_value = {16'd0, cfg_min_count, 4'd0, cfg_s_max};
      ADDRESS_PEAK_LIMIT:  read_value = {18'd0, cfg_peak_limit};
      ADDRESS_MS_LIMIT:    read_value = {6'd0, cfg_ms_limit};
      ADDRESS_RMS_CONFIG:  read_value = {28'd0, cfg_k_rms};
      ADDRESS_PJ_CONFIG:   read_value = {27'd0, cfg_mu_shift};
      ADDRESS_STATUS:      read_value = {28'd0, |errors, aligned, cal_busy, tables_valid};
      ADDRESS_ERRORS:      read_value = {18'd0, errors};
      ADDRESS_DECAL:       read_value = {decal_ref, decal_data};
      ADDRESS_EVENTS:      read_value = events;
      ADDRESS_MEAN_SQUARE: read_value = ms_status;
      ADDRESS_ADJUST:      read_value = {repeats, drops};
      ADDRESS_BUILD:       read_value = 32'(NUM_TRACKERS);
      default:
        for (int tracker = 0; tracker < NUM_TRACKERS; tracker++)
          if (address == ADDRESS_FCW + 7'(tracker))
            read_value = {12'd0, cfg_fcw[20*tracker +: 20]};
    endcase
  end

  // READ RESPONSE
  always_ff @(posedge clk) begin
    if (snap_pending)
      response <= read_value;
  end

  // ASSERTIONS
  load_ack_follows_request: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$past(!load_ack && !load_req_sync) || !load_ack
  );

endmodule
