// Output pad of the I/O ring, 16 mA drive.
module trk_pad_out (
  input  logic core,
  output wire  pad
);

  // Pad supply pins join the ring by abutment, so they are not connected here.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut16mA u_cell (
    .pad   (pad),
    .c2p   (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
