`timescale 1ns / 1ps

module trk_slice_tb;

  // CASE FILE LAYOUT
  localparam int MEMORY_WORDS = 1 << 17;
  localparam int HEADER_WORDS = 8;
  localparam logic [63:0] MAGIC = 64'h54524B534C494345;
  localparam int MAX_ERRORS = 10;
  localparam int STALL_LIMIT = 20000;
  localparam int SWEEP_LIMIT = 2000;
  localparam int SKID_ENTRIES = 8;          // interface: event port skid buffer
  localparam real CLOCK_TO_Q_NS = 0.05;     // reset synchronizer output delay

  // COMMAND CODES
  localparam logic [7:0] OP_END        = 8'h00;
  localparam logic [7:0] OP_EVENT      = 8'h01;
  localparam logic [7:0] OP_MARKER     = 8'h02;
  localparam logic [7:0] OP_CFG        = 8'h03;
  localparam logic [7:0] OP_WAIT       = 8'h04;
  localparam logic [7:0] OP_TAKE       = 8'h05;
  localparam logic [7:0] OP_WAIT_DONE  = 8'h06;
  localparam logic [7:0] OP_RESET      = 8'h07;
  localparam logic [7:0] OP_WAIT_READY = 8'h08;
  localparam logic [7:0] OP_CHECK      = 8'h09;
  localparam logic [7:0] OP_WINDOW     = 8'h0A;
  localparam logic [7:0] OP_POLICY     = 8'h0B;

  // DUT PORTS
  logic        core_clk;
  logic        rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic        scan_in;
  logic        scan_out;
  logic        evt_valid;
  logic        evt_ready;
  logic        evt_marker;
  logic        evt_bad;
  logic [7:0]  evt_pixel;
  logic [13:0] evt_ts;
  logic [15:0] evt_shot;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        snap_take;
  logic        snap_valid;
  logic [7:0]  snap_addr;
  logic [47:0] snap_data;
  logic        sts_ready;
  logic        sts_pass_done;
  logic [15:0] sts_pass_shot;
  logic        sts_pass_bad;
  logic        sts_pass_capture;
  logic [9:0]  sts_pass_cycles;
  logic        sts_snap_skip;
  logic        sts_cfg_full;
  logic        sts_cfg_drop;

  trk_slice dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_marker       (evt_marker),
    .evt_bad          (evt_bad),
    .evt_pixel        (evt_pixel),
    .evt_ts           (evt_ts),
    .evt_shot         (evt_shot),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .snap_take        (snap_take),
    .snap_valid       (snap_valid),
    .snap_addr        (snap_addr),
    .snap_data        (snap_data),
    .sts_ready        (sts_ready),
    .sts_pass_done    (sts_pass_done),
    .sts_pass_shot    (sts_pass_shot),
    .sts_pass_bad     (sts_pass_bad),
    .sts_pass_capture (sts_pass_capture),
    .sts_pass_cycles  (sts_pass_cycles),
    .sts_snap_skip    (sts_snap_skip),
    .sts_cfg_full     (sts_cfg_full),
    .sts_cfg_drop     (sts_cfg_drop)
  );

  // BENCH STATE
  logic [63:0] case_words [MEMORY_WORDS];
  string       test_name;
  real         period_ns;

  int unsigned command_count;
  int unsigned pass_count;
  int unsigned snap_count;
  int unsigned pass_base;
  int unsigned snap_base;
  longint unsigned cycle_limit;

  longint unsigned cycle;          // current cycle, counted at posedge
  int unsigned pass_pointer;       // next expected pass result
  int unsigned snap_pointer;       // next expected snapshot word
  int unsigned errors;
  int unsigned skip_count;
  int unsigned drop_count;
  bit          reset_acted;
  bit          ready_seen;
  bit          trace;
  int unsigned since_release;      // cycles since rst_n rose
  bit          finished;

  logic [2:0]  ready_history;      // evt_ready in the three cycles before this one
  logic [2:0]  port_history;       // the same, seen by the input monitor
  bit          allowed;
  bit          cfg_with_event;     // drive cfg_word with the next event
  logic [63:0] cfg_word;
  int unsigned gap_percent;
  int unsigned stop_percent;

  // Markers taken at the port and not yet matched by sts_pass_done.
  longint unsigned marker_cycle [$];
  bit              marker_held [$];
  int unsigned     taken_markers;
  int unsigned     held_markers;
  int unsigned     skid_words [3];  // by cycles since evt_ready fell: none, one, two
  int unsigned     done_passes;

  int          cycles_seen;
  longint      longest_pass;        // from cycle 0, as sts_pass_cycles gives it
  longint      longest_port_span;   // from the marker at the pins
  bit          window_open;
  longint unsigned window_start;
  longint unsigned window_events;
  real         window_rate;
  bit          window_measured;

  // REPORTING
  function automatic void fail(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCK
  initial begin
    longint unsigned edges;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.273;
    end
    core_clk = 1'b0;
    edges = 0;
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // INPUT MONITOR
  always @(posedge core_clk) begin
    if (evt_valid && (!rst_n || port_history == 3'b000)) begin
      fail("bench drove evt_valid against the port protocol");
    end
    port_history = rst_n ? {port_history[1:0], evt_ready} : 3'b000;
    if (trace && rst_n && evt_valid) begin
      $display("TRACE %0d taken %s pixel %0d ts %0d shot %0d bad %0d", cycle,
               evt_marker ? "marker" : "event", evt_pixel, evt_ts, evt_shot, evt_bad);
    end
    if (trace && rst_n && cfg_valid) begin
      $display("TRACE %0d cfg %0h %0h", cycle, cfg_addr, cfg_data);
    end
    if (rst_n && evt_valid) begin
      if (evt_marker) begin
        marker_cycle.push_back(cycle);
        marker_held.push_back(taken_markers != done_passes);
        held_markers += (taken_markers != done_passes) ? 1 : 0;
        taken_markers++;
      end else if (window_open) begin
        window_events++;
      end
    end
    cycle++;
    if (!rst_n) begin
      reset_acted = 1'b1;
    end
    if (cycle > cycle_limit && cycle_limit != 0 && !finished) begin
      fail("watchdog: run exceeds its cycle limit");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // OUTPUT MONITOR
  always @(negedge core_clk) begin
    if (!rst_n) begin
      if (reset_acted) begin
        if (evt_ready || sts_ready || snap_valid || sts_pass_done || sts_snap_skip
            || sts_cfg_drop || sts_cfg_full) begin
          fail($sformatf("outputs active in reset: ready %b sts_ready %b snap %b done %b skip %b drop %b full %b",
                         evt_ready, sts_ready, snap_valid, sts_pass_done, sts_snap_skip,
                         sts_cfg_drop, sts_cfg_full));
        end
      end
      ready_seen = 1'b0;
      since_release = 0;
    end else if (reset_acted) begin
      if (since_release < 256 && (evt_ready || sts_ready)) begin
        fail($sformatf("ready %0d cycles after reset, during the clear sweep", since_release));
      end
      since_release++;
      if (ready_seen && !sts_ready) begin
        fail("sts_ready fell without a reset");
      end
      ready_seen = ready_seen | sts_ready;
      if (snap_valid) begin
        check_snapshot();
      end
      if (sts_pass_done) begin
        if (trace) begin
          $display("TRACE %0d done shot %0d bad %0d capture %0d cycles %0d", cycle,
                   sts_pass_shot, sts_pass_bad, sts_pass_capture, sts_pass_cycles);
        end
        check_pass();
      end
      if (sts_snap_skip) begin
        skip_count++;
      end
      if (sts_cfg_drop) begin
        drop_count++;
      end
    end
  end

  task automatic check_snapshot();
    logic [63:0] expected;
    if (snap_pointer >= snap_count) begin
      fail($sformatf("unexpected snapshot word, pixel %0d data %012h", snap_addr, snap_data));
      return;
    end
    expected = case_words[snap_base + snap_pointer];
    if (snap_addr !== expected[55:48] || snap_data !== expected[47:0]) begin
      fail($sformatf("snapshot word %0d: expected pixel %0d data %012h, seen pixel %0d data %012h",
                     snap_pointer, expected[55:48], expected[47:0], snap_addr, snap_data));
    end
    snap_pointer++;
  endtask

  task automatic check_pass();
    logic [63:0] expected;
    longint      span;
    bit          held;
    if (pass_pointer >= pass_count) begin
      fail($sformatf("unexpected pass done, shot %0d", sts_pass_shot));
      return;
    end
    expected = case_words[pass_base + pass_pointer];
    if (sts_pass_shot !== expected[15:0] || sts_pass_bad !== expected[16]
        || sts_pass_capture !== expected[17]) begin
      fail($sformatf("pass %0d: expected shot %0d bad %0d capture %0d, seen shot %0d bad %0d capture %0d",
                     pass_pointer, expected[15:0], expected[16], expected[17],
                     sts_pass_shot, sts_pass_bad, sts_pass_capture));
    end
    if (snap_pointer < int'(expected[63:44])) begin
      fail($sformatf("pass %0d done with %0d snapshot words of earlier passes missing",
                     pass_pointer, int'(expected[63:44]) - snap_pointer));
    end

    // Pass length
    if (sts_pass_cycles > 10'd530 || sts_pass_cycles < 10'd514 || sts_pass_cycles[0]) begin
      fail($sformatf("sts_pass_cycles %0d is not an even cycle from 514 to 530", sts_pass_cycles));
    end
    if (cycles_seen < 0) begin
      cycles_seen = int'(sts_pass_cycles);
    end else if (cycles_seen != int'(sts_pass_cycles)) begin
      fail($sformatf("sts_pass_cycles changed from %0d to %0d", cycles_seen, sts_pass_cycles));
    end
    if (marker_cycle.size() == 0) begin
      fail("pass done with no marker taken");
    end else begin
      span = longint'(cycle) - longint'(marker_cycle.pop_front());
      held = marker_held.pop_front();
      // A pass counts from its cycle 0, when the marker leaves the skid buffer. From the
      // pins that is one cycle for the input register plus two cycles for each of at most
      // eight events queued ahead of it, so the port span brackets sts_pass_cycles.
      if (!held) begin
        if (span < longint'(sts_pass_cycles) + 2) begin
          fail($sformatf("pass done %0d cycles after its marker, sts_pass_cycles %0d",
                         span, sts_pass_cycles));
        end
        if (span > longint'(sts_pass_cycles) + 2 + 2 * SKID_ENTRIES) begin
          fail($sformatf("pass done %0d cycles after its marker, more than the skid buffer explains for sts_pass_cycles %0d",
                         span, sts_pass_cycles));
        end
        if (span - 1 > longest_port_span) begin
          longest_port_span = span - 1;
        end
      end
      if (longint'(sts_pass_cycles) > longest_pass) begin
        longest_pass = longint'(sts_pass_cycles);
      end
    end
    done_passes++;
    pass_pointer++;
  endtask

  // EVENT PORT DRIVER
  task automatic next_cycle();
    @(negedge core_clk);
    evt_valid = 1'b0;
    cfg_valid = 1'b0;
    evt_marker = 1'($urandom);
    evt_bad = 1'($urandom);
    evt_pixel = 8'($urandom);
    evt_ts = 14'($urandom);
    evt_shot = 16'($urandom);
    cfg_addr = 4'($urandom);
    cfg_data = 16'($urandom);
    allowed = rst_n && ready_history != 3'b000;
    ready_history = {ready_history[1:0], evt_ready && rst_n};
  endtask

  task automatic send_word(input logic [63:0] command);
    int unsigned waited;
    repeat (int'(command[55:48])) begin
      next_cycle();
    end
    waited = 0;
    forever begin
      next_cycle();
      // Random bubbles, and stops inside the allowance after ready falls.
      if (allowed && ($urandom_range(99, 0) >= gap_percent)
          && (ready_history[1] || ($urandom_range(99, 0) >= stop_percent))) begin
        break;
      end
      waited++;
      if (waited > STALL_LIMIT) begin
        fail("watchdog: event port stalled");
        $display("BENCH FAIL");
        $finish;
      end
    end
    evt_valid = 1'b1;
    if (cfg_with_event) begin
      cfg_valid = 1'b1;
      cfg_addr = cfg_word[19:16];
      cfg_data = cfg_word[15:0];
      cfg_with_event = 1'b0;
    end
    if (!ready_history[1]) begin
      skid_words[ready_history[2] ? 1 : 2]++;
    end else begin
      skid_words[0]++;
    end
    evt_marker = (command[63:56] == OP_MARKER);
    if (evt_marker) begin
      evt_bad = command[16];
      evt_shot = command[15:0];
    end else begin
      evt_pixel = command[29:22];
      evt_ts = command[13:0];
    end
  endtask

  // RESET
  task automatic apply_reset(input logic [63:0] command);
    int unsigned length;
    length = (command[15:0] == 0) ? 1 : int'(command[15:0]);
    if (rst_n) begin
      if (command[16]) begin
        @(negedge core_clk);
        #(period_ns * 0.2);
        rst_n = 1'b0;
      end else begin
        @(posedge core_clk);
        #(CLOCK_TO_Q_NS);
        rst_n = 1'b0;
        @(negedge core_clk);
      end
    end
    evt_valid = 1'b0;
    cfg_valid = 1'b0;
    ready_history = 3'b000;
    ready_seen = 1'b0;
    since_release = 0;
    pass_pointer = int'(command[32:17]);
    snap_pointer = int'(command[55:36]);
    marker_cycle.delete();
    marker_held.delete();
    taken_markers = 0;
    done_passes = 0;
    skip_count = 0;
    drop_count = 0;
    window_open = 1'b0;
    // Commits driven in reset must be ignored.
    for (int remaining = length - 1; remaining >= 0; remaining--) begin
      if (command[33]) begin
        cfg_valid = 1'b1;
        cfg_addr = remaining[0] ? 4'hF : 4'h7;
        cfg_data = 16'hFFFF;
      end
      @(posedge core_clk);
    end
    #(CLOCK_TO_Q_NS);
    cfg_valid = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int unsigned waited;
    waited = 0;
    while (!(sts_ready && evt_ready)) begin
      next_cycle();
      waited++;
      if (waited > SWEEP_LIMIT) begin
        fail("watchdog: sts_ready never rose");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic wait_done(input int unsigned target);
    int unsigned waited;
    waited = 0;
    while (pass_pointer < target) begin
      next_cycle();
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("watchdog: pass %0d never finished", pass_pointer));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic check_status(input logic [63:0] command);
    if (command[8] && sts_cfg_full !== command[0]) begin
      fail($sformatf("sts_cfg_full expected %0d seen %0d", command[0], sts_cfg_full));
    end
    if (command[48] && drop_count != int'(command[31:16])) begin
      fail($sformatf("dropped commits expected %0d seen %0d", command[31:16], drop_count));
    end
    if (command[49] && skip_count != int'(command[47:32])) begin
      fail($sformatf("skipped captures expected %0d seen %0d", command[47:32], skip_count));
    end
  endtask

  // SEQUENCER
  initial begin
    logic [63:0] command;
    string       path;

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 1'b0;
    evt_valid = 1'b0;
    evt_marker = 1'b0;
    evt_bad = 1'b0;
    evt_pixel = '0;
    evt_ts = '0;
    evt_shot = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    snap_take = 1'b0;
    cycle = 0;
    cycle_limit = 0;
    pass_pointer = 0;
    snap_pointer = 0;
    errors = 0;
    skip_count = 0;
    drop_count = 0;
    reset_acted = 1'b0;
    ready_seen = 1'b0;
    finished = 1'b0;
    trace = $test$plusargs("trace");
    since_release = 0;
    ready_history = 3'b000;
    port_history = 3'b000;
    cfg_with_event = 1'b0;
    cfg_word = '0;
    gap_percent = 0;
    stop_percent = 0;
    taken_markers = 0;
    done_passes = 0;
    held_markers = 0;
    skid_words[0] = 0;
    skid_words[1] = 0;
    skid_words[2] = 0;
    cycles_seen = -1;
    longest_pass = -1;
    longest_port_span = -1;
    window_open = 1'b0;
    window_events = 0;
    window_start = 0;
    window_rate = 0.0;
    window_measured = 1'b0;
    for (int index = 0; index < HEADER_WORDS; index++) begin
      case_words[index] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/slice_", test_name, ".hex"};
    $readmemh(path, case_words);
    if (case_words[0] !== MAGIC) begin
      $display("ERROR: %s is missing or not a slice case file", path);
      $display("BENCH FAIL");
      $finish;
    end
    command_count = int'(case_words[1]);
    pass_count = int'(case_words[2]);
    snap_count = int'(case_words[3]);
    cycle_limit = case_words[4];
    pass_base = HEADER_WORDS + command_count;
    snap_base = pass_base + pass_count;

    for (int unsigned index = 0; index < command_count; index++) begin
      command = case_words[HEADER_WORDS + index];
      case (command[63:56])
        OP_EVENT, OP_MARKER: send_word(command);
        OP_CFG: begin
          if (command[24]) begin
            cfg_with_event = 1'b1;
            cfg_word = command;
          end else begin
            next_cycle();
            cfg_valid = 1'b1;
            cfg_addr = command[19:16];
            cfg_data = command[15:0];
          end
        end
        OP_WAIT: begin
          repeat (int'(command[31:0])) begin
            next_cycle();
          end
        end
        OP_TAKE: snap_take = command[0];
        OP_WAIT_DONE: wait_done(int'(command[31:0]));
        OP_RESET: apply_reset(command);
        OP_WAIT_READY: wait_ready();
        OP_CHECK: check_status(command);
        OP_WINDOW: begin
          if (command[0]) begin
            window_open = 1'b1;
            window_start = cycle;
            window_events = 0;
          end else if (window_open) begin
            window_open = 1'b0;
            window_rate = 1000.0 * real'(window_events) / real'(cycle - window_start);
            window_measured = 1'b1;
          end
        end
        OP_POLICY: begin
          gap_percent = int'(command[7:0]);
          stop_percent = int'(command[15:8]);
        end
        OP_END: break;
        default: begin
          fail($sformatf("unknown command %016h", command));
        end
      endcase
    end

    // End of run
    repeat (40) begin
      next_cycle();
    end
    finished = 1'b1;
    if (pass_pointer != pass_count) begin
      fail($sformatf("%0d of %0d passes seen", pass_pointer, pass_count));
    end
    if (snap_pointer != snap_count) begin
      fail($sformatf("%0d of %0d snapshot words seen", snap_pointer, snap_count));
    end
    $display("passes %0d, snapshot words %0d, skipped captures %0d, dropped commits %0d since the last reset",
             pass_pointer, snap_pointer, skip_count, drop_count);
    $display("words sent with ready low in the cycle before: %0d, in the two cycles before: %0d, markers held: %0d",
             skid_words[1], skid_words[2], held_markers);
    if (longest_pass >= 0) begin
      $display("pass length: sts_pass_cycles %0d, marker at the pins to last write %0d",
               cycles_seen, longest_port_span);
      $display("FIGURE pass_cycles %0d", longest_pass);
    end
    if (window_measured) begin
      $display("FIGURE events_per_kcycle %0.1f", window_rate);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
