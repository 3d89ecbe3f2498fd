// ============================================================================
// lane_array_init.sv  Zero fill of every row after reset
// ============================================================================

module lane_array_init #(
  parameter int ROW_BITS = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic                init_write,
  output logic [ROW_BITS-1:0] init_row,
  output logic                initializing,
  output logic                initializing_next,
  output logic                writer_accept
);

  logic last;

  assign last              = &init_row;
  assign init_write        = initializing & rst_n;
  assign initializing_next = initializing & ~last;

  // Writer ports accept from the cycle that presents the last row, so their
  // first write lands on the edge after it.
  assign writer_accept = ~initializing | last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      initializing <= 1'b1;
    else
      initializing <= initializing_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_row <= '0;
    else if (initializing)
      init_row <= init_row + 1'b1;
  end

endmodule
