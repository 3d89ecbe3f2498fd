// ============================================================================
// vrf_err_combine.sv  Lane error reports combined at the die centre
// ============================================================================

module vrf_err_combine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_err_count,
  input  logic [31:0] lane_err_reg,
  input  logic [15:0] lane_err_elem,
  input  logic [3:0]  lane_err_wc,
  input  logic [3:0]  lane_inj_done,
  input  logic [3:0]  lane_inj_seq,
  output logic [5:0]  err_count,
  output logic [1:0]  err_lane,
  output logic [7:0]  err_reg,
  output logic [3:0]  err_elem,
  output logic        err_wc,
  output logic        inj_done,
  output logic        inj_seq
);

  logic [5:0] count_sum;
  logic [1:0] first_lane;
  logic [7:0] first_reg;
  logic [3:0] first_elem;
  logic       first_seq;

  // Errors of all lanes
  assign count_sum = 6'(lane_err_count[3:0]) + 6'(lane_err_count[7:4]) + 6'(lane_err_count[11:8]) + 6'(lane_err_count[15:12]);

  // Lowest lane with an error
  always_comb begin
    first_lane = 2'd3;
    for (int l = 2; l >= 0; l--) begin
      if (lane_err_count[4*l +: 4] != 4'h0) begin
        first_lane = 2'(l);
      end
    end
  end

  assign first_reg  = lane_err_reg[8*first_lane +: 8];
  assign first_elem = lane_err_elem[4*first_lane +: 4];

  // Sequence bit of the lowest lane that injected
  always_comb begin
    first_seq = lane_inj_seq[3];
    for (int l = 2; l >= 0; l--) begin
      if (lane_inj_done[l]) begin
        first_seq = lane_inj_seq[l];
      end
    end
  end

  // Report register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_count <= 6'd0;
      err_wc    <= 1'b0;
      inj_done  <= 1'b0;
    end else begin
      err_count <= count_sum;
      err_wc    <= |lane_err_wc;
      inj_done  <= |lane_inj_done;
    end
  end

  // Fields qualified by the count and the injection flag
  always_ff @(posedge clk) begin
    err_lane <= first_lane;
    err_reg  <= first_reg;
    err_elem <= first_elem;
    inj_seq  <= first_seq;
  end

endmodule
