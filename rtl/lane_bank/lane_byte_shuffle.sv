// ============================================================================
// lane_byte_shuffle.sv  In-lane byte shuffle of the 128-bit slice
// ============================================================================

module lane_byte_shuffle (
  input  logic [15:0][7:0] data,
  input  logic [15:0][3:0] bytesel,
  output logic [15:0][7:0] shuffled
);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      shuffled[i] = data[bytesel[i]];
    end
  end

endmodule
