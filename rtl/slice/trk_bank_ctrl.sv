// Event dispatch, marker hold, bank swap, clear sweep and memory port selection.
module trk_bank_ctrl (
  input  logic        clk,
  // The only synchronous use of rst_n is the disable of the assertions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Event queue head
  input  logic        head_valid,
  input  logic [22:0] head_entry,     // [22] marker, event {pixel, ts}, marker {bad, shot}
  output logic        head_pop,
  output logic        ready_allow,

  // Event datapaths
  output logic        evt_req_valid0,
  output logic        evt_req_valid1,
  output logic [7:0]  evt_req_pixel,
  output logic [13:0] evt_req_ts,
  input  logic        evt_read0,
  input  logic        evt_write0,
  input  logic [7:0]  evt_addr0,
  input  logic [63:0] evt_write_data0,
  input  logic        evt_read1,
  input  logic        evt_write1,
  input  logic [7:0]  evt_addr1,
  input  logic [63:0] evt_write_data1,

  // Pass
  input  logic        pass_busy,
  output logic        accept,
  output logic [15:0] accept_shot,
  output logic        accept_bad,
  output logic        pass_bank,      // bank owned by the pass
  input  logic        pass_read,
  input  logic [7:0]  pass_read_pixel,
  input  logic        pass_write,
  input  logic [7:0]  pass_write_pixel,
  input  logic [63:0] pass_track_word,
  input  logic [63:0] pass_bank_word,

  // Macros
  output logic        track_enable,
  output logic        track_write,
  output logic        track_read,
  output logic [7:0]  track_addr,
  output logic [63:0] track_write_data,
  output logic        bank0_enable,
  output logic        bank0_write,
  output logic        bank0_read,
  output logic [7:0]  bank0_addr,
  output logic [63:0] bank0_write_data,
  output logic        bank1_enable,
  output logic        bank1_write,
  output logic        bank1_read,
  output logic [7:0]  bank1_addr,
  output logic [63:0] bank1_write_data,
  output logic        sweep_active
);

  localparam logic [63:0] SEARCH_CLEAR = {1'b1, 63'd0};

  logic [7:0] sweep_addr;
  logic       sweep_last;
  logic       event_bank;             // bank that takes events
  logic       event_phase;
  logic       event_popped;           // an event was dispatched at the last edge
  logic       hold_valid;
  logic [15:0] hold_shot;
  logic       hold_bad;
  logic       head_marker;
  logic       head_free;
  logic       pop_event;
  logic       marker_at_head;
  logic       can_accept;

  // CLEAR SWEEP
  assign sweep_last = sweep_active && (sweep_addr == 8'd255);
  assign ready_allow = !sweep_active || sweep_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr   <= 8'd0;
    end else if (sweep_active) begin
      sweep_active <= !sweep_last;
      sweep_addr   <= sweep_addr + 8'd1;
    end
  end

  // DISPATCH
  // Events leave the queue on one phase only, so every bank macro reads on one parity of
  // cycles and writes back on the other.
  assign head_marker = head_entry[22];
  assign head_free = head_valid && !hold_valid && !sweep_active;
  assign pop_event = head_free && !head_marker && !event_phase;
  assign marker_at_head = head_free && head_marker;
  assign head_pop = pop_event || marker_at_head;

  assign evt_req_valid0 = pop_event && !event_bank;
  assign evt_req_valid1 = pop_event && event_bank;
  assign evt_req_pixel = head_entry[21:14];
  assign evt_req_ts = head_entry[13:0];

  // MARKER HOLD AND ACCEPT
  // A marker is taken only when no event is read at the accepting edge, so the last event's
  // write lands at cycle 2 at the latest, before the pass reads pixel 0 at cycle 3.
  assign can_accept = !pass_busy && !event_popped;
  assign accept = (hold_valid || marker_at_head) && can_accept;
  assign accept_shot = hold_valid ? hold_shot : head_entry[15:0];
  assign accept_bad = hold_valid ? hold_bad : head_entry[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_phase  <= 1'b0;
      event_popped <= 1'b0;
      event_bank   <= 1'b0;
      hold_valid   <= 1'b0;
    end else begin
      event_phase  <= !event_phase;
      event_popped <= pop_event;
      if (accept) begin
        event_bank <= !event_bank;
      end
      hold_valid <= (hold_valid || marker_at_head) && !can_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_at_head) begin
      hold_shot <= head_entry[15:0];
      hold_bad  <= head_entry[16];
    end
  end

  assign pass_bank = !event_bank;

  // TRACK MACRO PORT
  always_comb begin
    track_enable     = 1'b0;
    track_write      = 1'b0;
    track_read       = 1'b0;
    track_addr       = pass_write_pixel;
    track_write_data = pass_track_word;
    if (sweep_active) begin
      track_enable     = 1'b1;
      track_write      = 1'b1;
      track_addr       = sweep_addr;
      track_write_data = 64'd0;
    end else if (pass_read) begin
      track_enable = 1'b1;
      track_read   = 1'b1;
      track_addr   = pass_read_pixel;
    end else if (pass_write) begin
      track_enable = 1'b1;
      track_write  = 1'b1;
    end
  end

  // BANK MACRO PORTS
  // The old bank's event datapath finishes its last write before the pass reads that bank,
  // so the event and pass requests on one bank never meet.
  always_comb begin
    bank0_enable     = 1'b0;
    bank0_write      = 1'b0;
    bank0_read       = 1'b0;
    bank0_addr       = evt_addr0;
    bank0_write_data = evt_write_data0;
    if (sweep_active) begin
      bank0_enable     = 1'b1;
      bank0_write      = 1'b1;
      bank0_addr       = sweep_addr;
      bank0_write_data = SEARCH_CLEAR;
    end else if (evt_read0 || evt_write0) begin
      bank0_enable = 1'b1;
      bank0_write  = evt_write0;
      bank0_read   = evt_read0;
    end else if (!pass_bank && pass_read) begin
      bank0_enable = 1'b1;
      bank0_read   = 1'b1;
      bank0_addr   = pass_read_pixel;
    end else if (!pass_bank && pass_write) begin
      bank0_enable     = 1'b1;
      bank0_write      = 1'b1;
      bank0_addr       = pass_write_pixel;
      bank0_write_data = pass_bank_word;
    end
  end

  always_comb begin
    bank1_enable     = 1'b0;
    bank1_write      = 1'b0;
    bank1_read       = 1'b0;
    bank1_addr       = evt_addr1;
    bank1_write_data = evt_write_data1;
    if (sweep_active) begin
      bank1_enable     = 1'b1;
      bank1_write      = 1'b1;
      bank1_addr       = sweep_addr;
      bank1_write_data = SEARCH_CLEAR;
    end else if (evt_read1 || evt_write1) begin
      bank1_enable = 1'b1;
      bank1_write  = evt_write1;
      bank1_read   = evt_read1;
    end else if (pass_bank && pass_read) begin
      bank1_enable = 1'b1;
      bank1_read   = 1'b1;
      bank1_addr   = pass_read_pixel;
    end else if (pass_bank && pass_write) begin
      bank1_enable     = 1'b1;
      bank1_write      = 1'b1;
      bank1_addr       = pass_write_pixel;
      bank1_write_data = pass_bank_word;
    end
  end

  // A bank never sees an event access and a pass access in one cycle.
  bank0_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !((evt_read0 || evt_write0) && !pass_bank && (pass_read || pass_write)));
  bank1_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !((evt_read1 || evt_write1) && pass_bank && (pass_read || pass_write)));

endmodule
