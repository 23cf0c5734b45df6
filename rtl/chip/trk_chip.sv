// Horizon-TRK die: pad ring, link receivers, configuration, snapshot, host link and slices.
module trk_chip #(
  parameter int EVENT_FIFO_DEPTH = 8    // 8, 16 or 32 only
) (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       scan_mode,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  input  wire       rx_clk0,
  input  wire       rx_clk1,
  input  wire       rx_clk2,
  input  wire       rx_clk3,
  input  wire [7:0] rx_data0,
  input  wire [7:0] rx_data1,
  input  wire [7:0] rx_data2,
  input  wire [7:0] rx_data3,
  output wire       tx_clk,
  output wire [7:0] tx_data
);

  // PADS
  logic            clk;
  logic            pad_rst_n;
  logic            pad_scan_en;
  logic            pad_scan_mode;
  logic [3:0]      pad_scan_in;
  logic [3:0]      pad_scan_out;
  logic [3:0]      slice_scan_out;
  logic [3:0]      pad_rx_clk;
  logic [3:0][7:0] pad_rx_data;
  logic            pad_tx_clk;
  logic [7:0]      pad_tx_data;

  // Supply pads join the ring by abutment and have no signal pins.
  /* verilator lint_off PINMISSING */

  // West edge, south to north: link 0, then link 1
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  trk_pad_in  u_pad_rx_data0_0 (.pad(rx_data0[0]), .core(pad_rx_data[0][0]));
  trk_pad_in  u_pad_rx_data0_1 (.pad(rx_data0[1]), .core(pad_rx_data[0][1]));
  trk_pad_in  u_pad_rx_data0_2 (.pad(rx_data0[2]), .core(pad_rx_data[0][2]));
  trk_pad_in  u_pad_rx_data0_3 (.pad(rx_data0[3]), .core(pad_rx_data[0][3]));
  trk_pad_in  u_pad_rx_clk0 (.pad(rx_clk0), .core(pad_rx_clk[0]));
  trk_pad_in  u_pad_rx_data0_4 (.pad(rx_data0[4]), .core(pad_rx_data[0][4]));
  trk_pad_in  u_pad_rx_data0_5 (.pad(rx_data0[5]), .core(pad_rx_data[0][5]));
  trk_pad_in  u_pad_rx_data0_6 (.pad(rx_data0[6]), .core(pad_rx_data[0][6]));
  trk_pad_in  u_pad_rx_data0_7 (.pad(rx_data0[7]), .core(pad_rx_data[0][7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  trk_pad_in  u_pad_rx_data1_0 (.pad(rx_data1[0]), .core(pad_rx_data[1][0]));
  trk_pad_in  u_pad_rx_data1_1 (.pad(rx_data1[1]), .core(pad_rx_data[1][1]));
  trk_pad_in  u_pad_rx_data1_2 (.pad(rx_data1[2]), .core(pad_rx_data[1][2]));
  trk_pad_in  u_pad_rx_data1_3 (.pad(rx_data1[3]), .core(pad_rx_data[1][3]));
  trk_pad_in  u_pad_rx_clk1 (.pad(rx_clk1), .core(pad_rx_clk[1]));
  trk_pad_in  u_pad_rx_data1_4 (.pad(rx_data1[4]), .core(pad_rx_data[1][4]));
  trk_pad_in  u_pad_rx_data1_5 (.pad(rx_data1[5]), .core(pad_rx_data[1][5]));
  trk_pad_in  u_pad_rx_data1_6 (.pad(rx_data1[6]), .core(pad_rx_data[1][6]));
  trk_pad_in  u_pad_rx_data1_7 (.pad(rx_data1[7]), .core(pad_rx_data[1][7]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

  // North edge, west to east: link 2, then link 3
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  trk_pad_in  u_pad_rx_data2_0 (.pad(rx_data2[0]), .core(pad_rx_data[2][0]));
  trk_pad_in  u_pad_rx_data2_1 (.pad(rx_data2[1]), .core(pad_rx_data[2][1]));
  trk_pad_in  u_pad_rx_data2_2 (.pad(rx_data2[2]), .core(pad_rx_data[2][2]));
  trk_pad_in  u_pad_rx_data2_3 (.pad(rx_data2[3]), .core(pad_rx_data[2][3]));
  trk_pad_in  u_pad_rx_clk2 (.pad(rx_clk2), .core(pad_rx_clk[2]));
  trk_pad_in  u_pad_rx_data2_4 (.pad(rx_data2[4]), .core(pad_rx_data[2][4]));
  trk_pad_in  u_pad_rx_data2_5 (.pad(rx_data2[5]), .core(pad_rx_data[2][5]));
  trk_pad_in  u_pad_rx_data2_6 (.pad(rx_data2[6]), .core(pad_rx_data[2][6]));
  trk_pad_in  u_pad_rx_data2_7 (.pad(rx_data2[7]), .core(pad_rx_data[2][7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  trk_pad_in  u_pad_rx_data3_0 (.pad(rx_data3[0]), .core(pad_rx_data[3][0]));
  trk_pad_in  u_pad_rx_data3_1 (.pad(rx_data3[1]), .core(pad_rx_data[3][1]));
  trk_pad_in  u_pad_rx_data3_2 (.pad(rx_data3[2]), .core(pad_rx_data[3][2]));
  trk_pad_in  u_pad_rx_data3_3 (.pad(rx_data3[3]), .core(pad_rx_data[3][3]));
  trk_pad_in  u_pad_rx_clk3 (.pad(rx_clk3), .core(pad_rx_clk[3]));
  trk_pad_in  u_pad_rx_data3_4 (.pad(rx_data3[4]), .core(pad_rx_data[3][4]));
  trk_pad_in  u_pad_rx_data3_5 (.pad(rx_data3[5]), .core(pad_rx_data[3][5]));
  trk_pad_in  u_pad_rx_data3_6 (.pad(rx_data3[6]), .core(pad_rx_data[3][6]));
  trk_pad_in  u_pad_rx_data3_7 (.pad(rx_data3[7]), .core(pad_rx_data[3][7]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();

  // East edge, south to north: host link
  trk_pad_out u_pad_tx_data_0 (.core(pad_tx_data[0]), .pad(tx_data[0]));
  trk_pad_out u_pad_tx_data_1 (.core(pad_tx_data[1]), .pad(tx_data[1]));
  trk_pad_out u_pad_tx_data_2 (.core(pad_tx_data[2]), .pad(tx_data[2]));
  trk_pad_out u_pad_tx_data_3 (.core(pad_tx_data[3]), .pad(tx_data[3]));
  trk_pad_out u_pad_tx_clk (.core(pad_tx_clk), .pad(tx_clk));
  trk_pad_out u_pad_tx_data_4 (.core(pad_tx_data[4]), .pad(tx_data[4]));
  trk_pad_out u_pad_tx_data_5 (.core(pad_tx_data[5]), .pad(tx_data[5]));
  trk_pad_out u_pad_tx_data_6 (.core(pad_tx_data[6]), .pad(tx_data[6]));
  trk_pad_out u_pad_tx_data_7 (.core(pad_tx_data[7]), .pad(tx_data[7]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

  // South edge, west to east: scan inputs, clock and reset, scan outputs
  trk_pad_in  u_pad_scan_in_0 (.pad(scan_in[0]), .core(pad_scan_in[0]));
  trk_pad_in  u_pad_scan_in_1 (.pad(scan_in[1]), .core(pad_scan_in[1]));
  trk_pad_in  u_pad_scan_in_2 (.pad(scan_in[2]), .core(pad_scan_in[2]));
  trk_pad_in  u_pad_scan_in_3 (.pad(scan_in[3]), .core(pad_scan_in[3]));
  trk_pad_in  u_pad_scan_en (.pad(scan_en), .core(pad_scan_en));
  trk_pad_in  u_pad_scan_mode (.pad(scan_mode), .core(pad_scan_mode));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  trk_pad_in  u_pad_core_clk (.pad(core_clk), .core(clk));
  trk_pad_in  u_pad_rst_n (.pad(rst_n), .core(pad_rst_n));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  trk_pad_out u_pad_scan_out_0 (.core(pad_scan_out[0]), .pad(scan_out[0]));
  trk_pad_out u_pad_scan_out_1 (.core(pad_scan_out[1]), .pad(scan_out[1]));
  trk_pad_out u_pad_scan_out_2 (.core(pad_scan_out[2]), .pad(scan_out[2]));
  trk_pad_out u_pad_scan_out_3 (.core(pad_scan_out[3]), .pad(scan_out[3]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  /* verilator lint_on PINMISSING */

  // CORE RESET
  logic core_rst_n;

  trk_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (pad_rst_n),
    .scan_mode  (pad_scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // LINK AND SLICE NETS
  logic [3:0]       link_enable;
  logic [3:0]       link_reset_req;
  logic [3:0]       link_running;
  logic             slices_ready;
  logic             stat_clear;
  logic [3:0][15:0] stat_dropped;
  logic [3:0][15:0] stat_bad;
  logic [3:0][15:0] stat_pass_max;
  logic             cfg_entry_valid;
  logic [29:0]      cfg_entry;

  logic [3:0]       evt_valid;
  logic [3:0]       evt_ready;
  logic [3:0]       evt_marker;
  logic [3:0]       evt_bad;
  logic [3:0][7:0]  evt_pixel;
  logic [3:0][13:0] evt_ts;
  logic [3:0][15:0] evt_shot;

  logic             cfg_valid;
  logic [3:0]       cfg_addr;
  logic [15:0]      cfg_data;
  logic [3:0]       snap_take;
  logic [3:0]       snap_valid;
  logic [3:0][7:0]  snap_addr;
  logic [3:0][47:0] snap_data;

  logic [3:0]       sts_ready;
  logic [3:0]       sts_pass_done;
  logic [3:0][15:0] sts_pass_shot;
  logic [3:0]       sts_pass_capture;
  logic [3:0]       sts_snap_skip;
  logic [3:0]       sts_cfg_full;
  logic [3:0]       sts_cfg_drop;

  // SLICE STATUS REGISTERS
  logic [3:0]       pass_done;
  logic [3:0][15:0] pass_shot;
  logic [3:0]       pass_capture;
  logic [3:0]       snap_skip;
  logic [3:0]       cfg_full;
  logic [3:0]       cfg_drop;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slices_ready <= 1'b0;
      pass_done    <= 4'h0;
      pass_capture <= 4'h0;
      snap_skip    <= 4'h0;
      cfg_full     <= 4'h0;
      cfg_drop     <= 4'h0;
    end else begin
      slices_ready <= &sts_ready;
      pass_done    <= sts_pass_done;
      pass_capture <= sts_pass_capture;
      snap_skip    <= sts_snap_skip;
      cfg_full     <= sts_cfg_full;
      cfg_drop     <= sts_cfg_drop;
    end
  end

  always_ff @(posedge clk) begin
    pass_shot <= sts_pass_shot;
  end

  // SCAN OUTPUTS
  // A register in front of each scan_out pad, because the path from a slice's last chain
  // flop through the 8 pF pad does not fit a core_clk cycle. It adds one bit to each chain.
  // scan_mode holds the pads low outside scan, which leaves scan_out no functional path.
  logic [3:0] chain_end;

  always_ff @(posedge clk) begin
    chain_end <= slice_scan_out;
  end

  assign pad_scan_out = chain_end & {4{pad_scan_mode}};

  // Links 1 to 3 carry no configuration entries, and pass telemetry comes from the links.
  /* verilator lint_off PINCONNECTEMPTY */

  // LINK 0
  trk_link #(
    .LINK       (0),
    .FIFO_DEPTH (EVENT_FIFO_DEPTH)
  ) u_link0 (
    .rx_clk          (pad_rx_clk[0]),
    .rx_data         (pad_rx_data[0]),
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (pad_rst_n),
    .scan_mode       (pad_scan_mode),
    .link_enable     (link_enable[0]),
    .link_reset_req  (link_reset_req[0]),
    .slices_ready    (slices_ready),
    .evt_valid       (evt_valid[0]),
    .evt_ready       (evt_ready[0]),
    .evt_marker      (evt_marker[0]),
    .evt_bad         (evt_bad[0]),
    .evt_pixel       (evt_pixel[0]),
    .evt_ts          (evt_ts[0]),
    .evt_shot        (evt_shot[0]),
    .cfg_entry_valid (cfg_entry_valid),
    .cfg_entry       (cfg_entry),
    .link_running    (link_running[0]),
    .pass_done       (pass_done[0]),
    .stat_clear      (stat_clear),
    .stat_dropped    (stat_dropped[0]),
    .stat_bad        (stat_bad[0]),
    .stat_pass_max   (stat_pass_max[0])
  );

  // SLICE 0
  trk_slice u_slice0 (
    .core_clk         (clk),
    .rst_n            (core_rst_n),
    .scan_en          (pad_scan_en),
    .scan_mode        (pad_scan_mode),
    .scan_in          (pad_scan_in[0]),
    .scan_out         (slice_scan_out[0]),
    .evt_valid        (evt_valid[0]),
    .evt_ready        (evt_ready[0]),
    .evt_marker       (evt_marker[0]),
    .evt_bad          (evt_bad[0]),
    .evt_pixel        (evt_pixel[0]),
    .evt_ts           (evt_ts[0]),
    .evt_shot         (evt_shot[0]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .snap_take        (snap_take[0]),
    .snap_valid       (snap_valid[0]),
    .snap_addr        (snap_addr[0]),
    .snap_data        (snap_data[0]),
    .sts_ready        (sts_ready[0]),
    .sts_pass_done    (sts_pass_done[0]),
    .sts_pass_shot    (sts_pass_shot[0]),
    .sts_pass_bad     (),
    .sts_pass_capture (sts_pass_capture[0]),
    .sts_pass_cycles  (),
    .sts_snap_skip    (sts_snap_skip[0]),
    .sts_cfg_full     (sts_cfg_full[0]),
    .sts_cfg_drop     (sts_cfg_drop[0])
  );

  // LINK 1
  trk_link #(
    .LINK       (1),
    .FIFO_DEPTH (EVENT_FIFO_DEPTH)
  ) u_link1 (
    .rx_clk          (pad_rx_clk[1]),
    .rx_data         (pad_rx_data[1]),
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (pad_rst_n),
    .scan_mode       (pad_scan_mode),
    .link_enable     (link_enable[1]),
    .link_reset_req  (link_reset_req[1]),
    .slices_ready    (slices_ready),
    .evt_valid       (evt_valid[1]),
    .evt_ready       (evt_ready[1]),
    .evt_marker      (evt_marker[1]),
    .evt_bad         (evt_bad[1]),
    .evt_pixel       (evt_pixel[1]),
    .evt_ts          (evt_ts[1]),
    .evt_shot        (evt_shot[1]),
    .cfg_entry_valid (),
    .cfg_entry       (),
    .link_running    (link_running[1]),
    .pass_done       (pass_done[1]),
    .stat_clear      (stat_clear),
    .stat_dropped    (stat_dropped[1]),
    .stat_bad        (stat_bad[1]),
    .stat_pass_max   (stat_pass_max[1])
  );

  // SLICE 1
  trk_slice u_slice1 (
    .core_clk         (clk),
    .rst_n            (core_rst_n),
    .scan_en          (pad_scan_en),
    .scan_mode        (pad_scan_mode),
    .scan_in          (pad_scan_in[1]),
    .scan_out         (slice_scan_out[1]),
    .evt_valid        (evt_valid[1]),
    .evt_ready        (evt_ready[1]),
    .evt_marker       (evt_marker[1]),
    .evt_bad          (evt_bad[1]),
    .evt_pixel        (evt_pixel[1]),
    .evt_ts           (evt_ts[1]),
    .evt_shot         (evt_shot[1]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .snap_take        (snap_take[1]),
    .snap_valid       (snap_valid[1]),
    .snap_addr        (snap_addr[1]),
    .snap_data        (snap_data[1]),
    .sts_ready        (sts_ready[1]),
    .sts_pass_done    (sts_pass_done[1]),
    .sts_pass_shot    (sts_pass_shot[1]),
    .sts_pass_bad     (),
    .sts_pass_capture (sts_pass_capture[1]),
    .sts_pass_cycles  (),
    .sts_snap_skip    (sts_snap_skip[1]),
    .sts_cfg_full     (sts_cfg_full[1]),
    .sts_cfg_drop     (sts_cfg_drop[1])
  );

  // LINK 2
  trk_link #(
    .LINK       (2),
    .FIFO_DEPTH (EVENT_FIFO_DEPTH)
  ) u_link2 (
    .rx_clk          (pad_rx_clk[2]),
    .rx_data         (pad_rx_data[2]),
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (pad_rst_n),
    .scan_mode       (pad_scan_mode),
    .link_enable     (link_enable[2]),
    .link_reset_req  (link_reset_req[2]),
    .slices_ready    (slices_ready),
    .evt_valid       (evt_valid[2]),
    .evt_ready       (evt_ready[2]),
    .evt_marker      (evt_marker[2]),
    .evt_bad         (evt_bad[2]),
    .evt_pixel       (evt_pixel[2]),
    .evt_ts          (evt_ts[2]),
    .evt_shot        (evt_shot[2]),
    .cfg_entry_valid (),
    .cfg_entry       (),
    .link_running    (link_running[2]),
    .pass_done       (pass_done[2]),
    .stat_clear      (stat_clear),
    .stat_dropped    (stat_dropped[2]),
    .stat_bad        (stat_bad[2]),
    .stat_pass_max   (stat_pass_max[2])
  );

  // SLICE 2
  trk_slice u_slice2 (
    .core_clk         (clk),
    .rst_n            (core_rst_n),
    .scan_en          (pad_scan_en),
    .scan_mode        (pad_scan_mode),
    .scan_in          (pad_scan_in[2]),
    .scan_out         (slice_scan_out[2]),
    .evt_valid        (evt_valid[2]),
    .evt_ready        (evt_ready[2]),
    .evt_marker       (evt_marker[2]),
    .evt_bad          (evt_bad[2]),
    .evt_pixel        (evt_pixel[2]),
    .evt_ts           (evt_ts[2]),
    .evt_shot         (evt_shot[2]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .snap_take        (snap_take[2]),
    .snap_valid       (snap_valid[2]),
    .snap_addr        (snap_addr[2]),
    .snap_data        (snap_data[2]),
    .sts_ready        (sts_ready[2]),
    .sts_pass_done    (sts_pass_done[2]),
    .sts_pass_shot    (sts_pass_shot[2]),
    .sts_pass_bad     (),
    .sts_pass_capture (sts_pass_capture[2]),
    .sts_pass_cycles  (),
    .sts_snap_skip    (sts_snap_skip[2]),
    .sts_cfg_full     (sts_cfg_full[2]),
    .sts_cfg_drop     (sts_cfg_drop[2])
  );

  // LINK 3
  trk_link #(
    .LINK       (3),
    .FIFO_DEPTH (EVENT_FIFO_DEPTH)
  ) u_link3 (
    .rx_clk          (pad_rx_clk[3]),
    .rx_data         (pad_rx_data[3]),
    .core_clk        (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (pad_rst_n),
    .scan_mode       (pad_scan_mode),
    .link_enable     (link_enable[3]),
    .link_reset_req  (link_reset_req[3]),
    .slices_ready    (slices_ready),
    .evt_valid       (evt_valid[3]),
    .evt_ready       (evt_ready[3]),
    .evt_marker      (evt_marker[3]),
    .evt_bad         (evt_bad[3]),
    .evt_pixel       (evt_pixel[3]),
    .evt_ts          (evt_ts[3]),
    .evt_shot        (evt_shot[3]),
    .cfg_entry_valid (),
    .cfg_entry       (),
    .link_running    (link_running[3]),
    .pass_done       (pass_done[3]),
    .stat_clear      (stat_clear),
    .stat_dropped    (stat_dropped[3]),
    .stat_bad        (stat_bad[3]),
    .stat_pass_max   (stat_pass_max[3])
  );

  // SLICE 3
  trk_slice u_slice3 (
    .core_clk         (clk),
    .rst_n            (core_rst_n),
    .scan_en          (pad_scan_en),
    .scan_mode        (pad_scan_mode),
    .scan_in          (pad_scan_in[3]),
    .scan_out         (slice_scan_out[3]),
    .evt_valid        (evt_valid[3]),
    .evt_ready        (evt_ready[3]),
    .evt_marker       (evt_marker[3]),
    .evt_bad          (evt_bad[3]),
    .evt_pixel        (evt_pixel[3]),
    .evt_ts           (evt_ts[3]),
    .evt_shot         (evt_shot[3]),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .snap_take        (snap_take[3]),
    .snap_valid       (snap_valid[3]),
    .snap_addr        (snap_addr[3]),
    .snap_data        (snap_data[3]),
    .sts_ready        (sts_ready[3]),
    .sts_pass_done    (sts_pass_done[3]),
    .sts_pass_shot    (sts_pass_shot[3]),
    .sts_pass_bad     (),
    .sts_pass_capture (sts_pass_capture[3]),
    .sts_pass_cycles  (),
    .sts_snap_skip    (sts_snap_skip[3]),
    .sts_cfg_full     (sts_cfg_full[3]),
    .sts_cfg_drop     (sts_cfg_drop[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // CONFIGURATION
  logic [1:0] packet_drops;

  trk_cfg u_cfg (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .entry_valid    (cfg_entry_valid),
    .entry          (cfg_entry),
    .slice_full     (cfg_full),
    .link_running   (link_running),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .link_enable    (link_enable),
    .link_reset_req (link_reset_req),
    .packet_drops   (packet_drops)
  );

  // SNAPSHOT AND HOST LINK
  logic             tx_clk_div;
  logic             divider;
  logic             frame_start;
  logic             frame_active;
  logic [2:0]       read_slice;
  logic             read_enable;
  logic [9:0]       read_address;
  logic             word_load;
  logic             word_shift;
  logic             north_selected;
  logic [7:0]       byte_south;
  logic [7:0]       byte_north;
  logic [15:0]      frame_shot;
  logic [3:0]       frame_fresh;
  logic [3:0]       frame_written;
  logic [3:0][7:0]  skip_count;
  logic [3:0][7:0]  cfg_drop_count;

  trk_snap_buffers u_snap (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .snap_valid     (snap_valid),
    .snap_addr      (snap_addr),
    .snap_data      (snap_data),
    .pass_done      (pass_done),
    .pass_shot      (pass_shot),
    .pass_capture   (pass_capture),
    .snap_skip      (snap_skip),
    .cfg_drop       (cfg_drop),
    .snap_take      (snap_take),
    .link_enable    (link_enable),
    .link_running   (link_running),
    .packet_drops   (packet_drops),
    .tx_clk_div     (tx_clk_div),
    .divider        (divider),
    .frame_active   (frame_active),
    .read_slice     (read_slice),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .word_load      (word_load),
    .word_shift     (word_shift),
    .north_selected (north_selected),
    .byte_south     (byte_south),
    .byte_north     (byte_north),
    .frame_start    (frame_start),
    .stat_clear     (stat_clear),
    .frame_shot     (frame_shot),
    .frame_fresh    (frame_fresh),
    .frame_written  (frame_written),
    .skip_count     (skip_count),
    .cfg_drop_count (cfg_drop_count)
  );

  trk_host_tx u_host (
    .core_clk       (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (pad_scan_mode),
    .frame_start    (frame_start),
    .stat_clear     (stat_clear),
    .frame_shot     (frame_shot),
    .frame_fresh    (frame_fresh),
    .frame_written  (frame_written),
    .pass_max       (stat_pass_max),
    .dropped        (stat_dropped),
    .bad            (stat_bad),
    .skip_count     (skip_count),
    .cfg_drop_count (cfg_drop_count),
    .tx_clk_div     (tx_clk_div),
    .divider        (divider),
    .frame_active   (frame_active),
    .read_slice     (read_slice),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .word_load      (word_load),
    .word_shift     (word_shift),
    .north_selected (north_selected),
    .byte_south     (byte_south),
    .byte_north     (byte_north),
    .tx_clk         (pad_tx_clk),
    .tx_data        (pad_tx_data)
  );

endmodule
