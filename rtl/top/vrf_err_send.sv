// ============================================================================
// vrf_err_send.sv  Error record accumulator and handshake, core side
// ============================================================================

module vrf_err_send (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  err_count,
  input  logic [1:0]  err_lane,
  input  logic [7:0]  err_reg,
  input  logic [3:0]  err_elem,
  input  logic        err_wc,
  input  logic        inj_done,
  input  logic        inj_seq,
  input  logic        rec_ack,
  output logic        rec_req,
  output logic [15:0] rec_count,
  output logic [1:0]  rec_lane,
  output logic [7:0]  rec_reg,
  output logic [3:0]  rec_elem,
  output logic        rec_wc,
  output logic        rec_inj,
  output logic        rec_inj_seq
);

  logic        ack_sync;
  logic        has_error;
  logic        present;
  logic        send;
  logic        take_first;
  logic [16:0] count_sum;
  logic [15:0] count_next;
  logic        record_clk;

  logic [15:0] acc_count;
  logic [1:0]  acc_lane;
  logic [7:0]  acc_reg;
  logic [3:0]  acc_elem;
  logic        acc_wc;
  logic        acc_inj;
  logic        acc_inj_seq;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rec_ack),
    .q     (ack_sync)
  );

  assign has_error = acc_count != 16'h0000;
  assign present   = has_error | acc_wc | acc_inj;
  assign send      = present & ~rec_req & ~ack_sync;

  // ----------------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------------

  // A record takes the totals from before this cycle. The report of this
  // cycle starts the next record.
  assign count_sum  = 17'(acc_count) + 17'(err_count);
  assign count_next = count_sum[16] ? 16'hFFFF : count_sum[15:0];
  assign take_first = (err_count != 6'd0) & (send | ~has_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_count <= 16'h0000;
      acc_wc    <= 1'b0;
      acc_inj   <= 1'b0;
    end else if (send) begin
      acc_count <= 16'(err_count);
      acc_wc    <= err_wc;
      acc_inj   <= inj_done;
    end else begin
      acc_count <= count_next;
      acc_wc    <= acc_wc | err_wc;
      acc_inj   <= acc_inj | inj_done;
    end
  end

  // First error
  always_ff @(posedge clk) begin
    if (take_first) begin
      acc_lane <= err_lane;
      acc_reg  <= err_reg;
      acc_elem <= err_elem;
    end
  end

  // Latest injection
  always_ff @(posedge clk) begin
    if (inj_done) begin
      acc_inj_seq <= inj_seq;
    end
  end

  // ----------------------------------------------------------------------------
  // Record handshake
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_req <= 1'b0;
    end else begin
      rec_req <= ~ack_sync & (rec_req | present);
    end
  end

  // The held data has no reset, because the APB side may sample it during a core reset
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_count   <= acc_count;
    rec_lane    <= acc_lane;
    rec_reg     <= acc_reg;
    rec_elem    <= acc_elem;
    rec_wc      <= acc_wc;
    rec_inj     <= acc_inj;
    rec_inj_seq <= acc_inj_seq;
  end

  `ifndef SYNTHESIS
  // Simulation only. The checks below hold from the first reset on; before
  // it the state is arbitrary, as in a gate-level run from a random start
  // in which rst_n comes from a register that is not yet reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  held_while_requested : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    rec_req && $past(rec_req) |-> $stable({rec_count, rec_lane, rec_reg, rec_elem, rec_wc, rec_inj, rec_inj_seq})
  );
  `endif

endmodule
