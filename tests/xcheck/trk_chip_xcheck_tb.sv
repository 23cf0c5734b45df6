`timescale 1ns/1ps

module trk_chip_xcheck_tb;

  localparam real CORE_PERIOD = 7.273;
  localparam real RX_PERIOD = 10.0;
  localparam real RESET_START = 20.0;
  localparam real RESET_WIDTH = 40.0;
  localparam int SETTLE_CYCLES = 4;
  localparam real CHECK_TIME = 5000.0;
  localparam logic [31:0] IDLE_WORD = 32'hF5A5C33C;

  // CHIP
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;
  logic [3:0] rx_clk = 4'h0;
  logic [7:0] rx_data [4];
  wire        tx_clk;
  wire  [7:0] tx_data;

  trk_chip u_chip (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rx_clk0   (rx_clk[0]),
    .rx_clk1   (rx_clk[1]),
    .rx_clk2   (rx_clk[2]),
    .rx_clk3   (rx_clk[3]),
    .rx_data0  (rx_data[0]),
    .rx_data1  (rx_data[1]),
    .rx_data2  (rx_data[2]),
    .rx_data3  (rx_data[3]),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // Each link clock gets its own phase, so no rx edge lines up with core_clk.
  for (genvar k = 0; k < 4; k++) begin : g_link
    initial begin
      rx_data[k] = 8'h00;
      #(1.3 + 2.1 * k);
      forever begin
        for (int b = 3; b >= 0; b--) begin
          rx_clk[k] = 1'b1;
          #(2.0);
          rx_data[k] = IDLE_WORD[8*b +: 8];
          #(RX_PERIOD / 2.0 - 2.0);
          rx_clk[k] = 1'b0;
          #(RX_PERIOD / 2.0);
        end
      end
    end
  end

  // CONTROL OUTPUTS
  wire [3:0] slice_evt_ready = {u_chip.u_slice3.evt_ready, u_chip.u_slice2.evt_ready,
                                u_chip.u_slice1.evt_ready, u_chip.u_slice0.evt_ready};
  wire [3:0] slice_sts_ready = {u_chip.u_slice3.sts_ready, u_chip.u_slice2.sts_ready,
                                u_chip.u_slice1.sts_ready, u_chip.u_slice0.sts_ready};
  wire [3:0] slice_pass_done = {u_chip.u_slice3.sts_pass_done, u_chip.u_slice2.sts_pass_done,
                                u_chip.u_slice1.sts_pass_done, u_chip.u_slice0.sts_pass_done};
  wire [3:0] slice_snap_valid = {u_chip.u_slice3.snap_valid, u_chip.u_slice2.snap_valid,
                                 u_chip.u_slice1.snap_valid, u_chip.u_slice0.snap_valid};
  wire [3:0] slice_cfg_full = {u_chip.u_slice3.sts_cfg_full, u_chip.u_slice2.sts_cfg_full,
                               u_chip.u_slice1.sts_cfg_full, u_chip.u_slice0.sts_cfg_full};
  wire [3:0] slice_cfg_drop = {u_chip.u_slice3.sts_cfg_drop, u_chip.u_slice2.sts_cfg_drop,
                               u_chip.u_slice1.sts_cfg_drop, u_chip.u_slice0.sts_cfg_drop};
  wire [3:0] slice_snap_skip = {u_chip.u_slice3.sts_snap_skip, u_chip.u_slice2.sts_snap_skip,
                                u_chip.u_slice1.sts_snap_skip, u_chip.u_slice0.sts_snap_skip};

  localparam int SIGNALS = 10;

  string       signal_name [SIGNALS] = '{"tx_clk", "tx_data", "scan_out", "evt_ready",
                                         "sts_ready", "sts_pass_done", "snap_valid",
                                         "sts_cfg_full", "sts_cfg_drop", "sts_snap_skip"};
  logic  [7:0] signal_value [SIGNALS];

  always_comb begin
    signal_value[0] = {7'h0, tx_clk};
    signal_value[1] = tx_data;
    signal_value[2] = {4'h0, scan_out};
    signal_value[3] = {4'h0, slice_evt_ready};
    signal_value[4] = {4'h0, slice_sts_ready};
    signal_value[5] = {4'h0, slice_pass_done};
    signal_value[6] = {4'h0, slice_snap_valid};
    signal_value[7] = {4'h0, slice_cfg_full};
    signal_value[8] = {4'h0, slice_cfg_drop};
    signal_value[9] = {4'h0, slice_snap_skip};
  end

  // CHECK
  logic checking = 1'b0;
  int   failures = 0;
  int   samples = 0;
  int   inactive = 0;
  int   signal_failures [SIGNALS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

  task automatic check_all();
    samples++;
    for (int s = 0; s < SIGNALS; s++) begin
      if ($isunknown(signal_value[s])) begin
        failures++;
        signal_failures[s]++;
        if (signal_failures[s] == 1) begin
          $display("X: %s = %b at %0.3f ns (%0.1f core cycles after release)",
                   signal_name[s], signal_value[s], $realtime,
                   ($realtime - RESET_START - RESET_WIDTH) / CORE_PERIOD);
        end
      end
    end
  endtask

  // Slice bits are padded with zeros, so a slice field reads as <slice 3 .. slice 0>.
  // Every change is checked, and every core_clk edge as well, to catch a value that is X
  // from the start and never changes.
  always @(signal_value[0] or signal_value[1] or signal_value[2] or signal_value[3] or
           signal_value[4] or signal_value[5] or signal_value[6] or signal_value[7] or
           signal_value[8] or signal_value[9]) begin
    if (checking) begin
      #0 check_all();
    end
  end

  always @(core_clk) begin
    if (checking) begin
      check_all();
    end
  end

  // ACTIVITY
  // The window must cover the clear sweep and a running host clock, or the check has seen nothing.
  real ready_time = -1.0;
  int  tx_clk_edges = 0;

  always @(posedge (&slice_sts_ready === 1'b1)) begin
    if (ready_time < 0.0) begin
      ready_time = $realtime;
    end
  end

  always @(tx_clk) begin
    if (checking) begin
      tx_clk_edges++;
    end
  end

  // SEQUENCE
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    #(RESET_WIDTH);
    rst_n = 1'b1;
    #(SETTLE_CYCLES * CORE_PERIOD);
    checking = 1'b1;
    check_all();
    #(CHECK_TIME);
    checking = 1'b0;
    for (int s = 0; s < SIGNALS; s++) begin
      if (signal_failures[s] > 0) begin
        $display("X: %s unknown in %0d samples", signal_name[s], signal_failures[s]);
      end
    end
    if (ready_time < 0.0) begin
      inactive++;
      $display("NO ACTIVITY: sts_ready of every slice never reached 1");
    end else begin
      $display("slices ready at %0.3f ns (%0.1f core cycles after release)", ready_time,
               (ready_time - RESET_START - RESET_WIDTH) / CORE_PERIOD);
    end
    if (tx_clk_edges < 10) begin
      inactive++;
      $display("NO ACTIVITY: tx_clk toggled %0d times in the window", tx_clk_edges);
    end
    if (failures == 0 && inactive == 0) begin
      $display("XCHECK PASS: 10 control outputs known from %0d core cycles after release for %0.0f ns (%0d samples, %0d tx_clk edges)",
               SETTLE_CYCLES, CHECK_TIME, samples, tx_clk_edges);
    end else begin
      $display("XCHECK FAIL: %0d X samples on control outputs from %0d core cycles after release, %0d activity failures",
               failures, SETTLE_CYCLES, inactive);
    end
    $display("XCHECK END");
    $finish;
  end

endmodule
