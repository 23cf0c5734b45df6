// Slice parameters: staging set, two pending sets by shot number, active set.
module trk_params (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,      // port registers
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        load,           // cycle 1 of a pass
  input  logic [15:0] pass_shot,
  input  logic        pass_bad,
  output logic [15:0] par_r_meas,
  output logic [10:0] par_q_depth,
  output logic [8:0]  par_q_vel,
  output logic [13:0] par_gate_min,
  output logic [13:0] par_gate_max,
  output logic [3:0]  par_acq_thresh,
  output logic [2:0]  par_miss_limit,
  output logic [15:0] par_snap_n,
  output logic [10:0] par_p_init,
  output logic        sts_cfg_full,
  output logic        sts_cfg_drop
);

  localparam int FIELDS = 9;

  // Field widths and reset values, index = register address - 0x10
  localparam logic [15:0] FIELD_MASK [FIELDS] = '{
    16'hFFFF, 16'h07FF, 16'h01FF, 16'h3FFF, 16'h3FFF, 16'h000F, 16'h0007, 16'hFFFF, 16'h07FF
  };
  localparam logic [15:0] FIELD_RESET [FIELDS] = '{
    16'd64, 16'd4, 16'd1, 16'd16, 16'd256, 16'd3, 16'd4, 16'd32, 16'd1024
  };

  logic [15:0]       stage_value [FIELDS];
  logic [FIELDS-1:0] stage_mask;
  logic [1:0]        pend_valid;
  logic [15:0]       pend_shot [2];
  logic [FIELDS-1:0] pend_mask [2];
  logic [15:0]       pend_value [2][FIELDS];
  logic [15:0]       active [FIELDS];

  logic              write_field;
  logic              commit;

  assign write_field = cfg_valid && (cfg_addr < 4'(FIELDS));
  assign commit = cfg_valid && (cfg_addr == 4'hF);

  // STAGING SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mask <= '0;
    end else if (commit) begin
      stage_mask <= '0;
    end else if (write_field) begin
      stage_mask[cfg_addr] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_field) begin
      stage_value[cfg_addr] <= cfg_data & FIELD_MASK[cfg_addr];
    end
  end

  // DUE SETS
  // Set j is due when the pass shot is at or past its number. The older of two due sets
  // is loaded first, so the newer one wins on a field both have written.
  logic [15:0] due_distance [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] set_distance;          // sign bit only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  due;
  logic        set0_older;

  assign due_distance[0] = pass_shot - pend_shot[0];
  assign due_distance[1] = pass_shot - pend_shot[1];
  assign set_distance = pend_shot[1] - pend_shot[0];
  assign set0_older = !set_distance[15];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      due[j] = load && !pass_bad && pend_valid[j] && !due_distance[j][15];
    end
  end

  // ACTIVE SET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FIELDS; f++) begin
        active[f] <= FIELD_RESET[f];
      end
    end else begin
      for (int f = 0; f < FIELDS; f++) begin
        if (due[0] && pend_mask[0][f] && due[1] && pend_mask[1][f]) begin
          active[f] <= set0_older ? pend_value[1][f] : pend_value[0][f];
        end else if (due[0] && pend_mask[0][f]) begin
          active[f] <= pend_value[0][f];
        end else if (due[1] && pend_mask[1][f]) begin
          active[f] <= pend_value[1][f];
        end
      end
    end
  end

  // COMMIT
  // A load and a commit in the same cycle act in that order: the commit sees the sets that
  // the load frees.
  logic [1:0] match;
  logic [1:0] free;
  logic [1:0] merge;
  logic [1:0] fill;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      match[j] = pend_valid[j] && !due[j] && (pend_shot[j] == cfg_data);
      free[j] = !pend_valid[j] || due[j];
    end
    merge = 2'b00;
    fill = 2'b00;
    if (commit) begin
      if (match[0]) begin
        merge[0] = 1'b1;
      end else if (match[1]) begin
        merge[1] = 1'b1;
      end else if (free[0]) begin
        fill[0] = 1'b1;
      end else if (free[1]) begin
        fill[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid   <= 2'b00;
      sts_cfg_full <= 1'b0;
      sts_cfg_drop <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        pend_mask[j] <= '0;
        pend_shot[j] <= 16'd0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (fill[j]) begin
          pend_valid[j] <= 1'b1;
          pend_shot[j]  <= cfg_data;
          pend_mask[j]  <= stage_mask;
        end else if (merge[j]) begin
          pend_mask[j] <= pend_mask[j] | stage_mask;
        end else if (due[j]) begin
          pend_valid[j] <= 1'b0;
        end
      end
      sts_cfg_full <= ((pend_valid[0] && !due[0]) || fill[0]) && ((pend_valid[1] && !due[1]) || fill[1]);
      sts_cfg_drop <= commit && (merge == 2'b00) && (fill == 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      for (int f = 0; f < FIELDS; f++) begin
        if ((fill[j] || merge[j]) && stage_mask[f]) begin
          pend_value[j][f] <= stage_value[f];
        end
      end
    end
  end

  // OUTPUTS
  assign par_r_meas = active[0];
  assign par_q_depth = active[1][10:0];
  assign par_q_vel = active[2][8:0];
  assign par_gate_min = active[3][13:0];
  assign par_gate_max = active[4][13:0];
  assign par_acq_thresh = active[5][3:0];
  assign par_miss_limit = active[6][2:0];
  assign par_snap_n = active[7];
  assign par_p_init = active[8][10:0];

endmodule
