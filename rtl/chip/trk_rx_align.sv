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

  localparam logic [31:0] IDLE_WORD = 32'hF5A5_C33C;

  logic [31:0] shift;
  logic [1:0]  phase;         // byte index of shift[7:0] within the word
  logic        confirming;
  logic [1:0]  idle_count;
  logic [1:0]  illegal_count;
  logic        is_idle;
  logic        word_end;
  logic [3:0]  kind;

  // WORD DECODE
  assign word     = shift;
  assign is_idle  = shift == IDLE_WORD;
  assign word_end = phase == 2'd3;
  assign kind     = shift[31:28];

  always_comb begin
    case (kind)
      4'h1, 4'h2, 4'h3, 4'h8, 4'h9, 4'hA: word_legal = 1'b1;
      4'hF:                               word_legal = is_idle;
      default:                            word_legal = 1'b0;
    endcase
  end

  assign word_valid = aligned && word_end;
  assign byte_first = word_end;
  assign lost       = word_valid && !word_legal && illegal_count == 2'd3;

  // SHIFT REGISTER
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= {shift[23:0], rx_byte};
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
