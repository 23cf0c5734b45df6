// Input pad of the I/O ring.
module trk_pad_in (
  input  wire  pad,
  output logic core
);

  // Pad supply pins join the ring by abutment, so they stay open here.
  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_IOPadIn u_cell (
    .iovdd (),
    .iovss (),
    .vdd   (),
    .vss   (),
    .pad   (pad),
    .p2c   (core)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
