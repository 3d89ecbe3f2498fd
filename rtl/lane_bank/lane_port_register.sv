// ============================================================================
// lane_port_register.sv  Valid bit with clock-gated data
// ============================================================================

module lane_port_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic             valid,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= load;
  end

  // Data holds the last transfer while valid is low
  lane_gated_register #(
    .WIDTH (WIDTH)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load & rst_n),
    .d       (d),
    .q       (q)
  );

endmodule
