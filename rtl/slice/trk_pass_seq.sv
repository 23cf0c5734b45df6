// Update pass sequencer: pixel reads, update pipeline feed, write-back and pass status.
module trk_pass_seq #(
  parameter int KALMAN_LATENCY = 11
) (
  input  logic        clk,
  // The only synchronous use of rst_n is the disable of the assertions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        accept,
  input  logic [15:0] accept_shot,
  input  logic        accept_bad,
  input  logic        capture,        // from the snapshot control
  output logic        pass_busy,
  output logic [15:0] pass_shot,
  output logic        pass_bad,
  output logic        load_params,    // cycle 1 of a pass
  output logic        snap_start,     // cycle 2 of a pass, parameters loaded

  // Macro read request
  output logic        read_request,
  output logic [7:0]  read_pixel,

  // Update pipeline
  output logic        kalman_valid,
  output logic [7:0]  kalman_pixel,
  input  logic        result_valid,
  input  logic [7:0]  result_pixel,

  // Status
  output logic        sts_pass_done,
  output logic [15:0] sts_pass_shot,
  output logic        sts_pass_bad,
  output logic        sts_pass_capture,
  output logic [9:0]  sts_pass_cycles
);

  // Write minus read is 2 + KALMAN_LATENCY and must be odd, so writes use the cycles the
  // reads leave free. The last write lands at 515 + KALMAN_LATENCY, at most 530.
  localparam int LAST_WRITE = 515 + KALMAN_LATENCY;

  logic [9:0] pass_count;
  logic       read_done;
  logic [7:0] read_done_pixel;
  logic       last_write;

  // PASS COUNTER
  assign last_write = pass_busy && result_valid && (result_pixel == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy  <= 1'b0;
      pass_count <= 10'd0;
      pass_shot  <= 16'd0;
      pass_bad   <= 1'b0;
    end else begin
      if (accept) begin
        pass_busy  <= 1'b1;
        pass_count <= 10'd0;
        pass_shot  <= accept_shot;
        pass_bad   <= accept_bad;
      end else if (pass_busy) begin
        pass_busy  <= !last_write;
        pass_count <= pass_count + 10'd1;
      end
    end
  end

  assign load_params = pass_busy && (pass_count == 10'd0);
  assign snap_start = pass_busy && (pass_count == 10'd1);

  // READ SEQUENCE
  // Pixel i is presented while the count is 2i + 2 and read at edge 2i + 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request    <= 1'b0;
      read_pixel      <= 8'd0;
      read_done       <= 1'b0;
      read_done_pixel <= 8'd0;
      kalman_valid    <= 1'b0;
      kalman_pixel    <= 8'd0;
    end else begin
      read_request    <= pass_busy && pass_count[0] && (pass_count <= 10'd511);
      read_pixel      <= pass_count[8:1];
      read_done       <= read_request;
      read_done_pixel <= read_pixel;
      kalman_valid    <= read_done;
      kalman_pixel    <= read_done_pixel;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_pass_done    <= 1'b0;
      sts_pass_shot    <= 16'd0;
      sts_pass_bad     <= 1'b0;
      sts_pass_capture <= 1'b0;
      sts_pass_cycles  <= 10'd0;
    end else begin
      sts_pass_done <= last_write;
      if (last_write) begin
        sts_pass_shot    <= pass_shot;
        sts_pass_bad     <= pass_bad;
        sts_pass_capture <= capture;
        sts_pass_cycles  <= pass_count + 10'd1;
      end
    end
  end

  latency_odd: assert property (@(posedge clk) disable iff (!rst_n) (KALMAN_LATENCY % 2) == 1);
  last_write_time: assert property (@(posedge clk) disable iff (!rst_n) !last_write || (pass_count == 10'(LAST_WRITE - 1)));

endmodule
