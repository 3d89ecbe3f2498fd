// ============================================================================
// vrf_apb_regs.sv  APB register block
// ============================================================================

module vrf_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        err_irq,
  input  logic        rec_take,
  input  logic [15:0] rec_count,
  input  logic [1:0]  rec_lane,
  input  logic [7:0]  rec_reg,
  input  logic [3:0]  rec_elem,
  input  logic        rec_wc,
  input  logic        rec_inj,
  input  logic        rec_inj_seq,
  output logic [23:0] arb_prio,
  output logic        inj_arm,
  output logic [1:0]  inj_writer,
  output logic [3:0]  inj_mask,
  output logic        inj_seq
);

  // Word offsets
  localparam logic [5:0] ArbPrio   = 6'h00;
  localparam logic [5:0] ErrStatus = 6'h01;
  localparam logic [5:0] ErrInfo   = 6'h02;
  localparam logic [5:0] ErrCount  = 6'h03;
  localparam logic [5:0] ParInject = 6'h04;
  localparam logic [5:0] IrqEnable = 6'h05;

  logic [5:0]  word;
  logic        mapped;
  logic        write;
  logic [3:0]  status_clear;
  logic        rec_error;
  logic        set_pe;
  logic        set_multi;
  logic        set_wc;
  logic        set_ovf;
  logic        inj_confirmed;
  logic        count_clear;
  logic [31:0] count_base;
  logic [32:0] count_sum;
  logic [31:0] read_value;

  logic        err_pe;
  logic        err_multi;
  logic        err_wc;
  logic        err_ovf;
  logic [1:0]  info_lane;
  logic [7:0]  info_reg;
  logic [3:0]  info_elem;
  logic [31:0] err_count;
  logic [3:0]  irq_enable;

  // ----------------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------------

  assign word   = paddr[7:2];
  assign mapped = word <= IrqEnable;
  assign write  = psel & penable & pwrite & pready & mapped;

  // Ready from a register, so the raw reset never reaches the port
  always_ff @(posedge pclk) begin
    if (!rst_n)
      pready <= 1'b0;
    else
      pready <= 1'b1;
  end

  // No wait states once out of reset
  assign pslverr = psel & penable & pready & ~mapped;

  // ----------------------------------------------------------------------------
  // Record effects
  // ----------------------------------------------------------------------------

  assign rec_error     = rec_take & (rec_count != 16'h0000);
  assign set_pe        = rec_error & ~err_pe;
  assign set_multi     = rec_error & (err_pe | (rec_count > 16'h0001));
  assign set_wc        = rec_take & rec_wc;
  assign inj_confirmed = rec_take & rec_inj & (rec_inj_seq == inj_seq);
  assign count_clear   = write && word == ErrCount;
  assign count_base    = count_clear ? 32'h00000000 : err_count;
  assign count_sum     = 33'(count_base) + 33'(rec_count);
  assign set_ovf       = rec_take & count_sum[32];

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  // ARB_PRIO
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      arb_prio <= 24'h000000;
    end else if (write && word == ArbPrio) begin
      arb_prio <= pwdata[23:0];
    end
  end

  // ERR_STATUS (a record's set wins over a write-one-to-clear)
  assign status_clear = (write && word == ErrStatus) ? pwdata[3:0] : 4'b0000;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      err_pe    <= 1'b0;
      err_multi <= 1'b0;
      err_wc    <= 1'b0;
      err_ovf   <= 1'b0;
    end else begin
      err_pe    <= (err_pe & ~status_clear[0]) | set_pe;
      err_multi <= (err_multi & ~status_clear[1]) | set_multi;
      err_wc    <= (err_wc & ~status_clear[2]) | set_wc;
      err_ovf   <= (err_ovf & ~status_clear[3]) | set_ovf;
    end
  end

  // ERR_INFO
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      info_lane <= 2'd0;
      info_reg  <= 8'h00;
      info_elem <= 4'h0;
    end else if (set_pe) begin
      info_lane <= rec_lane;
      info_reg  <= rec_reg;
      info_elem <= rec_elem;
    end
  end

  // ERR_COUNT (a clearing write applies ahead of the record on one edge)
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      err_count <= 32'h00000000;
    end else if (rec_take) begin
      err_count <= count_sum[32] ? 32'hFFFFFFFF : count_sum[31:0];
    end else if (count_clear) begin
      err_count <= 32'h00000000;
    end
  end

  // PAR_INJECT (a write wins over the record's clear of ARM)
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      inj_arm    <= 1'b0;
      inj_writer <= 2'd0;
      inj_mask   <= 4'h0;
      inj_seq    <= 1'b0;
    end else if (write && word == ParInject) begin
      inj_arm    <= pwdata[0];
      inj_writer <= pwdata[2:1];
      inj_mask   <= pwdata[7:4];
      inj_seq    <= inj_seq ^ pwdata[0];
    end else if (inj_confirmed) begin
      inj_arm    <= 1'b0;
    end
  end

  // IRQ_ENABLE
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_enable <= 4'b0000;
    end else if (write && word == IrqEnable) begin
      irq_enable <= pwdata[3:0];
    end
  end

  // Interrupt
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      err_irq <= 1'b0;
    end else begin
      err_irq <= |({err_ovf, err_wc, err_multi, err_pe} & irq_enable);
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------

  always_comb begin
    case (word)
      ArbPrio:   read_value = {8'h00, arb_prio};
      ErrStatus: read_value = {28'h0, err_ovf, err_wc, err_multi, err_pe};
      ErrInfo:   read_value = {18'h0, info_lane, info_elem, info_reg};
      ErrCount:  read_value = err_count;
      ParInject: read_value = {23'h0, inj_seq, inj_mask, 1'b0, inj_writer, inj_arm};
      IrqEnable: read_value = {28'h0, irq_enable};
      default:   read_value = 32'h00000000;
    endcase
  end

  assign prdata = read_value;

endmodule
