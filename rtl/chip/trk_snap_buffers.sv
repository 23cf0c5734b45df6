// Snapshot buffers, capture bookkeeping, frame start and status counts.
module trk_snap_buffers (
  input  logic             clk,
  input  logic             rst_n,

  // from the slices, snap_* from the slice pins, the rest registered at the top
  input  logic [3:0]       snap_valid,
  input  logic [3:0][7:0]  snap_addr,
  input  logic [3:0][47:0] snap_data,
  input  logic [3:0]       pass_done,
  input  logic [3:0][15:0] pass_shot,
  input  logic [3:0]       pass_capture,
  input  logic [3:0]       snap_skip,
  input  logic [3:0]       cfg_drop,
  output logic [3:0]       snap_take,

  input  logic [3:0]       link_enable,
  input  logic [3:0]       link_running,
  input  logic [1:0]       packet_drops,    // from the configuration unit

  // host transmitter
  input  logic             tx_clk_div,
  input  logic             divider,         // tx_clk_div rises at the next edge when low
  input  logic             frame_active,
  input  logic [2:0]       read_slice,      // slice of the next buffer read, 4 when done
  input  logic             read_enable,
  input  logic [9:0]       read_address,
  input  logic             word_load,       // tx_clk_div domain
  input  logic             word_shift,
  output logic             north_selected,  // the current word is in the north data stage
  output logic [7:0]       byte_south,
  output logic [7:0]       byte_north,
  output logic             frame_start,     // two core cycles around one tx_clk_div edge
  output logic             stat_clear,
  output logic [15:0]      frame_shot,
  output logic [3:0]       frame_fresh,
  output logic [3:0]       frame_written,
  output logic [3:0][7:0]  skip_count,
  output logic [3:0][7:0]  cfg_drop_count
);

  // A pass that sampled snap_take just before it fell shows its first snapshot word within this time.
  localparam int GUARD_CYCLES = 32;
  localparam logic [10:0] WAIT_LAST = 11'd2047;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_HOLD,
    FRAME_SEND
  } frame_state_t;

  // BUFFERS
  // A read crosses the die through one pipeline register in each direction, because buffers 0 and 1
  // stand about 2 mm from the host transmitter. The data stage is shared by the two buffers of each
  // strip, south (0 and 3) and north (1 and 2), and a word reaches it five core cycles after its
  // read is issued, one cycle ahead of the host's load. The payload word is then loaded and shifted
  // on tx_clk_div beside each data stage, so only its top byte runs along the east strip to the host.
  logic [3:0][47:0] buffer_data;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic        read_this;
    logic        read_pipe_enable;
    logic [7:0]  read_pipe_address;
    logic        read_request_enable;     // at the buffer's pins
    logic [7:0]  read_request_address;

    // Request stages
    assign read_this = read_enable && (read_address[9:8] == 2'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pipe_enable    <= 1'b0;
        read_request_enable <= 1'b0;
      end else begin
        read_pipe_enable    <= read_this;
        read_request_enable <= read_pipe_enable;
      end
    end

    // The address stages load only for their own buffer. Synthesis would otherwise merge the four
    // equal copies into one register, which cannot stand beside every buffer.
    always_ff @(posedge clk) begin
      if (read_this) begin
        read_pipe_address <= read_address[7:0];
      end
      if (read_pipe_enable) begin
        read_request_address <= read_pipe_address;
      end
    end

    trk_sram_256x48 u_buffer (
      .clk          (clk),
      .write_enable (snap_valid[k] && !read_request_enable),
      .read_enable  (read_request_enable),
      .address      (read_request_enable ? read_request_address : snap_addr[k]),
      .write_data   (snap_data[k]),
      .read_data    (buffer_data[k])
    );
  end

  // READ SELECT
  // The buffer number follows each read through the five stages that its data takes.
  logic [4:0][1:0] read_select;

  always_ff @(posedge clk) begin
    read_select <= {read_select[3:0], read_address[9:8]};
  end

  // Data stage, one register for each strip's pair of buffers
  logic [47:0] read_pipe_south;
  logic [47:0] read_pipe_north;

  always_ff @(posedge clk) begin
    read_pipe_south <= (read_select[3] == 2'd3) ? buffer_data[3] : buffer_data[0];
    read_pipe_north <= (read_select[3] == 2'd2) ? buffer_data[2] : buffer_data[1];
  end

  assign north_selected = read_select[4][0] ^ read_select[4][1];

  // PAYLOAD WORDS
  // Both pairs load at every host load, and the host keeps north_selected from that edge to pick a byte.
  logic [47:0] word_south;
  logic [47:0] word_north;

  always_ff @(posedge tx_clk_div) begin
    if (word_load) begin
      word_south <= read_pipe_south;
      word_north <= read_pipe_north;
    end else if (word_shift) begin
      word_south <= {word_south[39:0], 8'h00};
      word_north <= {word_north[39:0], 8'h00};
    end
  end

  assign byte_south = word_south[47:40];
  assign byte_north = word_north[47:40];

  // BUFFER CONTENTS
  // A buffer is fresh for shot s when its last finished capture was s.
  logic [3:0]       capturing;
  logic [3:0]       written;
  logic [3:0][15:0] buffer_shot;
  logic [3:0]       finished;

  assign finished = pass_done & pass_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 4'h0;
      written   <= 4'h0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (pass_done[k]) begin
          capturing[k] <= 1'b0;
        end else if (snap_valid[k]) begin
          capturing[k] <= 1'b1;
        end
        if (finished[k]) begin
          written[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (finished[k]) begin
        buffer_shot[k] <= pass_shot[k];
      end
    end
  end

  // FIRST CAPTURE OF A NEW SHOT
  logic        pending;
  logic [15:0] pending_shot;
  logic [10:0] wait_count;
  logic        sent_once;
  logic [15:0] last_shot;
  logic        new_shot;
  logic [15:0] new_shot_number;
  logic        new_capture;       // new_shot one cycle later
  logic [15:0] new_capture_shot;
  logic        take_shot;
  logic        queued;            // a further shot waits behind the pending one
  logic [15:0] queued_shot;

  always_comb begin
    new_shot        = 1'b0;
    new_shot_number = pass_shot[0];
    for (int k = 3; k >= 0; k--) begin
      if (finished[k] && (!sent_once || (pass_shot[k] != last_shot))) begin
        new_shot        = 1'b1;
        new_shot_number = pass_shot[k];
      end
    end
  end

  // The pending shot is compared one cycle after the capture ends, so the path from the slices'
  // shot registers stays as short as a single compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_capture <= 1'b0;
    end else begin
      new_capture <= new_shot;
    end
  end

  always_ff @(posedge clk) begin
    new_capture_shot <= new_shot_number;
  end

  assign take_shot = new_capture && !(pending && (new_capture_shot == pending_shot));

  // EXPECTED SLICES
  // The set is taken when the first capture of a shot begins. A link enabled or
  // restarted later holds its markers until the next shot start, so its slice
  // cannot capture that shot and is not waited for.
  logic [3:0] expected;
  logic       capture_begins;

  assign capture_begins = !pending && (capturing == 4'h0) && (snap_valid != 4'h0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 4'h0;
    end else if (capture_begins) begin
      expected <= link_enable & link_running;
    end
  end

  // FRAME START RULE
  frame_state_t frame_state;
  logic [3:0]   shot_done;
  logic         all_done;
  logic         due;
  logic [4:0]   guard_count;
  logic         start_now;

  for (genvar k = 0; k < 4; k++) begin : g_done
    assign shot_done[k] = written[k] && (buffer_shot[k] == pending_shot);
  end

  assign all_done  = &(shot_done | ~(expected & link_enable & link_running));
  assign due       = pending && (all_done || (wait_count == WAIT_LAST));
  assign start_now = (frame_state == FRAME_HOLD)
                  && (guard_count == 5'd0)
                  && (capturing == 4'h0)
                  && !new_capture
                  && divider;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      wait_count  <= 11'd0;
      queued      <= 1'b0;
      sent_once   <= 1'b0;
      frame_state <= FRAME_IDLE;
      guard_count <= 5'd0;
      frame_start <= 1'b0;
      stat_clear  <= 1'b0;
    end else begin
      frame_start <= start_now || (frame_start && !divider);
      stat_clear  <= start_now;

      if (pending && (wait_count != WAIT_LAST)) begin
        wait_count <= wait_count + 11'd1;
      end

      // A shot that finishes while one is already queued gets no frame.
      if (!pending && take_shot) begin
        pending    <= 1'b1;
        wait_count <= 11'd0;
      end else if (!queued && take_shot) begin
        queued <= 1'b1;
      end

      case (frame_state)
        FRAME_IDLE: begin
          if (due) begin
            guard_count <= 5'(GUARD_CYCLES - 1);
            frame_state <= FRAME_HOLD;
          end
        end
        FRAME_HOLD: begin
          if (guard_count != 5'd0) begin
            guard_count <= guard_count - 5'd1;
          end
          // The queued shot keeps the wait count, which runs out while this frame is
          // sent, so its frame follows after the guard without waiting for slices.
          if (start_now) begin
            pending     <= queued;
            queued      <= 1'b0;
            sent_once   <= 1'b1;
            frame_state <= FRAME_SEND;
          end
        end
        FRAME_SEND: begin
          if (!frame_active && !frame_start) begin
            frame_state <= FRAME_IDLE;
          end
        end
        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!pending && take_shot) begin
      pending_shot <= new_capture_shot;
    end else if (!queued && take_shot) begin
      queued_shot <= new_capture_shot;
    end
    if (start_now) begin
      last_shot    <= pending_shot;
      pending_shot <= queued_shot;
    end
  end

  // Header fields, held for the transmitter until the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_shot    <= 16'h0000;
      frame_fresh   <= 4'h0;
      frame_written <= 4'h0;
    end else if (start_now) begin
      frame_shot    <= pending_shot;
      frame_fresh   <= shot_done;
      frame_written <= written;
    end
  end

  // SNAP TAKE
  // A buffer stays busy until the transmitter has issued its last read.
  logic [3:0] buffer_busy;

  for (genvar k = 0; k < 4; k++) begin : g_take
    assign buffer_busy[k] = (frame_state == FRAME_HOLD)
                         || ((frame_state == FRAME_SEND) && !(frame_active && (read_slice > 3'(k))));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_take <= 4'hF;
    end else begin
      snap_take <= ~buffer_busy;
    end
  end

  // STATUS COUNTS
  // The counts are taken at the end of the stat_clear cycle and restart there.
  for (genvar k = 0; k < 4; k++) begin : g_count
    logic [1:0] drop_increment;
    logic [8:0] drop_sum;

    if (k == 0) begin : g_link0
      assign drop_increment = 2'(cfg_drop[k]) + packet_drops;
    end else begin : g_other
      assign drop_increment = 2'(cfg_drop[k]);
    end

    assign drop_sum = 9'(cfg_drop_count[k]) + 9'(drop_increment);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skip_count[k]     <= 8'd0;
        cfg_drop_count[k] <= 8'd0;
      end else if (stat_clear) begin
        skip_count[k]     <= 8'(snap_skip[k]);
        cfg_drop_count[k] <= 8'(drop_increment);
      end else begin
        if (snap_skip[k] && (skip_count[k] != 8'hFF)) begin
          skip_count[k] <= skip_count[k] + 8'd1;
        end
        cfg_drop_count[k] <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
      end
    end
  end

endmodule
