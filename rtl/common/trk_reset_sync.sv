// Reset synchronizer: asynchronous assert, release two clocks later.
module trk_reset_sync (
  input  logic clk,
  input  logic rst_n,       // raw asynchronous reset
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan drives the flops' resets straight from the pad.
  assign rst_sync_n = scan_mode ? rst_n : released;

endmodule
