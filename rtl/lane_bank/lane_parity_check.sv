// ============================================================================
// lane_parity_check.sv  Parity check and error report registers
// ============================================================================

module lane_parity_check #(
  parameter int NUM_SUB_BANKS = 8,
  parameter int SB_BITS       = 3,
  parameter int ROW_BITS      = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [NUM_SUB_BANKS-1:0]               entry_valid,
  input  logic [NUM_SUB_BANKS-1:0][ROW_BITS-1:0] entry_row,
  input  logic [NUM_SUB_BANKS-1:0][131:0]        entry,
  output logic [3:0]                             err_count,
  output logic [7:0]                             err_reg,
  output logic [3:0]                             err_elem
);

  localparam int COUNT_BITS = SB_BITS + 1;

  logic [NUM_SUB_BANKS-1:0][3:0] odd;
  logic [NUM_SUB_BANKS-1:0]      failed;
  logic [COUNT_BITS-1:0]         count;
  logic [COUNT_BITS-1:0]         count_q;
  logic [7:0]                    first_reg;
  logic [3:0]                    first_elem;

  // Element checks
  always_comb begin
    for (int b = 0; b < NUM_SUB_BANKS; b++) begin
      for (int e = 0; e < 4; e++) begin
        odd[b][e] = entry_valid[b] & (^{entry[b][128+e], entry[b][32*e +: 32]});
      end
      failed[b] = |odd[b];
    end
  end

  // Error count
  always_comb begin
    count = '0;
    for (int b = 0; b < NUM_SUB_BANKS; b++) begin
      count = count + COUNT_BITS'(failed[b]);
    end
  end

  // Lowest failing sub-bank
  always_comb begin
    first_reg  = 8'd0;
    first_elem = 4'd0;
    for (int b = NUM_SUB_BANKS - 1; b >= 0; b--) begin
      if (failed[b]) begin
        first_reg  = {entry_row[b], SB_BITS'(b)};
        first_elem = odd[b];
      end
    end
  end

  // Report registers, loaded with the operand ports
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else
      count_q <= count;
  end

  assign err_count = 4'(count_q);

  // Register and mask load on every edge, so both read zero in a cycle
  // without an error.
  always_ff @(posedge clk) begin
    err_reg  <= first_reg;
    err_elem <= first_elem;
  end

endmodule
