// ============================================================================
// vrf_stall.sv  Read stall combine and register
// ============================================================================

module vrf_stall (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane_nfull,
  input  logic        cfg_done,
  output logic [7:0]  sched_rd_stall
);

  logic [7:0] nfull_any;
  logic       fma0_full;
  logic       fma1_full;
  logic [7:0] stall_next;

  // OR over the lanes
  assign nfull_any = lane_nfull[7:0] | lane_nfull[15:8] | lane_nfull[23:16] | lane_nfull[31:24];

  // FMA groups stall together
  assign fma0_full = |nfull_any[2:0];
  assign fma1_full = |nfull_any[5:3];

  // Held until the lanes have their first configuration after reset
  assign stall_next = {nfull_any[7:6], {3{fma1_full}}, {3{fma0_full}}} | {8{~cfg_done}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_rd_stall <= 8'hFF;
    end else begin
      sched_rd_stall <= stall_next;
    end
  end

endmodule
