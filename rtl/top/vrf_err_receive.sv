// ============================================================================
// vrf_err_receive.sv  Error record handshake, APB side
// ============================================================================

module vrf_err_receive (
  input  logic pclk,
  input  logic rst_n,
  input  logic rec_req,
  output logic rec_ack,
  output logic rec_take
);

  logic req_sync;

  sync_2ff u_req_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (rec_req),
    .q     (req_sync)
  );

  // The record is applied on the edge on which the acknowledge rises
  assign rec_take = req_sync & ~rec_ack;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      rec_ack <= 1'b0;
    end else begin
      rec_ack <= req_sync;
    end
  end

endmodule
