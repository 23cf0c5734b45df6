// Per-pixel Kalman update, acquisition and gate write-back of the update pass.
module trk_kalman (
  input  logic        clk,
  // The only synchronous use of rst_n is the disable of the assertion.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        in_valid,
  input  logic [7:0]  in_pixel,
  input  logic [63:0] in_track,
  input  logic [63:0] in_bank,
  input  logic        in_bad,
  input  logic [15:0] par_r_meas,
  input  logic [10:0] par_q_depth,
  input  logic [8:0]  par_q_vel,
  input  logic [13:0] par_gate_min,
  input  logic [13:0] par_gate_max,
  input  logic [3:0]  par_acq_thresh,
  input  logic [2:0]  par_miss_limit,
  input  logic [10:0] par_p_init,
  output logic        out_valid,
  output logic [7:0]  out_pixel,
  output logic [63:0] out_track,
  output logic [63:0] out_bank,
  output logic [47:0] out_snap
);

  localparam int LATENCY = 11;

  typedef struct packed {
    logic [7:0]         pixel;
    logic               update;     // apply the measurement
    logic               tracking;   // new mode
    logic               first;      // first measurement after acquisition
    logic               fresh;      // acquired and not yet measured
    logic [2:0]         miss;       // consecutive empty shots
    logic [17:0]        depth;
    logic signed [11:0] velocity;
    logic [10:0]        p00;
    logic signed [9:0]  p01;
    logic [8:0]         p11;
  } pixel_state_t;

  // VALID PIPELINE
  logic [LATENCY:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[LATENCY];

  // The shared multipliers and operand registers need in_valid low in the
  // cycle after every pixel.
  pixel_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(valid[1] && in_valid));

  // EFFECTIVE PARAMETERS
  logic [3:0]  acq_thresh;
  logic [2:0]  miss_limit;
  logic [10:0] p_init;

  assign acq_thresh = (par_acq_thresh == 4'd0) ? 4'd1 : par_acq_thresh;
  assign miss_limit = (par_miss_limit == 3'd0) ? 3'd1 : par_miss_limit;
  assign p_init = (par_p_init == 11'd0) ? 11'd1 : par_p_init;

  // STAGE 0: DECODE AND PREDICT
  logic               track_mode;
  logic               track_fresh;
  logic [2:0]         track_miss;
  logic [17:0]        track_depth;
  logic signed [11:0] track_velocity;
  logic [10:0]        track_p00;
  logic signed [9:0]  track_p01;
  logic [8:0]         track_p11;
  logic               bank_search;
  logic [7:0]         bank_count;

  // A pixel acquired and not yet measured has miss field 7. Its velocity is
  // 0, and the velocity field holds its count of empty shots instead.
  assign track_mode = in_track[63];
  assign track_fresh = track_mode && (in_track[62:60] == 3'd7);
  assign track_miss = track_fresh ? in_track[32:30] : in_track[62:60];
  assign track_depth = in_track[59:42];
  assign track_velocity = track_fresh ? 12'sd0 : in_track[41:30];
  assign track_p00 = in_track[29:19];
  assign track_p01 = in_track[18:9];
  assign track_p11 = in_track[8:0];
  assign bank_search = in_bank[63];
  assign bank_count = in_bank[34:27];

  logic signed [19:0] depth_sum;
  logic [17:0]        depth_predict;
  logic signed [13:0] p00_sum;
  logic [10:0]        p00_predict;
  logic signed [10:0] p01_sum;
  logic signed [9:0]  p01_predict;
  logic [9:0]         p11_sum;
  logic [8:0]         p11_predict;

  assign depth_sum = $signed({2'b00, track_depth}) + 20'(track_velocity >>> 2);
  assign p00_sum = $signed({3'b000, track_p00}) + $signed({{3{track_p01[9]}}, track_p01, 1'b0})
                 + $signed({5'b00000, track_p11}) + $signed({3'b000, par_q_depth});
  assign p01_sum = 11'(track_p01) + $signed({2'b00, track_p11});
  assign p11_sum = {1'b0, track_p11} + {1'b0, par_q_vel};

  always_comb begin
    if (depth_sum < 20'sd0) begin
      depth_predict = 18'd0;
    end else if (depth_sum > 20'sd262143) begin
      depth_predict = 18'd262143;
    end else begin
      depth_predict = depth_sum[17:0];
    end

    if (p00_sum < 14'sd1) begin
      p00_predict = 11'd1;
    end else if (p00_sum > 14'sd2047) begin
      p00_predict = 11'd2047;
    end else begin
      p00_predict = p00_sum[10:0];
    end

    if (p01_sum < -11'sd512) begin
      p01_predict = -10'sd512;
    end else if (p01_sum > 11'sd511) begin
      p01_predict = 10'sd511;
    end else begin
      p01_predict = p01_sum[9:0];
    end

    if (p11_sum > 10'd511) begin
      p11_predict = 9'd511;
    end else begin
      p11_predict = p11_sum[8:0];
    end
  end

  // pixel decision
  logic       tracking_match;
  logic       count_zero;
  logic [3:0] miss_next;
  logic       update;
  logic       empty;
  logic       revert;
  logic [2:0] miss_new;

  assign tracking_match = track_mode && !in_bad && !bank_search;
  assign count_zero = (bank_count == 8'd0);
  assign update = tracking_match && !count_zero;
  assign empty = tracking_match && count_zero;
  assign miss_next = {1'b0, track_miss} + 4'd1;
  assign revert = empty && (miss_next >= {1'b0, miss_limit});

  always_comb begin
    if (update) begin
      miss_new = 3'd0;
    end else if (empty) begin
      miss_new = miss_next[2:0];
    end else begin
      miss_new = track_miss;
    end
  end

  // search bins, lowest bin wins a tie
  logic [3:0] bin_count [15];
  logic [7:0] bin_pair [8];     // {count, bin}
  logic [7:0] bin_quad [4];
  logic [7:0] bin_half [2];
  logic [7:0] bin_top;
  logic       acquire;

  always_comb begin
    for (int bin = 0; bin < 15; bin++) begin
      bin_count[bin] = in_bank[4*bin +: 4];
    end

    for (int pair = 0; pair < 7; pair++) begin
      if (bin_count[2*pair+1] > bin_count[2*pair]) begin
        bin_pair[pair] = {bin_count[2*pair+1], 4'(2*pair+1)};
      end else begin
        bin_pair[pair] = {bin_count[2*pair], 4'(2*pair)};
      end
    end
    bin_pair[7] = {bin_count[14], 4'd14};

    for (int quad = 0; quad < 4; quad++) begin
      if (bin_pair[2*quad+1][7:4] > bin_pair[2*quad][7:4]) begin
        bin_quad[quad] = bin_pair[2*quad+1];
      end else begin
        bin_quad[quad] = bin_pair[2*quad];
      end
    end

    for (int half = 0; half < 2; half++) begin
      if (bin_quad[2*half+1][7:4] > bin_quad[2*half][7:4]) begin
        bin_half[half] = bin_quad[2*half+1];
      end else begin
        bin_half[half] = bin_quad[2*half];
      end
    end

    if (bin_half[1][7:4] > bin_half[0][7:4]) begin
      bin_top = bin_half[1];
    end else begin
      bin_top = bin_half[0];
    end
  end

  assign acquire = !track_mode && !in_bad && bank_search && (bin_top[7:4] >= acq_thresh);

  // count reciprocal
  // Counts 1 and 2 use 1024 with the operand shifted left by 2 or 1, so the
  // multiplier needs 11 reciprocal bits. The shifted operand fits because the
  // event path keeps the sum below count * 16384.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] count_recip;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] recip_scaled;
  logic [1:0]  operand_shift;

  trk_count_recip u_count_recip (
    .count (bank_count),
    .recip (count_recip)
  );

  assign recip_scaled = (bank_count < 8'd3) ? 11'd1024 : count_recip[10:0];
  assign operand_shift = (bank_count == 8'd1) ? 2'd2 : {1'b0, bank_count == 8'd2};

  // STAGE 1 REGISTERS
  pixel_state_t s1_state;
  logic         s1_acquire;
  logic [3:0]   s1_bin;
  logic [13:0]  s1_gate_low;
  logic [21:0]  s1_sum;

  always_ff @(posedge clk) begin
    s1_state.pixel <= in_pixel;
    s1_state.update <= update;
    s1_state.tracking <= track_mode && !revert;
    s1_state.first <= update && track_fresh;
    s1_state.fresh <= track_fresh && !update;
    s1_state.miss <= miss_new;
    s1_state.depth <= depth_predict;
    s1_state.velocity <= track_velocity;
    s1_state.p00 <= p00_predict;
    s1_state.p01 <= p01_predict;
    s1_state.p11 <= p11_predict;
    s1_acquire <= acquire;
    s1_bin <= bin_top[3:0];
    s1_gate_low <= in_bank[62:49];
    s1_sum <= in_bank[26:5] << operand_shift;
  end

  // MEASUREMENT MULTIPLIER
  // The multiplier forms R_MEAS * rn(c) in the cycle after in_valid and
  // S * rn(c) in the next one. It relies on in_valid being low in the
  // cycle after a pixel, so the operand register then takes the sum. The
  // operand is split at bit 12 to keep each product within a cycle.
  logic [21:0] measure_operand;
  logic [10:0] measure_recip;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] measure_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] measure_high;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      measure_operand <= {6'd0, par_r_meas} << operand_shift;
      measure_recip <= recip_scaled;
    end else begin
      measure_operand <= s1_sum;
    end
    measure_low <= {11'd0, measure_operand[11:0]} * {12'd0, measure_recip};
    measure_high <= {11'd0, measure_operand[21:12]} * {10'd0, measure_recip};
  end

  // STAGE 1: ACQUISITION
  logic [17:0] acquire_depth;

  assign acquire_depth = {s1_bin, 1'b1, 13'd0};

  pixel_state_t s2_state;
  logic [13:0]  s2_gate_low;

  always_ff @(posedge clk) begin
    s2_state.pixel <= s1_state.pixel;
    s2_state.update <= s1_state.update;
    s2_state.tracking <= s1_state.tracking || s1_acquire;
    s2_state.first <= s1_state.first;
    s2_gate_low <= s1_gate_low;
    if (s1_acquire) begin
      s2_state.fresh <= 1'b1;
      s2_state.miss <= 3'd0;
      s2_state.depth <= acquire_depth;
      s2_state.velocity <= 12'sd0;
      s2_state.p00 <= p_init;
      s2_state.p01 <= 10'sd0;
      s2_state.p11 <= 9'd64;
    end else begin
      s2_state.fresh <= s1_state.fresh;
      s2_state.miss <= s1_state.miss;
      s2_state.depth <= s1_state.depth;
      s2_state.velocity <= s1_state.velocity;
      s2_state.p00 <= s1_state.p00;
      s2_state.p01 <= s1_state.p01;
      s2_state.p11 <= s1_state.p11;
    end
  end

  // STAGE 2: GAIN DENOMINATOR
  logic [16:0] gain_sum;
  logic [15:0] gain_denominator;
  logic [3:0]  gain_exponent;

  assign gain_sum = {6'd0, s2_state.p00} + measure_high[16:0] + {6'd0, measure_low[22:12]};
  assign gain_denominator = gain_sum[16] ? 16'hFFFF : gain_sum[15:0];

  always_comb begin
    gain_exponent = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (gain_denominator[bit_index]) begin
        gain_exponent = 4'(bit_index);
      end
    end
  end

  pixel_state_t s3_state;
  logic [13:0]  s3_gate_low;
  logic [3:0]   s3_exponent;
  logic [15:0]  s3_denominator;

  always_ff @(posedge clk) begin
    s3_state <= s2_state;
    s3_gate_low <= s2_gate_low;
    s3_exponent <= gain_exponent;
    s3_denominator <= gain_denominator;
  end

  // STAGE 3: INNOVATION AND GAIN RECIPROCAL
  logic [27:0]        measured_depth;
  logic signed [28:0] innovation_full;
  logic signed [20:0] innovation;

  assign measured_depth = {10'd0, s3_gate_low, 4'd0} + {3'd0, measure_high, 4'd0} + {13'd0, measure_low[22:8]};
  assign innovation_full = $signed({1'b0, measured_depth}) - $signed({11'd0, s3_state.depth});

  // Only a bank word whose sum exceeds count * 16383 can reach the limits,
  // which the event path never writes.
  always_comb begin
    if (innovation_full < -29'sd1048576) begin
      innovation = -21'sd1048576;
    end else if (innovation_full > 29'sd1048575) begin
      innovation = 21'sd1048575;
    end else begin
      innovation = innovation_full[20:0];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] gain_normal;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain_normal = s3_denominator << ~s3_exponent;

  logic [9:0] mantissa_recip;

  trk_recip_table u_recip_table (
    .mantissa (gain_normal[14:7]),
    .recip    (mantissa_recip)
  );

  pixel_state_t       s4_state;
  logic [3:0]         s4_exponent;
  logic signed [20:0] s4_innovation;

  always_ff @(posedge clk) begin
    s4_state <= s3_state;
    s4_exponent <= s3_exponent;
    s4_innovation <= innovation;
  end

  // GAIN MULTIPLIER
  // p00_1 * L(m) in the cycle after stage 3, p01_1 * L(m) in the next one.
  logic signed [11:0] gain_operand;
  logic [9:0]         gain_recip;
  logic signed [22:0] gain_product;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      gain_operand <= $signed({1'b0, s3_state.p00});
      gain_recip <= mantissa_recip;
    end else begin
      gain_operand <= 12'(s4_state.p01);
    end
    gain_product <= gain_operand * $signed({1'b0, gain_recip});
  end

  pixel_state_t       s5_state;
  logic [3:0]         s5_exponent;
  logic signed [20:0] s5_innovation;

  always_ff @(posedge clk) begin
    s5_state <= s4_state;
    s5_exponent <= s4_exponent;
    s5_innovation <= s4_innovation;
  end

  // STAGES 5 AND 6: GAINS K0 AND K1
  pixel_state_t       s6_state;
  logic [3:0]         s6_exponent;
  logic [3:0]         shift_exponent;
  logic signed [23:0] gain_shifted;
  logic signed [10:0] gain;
  logic signed [10:0] gain_k;
  logic signed [20:0] innovation_hold;
  logic signed [9:0]  p01_hold;

  assign shift_exponent = valid[5] ? s5_exponent : s6_exponent;
  assign gain_shifted = $signed({gain_product, 1'b0}) >>> shift_exponent;

  always_comb begin
    if (gain_shifted < -24'sd1024) begin
      gain = -11'sd1024;
    end else if (gain_shifted > 24'sd1023) begin
      gain = 11'sd1023;
    end else begin
      gain = gain_shifted[10:0];
    end
  end

  always_ff @(posedge clk) begin
    s6_state <= s5_state;
    s6_exponent <= s5_exponent;
    // The first measurement after acquisition leaves v, p01's gain and p11
    // alone: its innovation is the acquisition's placement in the bin.
    if (valid[6] && s6_state.first) begin
      gain_k <= 11'sd0;
    end else begin
      gain_k <= gain;
    end
    if (valid[5]) begin
      innovation_hold <= s5_innovation;
      p01_hold <= s5_state.p01;
    end
  end

  // CORRECTION MULTIPLIERS
  // gain_k holds k0 in the cycle after stage 5 and k1 in the next one. The
  // innovation is split at bit 11 to keep each product within a cycle.
  logic signed [21:0] correction_low;
  logic signed [20:0] correction_high;
  logic signed [20:0] correction_p01;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]        correction_p00;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    correction_low <= gain_k * $signed({1'b0, innovation_hold[10:0]});
    correction_high <= gain_k * $signed(innovation_hold[20:11]);
    correction_p01 <= gain_k * p01_hold;
    correction_p00 <= gain_k[9:0] * s6_state.p00;
  end

  pixel_state_t s7_state;

  always_ff @(posedge clk) begin
    s7_state <= s6_state;
  end

  // STAGE 7: DEPTH, P00 AND P01 CORRECTION
  logic signed [22:0] depth_corrected;
  logic signed [11:0] p00_corrected;
  logic signed [11:0] p01_corrected;
  logic [17:0]        depth_new;
  logic [10:0]        p00_new;
  logic signed [9:0]  p01_new;

  assign depth_corrected = $signed({5'd0, s7_state.depth}) + (23'(correction_high) <<< 1)
                         + 23'(correction_low >>> 10);
  assign p00_corrected = $signed({1'b0, s7_state.p00}) - $signed({1'b0, correction_p00[20:10]});
  assign p01_corrected = 12'(s7_state.p01) - 12'(correction_p01 >>> 10);

  always_comb begin
    if (depth_corrected < 23'sd0) begin
      depth_new = 18'd0;
    end else if (depth_corrected > 23'sd262143) begin
      depth_new = 18'd262143;
    end else begin
      depth_new = depth_corrected[17:0];
    end

    if (p00_corrected < 12'sd1) begin
      p00_new = 11'd1;
    end else begin
      p00_new = p00_corrected[10:0];
    end

    if (p01_corrected < -12'sd512) begin
      p01_new = -10'sd512;
    end else if (p01_corrected > 12'sd511) begin
      p01_new = 10'sd511;
    end else begin
      p01_new = p01_corrected[9:0];
    end
  end

  pixel_state_t s8_state;

  always_ff @(posedge clk) begin
    s8_state <= s7_state;
    if (s7_state.update) begin
      s8_state.depth <= depth_new;
      s8_state.p00 <= p00_new;
      s8_state.p01 <= p01_new;
    end
  end

  // STAGE 8: VELOCITY AND P11 CORRECTION
  logic signed [24:0] velocity_corrected;
  logic signed [12:0] p11_corrected;
  logic signed [11:0] velocity_new;
  logic [8:0]         p11_new;

  assign velocity_corrected = 25'(s8_state.velocity) + (25'(correction_high) <<< 3)
                            + 25'(correction_low >>> 8);
  assign p11_corrected = $signed({4'd0, s8_state.p11}) - 13'(correction_p01 >>> 10);

  always_comb begin
    if (velocity_corrected < -25'sd2048) begin
      velocity_new = -12'sd2048;
    end else if (velocity_corrected > 25'sd2047) begin
      velocity_new = 12'sd2047;
    end else begin
      velocity_new = velocity_corrected[11:0];
    end

    if (p11_corrected < 13'sd0) begin
      p11_new = 9'd0;
    end else if (p11_corrected > 13'sd511) begin
      p11_new = 9'd511;
    end else begin
      p11_new = p11_corrected[8:0];
    end
  end

  pixel_state_t s9_state;

  always_ff @(posedge clk) begin
    s9_state <= s8_state;
    if (s8_state.update) begin
      s9_state.velocity <= velocity_new;
      s9_state.p11 <= p11_new;
    end
  end

  // STAGE 9: TWO-SHOT PREDICTION AND GATE WIDTH
  // The rounding constant is added before the depth limits. This gives the
  // same centre, because every depth the limits move maps to 0 or 16383.
  logic signed [20:0] centre_sum;
  logic [13:0]        centre;

  assign centre_sum = $signed({3'd0, s9_state.depth}) + 21'(s9_state.velocity >>> 1) + 21'sd8;

  always_comb begin
    if (centre_sum < 21'sd0) begin
      centre = 14'd0;
    end else if (centre_sum > 21'sd262143) begin
      centre = 14'd16383;
    end else begin
      centre = centre_sum[17:4];
    end
  end

  // q2 stays below 10,240, so only its lower limit can bind. GATE_MIN is
  // added before the shift by 4 to save a carry chain.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [14:0] spread_sum;
  logic [18:0]        width_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [14:0]        width;

  assign spread_sum = $signed({4'd0, s9_state.p00}) + $signed({{3{s9_state.p01[9]}}, s9_state.p01, 2'b00})
                    + $signed({4'd0, s9_state.p11, 2'b00}) + $signed({3'd0, par_q_depth, 1'b0});
  assign width_sum = {8'd0, s9_state.p00} + {{7{s9_state.p01[9]}}, s9_state.p01, 2'b00}
                   + {8'd0, s9_state.p11, 2'b00} + {7'd0, par_q_depth, 1'b0} + {1'b0, par_gate_min, 4'd0};
  assign width = spread_sum[14] ? {1'b0, par_gate_min} : width_sum[18:4];

  // p00 >> 3 never exceeds 255
  logic [7:0] confidence;

  assign confidence = ~s9_state.p00[10:3];

  /* verilator lint_off UNUSEDSIGNAL */
  pixel_state_t s10_state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]  s10_centre;
  logic [14:0]  s10_width;
  logic [7:0]   s10_confidence;

  always_ff @(posedge clk) begin
    s10_state <= s9_state;
    s10_centre <= centre;
    s10_width <= width;
    s10_confidence <= confidence;
  end

  // STAGE 10: GATE AND OUTPUT WORDS
  // Both limits of the width are applied to the centre in parallel, and the
  // comparison with GATE_MAX picks the result.
  logic               width_limited;
  logic signed [15:0] low_limited;
  logic signed [15:0] low_unlimited;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [15:0] low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        high_limited;
  logic [15:0]        high_unlimited;
  logic [15:0]        high_sum;
  logic [13:0]        gate_low;
  logic [13:0]        gate_high;

  assign width_limited = s10_width > {1'b0, par_gate_max};
  assign low_limited = $signed({2'b00, s10_centre}) - $signed({2'b00, par_gate_max});
  assign low_unlimited = $signed({2'b00, s10_centre}) - $signed({1'b0, s10_width});
  assign low_sum = width_limited ? low_limited : low_unlimited;
  assign gate_low = low_sum[15] ? 14'd0 : low_sum[13:0];
  assign high_limited = {2'b00, s10_centre} + {2'b00, par_gate_max};
  assign high_unlimited = {2'b00, s10_centre} + {1'b0, s10_width};
  assign high_sum = width_limited ? high_limited : high_unlimited;
  assign gate_high = (high_sum > 16'd16383) ? 14'd16383 : high_sum[13:0];

  // A pixel acquired and not yet measured gates its whole coarse bin
  // and GATE_MIN on either side, wherever the target lies in the bin. Its
  // depth is the bin's centre until it is measured, so bits 17:14 are the bin.
  logic signed [15:0] acquire_low_sum;
  logic [15:0]        acquire_high_sum;
  logic [13:0]        acquire_low;
  logic [13:0]        acquire_high;

  assign acquire_low_sum = $signed({2'b00, s10_state.depth[17:14], 10'd0}) - $signed({2'b00, par_gate_min});
  assign acquire_low = acquire_low_sum[15] ? 14'd0 : acquire_low_sum[13:0];
  assign acquire_high_sum = {2'b00, s10_state.depth[17:14], 10'h3FF} + {2'b00, par_gate_min};
  assign acquire_high = (acquire_high_sum > 16'd16383) ? 14'd16383 : acquire_high_sum[13:0];

  logic [28:0] out_gate;
  logic [7:0]  out_confidence;

  always_ff @(posedge clk) begin
    out_pixel <= s10_state.pixel;
    if (s10_state.tracking) begin
      if (s10_state.fresh) begin
        out_track <= {1'b1, 3'd7, s10_state.depth, 9'd0, s10_state.miss,
                      s10_state.p00, s10_state.p01, s10_state.p11};
        out_gate <= {1'b0, acquire_low, acquire_high};
      end else begin
        out_track <= {1'b1, s10_state.miss, s10_state.depth, s10_state.velocity,
                      s10_state.p00, s10_state.p01, s10_state.p11};
        out_gate <= {1'b0, gate_low, gate_high};
      end
      out_confidence <= s10_confidence;
    end else begin
      out_track <= 64'd0;
      out_gate <= {1'b1, 28'd0};
      out_confidence <= 8'd0;
    end
  end

  assign out_bank = {out_gate, 35'd0};
  // The snapshot gives an unmeasured pixel's velocity as 0 and its count of
  // empty shots as its miss.
  logic               out_fresh;
  logic signed [11:0] out_snap_velocity;
  logic [2:0]         out_snap_miss;

  assign out_fresh = (out_track[62:60] == 3'd7);
  assign out_snap_velocity = out_fresh ? 12'sd0 : out_track[41:30];
  assign out_snap_miss = out_fresh ? out_track[32:30] : out_track[62:60];
  assign out_snap = {out_track[59:42], out_snap_velocity, out_confidence, out_track[63], out_snap_miss, 6'd0};

endmodule
