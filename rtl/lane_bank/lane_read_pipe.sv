// ============================================================================
// lane_read_pipe.sv  Grants and sub-bank selects for edges 3 and 4
// ============================================================================

module lane_read_pipe #(
  parameter int SB_BITS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [7:0]              granted,
  input  logic [7:0][SB_BITS-1:0] head_bank,
  output logic [7:0]              macro_valid,
  output logic [7:0]              deliver,
  output logic [7:0][SB_BITS-1:0] deliver_bank
);

  logic [7:0][SB_BITS-1:0] macro_bank;

  // Macro read cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      macro_valid <= '0;
    else
      macro_valid <= granted;
  end

  always_ff @(posedge clk) begin
    macro_bank <= head_bank;
  end

  // Crossbar cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      deliver <= '0;
    else
      deliver <= macro_valid;
  end

  always_ff @(posedge clk) begin
    deliver_bank <= macro_bank;
  end

endmodule
