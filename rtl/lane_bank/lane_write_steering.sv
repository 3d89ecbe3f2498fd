// ============================================================================
// lane_write_steering.sv  Writer to sub-bank steering and conflicts
// ============================================================================

module lane_write_steering #(
  parameter int NUM_SUB_BANKS = 8,
  parameter int SB_BITS       = 3,
  parameter int ROW_BITS      = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [3:0]                             writer_valid,
  input  logic [3:0][7:0]                        writer_reg,
  input  logic [3:0][131:0]                      writer_entry,
  input  logic                                   init_write,
  input  logic [ROW_BITS-1:0]                    init_row,
  output logic [3:0]                             performed,
  output logic [NUM_SUB_BANKS-1:0]               write_enable,
  output logic [NUM_SUB_BANKS-1:0][ROW_BITS-1:0] write_row,
  output logic [NUM_SUB_BANKS-1:0][131:0]        write_data,
  output logic                                   err_wc
);

  logic [3:0][SB_BITS-1:0]                bank;
  logic [NUM_SUB_BANKS-1:0][3:0]          select;
  logic [NUM_SUB_BANKS-1:0][ROW_BITS-1:0] steered_row;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      bank[w] = writer_reg[w][SB_BITS-1:0];
    end
  end

  // Lowest writer index wins a sub-bank
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      performed[w] = writer_valid[w];
      for (int v = 0; v < w; v++) begin
        performed[w] = performed[w] & ~(writer_valid[v] && bank[v] == bank[w]);
      end
    end
  end

  // Initialization overrides the row only. No writer port is valid while it
  // runs, so the steered data are zero with correct parity.
  always_comb begin
    for (int b = 0; b < NUM_SUB_BANKS; b++) begin
      steered_row[b] = '0;
      write_data[b] = '0;
      for (int w = 0; w < 4; w++) begin
        select[b][w] = performed[w] & (bank[w] == SB_BITS'(b));
        if (select[b][w]) begin
          steered_row[b] = steered_row[b] | writer_reg[w][7:SB_BITS];
          write_data[b] = write_data[b] | writer_entry[w];
        end
      end
      write_enable[b] = init_write | (|select[b]);
      write_row[b]    = init_write ? init_row : steered_row[b];
    end
  end

  // Write conflict report
  always_ff @(posedge clk) begin
    if (!rst_n)
      err_wc <= 1'b0;
    else
      err_wc <= |(writer_valid & ~performed);
  end

endmodule
