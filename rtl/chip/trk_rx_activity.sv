// Activity monitor of a forwarded rx_clk, seen from core_clk.
module trk_rx_activity (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic stopped      // no rx_clk edge for 16 core_clk cycles
);

  logic       toggle;
  logic       toggle_core;
  logic       toggle_seen;
  logic       changed;
  logic [4:0] quiet_cycles;

  // RX TOGGLE
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  trk_sync2 u_sync_toggle (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (toggle),
    .q     (toggle_core)
  );

  // QUIET COUNT
  assign changed = toggle_core != toggle_seen;
  assign stopped = quiet_cycles[4];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen  <= 1'b0;
      quiet_cycles <= '0;
    end else begin
      toggle_seen <= toggle_core;
      if (changed) begin
        quiet_cycles <= '0;
      end else if (!stopped) begin
        quiet_cycles <= quiet_cycles + 5'd1;
      end
    end
  end

endmodule
