// Sensor link receiver: capture, alignment, framing, event FIFO and core-side tracker.
module trk_link #(
  parameter int LINK       = 0,   // events must have pixel[9:8] == LINK
  parameter int FIFO_DEPTH = 16   // 8, 16 or 32
) (
  input  logic        rx_clk,
  input  logic [7:0]  rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        link_enable,
  input  logic        link_reset_req,
  input  logic        slices_ready,
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic        evt_marker,
  output logic        evt_bad,
  output logic [7:0]  evt_pixel,
  output logic [13:0] evt_ts,
  output logic [15:0] evt_shot,
  output logic        cfg_entry_valid,
  output logic [29:0] cfg_entry,
  output logic        link_running,
  input  logic        pass_done,
  input  logic        stat_clear,
  output logic [15:0] stat_dropped,
  output logic [15:0] stat_bad,
  output logic [15:0] stat_pass_max
);

  // RX RESET
  logic rx_chip_rst_n;
  logic rx_rst_n;
  logic reset_request;
  logic reset_request_rx;
  logic reset_ack;
  logic read_hold;
  logic read_rst_n;

  trk_reset_sync u_rx_reset_sync (
    .clk        (rx_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_chip_rst_n)
  );

  trk_sync2 u_sync_reset_request (
    .clk   (rx_clk),
    .rst_n (rx_chip_rst_n),
    .d     (reset_request),
    .q     (reset_request_rx)
  );

  // The link reset holds the rx side for as long as the request is seen.
  assign rx_rst_n = rx_chip_rst_n && (scan_mode || !reset_request_rx);

  // The synchronized request is the acknowledge, so it returns only once the rx side is in reset.
  trk_sync2 u_sync_reset_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (reset_request_rx),
    .q     (reset_ack)
  );

  assign read_rst_n = core_rst_n && (scan_mode || !read_hold);

  // CORE TO RX
  logic enable_core;
  logic enable_rx;

  trk_sync2 u_sync_enable (
    .clk   (rx_clk),
    .rst_n (rx_chip_rst_n),
    .d     (enable_core),
    .q     (enable_rx)
  );

  // RX DATAPATH
  logic [7:0]  rx_byte;
  logic [31:0] word;
  logic        word_valid;
  logic        word_legal;
  logic        byte_first;
  logic        aligned;
  logic        lost;
  logic        fifo_full;
  logic        fifo_write;
  logic [31:0] fifo_write_entry;

  trk_rx_capture u_capture (
    .rx_clk  (rx_clk),
    .rx_data (rx_data),
    .rx_byte (rx_byte)
  );

  trk_rx_align u_align (
    .rx_clk     (rx_clk),
    .rst_n      (rx_rst_n),
    .rx_byte    (rx_byte),
    .word       (word),
    .word_valid (word_valid),
    .word_legal (word_legal),
    .byte_first (byte_first),
    .aligned    (aligned),
    .lost       (lost)
  );

  trk_rx_framer u_framer (
    .rx_clk     (rx_clk),
    .rst_n      (rx_rst_n),
    .enable     (enable_rx),
    .rx_byte    (rx_byte),
    .byte_first (byte_first),
    .word       (word),
    .word_valid (word_valid),
    .word_legal (word_legal),
    .lost       (lost),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_write_entry)
  );

  // EVENT FIFO
  logic        fifo_empty;
  logic        fifo_read;
  logic [31:0] fifo_read_entry;

  trk_async_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (32)
  ) u_fifo (
    .wr_clk   (rx_clk),
    .wr_rst_n (rx_rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_write_entry),
    .wr_full  (fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (read_rst_n),
    .rd_en    (fifo_read),
    .rd_data  (fifo_read_entry),
    .rd_empty (fifo_empty)
  );

  // RX TO CORE STATUS
  logic aligned_core;
  logic rx_stopped;

  trk_sync2 u_sync_aligned (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (aligned),
    .q     (aligned_core)
  );

  trk_rx_activity u_activity (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_chip_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stopped    (rx_stopped)
  );

  // CORE SIDE
  trk_link_core #(
    .LINK (LINK)
  ) u_core (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .link_enable     (link_enable),
    .link_reset_req  (link_reset_req),
    .slices_ready    (slices_ready),
    .rx_stopped      (rx_stopped),
    .rx_aligned      (aligned_core),
    .reset_ack       (reset_ack),
    .reset_request   (reset_request),
    .read_hold       (read_hold),
    .enable_q        (enable_core),
    .fifo_empty      (fifo_empty),
    .fifo_entry      (fifo_read_entry),
    .fifo_read       (fifo_read),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_marker      (evt_marker),
    .evt_bad         (evt_bad),
    .evt_pixel       (evt_pixel),
    .evt_ts          (evt_ts),
    .evt_shot        (evt_shot),
    .cfg_entry_valid (cfg_entry_valid),
    .cfg_entry       (cfg_entry),
    .link_running    (link_running),
    .pass_done       (pass_done),
    .stat_clear      (stat_clear),
    .stat_dropped    (stat_dropped),
    .stat_bad        (stat_bad),
    .stat_pass_max   (stat_pass_max)
  );

endmodule
