// Snapshot capture decision and snapshot word output.
module trk_snap_ctrl (
  input  logic        clk,
  // The only synchronous use of rst_n is the disable of the assertions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        accept,
  input  logic        snap_take,      // port register
  input  logic        start,          // cycle 2 of a pass
  input  logic [15:0] pass_shot,
  input  logic        pass_bad,
  input  logic [15:0] snap_n,
  input  logic        result_valid,
  input  logic [7:0]  result_pixel,
  input  logic [47:0] result_snap,
  output logic        capture,
  output logic        snap_valid,
  output logic [7:0]  snap_addr,
  output logic [47:0] snap_data,
  output logic        sts_snap_skip
);

  logic        take_at_accept;
  logic        dividing;
  logic [3:0]  step;
  logic [15:0] remainder;
  logic [26:0] divisor;               // period shifted left by the step
  logic [15:0] period;
  logic        subtract;
  logic        last_step;
  logic        due;

  // PERIOD
  assign period = (snap_n < 16'd32) ? 16'd32 : snap_n;

  // SHOT MODULO PERIOD
  // Restoring division over 11 steps, from period << 10 down to period. The period is at
  // least 32, so a larger shift never fits in the 16-bit shot number. The decision is ready
  // at cycle 14, ahead of the first result of the update pipeline.
  assign subtract = (divisor[26:16] == 11'd0) && (remainder >= divisor[15:0]);
  assign last_step = dividing && (step == 4'd0);
  assign due = last_step && !pass_bad && (remainder == (subtract ? divisor[15:0] : 16'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_at_accept <= 1'b0;
      dividing       <= 1'b0;
      step           <= 4'd0;
      capture        <= 1'b0;
      sts_snap_skip  <= 1'b0;
    end else begin
      if (accept) begin
        take_at_accept <= snap_take;
        capture        <= 1'b0;
      end
      if (start) begin
        dividing <= 1'b1;
        step     <= 4'd10;
      end else if (dividing) begin
        dividing <= !last_step;
        step     <= step - 4'd1;
      end
      if (last_step) begin
        capture <= due && take_at_accept;
      end
      sts_snap_skip <= due && !take_at_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= pass_shot;
      divisor   <= {1'b0, period, 10'd0};
    end else if (dividing) begin
      if (subtract) begin
        remainder <= remainder - divisor[15:0];
      end
      divisor <= divisor >> 1;
    end
  end

  // SNAPSHOT OUTPUT
  logic write_snap;
  logic snap_clk;

  assign write_snap = result_valid && capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= write_snap;
    end
  end

  trk_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (write_snap),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_addr <= 8'd0;
      snap_data <= 48'd0;
    end else begin
      snap_addr <= result_pixel;
      snap_data <= result_snap;
    end
  end

  decided_in_time: assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && dividing));

endmodule
