// ============================================================================
// vrf_cfg_receive.sv  Configuration handshake, core side
// ============================================================================

module vrf_cfg_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_rst_n,
  input  logic        cfg_req,
  input  logic [23:0] cfg_arb_prio,
  input  logic        cfg_inj_arm,
  input  logic [1:0]  cfg_inj_writer,
  input  logic [3:0]  cfg_inj_mask,
  input  logic        cfg_inj_seq,
  output logic        cfg_ack,
  output logic        cfg_done,
  output logic [23:0] lane_arb_prio,
  output logic        lane_inj_arm,
  output logic [1:0]  lane_inj_writer,
  output logic [3:0]  lane_inj_mask,
  output logic        lane_inj_seq
);

  logic        req_sync;
  logic        apb_ready;
  logic        seen;
  logic        take;
  logic        copied;
  logic        copy_clk;
  logic [23:0] copy_arb_prio;
  logic        copy_inj_arm;
  logic [1:0]  copy_inj_writer;
  logic [3:0]  copy_inj_mask;
  logic        copy_inj_seq;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_sync)
  );

  // The APB side's request register holds its power-up value until pclk
  // has run under presetn, so a request counts only once the APB domain's
  // reset, seen through a synchronizer, has been released.
  sync_2ff u_apb_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_ready)
  );

  assign seen = req_sync & apb_ready;
  assign take = seen & ~cfg_ack;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack  <= 1'b0;
      copied   <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_ack  <= seen;
      copied   <= take;
      cfg_done <= cfg_done | copied;
    end
  end

  // Copy of the held data
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_arb_prio   <= cfg_arb_prio;
    copy_inj_arm    <= cfg_inj_arm;
    copy_inj_writer <= cfg_inj_writer;
    copy_inj_mask   <= cfg_inj_mask;
    copy_inj_seq    <= cfg_inj_seq;
  end

  // Lane configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_arb_prio   <= 24'h000000;
      lane_inj_arm    <= 1'b0;
      lane_inj_writer <= 2'b00;
      lane_inj_mask   <= 4'h0;
      lane_inj_seq    <= 1'b0;
    end else if (copied) begin
      lane_arb_prio   <= copy_arb_prio;
      lane_inj_arm    <= copy_inj_arm;
      lane_inj_writer <= copy_inj_writer;
      lane_inj_mask   <= copy_inj_mask;
      lane_inj_seq    <= copy_inj_seq;
    end
  end

endmodule
