// ============================================================================
// vrf_reset.sv  Reset synchronizers and lane reset register
// ============================================================================

module vrf_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic lane_rst_n,
  output logic apb_rst_n
);

  // Core domain
  reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // One register feeds all four lanes to release them on the same edge
  always_ff @(posedge clk) begin
    lane_rst_n <= core_rst_n;
  end

  // APB domain
  reset_sync u_apb_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n)
  );

endmodule
