// ============================================================================
// vrf_permute.sv  Cross-lane dword permute
// ============================================================================

module vrf_permute (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   perm_out_valid,
  input  logic [511:0] perm_out_data,
  input  logic [63:0]  perm_out_dwsel,
  input  logic [31:0]  perm_out_dest,
  output logic [3:0]   perm_wr_valid,
  output logic [31:0]  perm_wr_reg,
  output logic [511:0] perm_wr_data
);

  logic [3:0]   input_valid;
  logic [511:0] input_data;
  logic [63:0]  input_dwsel;
  logic [31:0]  input_dest;
  logic [3:0]   input_clk;
  logic [3:0]   result_clk;
  logic [511:0] permuted;

  // ----------------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 4'h0;
    end else begin
      input_valid <= perm_out_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_input
    clock_gate u_gate (
      .clk         (clk),
      .enable      (perm_out_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (input_clk[l])
    );

    logic [127:0] data_q;
    logic [15:0]  dwsel_q;
    logic [7:0]   dest_q;

    always_ff @(posedge input_clk[l]) begin
      data_q  <= perm_out_data[128*l +: 128];
      dwsel_q <= perm_out_dwsel[16*l +: 16];
      dest_q  <= perm_out_dest[8*l +: 8];
    end

    assign input_data[128*l +: 128] = data_q;
    assign input_dwsel[16*l +: 16]  = dwsel_q;
    assign input_dest[8*l +: 8]     = dest_q;
  end

  // ----------------------------------------------------------------------------
  // Dword multiplexers
  // ----------------------------------------------------------------------------

  // Decoded selects and an AND-OR keep each result bit one 16-input OR deep
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      permuted[32*d +: 32] = 32'h0;
      for (int s = 0; s < 16; s++) begin
        permuted[32*d +: 32] = permuted[32*d +: 32] | ({32{input_dwsel[4*d +: 4] == 4'(s)}} & input_data[32*s +: 32]);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Result register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perm_wr_valid <= 4'h0;
    end else begin
      perm_wr_valid <= input_valid;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_result
    clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (result_clk[l])
    );

    logic [127:0] data_q;
    logic [7:0]   dest_q;

    always_ff @(posedge result_clk[l]) begin
      data_q <= permuted[128*l +: 128];
      dest_q <= input_dest[8*l +: 8];
    end

    assign perm_wr_data[128*l +: 128] = data_q;
    assign perm_wr_reg[8*l +: 8]      = dest_q;
  end

endmodule
