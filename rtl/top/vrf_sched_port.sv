// ============================================================================
// vrf_sched_port.sv  Scheduler port register
// ============================================================================

module vrf_sched_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  sched_rd_valid,
  input  logic [63:0] sched_rd_reg,
  input  logic [7:0]  sched_rd_stall,
  input  logic [63:0] sched_shuf_bytesel,
  input  logic [63:0] sched_shuf_dwsel,
  input  logic [7:0]  sched_shuf_dest,
  output logic [7:0]  port_valid,
  output logic [63:0] port_reg,
  output logic [63:0] port_bytesel,
  output logic [63:0] port_dwsel,
  output logic [7:0]  port_dest
);

  localparam int Shuffle = 6;

  logic [7:0] accept;
  logic [7:0] request_clk;

  assign accept = sched_rd_valid & ~sched_rd_stall;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 8'h00;
    end else begin
      port_valid <= accept;
    end
  end

  // Register numbers, one gate per requestor
  for (genvar r = 0; r < 8; r++) begin : g_request
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept[r]),
      .test_enable (scan_en),
      .gated_clk   (request_clk[r])
    );

    logic [7:0] reg_q;

    always_ff @(posedge request_clk[r]) begin
      reg_q <= sched_rd_reg[8*r +: 8];
    end

    assign port_reg[8*r +: 8] = reg_q;
  end

  // Shuffle controls
  always_ff @(posedge request_clk[Shuffle]) begin
    port_bytesel <= sched_shuf_bytesel;
    port_dwsel   <= sched_shuf_dwsel;
    port_dest    <= sched_shuf_dest;
  end

endmodule
