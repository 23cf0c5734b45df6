// Frame check and event FIFO writer of one sensor link.
module trk_rx_framer (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        enable,       // link enable, synchronized to rx_clk
  input  logic [7:0]  rx_byte,
  input  logic        byte_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] word,         // bits [27:24] are ignored by every kind
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        word_valid,
  input  logic        word_legal,
  input  logic        lost,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [31:0] fifo_entry
);

  localparam logic [3:0]  KIND_SHOT_START = 4'h1;
  localparam logic [3:0]  KIND_EVENT      = 4'h2;
  localparam logic [3:0]  KIND_SHOT_END   = 4'h3;
  localparam logic [3:0]  KIND_CFG_HEAD   = 4'h8;
  localparam logic [3:0]  KIND_CFG_DATA   = 4'h9;
  localparam logic [3:0]  KIND_CFG_END    = 4'hA;

  // RUNNING CRC
  logic [15:0] crc;
  logic [15:0] crc_seed;
  logic [15:0] crc_next;
  logic        covered;       // the word in flight is under the frame CRC
  logic        byte_covered;
  logic [3:0]  byte_kind;

  assign byte_kind    = rx_byte[7:4];
  assign byte_covered = byte_first ? (byte_kind == KIND_SHOT_START || byte_kind == KIND_EVENT) : covered;

  // Every SHOT_START restarts the CRC. A false start makes the frame bad anyway.
  assign crc_seed = (byte_first && byte_kind == KIND_SHOT_START) ? 16'hFFFF : crc;

  trk_crc16 u_crc (
    .crc_in  (crc_seed),
    .byte_in (rx_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc     <= 16'hFFFF;
      covered <= 1'b0;
    end else begin
      covered <= byte_covered;
      if (byte_covered) begin
        crc <= crc_next;
      end
    end
  end

  // FRAME STATE
  logic        frame_open;
  logic        frame_bad;
  logic [15:0] frame_shot;
  logic [15:0] last_shot;
  logic [11:0] dropped;
  logic        pending_valid;
  logic [31:0] pending_entry;

  logic        next_open;
  logic        next_bad;
  logic [15:0] next_shot;
  logic [15:0] next_last_shot;
  logic        drop_event;
  logic        clear_dropped;
  logic        emit;
  logic        emit_end;
  logic [31:0] emit_entry;
  logic        next_pending_valid;

  logic [3:0]  kind;
  logic        crc_bad;
  logic [15:0] lost_shot;

  // An illegal word of a legal kind (IDLE off its phase) is left to the default rule.
  assign kind      = word_legal ? word[31:28] : 4'h0;
  assign crc_bad   = crc != word[15:0];
  assign lost_shot = last_shot + 16'd1;

  // WORD RULES
  always_comb begin
    next_open          = frame_open;
    next_bad           = frame_bad;
    next_shot          = frame_shot;
    next_last_shot     = last_shot;
    next_pending_valid = pending_valid;
    drop_event         = 1'b0;
    clear_dropped      = 1'b0;
    emit               = 1'b0;
    emit_end           = 1'b0;
    emit_entry         = {2'b00, 6'd0, word[23:0]};
    fifo_write         = 1'b0;
    fifo_entry         = emit_entry;

    if (pending_valid) begin
      // Words behind a waiting shot end are dropped.
      fifo_entry = pending_entry;
      if (!fifo_full) begin
        fifo_write         = 1'b1;
        next_pending_valid = 1'b0;
      end
      if (word_valid && enable && kind == KIND_EVENT) begin
        drop_event = 1'b1;
      end
    end else if (word_valid) begin
      if (lost) begin
        if (frame_open) begin
          emit           = 1'b1;
          emit_end       = 1'b1;
          emit_entry     = {2'b10, 1'b0, dropped, 1'b1, frame_shot};
          next_open      = 1'b0;
          next_last_shot = frame_shot;
        end
      end else if (kind == KIND_CFG_HEAD || kind == KIND_CFG_DATA || kind == KIND_CFG_END) begin
        emit       = 1'b1;
        emit_entry = {2'b11, frame_open, 1'b0, kind, word[23:0]};
      end else if (enable) begin
        // Frame words of a disabled link are ignored, and the core side closes its frame.
        case (kind)
          KIND_SHOT_START: begin
            emit       = 1'b1;
            emit_entry = {2'b01, 14'd0, word[15:0]};
            next_open  = 1'b1;
            next_bad   = frame_open;
            next_shot  = word[15:0];
          end
          KIND_EVENT: begin
            emit       = frame_open;
            drop_event = !frame_open;
          end
          KIND_SHOT_END: begin
            emit     = 1'b1;
            emit_end = 1'b1;
            if (frame_open) begin
              emit_entry     = {2'b10, 1'b0, dropped, frame_bad || crc_bad, frame_shot};
              next_open      = 1'b0;
              next_last_shot = frame_shot;
            end else begin
              emit_entry     = {2'b10, 1'b0, dropped, 1'b1, lost_shot};
              next_last_shot = lost_shot;
            end
          end
          default: begin
            next_bad = frame_bad || !word_legal;
          end
        endcase
      end

      // FIFO FULL
      fifo_entry = emit_entry;
      if (emit && !fifo_full) begin
        fifo_write = 1'b1;
      end else if (emit && emit_end) begin
        next_pending_valid = 1'b1;
      end else if (emit) begin
        next_bad   = 1'b1;
        drop_event = kind == KIND_EVENT;
      end
      if (emit_end) begin
        clear_dropped = 1'b1;
      end
    end

    if (!enable) begin
      next_open = 1'b0;
    end
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open    <= 1'b0;
      frame_bad     <= 1'b0;
      frame_shot    <= '0;
      last_shot     <= 16'hFFFF;
      dropped       <= '0;
      pending_valid <= 1'b0;
    end else begin
      frame_open    <= next_open;
      frame_bad     <= next_bad;
      frame_shot    <= next_shot;
      last_shot     <= next_last_shot;
      pending_valid <= next_pending_valid;
      if (clear_dropped || !enable) begin
        dropped <= '0;
      end else if (drop_event && dropped != 12'hFFF) begin
        dropped <= dropped + 12'd1;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!pending_valid) begin
      pending_entry <= emit_entry;
    end
  end

endmodule
