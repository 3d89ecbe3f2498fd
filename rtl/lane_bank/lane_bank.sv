// ============================================================================
// lane_bank.sv  One 128-bit lane of the vector register file
// ============================================================================

module lane_bank #(
  parameter int NUM_SUB_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [7:0]   sched_valid,
  input  logic [63:0]  sched_reg,
  input  logic [63:0]  sched_shuf_bytesel,
  input  logic [15:0]  sched_shuf_dwsel,
  input  logic [7:0]   sched_shuf_dest,
  input  logic [23:0]  cfg_arb_prio,
  input  logic         cfg_inj_arm,
  input  logic         cfg_inj_seq,
  input  logic [1:0]   cfg_inj_writer,
  input  logic [3:0]   cfg_inj_mask,
  output logic [7:0]   nfull,
  output logic [5:0]   opnd_valid,
  output logic [767:0] opnd_data,
  output logic         st_valid,
  output logic [127:0] st_data,
  input  logic         wb_fma0_valid,
  input  logic [7:0]   wb_fma0_reg,
  input  logic [127:0] wb_fma0_data,
  input  logic         wb_fma1_valid,
  input  logic [7:0]   wb_fma1_reg,
  input  logic [127:0] wb_fma1_data,
  input  logic         ld_valid,
  input  logic [7:0]   ld_reg,
  input  logic [127:0] ld_data,
  output logic         perm_out_valid,
  output logic [127:0] perm_out_data,
  output logic [15:0]  perm_out_dwsel,
  output logic [7:0]   perm_out_dest,
  input  logic         perm_wr_valid,
  input  logic [7:0]   perm_wr_reg,
  input  logic [127:0] perm_wr_data,
  output logic [3:0]   err_count,
  output logic [7:0]   err_reg,
  output logic [3:0]   err_elem,
  output logic         err_wc,
  output logic         inj_done,
  output logic         inj_seq
);

  localparam int SB_BITS    = (NUM_SUB_BANKS == 4) ? 2 : 3;
  localparam int ROW_BITS   = 8 - SB_BITS;
  localparam int ROWS       = 256 / NUM_SUB_BANKS;
  localparam int QUEUE_SIZE = 6;
  localparam int SHUFFLE    = 6;
  localparam int SHUF_CTRL  = 64 + 16 + 8;

  // Initialization
  logic                init_write;
  logic [ROW_BITS-1:0] init_row;
  logic                initializing;
  logic                initializing_next;
  logic                writer_accept;

  // Request queues and arbitration
  logic [7:0]                               head_valid;
  logic [7:0][7:0]                          head_reg;
  logic [7:0][SB_BITS-1:0]                  head_bank;
  logic [SHUF_CTRL-1:0]                     head_shuf_ctrl;
  logic [7:0]                               won;
  logic [7:0]                               granted;
  logic [NUM_SUB_BANKS-1:0]                 read_enable;
  logic [NUM_SUB_BANKS-1:0][ROW_BITS-1:0]   read_row;

  // Sub-banks
  logic [NUM_SUB_BANKS-1:0]                 write_enable;
  logic [NUM_SUB_BANKS-1:0][ROW_BITS-1:0]   write_row;
  logic [NUM_SUB_BANKS-1:0][131:0]          write_data;
  logic [NUM_SUB_BANKS-1:0]                 entry_valid;
  logic [NUM_SUB_BANKS-1:0][ROW_BITS-1:0]   entry_row;
  logic [NUM_SUB_BANKS-1:0][131:0]          entry;
  logic [NUM_SUB_BANKS-1:0][127:0]          entry_data;

  // Read delivery
  logic [7:0]                               macro_valid;
  logic [7:0]                               deliver;
  logic [7:0][SB_BITS-1:0]                  deliver_bank;
  logic [7:0][127:0]                        crossbar_data;
  logic [SHUF_CTRL-1:0]                     macro_shuf_ctrl;
  logic [SHUF_CTRL-1:0]                     entry_shuf_ctrl;
  logic                                     shuf_valid;
  logic [127:0]                             shuf_data;
  logic [63:0]                              shuf_bytesel;
  logic [15:0]                              shuf_dwsel;
  logic [7:0]                               shuf_dest;
  logic [127:0]                             shuffled;

  // Write path
  logic [3:0]                               port_valid;
  logic [3:0][7:0]                          port_reg;
  logic [3:0][127:0]                        port_data;
  logic [3:0]                               writer_valid;
  logic [3:0][7:0]                          writer_reg;
  logic [3:0][127:0]                        writer_data;
  logic [3:0][3:0]                          writer_parity;
  logic [3:0][3:0]                          invert;
  logic [3:0][131:0]                        writer_entry;
  logic [3:0]                               performed;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ===========================================================================
  // Array initialization
  // ===========================================================================

  lane_array_init #(
    .ROW_BITS (ROW_BITS)
  ) u_init (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_write        (init_write),
    .init_row          (init_row),
    .initializing      (initializing),
    .initializing_next (initializing_next),
    .writer_accept     (writer_accept)
  );

  // ===========================================================================
  // Request queues
  // ===========================================================================

  for (genvar r = 0; r < 8; r++) begin : g_queue
    if (r == SHUFFLE) begin : g_shuffle
      // The shuffle head always wins and leaves on the next edge, so its
      // queue is a single register that never fills.
      lane_port_register #(
        .WIDTH (8 + SHUF_CTRL)
      ) u_queue (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (sched_valid[r]),
        .d       ({sched_shuf_dest, sched_shuf_dwsel, sched_shuf_bytesel, sched_reg[8*r +: 8]}),
        .valid   (head_valid[r]),
        .q       ({head_shuf_ctrl, head_reg[r]})
      );

      assign nfull[r] = initializing;
    end else begin : g_operand
      lane_request_queue #(
        .DEPTH (QUEUE_SIZE),
        .WIDTH (8)
      ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .hold_full   (initializing_next),
        .push        (sched_valid[r]),
        .push_data   (sched_reg[8*r +: 8]),
        .pop         (granted[r]),
        .head_valid  (head_valid[r]),
        .head_data   (head_reg[r]),
        .nearly_full (nfull[r])
      );
    end

    assign head_bank[r] = head_reg[r][SB_BITS-1:0];
  end

  // ===========================================================================
  // Arbitration and read address
  // ===========================================================================

  lane_read_arbiter #(
    .SB_BITS (SB_BITS)
  ) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_reg   (head_reg),
    .arb_prio   (cfg_arb_prio),
    .won        (won),
    .granted    (granted)
  );

  lane_read_address #(
    .NUM_SUB_BANKS (NUM_SUB_BANKS),
    .SB_BITS       (SB_BITS),
    .ROW_BITS      (ROW_BITS)
  ) u_address (
    .won         (won),
    .head_reg    (head_reg),
    .read_enable (read_enable),
    .read_row    (read_row)
  );

  // ===========================================================================
  // Sub-banks
  // ===========================================================================

  for (genvar b = 0; b < NUM_SUB_BANKS; b++) begin : g_bank
    lane_sub_bank #(
      .ROWS     (ROWS),
      .ROW_BITS (ROW_BITS)
    ) u_sub_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_enable  (read_enable[b]),
      .read_row     (read_row[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_row[b]),
      .write_data   (write_data[b]),
      .entry_valid  (entry_valid[b]),
      .entry_row    (entry_row[b]),
      .entry        (entry[b])
    );

    assign entry_data[b] = entry[b][127:0];
  end

  // ===========================================================================
  // Read delivery
  // ===========================================================================

  lane_read_pipe #(
    .SB_BITS (SB_BITS)
  ) u_read_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .granted      (granted),
    .head_bank    (head_bank),
    .macro_valid  (macro_valid),
    .deliver      (deliver),
    .deliver_bank (deliver_bank)
  );

  lane_operand_crossbar #(
    .NUM_SUB_BANKS (NUM_SUB_BANKS),
    .SB_BITS       (SB_BITS)
  ) u_crossbar (
    .entry_data (entry_data),
    .select     (deliver_bank),
    .data       (crossbar_data)
  );

  // Operand ports
  for (genvar i = 0; i < 6; i++) begin : g_operand
    lane_port_register #(
      .WIDTH (128)
    ) u_operand (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (deliver[i]),
      .d       (crossbar_data[i]),
      .valid   (opnd_valid[i]),
      .q       (opnd_data[128*i +: 128])
    );
  end

  // Store port
  lane_port_register #(
    .WIDTH (128)
  ) u_store (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (deliver[7]),
    .d       (crossbar_data[7]),
    .valid   (st_valid),
    .q       (st_data)
  );

  // ===========================================================================
  // Parity check
  // ===========================================================================

  lane_parity_check #(
    .NUM_SUB_BANKS (NUM_SUB_BANKS),
    .SB_BITS       (SB_BITS),
    .ROW_BITS      (ROW_BITS)
  ) u_parity_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_valid (entry_valid),
    .entry_row   (entry_row),
    .entry       (entry),
    .err_count   (err_count),
    .err_reg     (err_reg),
    .err_elem    (err_elem)
  );

  // ===========================================================================
  // Shuffle and permute output
  // ===========================================================================

  // Shuffle controls follow the read through edges 3 and 4
  lane_gated_register #(
    .WIDTH (SHUF_CTRL)
  ) u_shuf_ctrl_macro (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (granted[SHUFFLE]),
    .d       (head_shuf_ctrl),
    .q       (macro_shuf_ctrl)
  );

  lane_gated_register #(
    .WIDTH (SHUF_CTRL)
  ) u_shuf_ctrl_entry (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (macro_valid[SHUFFLE]),
    .d       (macro_shuf_ctrl),
    .q       (entry_shuf_ctrl)
  );

  // Shuffle operand register
  lane_port_register #(
    .WIDTH (128 + SHUF_CTRL)
  ) u_shuf_operand (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (deliver[SHUFFLE]),
    .d       ({entry_shuf_ctrl, crossbar_data[SHUFFLE]}),
    .valid   (shuf_valid),
    .q       ({shuf_dest, shuf_dwsel, shuf_bytesel, shuf_data})
  );

  lane_byte_shuffle u_byte_shuffle (
    .data     (shuf_data),
    .bytesel  (shuf_bytesel),
    .shuffled (shuffled)
  );

  // Permute output register
  lane_port_register #(
    .WIDTH (128 + 16 + 8)
  ) u_perm_out (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (shuf_valid),
    .d       ({shuf_dest, shuf_dwsel, shuffled}),
    .valid   (perm_out_valid),
    .q       ({perm_out_dest, perm_out_dwsel, perm_out_data})
  );

  // ===========================================================================
  // Writer ports
  // ===========================================================================

  // Writer order: load, FMA0, FMA1, permute
  assign port_valid = {perm_wr_valid, wb_fma1_valid, wb_fma0_valid, ld_valid};
  assign port_reg   = {perm_wr_reg, wb_fma1_reg, wb_fma0_reg, ld_reg};
  assign port_data  = {perm_wr_data, wb_fma1_data, wb_fma0_data, ld_data};

  for (genvar w = 0; w < 4; w++) begin : g_writer
    lane_port_register #(
      .WIDTH (8 + 128)
    ) u_port (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (port_valid[w] & writer_accept),
      .d       ({port_reg[w], port_data[w]}),
      .valid   (writer_valid[w]),
      .q       ({writer_reg[w], writer_data[w]})
    );

    lane_parity_gen u_parity_gen (
      .data   (writer_data[w]),
      .parity (writer_parity[w])
    );

    assign writer_entry[w] = {writer_parity[w] ^ invert[w], writer_data[w]};
  end

  // ===========================================================================
  // Parity injection and write steering
  // ===========================================================================

  lane_parity_inject u_parity_inject (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_inj_arm    (cfg_inj_arm),
    .cfg_inj_seq    (cfg_inj_seq),
    .cfg_inj_writer (cfg_inj_writer),
    .cfg_inj_mask   (cfg_inj_mask),
    .performed      (performed),
    .invert         (invert),
    .inj_done       (inj_done),
    .inj_seq        (inj_seq)
  );

  lane_write_steering #(
    .NUM_SUB_BANKS (NUM_SUB_BANKS),
    .SB_BITS       (SB_BITS),
    .ROW_BITS      (ROW_BITS)
  ) u_write_steering (
    .clk          (clk),
    .rst_n        (rst_n),
    .writer_valid (writer_valid),
    .writer_reg   (writer_reg),
    .writer_entry (writer_entry),
    .init_write   (init_write),
    .init_row     (init_row),
    .performed    (performed),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .err_wc       (err_wc)
  );

endmodule
