// One byte step of CRC-16 with polynomial 0x1021, most significant bit first.
module trk_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  byte_in,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLY = 16'h1021;

  always_comb begin
    crc_out = crc_in;
    for (int i = 7; i >= 0; i--) begin
      if (crc_out[15] ^ byte_in[i]) begin
        crc_out = {crc_out[14:0], 1'b0} ^ POLY;
      end else begin
        crc_out = {crc_out[14:0], 1'b0};
      end
    end
  end

endmodule
