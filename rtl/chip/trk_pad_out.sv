// Output pad of the I/O ring, 16 mA drive.
module trk_pad_out (
  input  logic core,
  output wire  pad
);

  // Pad supply pins join the ring by abutment, so they stay open here.
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadOut16mA u_cell (
    .iovdd (),
    .iovss (),
    .vdd   (),
    .vss   (),
    .pad   (pad),
    .c2p   (core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
