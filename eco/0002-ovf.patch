diff --git a/model/vrf_ref_model.sv b/model/vrf_ref_model.sv
index 0f2d8ab..c3017e4 100644
--- a/model/vrf_ref_model.sv
+++ b/model/vrf_ref_model.sv
@@ -784,14 +784,14 @@ module vrf_ref_model #(
   // ==========================================================================
 
   logic [23:0] reg_arb_prio;
-  logic [2:0]  reg_status;
+  logic [3:0]  reg_status;
   logic [13:0] reg_info;
   logic [31:0] reg_count;
   logic        reg_arm;
   logic [1:0]  reg_writer;
   logic [3:0]  reg_mask;
   logic        reg_seq;
-  logic [2:0]  reg_irq_enable;
+  logic [3:0]  reg_irq_enable;
 
   function automatic void apb_reset();
     reg_arb_prio = '0;
@@ -815,8 +815,8 @@ module vrf_ref_model #(
         if (write) reg_arb_prio = wdata[23:0];
       end
       6'd1: begin
-        rdata = {29'd0, reg_status};
-        if (write) reg_status &= ~wdata[2:0];
+        rdata = {28'd0, reg_status};
+        if (write) reg_status &= ~wdata[3:0];
       end
       6'd2: rdata = {18'd0, reg_info};
       6'd3: begin
@@ -833,8 +833,8 @@ module vrf_ref_model #(
         end
       end
       6'd5: begin
-        rdata = {29'd0, reg_irq_enable};
-        if (write) reg_irq_enable = wdata[2:0];
+        rdata = {28'd0, reg_irq_enable};
+        if (write) reg_irq_enable = wdata[3:0];
       end
       default: slverr = 1'b1;
     endcase
@@ -845,11 +845,11 @@ module vrf_ref_model #(
     logic [31:0] d;
     case (addr[7:2])
       6'd0: d = {8'h00, reg_arb_prio};
-      6'd1: d = {29'd0, reg_status};
+      6'd1: d = {28'd0, reg_status};
       6'd2: d = {18'd0, reg_info};
       6'd3: d = reg_count;
       6'd4: d = {23'd0, reg_seq, reg_mask, 1'b0, reg_writer, reg_arm};
-      6'd5: d = {29'd0, reg_irq_enable};
+      6'd5: d = {28'd0, reg_irq_enable};
       default: d = '0;
     endcase
     return d;
@@ -859,12 +859,22 @@ module vrf_ref_model #(
     return |(reg_status & reg_irq_enable);
   endfunction
 
+  // A record's count added to ERR_COUNT, saturating. A sum that does not
+  // fit sets OVF. On the edge of a clear the count is already zero here.
+  function automatic void add_count(input int count);
+    if ({32'd0, reg_count} + 64'(count) > 64'hFFFF_FFFF) begin
+      reg_count = '1;
+      reg_status[3] = 1'b1;
+    end else begin
+      reg_count += 32'(count);
+    end
+  endfunction
+
   // The record rules of the APB side, applied to one record.
   function automatic void apply_record(input int count, input logic first, input logic [13:0] info,
                               input logic wc, input logic inj, input logic inj_seq);
     if (count > 0) begin
-      if ({32'd0, reg_count} + count > 64'hFFFF_FFFF) reg_count = '1;
-      else reg_count += 32'(count);
+      add_count(count);
       if (!reg_status[0]) begin
         reg_status[0] = 1'b1;
         if (first) reg_info = info;
@@ -885,7 +895,7 @@ module vrf_ref_model #(
                                                  output logic slverr, input int count, input logic first,
                                                  input logic [13:0] info, input logic wc, input logic inj,
                                                  input logic inj_seq);
-    logic [2:0] status_before;
+    logic [3:0] status_before;
     logic       seq_before;
     logic       inject_written;
     status_before = reg_status;
@@ -893,8 +903,7 @@ module vrf_ref_model #(
     inject_written = write && addr[7:2] == 6'd4;
     apb_access(write, addr, wdata, rdata, slverr);
     if (count > 0) begin
-      if ({32'd0, reg_count} + count > 64'hFFFF_FFFF) reg_count = '1;
-      else reg_count += 32'(count);
+      add_count(count);
       if (!status_before[0]) begin
         reg_status[0] = 1'b1;
         if (first) reg_info = info;
@@ -909,8 +918,9 @@ module vrf_ref_model #(
 
   // Records merge without changing the outcome as long as no write to
   // ERR_COUNT falls between them, so everything pending is applied as one
-  // record. A testbench that clears the count with records in flight must
-  // place them itself.
+  // record. OVF merges too, because the sum overflows exactly where one of
+  // the records would. A testbench that clears the count with records in
+  // flight must place them itself.
   function automatic void absorb();
     apply_record(pend_count, pend_first, pend_info, pend_wc, pend_inj, pend_inj_seq);
     clear_pending();
diff --git a/rtl/top/vrf_apb_regs.sv b/rtl/top/vrf_apb_regs.sv
index bb9957f..5f02d03 100644
--- a/rtl/top/vrf_apb_regs.sv
+++ b/rtl/top/vrf_apb_regs.sv
@@ -42,11 +42,12 @@ module vrf_apb_regs (
   logic [5:0]  word;
   logic        mapped;
   logic        write;
-  logic [2:0]  status_clear;
+  logic [3:0]  status_clear;
   logic        rec_error;
   logic        set_pe;
   logic        set_multi;
   logic        set_wc;
+  logic        set_ovf;
   logic        inj_confirmed;
   logic        count_clear;
   logic [31:0] count_base;
@@ -56,11 +57,12 @@ module vrf_apb_regs (
   logic        err_pe;
   logic        err_multi;
   logic        err_wc;
+  logic        err_ovf;
   logic [1:0]  info_lane;
   logic [7:0]  info_reg;
   logic [3:0]  info_elem;
   logic [31:0] err_count;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
 
   // ----------------------------------------------------------------------------
   // Decode
@@ -93,6 +95,7 @@ module vrf_apb_regs (
   assign count_clear   = write && word == ErrCount;
   assign count_base    = count_clear ? 32'h00000000 : err_count;
   assign count_sum     = 33'(count_base) + 33'(rec_count);
+  assign set_ovf       = rec_take & count_sum[32];
 
   // ----------------------------------------------------------------------------
   // Registers
@@ -108,17 +111,19 @@ module vrf_apb_regs (
   end
 
   // ERR_STATUS (a record's set wins over a write-one-to-clear)
-  assign status_clear = (write && word == ErrStatus) ? pwdata[2:0] : 3'b000;
+  assign status_clear = (write && word == ErrStatus) ? pwdata[3:0] : 4'b0000;
 
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       err_pe    <= 1'b0;
       err_multi <= 1'b0;
       err_wc    <= 1'b0;
+      err_ovf   <= 1'b0;
     end else begin
       err_pe    <= (err_pe & ~status_clear[0]) | set_pe;
       err_multi <= (err_multi & ~status_clear[1]) | set_multi;
       err_wc    <= (err_wc & ~status_clear[2]) | set_wc;
+      err_ovf   <= (err_ovf & ~status_clear[3]) | set_ovf;
     end
   end
 
@@ -166,9 +171,9 @@ module vrf_apb_regs (
   // IRQ_ENABLE
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
-      irq_enable <= 3'b000;
+      irq_enable <= 4'b0000;
     end else if (write && word == IrqEnable) begin
-      irq_enable <= pwdata[2:0];
+      irq_enable <= pwdata[3:0];
     end
   end
 
@@ -177,7 +182,7 @@ module vrf_apb_regs (
     if (!rst_n) begin
       err_irq <= 1'b0;
     end else begin
-      err_irq <= |({err_wc, err_multi, err_pe} & irq_enable);
+      err_irq <= |({err_ovf, err_wc, err_multi, err_pe} & irq_enable);
     end
   end
 
@@ -188,11 +193,11 @@ module vrf_apb_regs (
   always_comb begin
     case (word)
       ArbPrio:   read_value = {8'h00, arb_prio};
-      ErrStatus: read_value = {29'h0, err_wc, err_multi, err_pe};
+      ErrStatus: read_value = {28'h0, err_ovf, err_wc, err_multi, err_pe};
       ErrInfo:   read_value = {18'h0, info_lane, info_elem, info_reg};
       ErrCount:  read_value = err_count;
       ParInject: read_value = {23'h0, inj_seq, inj_mask, 1'b0, inj_writer, inj_arm};
-      IrqEnable: read_value = {29'h0, irq_enable};
+      IrqEnable: read_value = {28'h0, irq_enable};
       default:   read_value = 32'h00000000;
     endcase
   end
diff --git a/tb/vrf_tb.sv b/tb/vrf_tb.sv
index 3d011db..4342780 100644
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -1756,6 +1756,7 @@ module vrf_tb;
       "reset_apb":  run_reset_apb();
       "reset_min":  run_reset_min();
       "overwrite":  run_overwrite();
+      "ovf":        run_ovf();
       default:      fail({"unknown test ", test});
     endcase
     drain();
diff --git a/tb/vrf_tb_runs.svh b/tb/vrf_tb_runs.svh
index ebca22b..e81d756 100644
--- a/tb/vrf_tb_runs.svh
+++ b/tb/vrf_tb_runs.svh
@@ -645,7 +645,7 @@
   task automatic clear_meets_record(input logic [7:0] poisoned, input int delay, output logic seen,
                                     output int offset);
     // PE clear and enabled alone, so the interrupt marks the record
-    apb_write(A_ERR_STATUS, 32'h7);
+    apb_write(A_ERR_STATUS, 32'hF);
     apb_write(A_IRQ_ENABLE, 32'h1);
     if (count_deposit_present) deposit_count(32'hFFFFFFFE);
     arm_witness();
@@ -736,7 +736,7 @@
     logic [31:0] count;
 
     // PE and ERR_INFO from the one-lane record
-    apb_write(A_ERR_STATUS, 32'h7);
+    apb_write(A_ERR_STATUS, 32'hF);
     apb_write(A_IRQ_ENABLE, 32'h1);
     arm_witness();
     read_once(earlier_info[7:0]);
@@ -847,9 +847,9 @@
     apb_write(8'h01, 32'h0);
     apb_expect(A_ARB_PRIO, 32'h0, "ARB_PRIO cleared");
 
-    // IRQ_ENABLE: three bits
+    // IRQ_ENABLE: four bits
     apb_write(A_IRQ_ENABLE, 32'hFFFFFFFF);
-    apb_expect(A_IRQ_ENABLE, 32'h7, "IRQ_ENABLE width");
+    apb_expect(A_IRQ_ENABLE, 32'hF, "IRQ_ENABLE width");
     apb_write(8'h17, 32'h2);
     apb_expect(8'h15, 32'h2, "IRQ_ENABLE by unaligned address");
     apb_write(A_IRQ_ENABLE, 32'h0);
@@ -1557,3 +1557,336 @@
     apb_expect(A_ERR_COUNT, 32'h0, "no parity error after reset");
     apb_expect(A_ERR_STATUS, 32'h0, "no status after reset");
   endtask
+
+  // ==========================================================================
+  // ovf: ERR_STATUS.OVF and its interrupt
+  // ==========================================================================
+
+  // One poisoned read on a deposited count, watched by the interrupt with
+  // OVF alone enabled: it must rise exactly for a record that overflows.
+  task automatic count_record(input logic [31:0] deposit, input logic [7:0] poisoned, input logic overflow,
+                              input string what);
+    deposit_count(deposit);
+    arm_witness();
+    read_once(poisoned);
+    await_witness();
+    settle_records();
+    witness_armed = 1'b0;
+    if (overflow && witness_edge < 0) fail({what, ": no interrupt from OVF"});
+    if (!overflow && witness_edge >= 0) fail({what, ": interrupt from a record that fits the count"});
+  endtask
+
+  // Back-to-back reads of ERR_STATUS and IRQ_ENABLE while a record
+  // overflows a saturated count. The interrupt, with OVF alone enabled,
+  // places the record, and every read must agree with that edge. Tells
+  // whether the record fell between the first and the last read.
+  task automatic reads_around_overflow(input logic [7:0] poisoned, input int delay, output logic between);
+    apb_write(A_ERR_STATUS, 32'hF);
+    apb_write(A_IRQ_ENABLE, 32'h8);
+    deposit_count(32'hFFFFFFFF);
+    arm_witness();
+    for (int i = 0; i < 4; i++) chain_item(i, 1'b0, (i % 2 == 0) ? A_ERR_STATUS : A_IRQ_ENABLE, '0);
+    held_len = 0;
+    a_held = 1'b1;
+    @(negedge pclk);
+    fork
+      begin
+        if (delay < 0) cycles(-delay);
+        apb_chain(4);
+      end
+      begin
+        if (delay > 0) cycles(delay);
+        read_once(poisoned);
+      end
+    join
+    await_witness();
+    a_held = 1'b0;
+    cross_records();
+    if (witness_edge < 0) begin
+      fail("no interrupt from a record on a saturated count");
+      witness_armed = 1'b0;
+    end
+    between = (witness_edge >= held_edge[0] && witness_edge < held_edge[3]);
+    if (verbose)
+      $display("read %0d cycles into the reads: record edge %0d from the first read", delay,
+               witness_edge - held_edge[0]);
+    replay_held(witness_edge, "reads around an overflow");
+    if (witness_edge < 0) model.absorb();
+    apb_check_all("after reads around an overflow");
+  endtask
+
+  task automatic reads_around_overflow_sweep(input logic [7:0] poisoned);
+    int   hits;
+    logic between;
+    hits = 0;
+    for (int delay = -12; delay <= 36; delay += 4) begin
+      reads_around_overflow(poisoned, delay, between);
+      if (between) hits++;
+    end
+    $display("reads of ERR_STATUS and IRQ_ENABLE with the overflow between them: %0d", hits);
+    if (hits == 0) fail("no overflow fell between the reads of ERR_STATUS and IRQ_ENABLE");
+  endtask
+
+  // The clear sweep of the apb run on a count of 0xFFFFFFFE, with a record
+  // of two errors. OVF must be set exactly where the record lands before
+  // the clear's edge.
+  task automatic ovf_clear_sweep(input logic [7:0] poisoned);
+    int          hits [3];
+    logic        seen;
+    int          offset;
+    logic [31:0] status;
+    for (int k = 0; k < 3; k++) hits[k] = 0;
+    for (int delay = -12; delay <= 24; delay += 3) begin
+      clear_meets_record(poisoned, delay, seen, offset);
+      apb_read(A_ERR_STATUS, status);
+      if (seen && status[3] !== (offset < 0))
+        fail($sformatf("record %0d edges from a clear of 0xFFFFFFFE: OVF %b", offset, status[3]));
+      if (seen && offset >= -1 && offset <= 1) hits[offset + 1]++;
+    end
+    $display("overflowing record on E-1, E, E+1 of a clear: %0d %0d %0d", hits[0], hits[1], hits[2]);
+    if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0)
+      fail("OVF clear sweep missed the record on E-1, E or E+1");
+  endtask
+
+  // A write of one to OVF against the record of a one-lane poisoned read,
+  // on a deposited count and with OVF clear or set before. The record
+  // overflows only a saturated count. PE, clear and enabled alone, marks
+  // the record's edge. Returns the record's edge less the write's.
+  task automatic ovf_write_meets_record(input logic [7:0] poisoned, input logic ovf_before,
+                                        input logic [31:0] deposit, input int delay, output logic seen,
+                                        output int offset);
+    logic [31:0] status;
+
+    // OVF as asked, PE clear, count deposited
+    apb_write(A_ERR_STATUS, 32'hF);
+    apb_write(A_IRQ_ENABLE, 32'h1);
+    if (ovf_before) begin
+      deposit_count(32'hFFFFFFFF);
+      read_once(poisoned);
+      settle_records();
+      apb_write(A_ERR_STATUS, 32'h7);
+      apb_expect(A_ERR_STATUS, 32'h8, "OVF alone before a write of one to it");
+    end
+    deposit_count(deposit);
+    arm_witness();
+
+    // the write and the poisoned read
+    held_len = 0;
+    a_held = 1'b1;
+    @(negedge pclk);
+    fork
+      begin
+        if (delay < 0) cycles(-delay);
+        apb_write(A_ERR_STATUS, 32'h8);
+      end
+      begin
+        if (delay > 0) cycles(delay);
+        read_once(poisoned);
+      end
+    join
+    await_witness();
+    a_held = 1'b0;
+
+    // model in edge order
+    seen = (witness_edge >= 0);
+    offset = int'(witness_edge - held_edge[0]);
+    if (!seen) begin
+      fail("no interrupt from the record of a one-lane poisoned read");
+      witness_armed = 1'b0;
+    end
+    replay_held(witness_edge, "write of one to OVF meets a record");
+    if (!seen) model.absorb();
+    apb_read(A_ERR_STATUS, status);
+    if (seen && offset == 0)
+      compare_value(A_ERR_STATUS, status, (deposit == 32'hFFFFFFFF) ? 32'h9 : 32'h1,
+                    $sformatf("write of one to OVF on the edge of a record on %h", deposit));
+  endtask
+
+  // As pe_write_on_record_edge, for the write of one to OVF.
+  task automatic ovf_write_on_record_edge(input logic [7:0] poisoned, input logic ovf_before,
+                                         input logic [31:0] deposit, inout int delay);
+    logic  seen;
+    int    offset;
+    int    tries;
+    string state;
+    state = ovf_before ? "set" : "clear";
+    seen = 1'b0;
+    offset = 0;
+    tries = 0;
+    while (tries < 6 && !(seen && offset == 0)) begin
+      ovf_write_meets_record(poisoned, ovf_before, deposit, delay, seen, offset);
+      tries++;
+      if (verbose) $display("read %0d cycles into the write: record edge %0d from the write", delay, offset);
+      if (seen && offset != 0) delay -= (offset == 1 || offset == -1) ? 4 * offset : 8 * offset;
+    end
+    $display("write of one to OVF with OVF %s before, count %h: tries %0d, last record %0d edges from the write",
+             state, deposit, tries, offset);
+    if (!(seen && offset == 0))
+      fail($sformatf("write of one to OVF with OVF %s before, count %h, never met a record on its edge", state,
+                     deposit));
+  endtask
+
+  // OVF and its enable through a long rst_n alone, then presetn. The core
+  // reset clears the arrays, so the register is poisoned again after it.
+  task automatic ovf_across_resets(input logic [7:0] poisoned);
+    logic low;
+    apb_write(A_ERR_STATUS, 32'hF);
+    apb_write(A_IRQ_ENABLE, 32'h8);
+    count_record(32'hFFFFFFFF, poisoned, 1'b1, "OVF before the resets");
+    apb_write(A_ERR_STATUS, 32'h7);
+
+    // rst_n alone: both bits and the interrupt stay
+    fork
+      core_reset(80);
+      begin
+        cycles(2);
+        apb_expect(A_ERR_STATUS, 32'h8, "OVF while rst_n is low");
+        low = !rst_n;
+        apb_expect(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE.OVF while rst_n is low");
+        low &= !rst_n;
+        check_irq(1'b1, "OVF enabled while rst_n is low");
+      end
+    join
+    if (!low) fail("reads of ERR_STATUS and IRQ_ENABLE completed after rst_n rose");
+    wait_release();
+    apb_expect(A_ERR_STATUS, 32'h8, "OVF after rst_n alone");
+    apb_expect(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE.OVF after rst_n alone");
+    apb_expect(A_ERR_COUNT, 32'hFFFFFFFF, "ERR_COUNT after rst_n alone");
+    check_irq(1'b1, "OVF enabled after rst_n alone");
+    poison_register(1, 4'b0010, poisoned, 4'h4);
+
+    // presetn: both bits and the interrupt clear
+    apb_reset(4);
+    model.resolve_maybe(1'b0);
+    repeat (3) @(negedge pclk);
+    check_irq(1'b0, "OVF after presetn");
+    apb_expect(A_ERR_STATUS, 32'h0, "ERR_STATUS after presetn");
+    apb_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
+    apb_expect(A_ERR_COUNT, 32'h0, "ERR_COUNT after presetn");
+
+    // and OVF sets again
+    apb_write(A_IRQ_ENABLE, 32'h8);
+    count_record(32'hFFFFFFFF, poisoned, 1'b1, "OVF after presetn");
+    apb_expect(A_ERR_STATUS, 32'h9, "PE and OVF after presetn");
+    apb_check_all("OVF after presetn");
+  endtask
+
+  task automatic run_ovf();
+    logic [7:0] reg_one;
+    logic [7:0] reg_two;
+    logic [7:0] reg_four;
+    int         delay;
+    logic       low;
+    power_up(6, 5);
+    reg_one = make_reg(5, 12);
+    reg_two = make_reg(6, 6);
+    reg_four = make_reg(3, 12);
+
+    // bit 3 of both registers at reset
+    apb_expect(A_ERR_STATUS, 32'h0, "ERR_STATUS reset value");
+    apb_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
+    apb_write(A_IRQ_ENABLE, 32'h8);
+    apb_expect(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE.OVF alone");
+
+    // IRQ_ENABLE.OVF through rst_n alone
+    fork
+      core_reset(80);
+      begin
+        cycles(2);
+        apb_expect(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE.OVF while rst_n is low");
+        low = !rst_n;
+      end
+    join
+    if (!low) fail("read of IRQ_ENABLE completed after rst_n rose");
+    wait_release();
+    apb_expect(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE.OVF after rst_n alone");
+
+    // ones written to a clear ERR_STATUS
+    apb_write(A_ERR_STATUS, 32'hF);
+    apb_expect(A_ERR_STATUS, 32'h0, "ones written to a clear ERR_STATUS");
+    repeat (3) @(negedge pclk);
+    check_irq(1'b0, "OVF enabled and clear");
+
+    // errors of one run never overflow the count
+    preload_all();
+    poison_register(1, 4'b0010, reg_one, 4'h4);
+    poison_register(0, 4'b0011, reg_two, 4'h3);
+    poison_register(2, 4'hF, reg_four, 4'h9);
+    read_once(reg_four);
+    read_once(reg_two);
+    settle_records();
+    apb_expect(A_ERR_STATUS, 32'h3, "PE and MULTI without OVF");
+    apb_expect(A_ERR_COUNT, 32'd6, "six errors");
+    repeat (3) @(negedge pclk);
+    check_irq(1'b0, "OVF enabled alone, PE and MULTI set");
+    apb_write(A_IRQ_ENABLE, 32'hF);
+    repeat (3) @(negedge pclk);
+    check_irq(1'b1, "every bit enabled, PE and MULTI set");
+    apb_write(A_ERR_STATUS, 32'h7);
+    repeat (3) @(negedge pclk);
+    check_irq(1'b0, "every bit enabled, status cleared");
+    apb_check_all("OVF without a saturated count");
+    if (!count_deposit_present) begin
+      $display("OVF from a saturated count: bounds build only");
+      return;
+    end
+
+    // a record that fills the count exactly, then one error more
+    apb_write(A_IRQ_ENABLE, 32'h8);
+    count_record(32'hFFFFFFFB, reg_four, 1'b0, "four errors on 0xFFFFFFFB");
+    apb_expect(A_ERR_COUNT, 32'hFFFFFFFF, "count filled exactly");
+    apb_expect(A_ERR_STATUS, 32'h3, "no OVF from a record that fills the count exactly");
+    apb_write(A_ERR_STATUS, 32'h7);
+    apb_expect(A_ERR_STATUS, 32'h0, "ERR_STATUS before the overflow");
+    apb_expect(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE before the overflow");
+    count_record(32'hFFFFFFFF, reg_one, 1'b1, "one error on a saturated count");
+    apb_expect(A_ERR_STATUS, 32'h9, "PE and OVF from one error on a saturated count");
+    apb_expect(A_IRQ_ENABLE, 32'h8, "IRQ_ENABLE after the overflow");
+    apb_expect(A_ERR_COUNT, 32'hFFFFFFFF, "count held at saturation");
+    check_irq(1'b1, "OVF set and enabled");
+
+    // OVF alone against every enable, and kept by other writes
+    apb_write(A_ERR_STATUS, 32'h7);
+    apb_expect(A_ERR_STATUS, 32'h8, "OVF kept by ones written to bits 2:0");
+    for (int e = 0; e < 16; e++) begin
+      apb_write(A_IRQ_ENABLE, 32'(e));
+      repeat (3) @(negedge pclk);
+      check_irq(e >= 8, $sformatf("OVF alone set, IRQ_ENABLE %0d", e));
+    end
+    apb_write(A_ERR_COUNT, $urandom);
+    apb_expect(A_ERR_COUNT, 32'h0, "saturated count cleared");
+    apb_expect(A_ERR_STATUS, 32'h8, "OVF kept by a clear of ERR_COUNT");
+    apb_write(A_ERR_STATUS, 32'h0);
+    apb_expect(A_ERR_STATUS, 32'h8, "OVF kept by a write of zero");
+    apb_write(A_ERR_STATUS, 32'h8);
+    apb_expect(A_ERR_STATUS, 32'h0, "OVF cleared by a write of one");
+    repeat (3) @(negedge pclk);
+    check_irq(1'b0, "OVF cleared, IRQ_ENABLE 15");
+
+    // four errors from below saturation, then a record with no errors
+    apb_write(A_IRQ_ENABLE, 32'h8);
+    count_record(32'hFFFFFFFC, reg_four, 1'b1, "four errors on 0xFFFFFFFC");
+    apb_expect(A_ERR_COUNT, 32'hFFFFFFFF, "count saturated from below");
+    apb_expect(A_ERR_STATUS, 32'hB, "PE, MULTI and OVF from four errors");
+    apb_write(A_ERR_STATUS, 32'hF);
+    arm_witness();
+    queue_pair_conflict(make_reg(2, 1), make_reg(2, 2));
+    run_script();
+    await_witness();
+    settle_records();
+    witness_armed = 1'b0;
+    if (witness_edge >= 0) fail("interrupt from a record without errors on a saturated count");
+    apb_expect(A_ERR_STATUS, 32'h4, "WC alone from a record without errors on a saturated count");
+    apb_check_all("overflow and saturation");
+
+    // reads around the set, the clear's edge, a write of one on the edge
+    reads_around_overflow_sweep(reg_one);
+    ovf_clear_sweep(reg_two);
+    delay = -10;
+    ovf_write_on_record_edge(reg_one, 1'b0, 32'hFFFFFFFF, delay);
+    ovf_write_on_record_edge(reg_one, 1'b1, 32'hFFFFFFFF, delay);
+    ovf_write_on_record_edge(reg_one, 1'b1, 32'h00000010, delay);
+
+    // resets
+    ovf_across_resets(reg_one);
+  endtask
