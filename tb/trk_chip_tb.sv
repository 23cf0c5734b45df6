`timescale 1ns/1ps

module trk_chip_tb;

  // CASE FILE LAYOUT
  localparam int HEADER_WORDS = 40;
  localparam int HEADER_INITIAL_RESET = 4;
  localparam int HEADER_END_NS = 5;
  localparam int HEADER_FRAMES = 6;
  localparam int HEADER_ACCEPTED = 7;
  localparam int HEADER_WINDOW_START = 11;
  localparam int HEADER_WINDOW_END = 12;
  localparam int HEADER_PHASE = 13;
  localparam int HEADER_FLAGS = 17;
  localparam int HEADER_SCAN_START = 18;
  localparam int HEADER_SCAN_END = 19;
  localparam int HEADER_FRAME_START = 24;
  localparam real START_TOLERANCE_NS = 3000.0;
  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int FRAME_BYTES = 6185;
  localparam int MAX_FRAMES = 16;

  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_STRETCH = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;
  localparam logic [3:0] OP_BYTES = 4'd5;

  localparam logic [31:0] IDLE_WORD = 32'hF5A5_C33C;
  localparam int PASS_LEAST = 514;
  localparam int RESET_LEAD_CYCLES = 8;

  // DUT
  logic       core_clk = 1'b0;
  logic       rst_n;
  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [3:0] scan_in = 4'b0;
  wire  [3:0] scan_out;
  logic [3:0] rx_clk = 4'b0;
  logic [7:0] rx_data [4];
  wire        tx_clk;
  wire  [7:0] tx_data;

  trk_chip dut (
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

  // CASE DATA
  logic [39:0] stimulus [STIMULUS_DEPTH];
  logic [11:0] expected [FRAME_BYTES * MAX_FRAMES];
  string       test_name;
  real         period_ns;
  int          errors = 0;
  int          frames_seen = 0;
  int          frames_expected = 0;
  int          pass_longest = 0;
  bit          judging = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // CORE CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.273;
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // RESET
  task automatic reset_pulse(input longint length_ps);
    rst_n = 1'b0;
    judging = 1'b1;
    #(real'(length_ps) / 1000.0);
    if (tx_data !== 8'h00)
      fail($sformatf("tx_data %02x at the end of a reset", tx_data));
    rst_n = 1'b1;
  endtask

  // SENSOR LINKS
  task automatic send_byte(input int link, input logic [7:0] value);
    rx_clk[link] = 1'b1;
    #3.0;
    rx_data[link] = value;
    #2.0;
    rx_clk[link] = 1'b0;
    #5.0;
  endtask

  task automatic send_word(input int link, input logic [31:0] word);
    for (int position = 3; position >= 0; position--)
      send_byte(link, word[8 * position +: 8]);
  endtask

  task automatic drive_link(input int link);
    int          index;
    logic [39:0] op;
    index = int'(stimulus[link]);
    #(real'(stimulus[HEADER_PHASE + link]) / 1000.0);
    forever begin
      op = stimulus[index];
      case (op[39:36])
        OP_WORD: begin
          send_word(link, op[31:0]);
          index++;
        end
        OP_IDLE: begin
          repeat (int'(op[31:0])) send_word(link, IDLE_WORD);
          index++;
        end
        OP_STRETCH: begin
          #(real'(op[35:0]) / 1000.0);
          index++;
        end
        OP_RESET: begin
          fork
            reset_pulse(longint'(op[35:0]));
          join_none
          index++;
        end
        OP_BYTES: begin
          for (int position = int'(op[35:32]) - 1; position >= 0; position--)
            send_byte(link, op[8 * position +: 8]);
          index++;
        end
        default: send_word(link, IDLE_WORD);
      endcase
    end
  endtask

  // HOST LINK
  logic [7:0] frame [FRAME_BYTES];
  int         position = 0;
  bit         in_frame = 1'b0;
  realtime    frame_start;

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] next;
    next = crc ^ {value, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[15] ? {next[14:0], 1'b0} ^ 16'h1021 : {next[14:0], 1'b0};
    return next;
  endfunction

  task automatic check_frame();
    int          base;
    int          shown;
    logic [11:0] code;
    logic [15:0] crc;
    int          pass_length;
    int          pass_bound;
    logic [11:0] bound_high;
    logic [11:0] bound_low;
    base = frames_seen * FRAME_BYTES;
    shown = 0;
    if (frames_seen >= frames_expected) begin
      fail($sformatf("frame %0d for shot %0d not expected", frames_seen,
                     {frame[4], frame[5]}));
      frames_seen++;
      return;
    end

    for (int index = 0; index < FRAME_BYTES; index++) begin
      code = expected[base + index];
      if (code[11:8] == 4'h0 && frame[index] !== code[7:0]) begin
        if (shown < 8)
          fail($sformatf("frame %0d byte %0d: expected %02x, seen %02x%s",
                         frames_seen, index, code[7:0], frame[index],
                         index >= 39 && index < 6183 ?
                         $sformatf(" (slice %0d pixel %0d)", (index - 39) / 1536,
                                   ((index - 39) % 1536) / 6) : ""));
        else
          errors++;
        shown++;
      end
    end

    crc = 16'hFFFF;
    for (int index = 2; index < 6183; index++)
      crc = crc16(crc, frame[index]);
    if (crc !== {frame[6183], frame[6184]})
      fail($sformatf("frame %0d CRC %04x, computed %04x", frames_seen,
                     {frame[6183], frame[6184]}, crc));

    // PASS LENGTH
    for (int slice = 0; slice < 4; slice++) begin
      pass_length = int'({frame[7 + 8 * slice], frame[8 + 8 * slice]});
      bound_high = expected[base + 7 + 8 * slice];
      bound_low = expected[base + 8 + 8 * slice];
      pass_bound = int'({bound_high[7:0], bound_low[7:0]});
      if (pass_length > pass_longest)
        pass_longest = pass_length;
      if (bound_high[11:8] != 4'h2 || bound_low[11:8] != 4'h2 || pass_bound < PASS_LEAST)
        fail($sformatf("frame %0d slice %0d has no pass-length bound", frames_seen, slice));
      else if ((frame[6][slice] || pass_length != 0)
               && (pass_length < PASS_LEAST || pass_length > pass_bound))
        fail($sformatf("frame %0d slice %0d pass length %0d, expected %0d to %0d",
                       frames_seen, slice, pass_length, PASS_LEAST, pass_bound));
    end
    if (frame_start - real'(stimulus[HEADER_FRAME_START + frames_seen]) > START_TOLERANCE_NS
        || real'(stimulus[HEADER_FRAME_START + frames_seen]) - frame_start > START_TOLERANCE_NS)
      fail($sformatf("frame %0d started at %0.3f us, expected near %0.3f us", frames_seen,
                     frame_start / 1000.0,
                     real'(stimulus[HEADER_FRAME_START + frames_seen]) / 1000.0));
    $display("frame %0d from %0.3f us (model %0.3f us): shot %0d, fresh %h, %0d mismatches",
             frames_seen, frame_start / 1000.0,
             real'(stimulus[HEADER_FRAME_START + frames_seen]) / 1000.0,
             {frame[4], frame[5]}, frame[6], shown);
    for (int slice = 0; slice < 4; slice++)
      $display("  slice %0d: pass %0d, dropped %0d, bad %0d, skipped %0d, packets dropped %0d",
               slice, {frame[7 + 8 * slice], frame[8 + 8 * slice]},
               {frame[9 + 8 * slice], frame[10 + 8 * slice]},
               {frame[11 + 8 * slice], frame[12 + 8 * slice]},
               frame[13 + 8 * slice], frame[14 + 8 * slice]);
    frames_seen++;
  endtask

  always @(negedge rst_n) begin
    if (in_frame)
      $display("frame %0d cut by reset at %0.3f us", frames_seen, $realtime / 1000.0);
    in_frame = 1'b0;
  end

  always @(posedge tx_clk) begin
    if (judging && rst_n) begin
      if (!in_frame) begin
        if (tx_data == 8'hA5) begin
          frame_start = $realtime;
          frame[0] = tx_data;
          position = 1;
          in_frame = 1'b1;
        end else if (tx_data !== 8'h00) begin
          fail($sformatf("tx_data %02x between frames", tx_data));
        end
      end else begin
        frame[position] = tx_data;
        position++;
        if (position == 2 && tx_data != 8'h5A)
          fail($sformatf("sync byte %02x", tx_data));
        if (position == FRAME_BYTES) begin
          in_frame = 1'b0;
          check_frame();
        end
      end
    end
  end

  // SHIFT MODE
  // In shift mode the host byte registers run on core_clk, so tx_data may
  // change only at a rising edge of core_clk. The frame on the host link is
  // cut by the chip reset that follows, so it is not judged. The shift leaves
  // scan data in every register, so rst_n falls while scan_mode still takes
  // it straight to every flop, and stays low until that reset releases it.
  realtime core_rise;
  bit      shift_check = 1'b0;
  int      shift_changes = 0;

  always @(posedge core_clk)
    core_rise = $realtime;

  always @(tx_data) begin
    if (shift_check) begin
      shift_changes++;
      if (core_clk !== 1'b1 || $realtime - core_rise > period_ns / 4.0)
        fail($sformatf("tx_data changed to %02x %0.3f ns after a core_clk rise in shift mode",
                       tx_data, $realtime - core_rise));
    end
  end

  task automatic shift_window(input longint start_ns, input longint end_ns);
    #(real'(start_ns) - $realtime);
    @(negedge core_clk);
    judging = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    shift_check = 1'b1;

    // A gate-level top shifts scan data past the slices' ports, and the slices, simulated as
    // their RTL, do not shift but run on it. Their assertions are off until the window's reset.
    $assertoff(0, dut);
    #(real'(end_ns) - $realtime);
    shift_check = 1'b0;
    if (shift_changes == 0)
      fail("no tx_data change in shift mode");
    rst_n = 1'b0;
    @(negedge core_clk);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    $asserton(0, dut);
  endtask

  // RUN
  initial begin
    longint end_ns;
    real    lowest;
    real    rate;
    real    window_us;
    for (int link = 0; link < 4; link++)
      rx_data[link] = 8'h00;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $readmemh({"tests/cases/chip_", test_name, "_stim.hex"}, stimulus);
    $readmemh({"tests/cases/chip_", test_name, "_frames.hex"}, expected);
    end_ns = longint'(stimulus[HEADER_END_NS]);
    frames_expected = int'(stimulus[HEADER_FRAMES]);
    if (end_ns == 0 || frames_expected > MAX_FRAMES) begin
      $display("ERROR no usable case for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
      forever #1000.0;
    end
    $display("test %s: %0d frames expected, %0d us", test_name,
             frames_expected, end_ns / 1000);

    // rst_n falls before the first core_clk edge while scan_mode bypasses the
    // reset synchronizers, because they power up at random. Every flop then
    // sees the fall as an edge, including those on tx_clk_div, which stops in
    // reset, and no slice runs or is checked on its power-up state. The release
    // stays at RESET_LEAD_CYCLES edges plus the case's reset, where the model
    // expects it.
    rst_n = 1'b1;
    scan_mode = 1'b1;
    fork
      begin
        #(period_ns / 4.0);
        rst_n = 1'b0;
        #(period_ns / 8.0);
        scan_mode = 1'b0;
        repeat (RESET_LEAD_CYCLES) @(posedge core_clk);
        reset_pulse(longint'(stimulus[HEADER_INITIAL_RESET]));
      end
    join_none

    if (stimulus[HEADER_SCAN_START] != 0) begin
      fork
        shift_window(longint'(stimulus[HEADER_SCAN_START]),
                     longint'(stimulus[HEADER_SCAN_END]));
      join_none
    end

    fork
      drive_link(0);
      drive_link(1);
      drive_link(2);
      drive_link(3);
    join_none

    #(real'(end_ns));
    if (in_frame)
      fail($sformatf("frame %0d still in progress at the end", frames_seen));
    if (frames_seen != frames_expected)
      fail($sformatf("%0d frames seen, %0d expected", frames_seen,
                     frames_expected));

    if (stimulus[HEADER_FLAGS][0]) begin
      window_us = real'(stimulus[HEADER_WINDOW_END] - stimulus[HEADER_WINDOW_START])
                  / 1000.0;
      lowest = 1.0e9;
      for (int link = 0; link < 4; link++) begin
        rate = real'(stimulus[HEADER_ACCEPTED + link]) / window_us;
        if (rate < lowest)
          lowest = rate;
      end
      if (errors != 0)
        lowest = 0.0;
      $display("FIGURE link_events_per_us %0.2f", lowest);

      // The 540-cycle figure holds only while every shot end reaches the pins
      // at least 550 core cycles after the previous one of its link.
      if (stimulus[HEADER_FLAGS][1])
        $display("FIGURE pass_cycles %0d", pass_longest);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
