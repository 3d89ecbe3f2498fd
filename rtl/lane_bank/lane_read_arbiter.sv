// ============================================================================
// lane_read_arbiter.sv  Sub-bank arbitration and read combining
// ============================================================================

module lane_read_arbiter #(
  parameter int SB_BITS = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      head_valid,
  input  logic [7:0][7:0] head_reg,
  input  logic [7:0][2:0] arb_prio,
  output logic [7:0]      won,
  output logic [7:0]      granted
);

  localparam int SHUFFLE = 6;

  logic [7:0][7:0] same_bank;
  logic [7:0][7:0] same_reg;
  logic [7:0][7:0] beats;
  logic [7:0][2:0] wait_count;

  // ---------------------------------------------------------------------------
  // Pairwise matrices
  // ---------------------------------------------------------------------------

  // Each comparison is built once for i < j and mirrored below the diagonal
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      same_bank[i][i] = 1'b1;
      same_reg[i][i]  = 1'b1;
      beats[i][i]     = 1'b1;
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        same_bank[i][j] = head_reg[i][SB_BITS-1:0] == head_reg[j][SB_BITS-1:0];
        same_reg[i][j]  = head_reg[i] == head_reg[j];
        if (i == SHUFFLE)
          beats[i][j] = 1'b1;
        else if (j == SHUFFLE)
          beats[i][j] = 1'b0;
        else
          beats[i][j] = {wait_count[i], ~arb_prio[i]} >= {wait_count[j], ~arb_prio[j]};
        same_bank[j][i] = same_bank[i][j];
        same_reg[j][i]  = same_reg[i][j];
        beats[j][i]     = ~beats[i][j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Winners and grants
  // ---------------------------------------------------------------------------

  // A head wins when it beats every other valid head of its sub-bank
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      won[i] = head_valid[i];
      for (int j = 0; j < 8; j++) begin
        won[i] = won[i] & (~head_valid[j] | ~same_bank[i][j] | beats[i][j]);
      end
    end
  end

  // Heads that name the winner's register share its read
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      granted[i] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        granted[i] = granted[i] | (won[j] & same_reg[i][j]);
      end
      granted[i] = granted[i] & head_valid[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Wait counts
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 8; r++) begin : g_wait
    if (r == SHUFFLE) begin : g_shuffle
      assign wait_count[r] = 3'd0;
    end else begin : g_count
      logic [2:0] count;
      logic       shuffle_in_bank;

      // A read taken by the shuffle does not age the losers
      assign shuffle_in_bank = head_valid[SHUFFLE] & same_bank[r][SHUFFLE];

      always_ff @(posedge clk) begin
        if (!rst_n)
          count <= 3'd0;
        else if (!head_valid[r] || granted[r])
          count <= 3'd0;
        else if (!shuffle_in_bank && count != 3'd7)
          count <= count + 3'd1;
      end

      assign wait_count[r] = count;

      `ifndef SYNTHESIS
      // Simulation only. The checks below hold from the first reset on; before
      // it the state is arbitrary, as in a gate-level run from a random start
      // in which rst_n comes from a register that is not yet reset.
      bit reset_seen = 1'b0;
      always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

      wait_bound : assert property (
        @(posedge clk) disable iff (!rst_n || !reset_seen) !(head_valid[r] && count > 3'd6)
      );
      `endif
    end
  end

endmodule
