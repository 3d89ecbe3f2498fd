// ============================================================================
// lane_operand_crossbar.sv  Sub-bank read registers to requestors
// ============================================================================

module lane_operand_crossbar #(
  parameter int NUM_SUB_BANKS = 8,
  parameter int SB_BITS       = 3
) (
  input  logic [NUM_SUB_BANKS-1:0][127:0] entry_data,
  input  logic [7:0][SB_BITS-1:0]         select,
  output logic [7:0][127:0]               data
);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data[i] = entry_data[select[i]];
    end
  end

endmodule
