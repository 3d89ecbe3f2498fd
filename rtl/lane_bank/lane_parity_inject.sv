// ============================================================================
// lane_parity_inject.sv  Parity injection with its sequence bit
// ============================================================================

module lane_parity_inject (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            cfg_inj_arm,
  input  logic            cfg_inj_seq,
  input  logic [1:0]      cfg_inj_writer,
  input  logic [3:0]      cfg_inj_mask,
  input  logic [3:0]      performed,
  output logic [3:0][3:0] invert,
  output logic            inj_done,
  output logic            inj_seq
);

  logic armed;
  logic inject;
  logic injected;

  // Armed until this lane has injected with the current sequence bit. The
  // done flag clears only when a disarmed copy arrives, so a core reset
  // never leaves a pending arm that matches a stale sequence bit.
  assign armed = cfg_inj_arm & ~(injected & (cfg_inj_seq == inj_seq));

  // The mask is applied whether or not the write is performed, because a
  // dropped write never reaches the macros.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      invert[w] = (armed && cfg_inj_writer == 2'(w)) ? cfg_inj_mask : 4'd0;
    end
  end

  assign inject = armed & performed[cfg_inj_writer];

  always_ff @(posedge clk) begin
    if (!rst_n)
      inj_done <= 1'b0;
    else
      inj_done <= inject;
  end

  // Done flag
  always_ff @(posedge clk) begin
    if (!rst_n)
      injected <= 1'b0;
    else if (inject)
      injected <= 1'b1;
    else if (!cfg_inj_arm)
      injected <= 1'b0;
  end

  // Sequence bit of the last injection, which is also the reported one
  always_ff @(posedge clk) begin
    if (!rst_n)
      inj_seq <= 1'b0;
    else if (inject)
      inj_seq <= cfg_inj_seq;
  end

endmodule
