// ============================================================================
// vrf_err_receive.sv  Error record handshake, APB side
// ============================================================================

module vrf_err_receive (
  input  logic pclk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic rec_req,
  output logic rec_ack,
  output logic rec_take
);

  logic req_sync;
  logic core_ready;
  logic seen;

  sync_2ff u_req_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (rec_req),
    .q     (req_sync)
  );

  // The core's request register holds its power-up value until clk has run
  // under rst_n, so a request counts only once the core's reset, seen
  // through a synchronizer, has been released.
  sync_2ff u_core_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  assign seen = req_sync & core_ready;

  // The record is applied on the edge on which the acknowledge rises
  assign rec_take = seen & ~rec_ack;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      rec_ack <= 1'b0;
    end else begin
      rec_ack <= seen;
    end
  end

endmodule
