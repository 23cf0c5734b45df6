// Word alignment of the received byte stream on the IDLE pattern.
module trk_rx_align (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic [7:0]  rx_byte,
  output logic [31:0] word,
  output logic        word_valid,   // aligned word complete in this cycle
  output logic        word_legal,
  output logic        byte_first,   // rx_byte is the first byte of a word
  output logic        aligned,
  output logic        lost          // fourth illegal word in a row
);

  localparam logic [31:0] IDLE_WORD       = 32'hF5A5_C33C;
  localparam logic [31:0] IDLE_LATE_ONE   = 32'h3CF5_A5C3;   // a SHOT_END by its kind
  localparam logic [31:0] IDLE_LATE_THREE = 32'hA5C3_3CF5;   // a CFG_END by its kind

  logic [31:0] shift;
  logic [31:0] shift_next;
  logic [1:0]  phase;         // byte index of shift[7:0] within the word
  logic        confirming;
  logic [1:0]  idle_count;
  logic [1:0]  illegal_count;
  logic        is_idle;
  logic        idle_next;
  logic        legal_next;
  logic        word_end;
  logic [3:0]  kind_next;

  // WORD DECODE
  // Decoded from the next shift value and registered with it, so that the framer's
  // kind decode starts from flops.
  assign shift_next = {shift[23:0], rx_byte};
  assign idle_next  = shift_next == IDLE_WORD;
  assign kind_next  = shift_next[31:28];

  // IDLE taken one or three bytes off its phase would pass as a legal word and hide
  // the slip, so those two rotations are illegal.
  always_comb begin
    case (kind_next)
      4'h1, 4'h2, 4'h8, 4'h9: legal_next = 1'b1;
      4'h3:                   legal_next = shift_next != IDLE_LATE_ONE;
      4'hA:                   legal_next = shift_next != IDLE_LATE_THREE;
      4'hF:                   legal_next = idle_next;
      default:                legal_next = 1'b0;
    endcase
  end

  assign word     = shift;
  assign word_end = phase == 2'd3;

  assign word_valid = aligned && word_end;
  assign byte_first = word_end;
  assign lost       = word_valid && !word_legal && illegal_count == 2'd3;

  // SHIFT REGISTER
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift      <= '0;
      is_idle    <= 1'b0;
      word_legal <= 1'b0;
    end else begin
      shift      <= shift_next;
      is_idle    <= idle_next;
      word_legal <= legal_next;
    end
  end

  // HUNT, CONFIRM AND LOCK
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      confirming    <= 1'b0;
      aligned       <= 1'b0;
      idle_count    <= '0;
      illegal_count <= '0;
    end else if (aligned) begin
      phase <= phase + 2'd1;
      if (word_end) begin
        if (word_legal) begin
          illegal_count <= '0;
        end else if (illegal_count == 2'd3) begin
          aligned       <= 1'b0;
          illegal_count <= '0;
        end else begin
          illegal_count <= illegal_count + 2'd1;
        end
      end
    end else if (confirming) begin
      phase <= phase + 2'd1;
      if (word_end) begin
        if (!is_idle) begin
          confirming <= 1'b0;
        end else if (idle_count == 2'd3) begin
          confirming <= 1'b0;
          aligned    <= 1'b1;
        end else begin
          idle_count <= idle_count + 2'd1;
        end
      end
    end else if (is_idle) begin
      // The matching word is the first of the four.
      phase      <= '0;
      confirming <= 1'b1;
      idle_count <= 2'd1;
    end
  end

endmodule
