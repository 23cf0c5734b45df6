// Event port skid buffer with the registered evt_ready.
module trk_evt_skid (
  input  logic        clk,
  // The only synchronous use of rst_n is the disable of the assertions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ready_allow,    // low while the clear sweep runs
  input  logic        in_valid,       // port register
  input  logic [22:0] in_entry,
  input  logic        pop,
  output logic        head_valid,
  output logic [22:0] head_entry,
  output logic        evt_ready
);

  // Depth 8, ready while at most 3 entries are held. After ready falls, up to four words
  // still arrive (the port register and three cycles at the pins), which fills 4 + 4 = 8.
  // Once ready rises, the 3 held entries cover six cycles of dispatch, longer than the
  // sender takes to restart, so back-to-back offers keep one event per two cycles.
  localparam int DEPTH = 8;
  localparam int READY_LIMIT = 4;

  logic [22:0] storage [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic        empty;
  logic        take_direct;
  logic        push;
  logic        pop_stored;
  logic [3:0]  count_next;

  // HEAD
  assign empty = (count == 4'd0);
  assign head_valid = !empty || in_valid;
  assign head_entry = empty ? in_entry : storage[read_ptr];

  // POINTERS AND COUNT
  assign take_direct = empty && in_valid && pop;
  assign push = in_valid && !take_direct;
  assign pop_stored = pop && !empty;
  assign count_next = count + {3'd0, push} - {3'd0, pop_stored};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
      evt_ready <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop_stored) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count     <= count_next;
      evt_ready <= ready_allow && (count_next < 4'(READY_LIMIT));
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_ptr] <= in_entry;
    end
  end

  // A sender that honours evt_ready never finds the buffer full.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 4'(DEPTH) && !pop_stored));

endmodule
