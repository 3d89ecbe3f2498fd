// ============================================================================
// vrf_cfg_send.sv  Configuration handshake, APB side
// ============================================================================

module vrf_cfg_send (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] arb_prio,
  input  logic        inj_arm,
  input  logic [1:0]  inj_writer,
  input  logic [3:0]  inj_mask,
  input  logic        inj_seq,
  input  logic        cfg_ack,
  output logic        cfg_req,
  output logic [23:0] cfg_arb_prio,
  output logic        cfg_inj_arm,
  output logic [1:0]  cfg_inj_writer,
  output logic [3:0]  cfg_inj_mask,
  output logic        cfg_inj_seq
);

  logic ack_sync;
  logic load;
  logic data_clk;

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (cfg_ack),
    .q     (ack_sync)
  );

  // The request follows the inverted acknowledge, which repeats rounds without pause
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= ~ack_sync;
    end
  end

  // ----------------------------------------------------------------------------
  // Held data
  // ----------------------------------------------------------------------------

  // Loaded on the edge on which the request rises, then held until the
  // acknowledge has fallen. The core takes it two synchronizer stages later.
  assign load = rst_n & ~cfg_req & ~ack_sync;

  clock_gate u_data_gate (
    .clk         (pclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cfg_arb_prio   <= arb_prio;
    cfg_inj_arm    <= inj_arm;
    cfg_inj_writer <= inj_writer;
    cfg_inj_mask   <= inj_mask;
    cfg_inj_seq    <= inj_seq;
  end

  `ifndef SYNTHESIS
  // Simulation only. The checks below hold from the first reset on; before
  // it the state is arbitrary, as in a gate-level run from a random start
  // in which rst_n comes from a register that is not yet reset.
  bit reset_seen = 1'b0;
  always @(posedge pclk) if (!rst_n) reset_seen <= 1'b1;

  held_while_requested : assert property (
    @(posedge pclk) disable iff (!rst_n || !reset_seen)
    cfg_req && $past(cfg_req) |-> $stable({cfg_arb_prio, cfg_inj_arm, cfg_inj_writer, cfg_inj_mask, cfg_inj_seq})
  );
  `endif

endmodule
