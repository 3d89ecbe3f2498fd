// ============================================================================
// reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic sync_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // The tester drives the reset directly in scan mode
  assign rst_sync_n = scan_mode ? rst_n : sync_n;

endmodule
