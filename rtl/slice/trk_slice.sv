// Tracker slice: 256 pixels, event accumulation into two banks and the update pass.
module trk_slice (
  input  logic        core_clk,
  // The only synchronous use of rst_n is the disable of the assertions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        scan_mode,      // holds the SRAMs disabled
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic        evt_marker,
  input  logic        evt_bad,
  input  logic [7:0]  evt_pixel,
  input  logic [13:0] evt_ts,
  input  logic [15:0] evt_shot,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        snap_take,
  output logic        snap_valid,
  output logic [7:0]  snap_addr,
  output logic [47:0] snap_data,
  output logic        sts_ready,
  output logic        sts_pass_done,
  output logic [15:0] sts_pass_shot,
  output logic        sts_pass_bad,
  output logic        sts_pass_capture,
  output logic [9:0]  sts_pass_cycles,
  output logic        sts_snap_skip,
  output logic        sts_cfg_full,
  output logic        sts_cfg_drop
);

  // Matches LATENCY in trk_kalman, checked by the pass timing of the slice testbench.
  localparam int KALMAN_LATENCY = 11;

  logic clk;

  assign clk = core_clk;

  // The scan chain is stitched at scan insertion.
  assign scan_out = 1'b0;

  // PORT REGISTERS
  logic        evt_valid_q;
  logic        evt_marker_q;
  logic        evt_bad_q;
  logic [7:0]  evt_pixel_q;
  logic [13:0] evt_ts_q;
  logic [15:0] evt_shot_q;
  logic        cfg_valid_q;
  logic [3:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic        snap_take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid_q  <= 1'b0;
      evt_marker_q <= 1'b0;
      evt_bad_q    <= 1'b0;
      evt_pixel_q  <= 8'd0;
      evt_ts_q     <= 14'd0;
      evt_shot_q   <= 16'd0;
      cfg_valid_q  <= 1'b0;
      cfg_addr_q   <= 4'd0;
      cfg_data_q   <= 16'd0;
      snap_take_q  <= 1'b0;
    end else begin
      evt_valid_q  <= evt_valid;
      evt_marker_q <= evt_marker;
      evt_bad_q    <= evt_bad;
      evt_pixel_q  <= evt_pixel;
      evt_ts_q     <= evt_ts;
      evt_shot_q   <= evt_shot;
      cfg_valid_q  <= cfg_valid;
      cfg_addr_q   <= cfg_addr;
      cfg_data_q   <= cfg_data;
      snap_take_q  <= snap_take;
    end
  end

  // EVENT QUEUE
  logic [22:0] in_entry;
  logic        head_valid;
  logic [22:0] head_entry;
  logic        head_pop;
  logic        ready_allow;

  assign in_entry = evt_marker_q ? {1'b1, 5'd0, evt_bad_q, evt_shot_q} : {1'b0, evt_pixel_q, evt_ts_q};

  trk_evt_skid u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_allow (ready_allow),
    .in_valid    (evt_valid_q),
    .in_entry    (in_entry),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .evt_ready   (evt_ready)
  );

  // BANK CONTROL
  logic        evt_req_valid0;
  logic        evt_req_valid1;
  logic [7:0]  evt_req_pixel;
  logic [13:0] evt_req_ts;
  logic        evt_read0;
  logic        evt_write0;
  logic [7:0]  evt_addr0;
  logic [63:0] evt_write_data0;
  logic        evt_read1;
  logic        evt_write1;
  logic [7:0]  evt_addr1;
  logic [63:0] evt_write_data1;
  logic        pass_busy;
  logic        accept;
  logic [15:0] accept_shot;
  logic        accept_bad;
  logic        pass_bank;
  logic        pass_read;
  logic [7:0]  pass_read_pixel;
  logic        kalman_out_valid;
  logic [7:0]  kalman_out_pixel;
  logic [63:0] kalman_out_track;
  logic [63:0] kalman_out_bank;
  logic [47:0] kalman_out_snap;
  logic        track_enable;
  logic        track_write;
  logic        track_read;
  logic [7:0]  track_addr;
  logic [63:0] track_write_data;
  logic        bank0_enable;
  logic        bank0_write;
  logic        bank0_read;
  logic [7:0]  bank0_addr;
  logic [63:0] bank0_write_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic        bank1_read;
  logic [7:0]  bank1_addr;
  logic [63:0] bank1_write_data;
  logic        sweep_active;

  trk_bank_ctrl u_bank_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_pop         (head_pop),
    .ready_allow      (ready_allow),
    .evt_req_valid0   (evt_req_valid0),
    .evt_req_valid1   (evt_req_valid1),
    .evt_req_pixel    (evt_req_pixel),
    .evt_req_ts       (evt_req_ts),
    .evt_read0        (evt_read0),
    .evt_write0       (evt_write0),
    .evt_addr0        (evt_addr0),
    .evt_write_data0  (evt_write_data0),
    .evt_read1        (evt_read1),
    .evt_write1       (evt_write1),
    .evt_addr1        (evt_addr1),
    .evt_write_data1  (evt_write_data1),
    .pass_busy        (pass_busy),
    .accept           (accept),
    .accept_shot      (accept_shot),
    .accept_bad       (accept_bad),
    .pass_bank        (pass_bank),
    .pass_read        (pass_read),
    .pass_read_pixel  (pass_read_pixel),
    .pass_write       (kalman_out_valid),
    .pass_write_pixel (kalman_out_pixel),
    .pass_track_word  (kalman_out_track),
    .pass_bank_word   (kalman_out_bank),
    .track_enable     (track_enable),
    .track_write      (track_write),
    .track_read       (track_read),
    .track_addr       (track_addr),
    .track_write_data (track_write_data),
    .bank0_enable     (bank0_enable),
    .bank0_write      (bank0_write),
    .bank0_read       (bank0_read),
    .bank0_addr       (bank0_addr),
    .bank0_write_data (bank0_write_data),
    .bank1_enable     (bank1_enable),
    .bank1_write      (bank1_write),
    .bank1_read       (bank1_read),
    .bank1_addr       (bank1_addr),
    .bank1_write_data (bank1_write_data),
    .sweep_active     (sweep_active)
  );

  // MEMORIES
  // A shift loads random values into the bank controller, so the macro enables are held low in
  // scan mode to keep the track state and the banks from being written.
  logic        bank0_access;
  logic        track_access;
  logic        bank1_access;
  logic [63:0] track_read_data;
  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;

  assign bank0_access = bank0_enable & ~scan_mode;
  assign track_access = track_enable & ~scan_mode;
  assign bank1_access = bank1_enable & ~scan_mode;

  trk_sram_256x64 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mem_enable   (bank0_access),
    .write_enable (bank0_write),
    .read_enable  (bank0_read),
    .addr         (bank0_addr),
    .write_data   (bank0_write_data),
    .read_data    (bank0_read_data)
  );

  trk_sram_256x64 u_track (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mem_enable   (track_access),
    .write_enable (track_write),
    .read_enable  (track_read),
    .addr         (track_addr),
    .write_data   (track_write_data),
    .read_data    (track_read_data)
  );

  trk_sram_256x64 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mem_enable   (bank1_access),
    .write_enable (bank1_write),
    .read_enable  (bank1_read),
    .addr         (bank1_addr),
    .write_data   (bank1_write_data),
    .read_data    (bank1_read_data)
  );

  // EVENT DATAPATHS
  trk_evt_path u_evt0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (evt_req_valid0),
    .req_pixel      (evt_req_pixel),
    .req_ts         (evt_req_ts),
    .read_word      (bank0_read_data),
    .mem_read       (evt_read0),
    .mem_write      (evt_write0),
    .mem_addr       (evt_addr0),
    .mem_write_data (evt_write_data0)
  );

  trk_evt_path u_evt1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .req_valid      (evt_req_valid1),
    .req_pixel      (evt_req_pixel),
    .req_ts         (evt_req_ts),
    .read_word      (bank1_read_data),
    .mem_read       (evt_read1),
    .mem_write      (evt_write1),
    .mem_addr       (evt_addr1),
    .mem_write_data (evt_write_data1)
  );

  // PASS SEQUENCER
  logic [15:0] pass_shot;
  logic        pass_bad;
  logic        load_params;
  logic        snap_start;
  logic        capture;
  logic        kalman_in_valid;
  logic [7:0]  kalman_in_pixel;

  trk_pass_seq #(
    .KALMAN_LATENCY (KALMAN_LATENCY)
  ) u_pass_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .accept           (accept),
    .accept_shot      (accept_shot),
    .accept_bad       (accept_bad),
    .capture          (capture),
    .pass_busy        (pass_busy),
    .pass_shot        (pass_shot),
    .pass_bad         (pass_bad),
    .load_params      (load_params),
    .snap_start       (snap_start),
    .read_request     (pass_read),
    .read_pixel       (pass_read_pixel),
    .kalman_valid     (kalman_in_valid),
    .kalman_pixel     (kalman_in_pixel),
    .result_valid     (kalman_out_valid),
    .result_pixel     (kalman_out_pixel),
    .sts_pass_done    (sts_pass_done),
    .sts_pass_shot    (sts_pass_shot),
    .sts_pass_bad     (sts_pass_bad),
    .sts_pass_capture (sts_pass_capture),
    .sts_pass_cycles  (sts_pass_cycles)
  );

  // PARAMETERS
  logic [15:0] par_r_meas;
  logic [10:0] par_q_depth;
  logic [8:0]  par_q_vel;
  logic [13:0] par_gate_min;
  logic [13:0] par_gate_max;
  logic [3:0]  par_acq_thresh;
  logic [2:0]  par_miss_limit;
  logic [15:0] par_snap_n;
  logic [10:0] par_p_init;

  trk_params u_params (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_data       (cfg_data_q),
    .load           (load_params),
    .pass_shot      (pass_shot),
    .pass_bad       (pass_bad),
    .par_r_meas     (par_r_meas),
    .par_q_depth    (par_q_depth),
    .par_q_vel      (par_q_vel),
    .par_gate_min   (par_gate_min),
    .par_gate_max   (par_gate_max),
    .par_acq_thresh (par_acq_thresh),
    .par_miss_limit (par_miss_limit),
    .par_snap_n     (par_snap_n),
    .par_p_init     (par_p_init),
    .sts_cfg_full   (sts_cfg_full),
    .sts_cfg_drop   (sts_cfg_drop)
  );

  // UPDATE PIPELINE
  logic [63:0] pass_bank_data;

  assign pass_bank_data = pass_bank ? bank1_read_data : bank0_read_data;

  trk_kalman u_kalman (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (kalman_in_valid),
    .in_pixel       (kalman_in_pixel),
    .in_track       (track_read_data),
    .in_bank        (pass_bank_data),
    .in_bad         (pass_bad),
    .par_r_meas     (par_r_meas),
    .par_q_depth    (par_q_depth),
    .par_q_vel      (par_q_vel),
    .par_gate_min   (par_gate_min),
    .par_gate_max   (par_gate_max),
    .par_acq_thresh (par_acq_thresh),
    .par_miss_limit (par_miss_limit),
    .par_p_init     (par_p_init),
    .out_valid      (kalman_out_valid),
    .out_pixel      (kalman_out_pixel),
    .out_track      (kalman_out_track),
    .out_bank       (kalman_out_bank),
    .out_snap       (kalman_out_snap)
  );

  // SNAPSHOT
  trk_snap_ctrl u_snap_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .accept        (accept),
    .snap_take     (snap_take_q),
    .start         (snap_start),
    .pass_shot     (pass_shot),
    .pass_bad      (pass_bad),
    .snap_n        (par_snap_n),
    .result_valid  (kalman_out_valid),
    .result_pixel  (kalman_out_pixel),
    .result_snap   (kalman_out_snap),
    .capture       (capture),
    .snap_valid    (snap_valid),
    .snap_addr     (snap_addr),
    .snap_data     (snap_data),
    .sts_snap_skip (sts_snap_skip)
  );

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
    end else begin
      sts_ready <= !sweep_active;
    end
  end

endmodule
