// ============================================================================
// vrf.sv  Vector register file top level
// ============================================================================

module vrf (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [36:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [36:0]   scan_out,

  // Scheduler
  input  logic [7:0]    sched_rd_valid,
  input  logic [63:0]   sched_rd_reg,
  output logic [7:0]    sched_rd_stall,
  input  logic [63:0]   sched_shuf_bytesel,
  input  logic [63:0]   sched_shuf_dwsel,
  input  logic [7:0]    sched_shuf_dest,

  // Operands and store data
  output logic [23:0]   opnd_valid,
  output logic [3071:0] opnd_data,
  output logic [3:0]    st_valid,
  output logic [511:0]  st_data,

  // Writers
  input  logic [3:0]    wb_fma0_valid,
  input  logic [31:0]   wb_fma0_reg,
  input  logic [511:0]  wb_fma0_data,
  input  logic [3:0]    wb_fma1_valid,
  input  logic [31:0]   wb_fma1_reg,
  input  logic [511:0]  wb_fma1_data,
  input  logic [3:0]    ld_valid,
  input  logic [31:0]   ld_reg,
  input  logic [511:0]  ld_data,

  // Fill bus
  input  logic [287:0]  fill_in,
  output logic [287:0]  fill_out,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [7:0]    apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_err_irq
);

  logic          core_rst_n;
  logic          lane_rst_n;
  logic          apb_rst_n;

  logic [7:0]    port_valid;
  logic [63:0]   port_reg;
  logic [63:0]   port_bytesel;
  logic [63:0]   port_dwsel;
  logic [7:0]    port_dest;
  logic [31:0]   lane_nfull;

  logic [23:0]   arb_prio;
  logic          inj_arm;
  logic [1:0]    inj_writer;
  logic [3:0]    inj_mask;
  logic          inj_seq;
  logic          cfg_req;
  logic          cfg_ack;
  logic [23:0]   held_arb_prio;
  logic          held_inj_arm;
  logic [1:0]    held_inj_writer;
  logic [3:0]    held_inj_mask;
  logic          held_inj_seq;
  logic          cfg_done;
  logic [23:0]   cfg_arb_prio;
  logic          cfg_inj_arm;
  logic [1:0]    cfg_inj_writer;
  logic [3:0]    cfg_inj_mask;
  logic          cfg_inj_seq;

  logic [3:0][5:0]   lane_opnd_valid;
  logic [3:0][767:0] lane_opnd_data;

  logic [3:0]    perm_out_valid;
  logic [511:0]  perm_out_data;
  logic [63:0]   perm_out_dwsel;
  logic [31:0]   perm_out_dest;
  logic [3:0]    perm_wr_valid;
  logic [31:0]   perm_wr_reg;
  logic [511:0]  perm_wr_data;

  logic [15:0]   lane_err_count;
  logic [31:0]   lane_err_reg;
  logic [15:0]   lane_err_elem;
  logic [3:0]    lane_err_wc;
  logic [3:0]    lane_inj_done;
  logic [3:0]    lane_inj_seq;
  logic [5:0]    err_count;
  logic [1:0]    err_lane;
  logic [7:0]    err_reg;
  logic [3:0]    err_elem;
  logic          err_wc;
  logic          inj_done;
  logic          inj_done_seq;
  logic          rec_req;
  logic          rec_ack;
  logic          rec_take;
  logic [15:0]   rec_count;
  logic [1:0]    rec_lane;
  logic [7:0]    rec_reg;
  logic [3:0]    rec_elem;
  logic          rec_wc;
  logic          rec_inj;
  logic          rec_inj_seq;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  vrf_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_mode  (scan_mode),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Scheduler port and stall
  // ----------------------------------------------------------------------------

  vrf_sched_port u_sched_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .sched_rd_valid     (sched_rd_valid),
    .sched_rd_reg       (sched_rd_reg),
    .sched_rd_stall     (sched_rd_stall),
    .sched_shuf_bytesel (sched_shuf_bytesel),
    .sched_shuf_dwsel   (sched_shuf_dwsel),
    .sched_shuf_dest    (sched_shuf_dest),
    .port_valid         (port_valid),
    .port_reg           (port_reg),
    .port_bytesel       (port_bytesel),
    .port_dwsel         (port_dwsel),
    .port_dest          (port_dest)
  );

  vrf_stall u_stall (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_nfull     (lane_nfull),
    .cfg_done       (cfg_done),
    .sched_rd_stall (sched_rd_stall)
  );

  // ----------------------------------------------------------------------------
  // Lane banks
  // ----------------------------------------------------------------------------

  lane_bank u_lane0 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),
    .sched_valid        (port_valid),
    .sched_reg          (port_reg),
    .sched_shuf_bytesel (port_bytesel),
    .sched_shuf_dwsel   (port_dwsel[15:0]),
    .sched_shuf_dest    (port_dest),
    .cfg_arb_prio       (cfg_arb_prio),
    .cfg_inj_arm        (cfg_inj_arm),
    .cfg_inj_seq        (cfg_inj_seq),
    .cfg_inj_writer     (cfg_inj_writer),
    .cfg_inj_mask       (cfg_inj_mask),
    .nfull              (lane_nfull[7:0]),
    .opnd_valid         (lane_opnd_valid[0]),
    .opnd_data          (lane_opnd_data[0]),
    .st_valid           (st_valid[0]),
    .st_data            (st_data[127:0]),
    .wb_fma0_valid      (wb_fma0_valid[0]),
    .wb_fma0_reg        (wb_fma0_reg[7:0]),
    .wb_fma0_data       (wb_fma0_data[127:0]),
    .wb_fma1_valid      (wb_fma1_valid[0]),
    .wb_fma1_reg        (wb_fma1_reg[7:0]),
    .wb_fma1_data       (wb_fma1_data[127:0]),
    .ld_valid           (ld_valid[0]),
    .ld_reg             (ld_reg[7:0]),
    .ld_data            (ld_data[127:0]),
    .perm_out_valid     (perm_out_valid[0]),
    .perm_out_data      (perm_out_data[127:0]),
    .perm_out_dwsel     (perm_out_dwsel[15:0]),
    .perm_out_dest      (perm_out_dest[7:0]),
    .perm_wr_valid      (perm_wr_valid[0]),
    .perm_wr_reg        (perm_wr_reg[7:0]),
    .perm_wr_data       (perm_wr_data[127:0]),
    .err_count          (lane_err_count[3:0]),
    .err_reg            (lane_err_reg[7:0]),
    .err_elem           (lane_err_elem[3:0]),
    .err_wc             (lane_err_wc[0]),
    .inj_done           (lane_inj_done[0]),
    .inj_seq            (lane_inj_seq[0])
  );

  lane_bank u_lane1 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),
    .sched_valid        (port_valid),
    .sched_reg          (port_reg),
    .sched_shuf_bytesel (port_bytesel),
    .sched_shuf_dwsel   (port_dwsel[31:16]),
    .sched_shuf_dest    (port_dest),
    .cfg_arb_prio       (cfg_arb_prio),
    .cfg_inj_arm        (cfg_inj_arm),
    .cfg_inj_seq        (cfg_inj_seq),
    .cfg_inj_writer     (cfg_inj_writer),
    .cfg_inj_mask       (cfg_inj_mask),
    .nfull              (lane_nfull[15:8]),
    .opnd_valid         (lane_opnd_valid[1]),
    .opnd_data          (lane_opnd_data[1]),
    .st_valid           (st_valid[1]),
    .st_data            (st_data[255:128]),
    .wb_fma0_valid      (wb_fma0_valid[1]),
    .wb_fma0_reg        (wb_fma0_reg[15:8]),
    .wb_fma0_data       (wb_fma0_data[255:128]),
    .wb_fma1_valid      (wb_fma1_valid[1]),
    .wb_fma1_reg        (wb_fma1_reg[15:8]),
    .wb_fma1_data       (wb_fma1_data[255:128]),
    .ld_valid           (ld_valid[1]),
    .ld_reg             (ld_reg[15:8]),
    .ld_data            (ld_data[255:128]),
    .perm_out_valid     (perm_out_valid[1]),
    .perm_out_data      (perm_out_data[255:128]),
    .perm_out_dwsel     (perm_out_dwsel[31:16]),
    .perm_out_dest      (perm_out_dest[15:8]),
    .perm_wr_valid      (perm_wr_valid[1]),
    .perm_wr_reg        (perm_wr_reg[15:8]),
    .perm_wr_data       (perm_wr_data[255:128]),
    .err_count          (lane_err_count[7:4]),
    .err_reg            (lane_err_reg[15:8]),
    .err_elem           (lane_err_elem[7:4]),
    .err_wc             (lane_err_wc[1]),
    .inj_done           (lane_inj_done[1]),
    .inj_seq            (lane_inj_seq[1])
  );

  lane_bank u_lane2 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),
    .sched_valid        (port_valid),
    .sched_reg          (port_reg),
    .sched_shuf_bytesel (port_bytesel),
    .sched_shuf_dwsel   (port_dwsel[47:32]),
    .sched_shuf_dest    (port_dest),
    .cfg_arb_prio       (cfg_arb_prio),
    .cfg_inj_arm        (cfg_inj_arm),
    .cfg_inj_seq        (cfg_inj_seq),
    .cfg_inj_writer     (cfg_inj_writer),
    .cfg_inj_mask       (cfg_inj_mask),
    .nfull              (lane_nfull[23:16]),
    .opnd_valid         (lane_opnd_valid[2]),
    .opnd_data          (lane_opnd_data[2]),
    .st_valid           (st_valid[2]),
    .st_data            (st_data[383:256]),
    .wb_fma0_valid      (wb_fma0_valid[2]),
    .wb_fma0_reg        (wb_fma0_reg[23:16]),
    .wb_fma0_data       (wb_fma0_data[383:256]),
    .wb_fma1_valid      (wb_fma1_valid[2]),
    .wb_fma1_reg        (wb_fma1_reg[23:16]),
    .wb_fma1_data       (wb_fma1_data[383:256]),
    .ld_valid           (ld_valid[2]),
    .ld_reg             (ld_reg[23:16]),
    .ld_data            (ld_data[383:256]),
    .perm_out_valid     (perm_out_valid[2]),
    .perm_out_data      (perm_out_data[383:256]),
    .perm_out_dwsel     (perm_out_dwsel[47:32]),
    .perm_out_dest      (perm_out_dest[23:16]),
    .perm_wr_valid      (perm_wr_valid[2]),
    .perm_wr_reg        (perm_wr_reg[23:16]),
    .perm_wr_data       (perm_wr_data[383:256]),
    .err_count          (lane_err_count[11:8]),
    .err_reg            (lane_err_reg[23:16]),
    .err_elem           (lane_err_elem[11:8]),
    .err_wc             (lane_err_wc[2]),
    .inj_done           (lane_inj_done[2]),
    .inj_seq            (lane_inj_seq[2])
  );

  lane_bank u_lane3 (
    .clk                (clk),
    .rst_n              (lane_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),
    .sched_valid        (port_valid),
    .sched_reg          (port_reg),
    .sched_shuf_bytesel (port_bytesel),
    .sched_shuf_dwsel   (port_dwsel[63:48]),
    .sched_shuf_dest    (port_dest),
    .cfg_arb_prio       (cfg_arb_prio),
    .cfg_inj_arm        (cfg_inj_arm),
    .cfg_inj_seq        (cfg_inj_seq),
    .cfg_inj_writer     (cfg_inj_writer),
    .cfg_inj_mask       (cfg_inj_mask),
    .nfull              (lane_nfull[31:24]),
    .opnd_valid         (lane_opnd_valid[3]),
    .opnd_data          (lane_opnd_data[3]),
    .st_valid           (st_valid[3]),
    .st_data            (st_data[511:384]),
    .wb_fma0_valid      (wb_fma0_valid[3]),
    .wb_fma0_reg        (wb_fma0_reg[31:24]),
    .wb_fma0_data       (wb_fma0_data[511:384]),
    .wb_fma1_valid      (wb_fma1_valid[3]),
    .wb_fma1_reg        (wb_fma1_reg[31:24]),
    .wb_fma1_data       (wb_fma1_data[511:384]),
    .ld_valid           (ld_valid[3]),
    .ld_reg             (ld_reg[31:24]),
    .ld_data            (ld_data[511:384]),
    .perm_out_valid     (perm_out_valid[3]),
    .perm_out_data      (perm_out_data[511:384]),
    .perm_out_dwsel     (perm_out_dwsel[63:48]),
    .perm_out_dest      (perm_out_dest[31:24]),
    .perm_wr_valid      (perm_wr_valid[3]),
    .perm_wr_reg        (perm_wr_reg[31:24]),
    .perm_wr_data       (perm_wr_data[511:384]),
    .err_count          (lane_err_count[15:12]),
    .err_reg            (lane_err_reg[31:24]),
    .err_elem           (lane_err_elem[15:12]),
    .err_wc             (lane_err_wc[3]),
    .inj_done           (lane_inj_done[3]),
    .inj_seq            (lane_inj_seq[3])
  );

  // Operand ports
  for (genvar i = 0; i < 6; i++) begin : g_operand
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign opnd_valid[4*i+l]             = lane_opnd_valid[l][i];
      assign opnd_data[512*i+128*l +: 128] = lane_opnd_data[l][128*i +: 128];
    end
  end

  // Top chains are stitched after placement. Their outputs are tied low until then.
  assign scan_out[36:32] = 5'b00000;

  // ----------------------------------------------------------------------------
  // Permute and fill bus
  // ----------------------------------------------------------------------------

  vrf_permute u_permute (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .perm_out_valid (perm_out_valid),
    .perm_out_data  (perm_out_data),
    .perm_out_dwsel (perm_out_dwsel),
    .perm_out_dest  (perm_out_dest),
    .perm_wr_valid  (perm_wr_valid),
    .perm_wr_reg    (perm_wr_reg),
    .perm_wr_data   (perm_wr_data)
  );

  vrf_fill_pipe u_fill_pipe (
    .clk      (clk),
    .fill_in  (fill_in),
    .fill_out (fill_out)
  );

  // ----------------------------------------------------------------------------
  // Configuration, APB to core
  // ----------------------------------------------------------------------------

  vrf_cfg_send u_cfg_send (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .arb_prio       (arb_prio),
    .inj_arm        (inj_arm),
    .inj_writer     (inj_writer),
    .inj_mask       (inj_mask),
    .inj_seq        (inj_seq),
    .cfg_ack        (cfg_ack),
    .cfg_req        (cfg_req),
    .cfg_arb_prio   (held_arb_prio),
    .cfg_inj_arm    (held_inj_arm),
    .cfg_inj_writer (held_inj_writer),
    .cfg_inj_mask   (held_inj_mask),
    .cfg_inj_seq    (held_inj_seq)
  );

  vrf_cfg_receive u_cfg_receive (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .apb_rst_n       (apb_rst_n),
    .cfg_req         (cfg_req),
    .cfg_arb_prio    (held_arb_prio),
    .cfg_inj_arm     (held_inj_arm),
    .cfg_inj_writer  (held_inj_writer),
    .cfg_inj_mask    (held_inj_mask),
    .cfg_inj_seq     (held_inj_seq),
    .cfg_ack         (cfg_ack),
    .cfg_done        (cfg_done),
    .lane_arb_prio   (cfg_arb_prio),
    .lane_inj_arm    (cfg_inj_arm),
    .lane_inj_writer (cfg_inj_writer),
    .lane_inj_mask   (cfg_inj_mask),
    .lane_inj_seq    (cfg_inj_seq)
  );

  // ----------------------------------------------------------------------------
  // Error records, core to APB
  // ----------------------------------------------------------------------------

  vrf_err_combine u_err_combine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_err_count (lane_err_count),
    .lane_err_reg   (lane_err_reg),
    .lane_err_elem  (lane_err_elem),
    .lane_err_wc    (lane_err_wc),
    .lane_inj_done  (lane_inj_done),
    .lane_inj_seq   (lane_inj_seq),
    .err_count      (err_count),
    .err_lane       (err_lane),
    .err_reg        (err_reg),
    .err_elem       (err_elem),
    .err_wc         (err_wc),
    .inj_done       (inj_done),
    .inj_seq        (inj_done_seq)
  );

  vrf_err_send u_err_send (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .err_count   (err_count),
    .err_lane    (err_lane),
    .err_reg     (err_reg),
    .err_elem    (err_elem),
    .err_wc      (err_wc),
    .inj_done    (inj_done),
    .inj_seq     (inj_done_seq),
    .rec_ack     (rec_ack),
    .rec_req     (rec_req),
    .rec_count   (rec_count),
    .rec_lane    (rec_lane),
    .rec_reg     (rec_reg),
    .rec_elem    (rec_elem),
    .rec_wc      (rec_wc),
    .rec_inj     (rec_inj),
    .rec_inj_seq (rec_inj_seq)
  );

  vrf_err_receive u_err_receive (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .core_rst_n (core_rst_n),
    .rec_req    (rec_req),
    .rec_ack    (rec_ack),
    .rec_take   (rec_take)
  );

  // ----------------------------------------------------------------------------
  // APB register block
  // ----------------------------------------------------------------------------

  vrf_apb_regs u_apb_regs (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .err_irq     (apb_err_irq),
    .rec_take    (rec_take),
    .rec_count   (rec_count),
    .rec_lane    (rec_lane),
    .rec_reg     (rec_reg),
    .rec_elem    (rec_elem),
    .rec_wc      (rec_wc),
    .rec_inj     (rec_inj),
    .rec_inj_seq (rec_inj_seq),
    .arb_prio    (arb_prio),
    .inj_arm     (inj_arm),
    .inj_writer  (inj_writer),
    .inj_mask    (inj_mask),
    .inj_seq     (inj_seq)
  );

endmodule
