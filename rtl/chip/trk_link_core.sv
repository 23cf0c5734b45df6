// Core-side tracker of one sensor link: FIFO reader, frame closer and status counts.
module trk_link_core #(
  parameter int LINK = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        link_enable,
  input  logic        link_reset_req,
  input  logic        slices_ready,
  input  logic        rx_stopped,
  input  logic        rx_aligned,      // synchronized
  input  logic        reset_ack,       // synchronized
  output logic        reset_request,   // level, held until reset_ack
  output logic        read_hold,       // FIFO read side in reset
  output logic        enable_q,        // registered link_enable, to the rx synchronizer
  input  logic        fifo_empty,
  input  logic [31:0] fifo_entry,
  output logic        fifo_read,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic        evt_marker,
  output logic        evt_bad,
  output logic [7:0]  evt_pixel,
  output logic [13:0] evt_ts,
  output logic [15:0] evt_shot,
  output logic        cfg_entry_valid,
  output logic [29:0] cfg_entry,
  output logic        link_running,
  input  logic        pass_done,
  input  logic        stat_clear,
  output logic [15:0] stat_dropped,
  output logic [15:0] stat_bad,
  output logic [15:0] stat_pass_max
);

  // The FIFO read is taken as the start of a pass. Pin to read is at most 7 cycles
  // (two rx_clk cycles to the write, one cycle of phase, two synchronizer stages with
  // one lost to metastability, the registered empty flag), less 2 return registers on
  // sts_pass_done.
  localparam logic [15:0] PASS_OFFSET = 16'd5;
  localparam logic [1:0]  LINK_BITS   = 2'(LINK);

  // CONTROL INPUTS
  logic reset_req_q;

  // Registered here to keep the top's paths short and to drive a synchronizer from a flop.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable_q    <= 1'b0;
      reset_req_q <= 1'b0;
    end else begin
      enable_q    <= link_enable;
      reset_req_q <= link_reset_req;
    end
  end

  // LINK RESET HANDSHAKE
  logic reset_release;
  logic reset_repeat;
  logic reset_start;
  logic reset_busy;
  logic link_down;

  assign reset_start = !reset_request && !reset_release && (reset_req_q || rx_stopped);
  assign reset_busy  = reset_request || reset_release;
  assign link_down   = !enable_q || reset_busy || reset_req_q || rx_stopped;
  assign read_hold   = reset_request;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_request <= 1'b0;
      reset_release <= 1'b0;
      reset_repeat  <= 1'b0;
    end else if (reset_start) begin
      reset_request <= 1'b1;
    end else if (reset_request) begin
      if (reset_ack) begin
        reset_request <= 1'b0;
        reset_release <= 1'b1;
      end
    end else if (reset_release) begin
      // A request that meets the release phase runs the handshake once more.
      if (!reset_ack) begin
        reset_release <= 1'b0;
        reset_request <= reset_repeat || reset_req_q || rx_stopped;
        reset_repeat  <= 1'b0;
      end else if (reset_req_q) begin
        reset_repeat <= 1'b1;
      end
    end
  end

  // HEAD ENTRY
  logic        head_valid;
  logic [31:0] head_entry;
  logic [15:0] head_stamp;
  logic        head_take;
  logic        is_event;
  logic        is_start;
  logic        is_end;
  logic        is_config;
  logic        forward_event;
  logic        forward_end;
  logic        ready_q;
  logic        marker_room;
  logic        insert;
  logic        issue_marker;
  logic [1:0]  outstanding;
  logic [15:0] timer;

  logic        armed;
  logic        frame_open;
  logic [15:0] open_shot;
  logic        abort;

  assign is_event  = head_entry[31:30] == 2'b00;
  assign is_start  = head_entry[31:30] == 2'b01;
  assign is_end    = head_entry[31:30] == 2'b10;
  assign is_config = head_entry[31:30] == 2'b11;

  assign forward_event = is_event && armed && !link_down && head_entry[23:22] == LINK_BITS;
  assign forward_end   = is_end && armed && !link_down;
  assign marker_room   = ready_q && outstanding != 2'd2;

  // A pending bad end goes first, so nothing behind it passes. A starting link reset
  // clears the head entry, which must then not be taken, or it would be counted.
  always_comb begin
    if (!head_valid || abort || reset_start) begin
      head_take = 1'b0;
    end else if (forward_event) begin
      head_take = ready_q;
    end else if (forward_end) begin
      head_take = marker_room;
    end else begin
      head_take = 1'b1;
    end
  end

  assign insert       = abort && marker_room;
  assign issue_marker = insert || (head_take && forward_end);
  assign fifo_read    = !fifo_empty && !reset_busy && !reset_start && (!head_valid || head_take);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (reset_start) begin
      head_valid <= 1'b0;
    end else if (fifo_read) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      head_entry <= fifo_entry;
      head_stamp <= timer;
    end
  end

  // FRAME STATE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed      <= 1'b0;
      frame_open <= 1'b0;
      open_shot  <= '0;
      abort      <= 1'b0;
    end else begin
      if (insert) begin
        abort <= 1'b0;
      end
      if (link_down) begin
        armed <= 1'b0;
        if (frame_open) begin
          frame_open <= 1'b0;
          abort      <= 1'b1;
        end
      end else if (head_take && is_start && (armed || slices_ready)) begin
        armed      <= 1'b1;
        frame_open <= 1'b1;
        open_shot  <= head_entry[15:0];
      end else if (head_take && forward_end) begin
        frame_open <= 1'b0;
      end
    end
  end

  // EVENT PORT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_q    <= 1'b0;
      evt_valid  <= 1'b0;
      evt_marker <= 1'b0;
      evt_bad    <= 1'b0;
    end else begin
      ready_q    <= evt_ready;
      evt_valid  <= insert || (head_take && (forward_event || forward_end));
      evt_marker <= insert || is_end;
      evt_bad    <= insert || head_entry[16];
    end
  end

  always_ff @(posedge core_clk) begin
    evt_pixel <= head_entry[21:14];
    evt_ts    <= head_entry[13:0];
    evt_shot  <= insert ? open_shot : head_entry[15:0];
  end

  // CONFIGURATION ENTRIES
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_entry_valid <= 1'b0;
    end else begin
      cfg_entry_valid <= head_take && is_config;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_take && is_config) begin
      cfg_entry <= head_entry[29:0];
    end
  end

  // STATUS
  logic [11:0] dropped_step;
  logic [16:0] dropped_sum;
  logic        bad_step;

  always_comb begin
    dropped_step = '0;
    if (head_take && is_end) begin
      dropped_step = head_entry[28:17];
    end else if (head_take && is_event && !forward_event) begin
      dropped_step = 12'd1;
    end
  end

  assign dropped_sum = {1'b0, stat_dropped} + {5'd0, dropped_step};
  assign bad_step    = insert || (head_take && forward_end && head_entry[16]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_running <= 1'b0;
      stat_dropped <= '0;
      stat_bad     <= '0;
    end else begin
      link_running <= enable_q && rx_aligned && !rx_stopped;

      if (stat_clear) begin
        stat_dropped <= {4'd0, dropped_step};
      end else if (dropped_sum[16]) begin
        stat_dropped <= 16'hFFFF;
      end else begin
        stat_dropped <= dropped_sum[15:0];
      end

      if (stat_clear) begin
        stat_bad <= {15'd0, bad_step};
      end else if (bad_step && stat_bad != 16'hFFFF) begin
        stat_bad <= stat_bad + 16'd1;
      end
    end
  end

  // PASS TELEMETRY
  logic        pop;
  logic [15:0] stamp_old;
  logic [15:0] stamp_new;
  logic        timed_in;
  logic        timed_old;
  logic        timed_new;
  logic        elapsed_valid;
  logic [15:0] elapsed;
  logic [16:0] pass_sum;
  logic [15:0] pass_length;

  // At most two markers are outstanding: one in a pass and one held at the slice.
  // An inserted bad end has no marker at the pins, so its pass keeps its place in
  // the queue and is left out of the longest-pass figure.
  assign pop      = pass_done && outstanding != 2'd0;
  assign timed_in = !insert;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timer       <= '0;
      outstanding <= '0;
    end else begin
      timer <= timer + 16'd1;
      if (issue_marker && !pop) begin
        outstanding <= outstanding + 2'd1;
      end else if (pop && !issue_marker) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timed_old <= 1'b0;
      timed_new <= 1'b0;
    end else begin
      if (pop) begin
        timed_old <= timed_new;
      end
      if (issue_marker && (outstanding == 2'd0 || (outstanding == 2'd1 && pop))) begin
        timed_old <= timed_in;
      end else if (issue_marker) begin
        timed_new <= timed_in;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      stamp_old <= stamp_new;
    end
    if (issue_marker && (outstanding == 2'd0 || (outstanding == 2'd1 && pop))) begin
      stamp_old <= head_stamp;
    end else if (issue_marker) begin
      stamp_new <= head_stamp;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      elapsed_valid <= 1'b0;
    end else begin
      elapsed_valid <= pop && timed_old;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      elapsed <= timer - stamp_old;
    end
  end

  assign pass_sum    = {1'b0, elapsed} + {1'b0, PASS_OFFSET};
  assign pass_length = pass_sum[16] ? 16'hFFFF : pass_sum[15:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_pass_max <= '0;
    end else if (stat_clear) begin
      stat_pass_max <= elapsed_valid ? pass_length : 16'd0;
    end else if (elapsed_valid && pass_length > stat_pass_max) begin
      stat_pass_max <= pass_length;
    end
  end

endmodule
