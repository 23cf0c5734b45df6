// Event accumulation datapath of one bank: read, gate or bin update, write back.
module trk_evt_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [7:0]  req_pixel,
  input  logic [13:0] req_ts,
  input  logic [63:0] read_word,      // bank data register
  output logic        mem_read,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_write_data
);

  logic        request_valid;         // read at the next edge
  logic [7:0]  request_pixel;
  logic [13:0] request_ts;
  logic        read_valid;            // read at the last edge
  logic [7:0]  read_pixel;
  logic [13:0] read_ts;
  logic        update_valid;          // data register holds this event's word
  logic [7:0]  update_pixel;
  logic [13:0] update_ts;
  logic        bypass;
  logic        result_valid;          // written at the next edge
  logic [7:0]  result_pixel;
  logic [63:0] result_word;
  logic        active;
  logic        data_clk;

  // CLOCK GATE
  assign active = req_valid || request_valid || read_valid || update_valid;

  trk_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      read_valid    <= 1'b0;
      update_valid  <= 1'b0;
      result_valid  <= 1'b0;
      bypass        <= 1'b0;
    end else begin
      request_valid <= req_valid;
      read_valid    <= request_valid;
      update_valid  <= read_valid;
      result_valid  <= update_valid;
      bypass        <= read_valid && result_valid && (read_pixel == result_pixel);
    end
  end

  // The bypass is set when the event now read and the result about to be written are for
  // the same pixel, so the read at t+2 sees the word before the write at t+3 lands.
  // It takes no swap term. Reads of one datapath on the two sides of a swap are a whole pass
  // apart, so the two-cycle match never crosses a swap, while the last pair ahead of a
  // marker is matched in the very cycle the marker is accepted and must keep its bypass.

  // STAGE DATA
  always_ff @(posedge data_clk) begin
    if (req_valid) begin
      request_pixel <= req_pixel;
      request_ts    <= req_ts;
    end
    if (request_valid) begin
      read_pixel <= request_pixel;
      read_ts    <= request_ts;
    end
    if (read_valid) begin
      update_pixel <= read_pixel;
      update_ts    <= read_ts;
    end
  end

  // UPDATE
  logic [63:0] word;
  logic [13:0] gate_low;
  logic [13:0] gate_high;
  logic [7:0]  count;
  logic [21:0] offset_sum;
  logic        in_gate;
  logic [21:0] offset_sum_next;
  logic [63:0] track_word;
  logic [3:0]  bin_index;
  logic [3:0]  bin_value;
  logic [3:0]  bin_next;
  logic [63:0] search_word;

  assign word = bypass ? result_word : read_word;
  assign gate_low = word[62:49];
  assign gate_high = word[48:35];
  assign count = word[34:27];
  assign offset_sum = word[26:5];

  assign in_gate = (update_ts >= gate_low) && (update_ts <= gate_high) && (count != 8'd255);
  assign offset_sum_next = offset_sum + {8'd0, update_ts} - {8'd0, gate_low};

  always_comb begin
    track_word = word;
    if (in_gate) begin
      track_word[34:27] = count + 8'd1;
      track_word[26:5]  = offset_sum_next;
    end
  end

  // Bin 15 is never incremented, and bins saturate at 15.
  assign bin_index = update_ts[13:10];
  assign bin_value = word[{bin_index, 2'b00} +: 4];
  assign bin_next = (bin_value == 4'd15) ? bin_value : bin_value + 4'd1;

  // Each bin is written through a constant select. A variable-offset write reaches the
  // flattened netlist as a part-select with a negative offset, which Verilator takes as zero.
  always_comb begin
    search_word = word;
    for (int bin = 0; bin < 15; bin++) begin
      if (bin_index == 4'(bin)) begin
        search_word[4 * bin +: 4] = bin_next;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pixel <= 8'd0;
    end else if (update_valid) begin
      result_pixel <= update_pixel;
    end
  end

  always_ff @(posedge data_clk) begin
    if (update_valid) begin
      result_word <= word[63] ? search_word : track_word;
    end
  end

  // MEMORY PORT
  assign mem_read = request_valid;
  assign mem_write = result_valid;
  assign mem_addr = request_valid ? request_pixel : result_pixel;
  assign mem_write_data = result_word;

endmodule
