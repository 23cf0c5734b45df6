// Dual-clock FIFO with Gray-coded pointers and flip-flop storage.
module trk_async_fifo #(
  parameter int DEPTH = 16,   // 8, 16 or 32
  parameter int WIDTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  // Gray pointers are safe across the clocks only for a power-of-two depth.
  if (DEPTH != 8 && DEPTH != 16 && DEPTH != 32) begin : g_depth_check
    $error("trk_async_fifo: DEPTH must be 8, 16 or 32");
  end

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic               wr_take;
  logic               rd_take;

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_sync
    trk_sync2 u_sync_wr_gray (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );

    trk_sync2 u_sync_rd_gray (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );
  end

  // WRITE SIDE
  assign wr_full        = wr_gray == {~rd_gray_at_wr[ADDR_BITS:ADDR_BITS-1], rd_gray_at_wr[ADDR_BITS-2:0]};
  assign wr_take        = wr_en && !wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_take) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  // Empty is registered, from the pointer after this cycle's read against the write
  // pointer seen now, so it can only be late by a cycle, never early. That keeps the
  // pointer compare off the path into the reader's head register.
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] rd_gray_after;
  logic               empty_q;

  assign rd_empty       = empty_q;
  assign rd_take        = rd_en && !empty_q;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);
  assign rd_gray_after  = rd_take ? rd_gray_next : rd_gray;
  assign rd_data        = storage[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      empty_q   <= 1'b1;
    end else begin
      empty_q <= rd_gray_after == wr_gray_at_rd;
      if (rd_take) begin
        rd_binary <= rd_binary_next;
        rd_gray   <= rd_gray_next;
      end
    end
  end

endmodule
