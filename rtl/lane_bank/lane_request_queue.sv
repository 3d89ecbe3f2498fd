// ============================================================================
// lane_request_queue.sv  Shift queue of one read requestor
// ============================================================================

module lane_request_queue #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold_full,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             nearly_full
);

  localparam int NEARLY_FULL = 3;

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            valid_next;
  logic [DEPTH-1:0]            valid_below;
  logic [DEPTH-1:0]            valid_above;
  logic [DEPTH-1:0]            load;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  // Valid bits form a thermometer code from the head at entry 0
  assign valid_below = (valid << 1) | DEPTH'(1);
  assign valid_above = valid >> 1;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop)
        valid_next[k] = push ? valid[k] : valid_above[k];
      else
        valid_next[k] = push ? valid_below[k] : valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= valid_next;
  end

  assign head_valid = valid[0];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // An entry loads when it is valid after the edge and either shifts or is free
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load[k] = valid_next[k] & (pop | ~valid[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_next[k] = push_data;
      if (k < DEPTH - 1) begin
        if (pop && valid_above[k]) begin
          entry_next[k] = entry[k+1];
        end
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    lane_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (load[k]),
      .d       (entry_next[k]),
      .q       (entry[k])
    );
  end

  assign head_data = entry[0];

  // ---------------------------------------------------------------------------
  // Nearly full
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      nearly_full <= 1'b1;
    else
      nearly_full <= hold_full | valid_next[NEARLY_FULL-1];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  `ifndef SYNTHESIS
  // Simulation only. The checks below hold from the first reset on; before
  // it the state is arbitrary, as in a gate-level run from a random start
  // in which rst_n comes from a register that is not yet reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  queue_overflow : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && valid[DEPTH-1])
  );

  queue_underflow : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !valid[0])
  );
  `endif

endmodule
