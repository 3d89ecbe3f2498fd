// ============================================================================
// lane_parity_gen.sv  Even parity of four 32-bit elements
// ============================================================================

module lane_parity_gen (
  input  logic [127:0] data,
  output logic [3:0]   parity
);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      parity[e] = ^data[32*e +: 32];
    end
  end

endmodule
