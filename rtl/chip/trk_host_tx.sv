// Host frame builder and byte serializer on the divided clock.
module trk_host_tx (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // frame request and header fields, core domain
  input  logic             frame_start,     // two core cycles around one tx_clk_div edge
  input  logic             stat_clear,
  input  logic [15:0]      frame_shot,
  input  logic [3:0]       frame_fresh,
  input  logic [3:0]       frame_written,
  input  logic [3:0][15:0] pass_max,
  input  logic [3:0][15:0] dropped,
  input  logic [3:0][15:0] bad,
  input  logic [3:0][7:0]  skip_count,
  input  logic [3:0][7:0]  cfg_drop_count,

  // snapshot buffer reads and payload bytes
  // The attribute keeps this name on the divided clock net after flattening, since the clock tree
  // and scan stitching look the net up by it.
  (* keep *)
  output logic             tx_clk_div,
  output logic             divider,
  output logic             frame_active,
  output logic [2:0]       read_slice,
  output logic             read_enable,
  output logic [9:0]       read_address,
  output logic             word_load,
  output logic             word_shift,
  input  logic             north_selected,
  input  logic [7:0]       byte_south,
  input  logic [7:0]       byte_north,

  output logic             tx_clk,
  output logic [7:0]       tx_data
);

  localparam logic [5:0] HEADER_LAST = 6'd38;
  localparam logic [5:0] FIRST_READ  = 6'd35;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_HEADER,
    TX_PAYLOAD,
    TX_CRC_HIGH,
    TX_CRC_LOW
  } tx_state_t;

  // CLOCK DIVIDER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // Scan shifts the byte registers on core_clk itself.
  trk_clock_mux u_clock_mux (
    .clk_func    (divider),
    .clk_test    (core_clk),
    .select_test (scan_mode),
    .clk_out     (tx_clk_div)
  );

  // Forwarded clock
  // The falling-edge flop puts the tx_clk rise half a core period ahead of each data change.
  // It has no reset, because its recovery check would get only half a period after release,
  // and it follows the reset divider from the first falling edge.
  always_ff @(negedge core_clk) begin
    tx_clk <= ~divider;
  end

  // FRAME SEQUENCE
  tx_state_t  tx_state;
  logic [5:0] header_index;
  logic [9:0] word_index;
  logic [2:0] byte_position;
  logic       last_byte_of_word;

  assign last_byte_of_word = (byte_position == 3'd5);

  always_ff @(posedge tx_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      tx_state      <= TX_IDLE;
      frame_active  <= 1'b0;
      header_index  <= 6'd0;
      word_index    <= 10'd0;
      byte_position <= 3'd0;
    end else begin
      case (tx_state)
        TX_IDLE: begin
          if (frame_start) begin
            frame_active <= 1'b1;
            header_index <= 6'd1;
            tx_state     <= TX_HEADER;
          end
        end
        TX_HEADER: begin
          header_index <= header_index + 6'd1;
          if (header_index == HEADER_LAST) begin
            word_index    <= 10'd0;
            byte_position <= 3'd0;
            tx_state      <= TX_PAYLOAD;
          end
        end
        TX_PAYLOAD: begin
          byte_position <= byte_position + 3'd1;
          if (last_byte_of_word) begin
            byte_position <= 3'd0;
            word_index    <= word_index + 10'd1;
            if (word_index == 10'd1023) begin
              tx_state <= TX_CRC_HIGH;
            end
          end
        end
        TX_CRC_HIGH: begin
          tx_state <= TX_CRC_LOW;
        end
        TX_CRC_LOW: begin
          frame_active <= 1'b0;
          tx_state     <= TX_IDLE;
        end
        default: begin
          tx_state <= TX_IDLE;
        end
      endcase
    end
  end

  // BUFFER READS
  // Each read is held for one divided period, and its word is loaded three periods later.
  logic [10:0] read_next;
  logic        issue_read;

  assign issue_read = ((tx_state == TX_HEADER) && (header_index == FIRST_READ))
                   || ((tx_state == TX_PAYLOAD) && (byte_position == 3'd2) && (read_next != 11'd1024));
  assign read_slice = read_next[10:8];

  always_ff @(posedge tx_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      read_next    <= 11'd1024;
      read_enable  <= 1'b0;
      read_address <= 10'd0;
    end else begin
      read_enable <= issue_read;
      if ((tx_state == TX_IDLE) && frame_start) begin
        read_next <= 11'd0;
      end else if (issue_read) begin
        read_next    <= read_next + 11'd1;
        read_address <= read_next[9:0];
      end
    end
  end

  // STATUS SNAPSHOT
  // The counts are copied on core_clk at stat_clear and read from the copy, because they change at any core edge.
  logic [255:0] status;

  always_ff @(posedge core_clk) begin
    if (stat_clear) begin
      for (int k = 0; k < 4; k++) begin
        status[255 - 64 * k -: 64] <= {pass_max[k], dropped[k], bad[k], skip_count[k], cfg_drop_count[k]};
      end
    end
  end

  // The constraints give the copy two divided periods to reach tx_data, since the header reads it
  // from its seventh byte on and a copy is taken only while the host is idle.
  copy_while_idle: assert property (@(posedge core_clk) disable iff (!rst_n || scan_mode) !stat_clear || (tx_state == TX_IDLE));

  // HEADER
  logic [15:0] frame_count;
  logic [7:0]  header_byte;
  logic [4:0]  status_index;

  assign status_index = 5'(header_index - 6'd7);

  always_comb begin
    case (header_index)
      6'd1:    header_byte = 8'h5A;
      6'd2:    header_byte = frame_count[15:8];
      6'd3:    header_byte = frame_count[7:0];
      6'd4:    header_byte = frame_shot[15:8];
      6'd5:    header_byte = frame_shot[7:0];
      6'd6:    header_byte = {4'h0, frame_fresh};
      default: header_byte = status[255 - 8 * status_index -: 8];
    endcase
  end

  always_ff @(posedge tx_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'h0000;
    end else if (tx_state == TX_CRC_LOW) begin
      frame_count <= frame_count + 16'h0001;
    end
  end

  // PAYLOAD WORD
  // The word itself shifts beside the data stages, and only the pair that holds it is kept here.
  logic word_from_north;

  assign word_load  = ((tx_state == TX_HEADER) && (header_index == HEADER_LAST))
                   || ((tx_state == TX_PAYLOAD) && last_byte_of_word);
  assign word_shift = (tx_state == TX_PAYLOAD) && !last_byte_of_word;

  always_ff @(posedge tx_clk_div) begin
    if (word_load) begin
      word_from_north <= north_selected;
    end
  end

  // BYTE SELECT
  // A buffer never written since reset is sent as zeros.
  logic [7:0]  next_byte;
  logic        crc_covered;
  logic [15:0] crc;
  logic [15:0] crc_next;

  always_comb begin
    next_byte   = 8'h00;
    crc_covered = 1'b0;
    case (tx_state)
      TX_IDLE: begin
        if (frame_start) begin
          next_byte = 8'hA5;
        end
      end
      TX_HEADER: begin
        next_byte   = header_byte;
        crc_covered = (header_index != 6'd1);
      end
      TX_PAYLOAD: begin
        next_byte   = (word_from_north ? byte_north : byte_south) & {8{frame_written[word_index[9:8]]}};
        crc_covered = 1'b1;
      end
      TX_CRC_HIGH: begin
        next_byte = crc[15:8];
      end
      TX_CRC_LOW: begin
        next_byte = crc[7:0];
      end
      default: begin
        next_byte = 8'h00;
      end
    endcase
  end

  trk_crc16 u_crc (
    .crc_in  (crc),
    .byte_in (next_byte),
    .crc_out (crc_next)
  );

  always_ff @(posedge tx_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      crc     <= 16'hFFFF;
      tx_data <= 8'h00;
    end else begin
      tx_data <= next_byte;
      if (tx_state == TX_IDLE) begin
        crc <= 16'hFFFF;
      end else if (crc_covered) begin
        crc <= crc_next;
      end
    end
  end

endmodule
