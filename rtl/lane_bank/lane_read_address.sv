// ============================================================================
// lane_read_address.sv  Read address steering to the sub-banks
// ============================================================================

module lane_read_address #(
  parameter int NUM_SUB_BANKS = 8,
  parameter int SB_BITS       = 3,
  parameter int ROW_BITS      = 5
) (
  input  logic [7:0]                             won,
  input  logic [7:0][7:0]                        head_reg,
  output logic [NUM_SUB_BANKS-1:0]               read_enable,
  output logic [NUM_SUB_BANKS-1:0][ROW_BITS-1:0] read_row
);

  // At most one winner per sub-bank, so the rows are merged by OR
  always_comb begin
    for (int b = 0; b < NUM_SUB_BANKS; b++) begin
      read_enable[b] = 1'b0;
      read_row[b]    = '0;
      for (int i = 0; i < 8; i++) begin
        if (won[i] && head_reg[i][SB_BITS-1:0] == SB_BITS'(b)) begin
          read_enable[b] = 1'b1;
          read_row[b]    = read_row[b] | head_reg[i][7:SB_BITS];
        end
      end
    end
  end

endmodule
