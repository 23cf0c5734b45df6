// Capture flops of the eight data lanes of one sensor link.
module trk_rx_capture (
  input  logic       rx_clk,
  input  logic [7:0] rx_data,
  output logic [7:0] rx_byte
);

  // Pad to flop with nothing in between, so the lane delays stay matched.
  always_ff @(posedge rx_clk) begin
    rx_byte <= rx_data;
  end

endmodule
