// ============================================================================
// vrf_fill_pipe.sv  Two-stage L2 fill bus pipeline
// ============================================================================

module vrf_fill_pipe (
  input  logic         clk,
  input  logic [287:0] fill_in,
  output logic [287:0] fill_out
);

  logic [287:0] fill_south;
  logic [287:0] fill_north;

  // No reset, because the bus passes data during reset too
  always_ff @(posedge clk) begin
    fill_south <= fill_in;
  end

  always_ff @(posedge clk) begin
    fill_north <= fill_south;
  end

  assign fill_out = fill_north;

endmodule
