// Input pad of the I/O ring.
module trk_pad_in (
  input  wire  pad,
  output logic core
);

  // The cell's pad pin is inout, so it is tied to a net of its own driven from the
  // input port. Joined straight to the port, Verilator would drive the input back.
  wire pad_net;

  assign pad_net = pad;

  // Pad supply pins join the ring by abutment, so they are not connected here.
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad   (pad_net),
    .p2c   (core)
  );
  /* verilator lint_on PINMISSING */

endmodule
