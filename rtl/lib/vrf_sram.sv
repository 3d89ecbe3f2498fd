// ============================================================================
// vrf_sram.sv  Two-port register file macro wrapper
// ============================================================================

module vrf_sram #(
  parameter  int ROWS     = 32,
  parameter  int WIDTH    = 44,
  localparam int ROW_BITS = (ROWS == 64) ? 6 : 5
) (
  input  logic                clk,
  input  logic                read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [WIDTH-1:0]    read_data,
  input  logic                write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [WIDTH-1:0]    write_data
);

  // Rows are always written whole, and the spare columns are written with zero.
  if (ROWS == 64) begin : g_64x64
    logic [63-WIDTH:0] spare_unused;

    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_row),
      .rdata_out ({spare_unused, read_data}),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_row),
      .wdata_in  ({{(64 - WIDTH){1'b0}}, write_data}),
      .wmask_in  ({64{1'b1}})
    );
  end else begin : g_32x46
    logic [45-WIDTH:0] spare_unused;

    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_row),
      .rdata_out ({spare_unused, read_data}),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_row),
      .wdata_in  ({{(46 - WIDTH){1'b0}}, write_data}),
      .wmask_in  ({46{1'b1}})
    );
  end

endmodule
