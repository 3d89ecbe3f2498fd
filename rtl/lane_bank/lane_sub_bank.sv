// ============================================================================
// lane_sub_bank.sv  Three macros and the sub-bank read register
// ============================================================================

module lane_sub_bank #(
  parameter int ROWS     = 32,
  parameter int ROW_BITS = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [131:0]        write_data,
  output logic                entry_valid,
  output logic [ROW_BITS-1:0] entry_row,
  output logic [131:0]        entry
);

  localparam int SLICE = 44;

  logic [131:0]        macro_data;
  logic                macro_valid;
  logic [ROW_BITS-1:0] macro_row;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 3; s++) begin : g_slice
    vrf_sram #(
      .ROWS  (ROWS),
      .WIDTH (SLICE)
    ) u_sram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_row     (read_row),
      .read_data    (macro_data[SLICE*s +: SLICE]),
      .write_enable (write_enable),
      .write_row    (write_row),
      .write_data   (write_data[SLICE*s +: SLICE])
    );
  end

  // ---------------------------------------------------------------------------
  // Macro read cycle
  // ---------------------------------------------------------------------------

  // The row is kept beside the macro's own address register for error reports
  always_ff @(posedge clk) begin
    if (!rst_n)
      macro_valid <= 1'b0;
    else
      macro_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    macro_row <= read_row;
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= macro_valid;
  end

  lane_gated_register #(
    .WIDTH (ROW_BITS + 132)
  ) u_read (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (macro_valid),
    .d       ({macro_row, macro_data}),
    .q       ({entry_row, entry})
  );

endmodule
