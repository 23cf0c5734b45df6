// Configuration packet decoder, top registers and slice parameter delivery.
module trk_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // configuration entries of link 0
  input  logic        entry_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [29:0] entry,            // bit 28 is not defined
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]  slice_full,       // sts_cfg_full, registered at the top
  input  logic [3:0]  link_running,     // slices whose passes run

  // to every slice
  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [15:0] cfg_data,

  // top registers
  output logic [3:0]  link_enable,
  output logic [3:0]  link_reset_req,

  output logic [1:0]  packet_drops      // packets dropped in this cycle
);

  localparam logic [3:0] KIND_HEAD = 4'h8;
  localparam logic [3:0] KIND_DATA = 4'h9;
  localparam logic [3:0] KIND_END  = 4'hA;

  localparam int PARAMS = 9;
  // A slice shows a commit in sts_cfg_full a few cycles later, so the next full check waits.
  localparam int SETTLE_CYCLES = 8;

  // Field widths of R_MEAS .. P_INIT
  localparam int FIELD_WIDTH [PARAMS] = '{16, 11, 9, 14, 14, 4, 3, 16, 11};

  typedef enum logic [1:0] {
    PKT_IDLE,
    PKT_OPEN,
    PKT_ORPHAN
  } pkt_state_t;

  typedef enum logic [1:0] {
    ENG_IDLE,
    ENG_SEND,
    ENG_SETTLE
  } eng_state_t;

  // ENTRY REGISTER
  // Link 0 sits on the far edge, so the entry is registered before the decode.
  logic        entry_valid_q;
  logic        entry_inside_q;
  logic [27:0] entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_inside_q <= entry[29];
    entry_q        <= entry[27:0];
  end

  // ENTRY DECODE
  logic        inside_frame;
  logic [3:0]  kind;
  logic [7:0]  word_addr;
  logic [15:0] word_value;
  logic        is_head;
  logic        is_data;
  logic        is_end;

  assign inside_frame = entry_inside_q;
  assign kind         = entry_q[27:24];
  assign word_addr    = entry_q[23:16];
  assign word_value   = entry_q[15:0];
  assign is_head      = entry_valid_q && (kind == KIND_HEAD);
  assign is_data      = entry_valid_q && (kind == KIND_DATA);
  assign is_end       = entry_valid_q && (kind == KIND_END);

  // PACKET CRC
  // The entry drops word bits [27:24], which are zero in every configuration word.
  logic [15:0] crc;
  logic [15:0] crc_base;
  logic [15:0] crc_step0;
  logic [15:0] crc_step1;
  logic [15:0] crc_step2;
  logic [15:0] crc_step3;

  assign crc_base = is_head ? 16'hFFFF : crc;

  trk_crc16 u_crc0 (.crc_in(crc_base),  .byte_in({kind, 4'h0}),  .crc_out(crc_step0));
  trk_crc16 u_crc1 (.crc_in(crc_step0), .byte_in(entry_q[23:16]), .crc_out(crc_step1));
  trk_crc16 u_crc2 (.crc_in(crc_step1), .byte_in(entry_q[15:8]),  .crc_out(crc_step2));
  trk_crc16 u_crc3 (.crc_in(crc_step2), .byte_in(entry_q[7:0]),   .crc_out(crc_step3));

  always_ff @(posedge clk) begin
    if (is_head || is_data) begin
      crc <= crc_step3;
    end
  end

  // PACKET STATE
  pkt_state_t  pkt_state;
  logic        pkt_bad;                 // inside a frame, or n out of range
  logic [4:0]  pkt_expected;
  logic [4:0]  pkt_count;               // saturates at 17
  logic [15:0] pkt_shot;

  logic        stage_waiting;           // good packet waiting for the delivery engine
  logic        engine_idle;
  logic        stage_busy;
  logic        end_good;
  logic        start_packet;
  logic        head_count_ok;

  assign stage_busy    = stage_waiting && !engine_idle;
  assign start_packet  = is_head && !stage_busy;
  assign head_count_ok = (word_addr >= 8'd1) && (word_addr <= 8'd16);
  assign end_good      = is_end
                      && (pkt_state == PKT_OPEN)
                      && !pkt_bad
                      && !inside_frame
                      && (pkt_count == pkt_expected)
                      && (crc == word_value);

  // Drops found by the decoder
  logic decode_drop;

  always_comb begin
    decode_drop = 1'b0;
    if (is_head && (pkt_state == PKT_OPEN)) begin
      decode_drop = 1'b1;
    end
    if (is_head && stage_busy) begin
      decode_drop = 1'b1;
    end
    if (is_data && (pkt_state == PKT_IDLE)) begin
      decode_drop = 1'b1;
    end
    if (is_end && (pkt_state != PKT_ORPHAN) && !end_good) begin
      decode_drop = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_state    <= PKT_IDLE;
      pkt_bad      <= 1'b0;
      pkt_expected <= 5'd0;
      pkt_count    <= 5'd0;
    end else begin
      if (is_head) begin
        if (stage_busy) begin
          pkt_state <= PKT_ORPHAN;
        end else begin
          pkt_state    <= PKT_OPEN;
          pkt_bad      <= inside_frame || !head_count_ok;
          pkt_expected <= word_addr[4:0];
          pkt_count    <= 5'd0;
        end
      end

      if (is_data) begin
        if (pkt_state == PKT_IDLE) begin
          pkt_state <= PKT_ORPHAN;
        end
        if (pkt_state == PKT_OPEN) begin
          if (inside_frame) begin
            pkt_bad <= 1'b1;
          end
          if (pkt_count != 5'd17) begin
            pkt_count <= pkt_count + 5'd1;
          end
        end
      end

      if (is_end) begin
        pkt_state <= PKT_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet) begin
      pkt_shot <= word_value;
    end
  end

  // STAGING SET
  logic [PARAMS-1:0] stage_mask;
  logic [3:0]        stage_enable;
  logic              stage_enable_written;
  logic [3:0]        stage_reset;
  logic              stage_reset_written;
  logic              stage_write;

  assign stage_write = is_data && (pkt_state == PKT_OPEN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mask           <= '0;
      stage_enable_written <= 1'b0;
      stage_reset_written  <= 1'b0;
    end else if (start_packet) begin
      stage_mask           <= '0;
      stage_enable_written <= 1'b0;
      stage_reset_written  <= 1'b0;
    end else if (stage_write) begin
      for (int i = 0; i < PARAMS; i++) begin
        if (word_addr == 8'h10 + 8'(i)) begin
          stage_mask[i] <= 1'b1;
        end
      end
      if (word_addr == 8'h00) begin
        stage_enable_written <= 1'b1;
      end
      if (word_addr == 8'h01) begin
        stage_reset_written <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      if (word_addr == 8'h00) begin
        stage_enable <= word_value[3:0];
      end
      if (word_addr == 8'h01) begin
        stage_reset <= word_value[3:0];
      end
    end
  end

  // COMMIT
  logic apply;
  logic params_written;
  logic refuse;

  assign apply          = engine_idle && (end_good || stage_waiting);
  assign params_written = |stage_mask;
  assign refuse         = params_written && |(slice_full & link_running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_waiting <= 1'b0;
    end else if (end_good && !engine_idle) begin
      stage_waiting <= 1'b1;
    end else if (engine_idle) begin
      stage_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable    <= 4'hF;
      link_reset_req <= 4'h0;
      packet_drops   <= 2'd0;
    end else begin
      link_reset_req <= 4'h0;
      if (apply && !refuse) begin
        if (stage_enable_written) begin
          link_enable <= stage_enable;
        end
        if (stage_reset_written) begin
          link_reset_req <= stage_reset;
        end
      end
      packet_drops <= 2'(decode_drop) + 2'(apply && refuse);
    end
  end

  // DELIVERY ENGINE
  eng_state_t        engine_state;
  logic [15:0]       deliver_value [PARAMS];
  logic [PARAMS-1:0] deliver_mask;
  logic              start_delivery;
  logic [15:0]       deliver_shot;
  logic [2:0]        settle_count;
  logic [3:0]        next_index;

  assign engine_idle    = (engine_state == ENG_IDLE);
  assign start_delivery = apply && !refuse && params_written;

  // Parameter fields, staged and delivered at their own width
  for (genvar i = 0; i < PARAMS; i++) begin : g_field
    logic [FIELD_WIDTH[i]-1:0] staged;
    logic [FIELD_WIDTH[i]-1:0] delivered;

    always_ff @(posedge clk) begin
      if (stage_write && (word_addr == 8'h10 + 8'(i))) begin
        staged <= word_value[FIELD_WIDTH[i]-1:0];
      end
      if (start_delivery) begin
        delivered <= staged;
      end
    end

    assign deliver_value[i] = 16'(delivered);
  end

  always_comb begin
    next_index = 4'd0;
    for (int i = PARAMS - 1; i >= 0; i--) begin
      if (deliver_mask[i]) begin
        next_index = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_delivery) begin
      deliver_shot <= pkt_shot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENG_IDLE;
      deliver_mask <= '0;
      settle_count <= 3'd0;
      cfg_valid    <= 1'b0;
      cfg_addr     <= 4'h0;
    end else begin
      cfg_valid <= 1'b0;
      case (engine_state)
        ENG_IDLE: begin
          if (start_delivery) begin
            deliver_mask <= stage_mask;
            engine_state <= ENG_SEND;
          end
        end
        ENG_SEND: begin
          cfg_valid <= 1'b1;
          if (deliver_mask != '0) begin
            cfg_addr                 <= next_index;
            deliver_mask[next_index] <= 1'b0;
          end else begin
            cfg_addr     <= 4'hF;
            settle_count <= 3'(SETTLE_CYCLES - 1);
            engine_state <= ENG_SETTLE;
          end
        end
        ENG_SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd0) begin
            engine_state <= ENG_IDLE;
          end
        end
        default: begin
          engine_state <= ENG_IDLE;
        end
      endcase
    end
  end

  // Slice word data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_data <= 16'h0000;
    end else if (engine_state == ENG_SEND) begin
      if (deliver_mask != '0) begin
        cfg_data <= deliver_value[next_index];
      end else begin
        cfg_data <= deliver_shot;
      end
    end
  end

endmodule
