Model and testbench for the ERR_COUNT clear (release 1.4)

The reference model clears ERR_COUNT on a write to offset 0x0C and applies
the clear ahead of a record on the same edge. The testbench's APB master
can run transfers back to back, and the apb run checks a clear between two
reads, clears by every byte address and any data, and writes elsewhere
that leave the count.

--- a/model/vrf_ref_model.sv
+++ b/model/vrf_ref_model.sv
@@ -819,7 +819,10 @@
         if (write) reg_status &= ~wdata[2:0];
       end
       6'd2: rdata = {18'd0, reg_info};
-      6'd3: rdata = reg_count;
+      6'd3: begin
+        rdata = reg_count;
+        if (write) reg_count = '0;
+      end
       6'd4: begin
         rdata = {23'd0, reg_seq, reg_mask, 1'b0, reg_writer, reg_arm};
         if (write) begin
@@ -874,10 +877,54 @@
     if (inj && inj_seq == reg_seq) reg_arm = 1'b0;
   endfunction
 
-  // Records merge without changing the outcome, so everything pending is
-  // applied as one record.
+  // A transfer and a record completing on one pclk edge. The record is
+  // judged on the registers from before the edge, a clear of ERR_COUNT
+  // applies ahead of its count, and a PAR_INJECT write keeps ARM.
+  function automatic void apb_access_with_record(input logic write, input logic [7:0] addr,
+                                                 input logic [31:0] wdata, output logic [31:0] rdata,
+                                                 output logic slverr, input int count, input logic first,
+                                                 input logic [13:0] info, input logic wc, input logic inj,
+                                                 input logic inj_seq);
+    logic [2:0] status_before;
+    logic       seq_before;
+    logic       inject_written;
+    status_before = reg_status;
+    seq_before = reg_seq;
+    inject_written = write && addr[7:2] == 6'd4;
+    apb_access(write, addr, wdata, rdata, slverr);
+    if (count > 0) begin
+      if ({32'd0, reg_count} + count > 64'hFFFF_FFFF) reg_count = '1;
+      else reg_count += 32'(count);
+      if (!status_before[0]) begin
+        reg_status[0] = 1'b1;
+        if (first) reg_info = info;
+        if (count > 1) reg_status[1] = 1'b1;
+      end else begin
+        reg_status[1] = 1'b1;
+      end
+    end
+    if (wc) reg_status[2] = 1'b1;
+    if (inj && inj_seq == seq_before && !inject_written) reg_arm = 1'b0;
+  endfunction
+
+  // Records merge without changing the outcome as long as no write to
+  // ERR_COUNT falls between them, so everything pending is applied as one
+  // record. A testbench that clears the count with records in flight must
+  // place them itself.
   function automatic void absorb();
     apply_record(pend_count, pend_first, pend_info, pend_wc, pend_inj, pend_inj_seq);
+    clear_pending();
+  endfunction
+
+  // Everything pending applied on the edge that completes a transfer.
+  function automatic void absorb_with_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
+                                             output logic [31:0] rdata, output logic slverr);
+    apb_access_with_record(write, addr, wdata, rdata, slverr, pend_count, pend_first, pend_info, pend_wc,
+                           pend_inj, pend_inj_seq);
+    clear_pending();
+  endfunction
+
+  function automatic void clear_pending();
     pend_count = 0;
     pend_first = 1'b0;
     pend_wc = 1'b0;
@@ -893,6 +940,22 @@
     maybe_inj = 1'b0;
   endfunction
 
+  // Contents that a reset dropped, seen taken by the APB side on a known
+  // edge: pending again, for the testbench to place.
+  function automatic void maybe_to_pending();
+    pend_count += maybe_count;
+    if (maybe_first) begin
+      pend_first = 1'b1;
+      pend_info = maybe_info;
+    end
+    pend_wc |= maybe_wc;
+    if (maybe_inj && !pend_inj) begin
+      pend_inj = 1'b1;
+      pend_inj_seq = maybe_inj_seq;
+    end
+    resolve_maybe(1'b0);
+  endfunction
+
   // A reset with a record in flight: the record goes either way.
   function automatic void pending_to_maybe();
     maybe_count += pend_count;
@@ -905,10 +968,7 @@
       maybe_inj = 1'b1;
       maybe_inj_seq = pend_inj_seq;
     end
-    pend_count = 0;
-    pend_first = 1'b0;
-    pend_wc = 1'b0;
-    pend_inj = 1'b0;
+    clear_pending();
   endfunction
 
   function automatic logic records_quiet();
--- a/tb/vrf_tb.sv
+++ b/tb/vrf_tb.sv
@@ -1094,6 +1094,16 @@
   logic        apb_relaxed;
   logic        pchecking;
 
+  // transfers back to back, each setup phase right after an access phase
+  localparam int CHAIN_MAX = 4;
+  int          chain_len;
+  int          chain_pos;
+  logic        chain_write [CHAIN_MAX];
+  logic [7:0]  chain_addr  [CHAIN_MAX];
+  logic [31:0] chain_wdata [CHAIN_MAX];
+  logic [31:0] chain_rdata [CHAIN_MAX];
+  longint      chain_edge  [CHAIN_MAX];
+
   function automatic logic record_register(input logic [7:0] addr);
     return addr[7:2] inside {6'd1, 6'd2, 6'd3, 6'd4};
   endfunction
@@ -1144,6 +1154,8 @@
           a_done_pcyc = pcyc;
           a_done++;
         end else if (apb_pready === 1'b1) begin
+          if (a_write && a_addr[7:2] == 6'd3 && !model.records_quiet())
+            fail("ERR_COUNT cleared with records in flight that the model cannot place");
           model.apb_access(a_write, a_addr, a_wdata, exp_rdata, exp_err);
           if (apb_pslverr !== exp_err)
             fail($sformatf("APB %s 0x%02h: pslverr %b, expected %b", a_write ? "write" : "read",
@@ -1155,10 +1167,26 @@
             fail($sformatf("APB read 0x%02h: unknown bits %h", a_addr, apb_prdata));
           a_rdata = apb_prdata;
           a_err = apb_pslverr;
-          apb_psel <= 1'b0;
-          apb_penable <= 1'b0;
-          a_state = A_IDLE;
           a_done_pcyc = pcyc;
+          if (chain_len > 0) begin
+            chain_rdata[chain_pos] = apb_prdata;
+            chain_edge[chain_pos] = pcyc;
+            chain_pos++;
+          end
+          if (chain_pos < chain_len) begin
+            a_write = chain_write[chain_pos];
+            a_addr = chain_addr[chain_pos];
+            a_wdata = chain_wdata[chain_pos];
+            apb_pwrite <= a_write;
+            apb_paddr <= a_addr;
+            apb_pwdata <= a_wdata;
+            apb_penable <= 1'b0;
+            a_state = A_SETUP;
+          end else begin
+            apb_psel <= 1'b0;
+            apb_penable <= 1'b0;
+            a_state = A_IDLE;
+          end
           a_done++;
         end
       end
@@ -1216,6 +1244,8 @@
     quiet_edges = 0;
     apb_relaxed = 1'b0;
     pchecking = 1'b0;
+    chain_len = 0;
+    chain_pos = 0;
   end
 
   // The simulator copies a task that waits into every place that calls it,
@@ -1242,6 +1272,27 @@
     apb_xfer(1'b0, addr, 32'h0, d);
   endtask
 
+  function automatic void chain_item(input int i, input logic write, input logic [7:0] addr,
+                                     input logic [31:0] wdata);
+    chain_write[i] = write;
+    chain_addr[i] = addr;
+    chain_wdata[i] = wdata;
+  endfunction
+
+  // The chain set up by chain_item, transfers 0 to len-1.
+  task automatic apb_chain(input int len);
+    int n;
+    n = a_done;
+    chain_pos = 0;
+    chain_len = len;
+    a_write = chain_write[0];
+    a_addr = chain_addr[0];
+    a_wdata = chain_wdata[0];
+    a_go = 1'b1;
+    wait (a_done == n + len);
+    chain_len = 0;
+  endtask
+
   function automatic void compare_value(input logic [7:0] addr, input logic [31:0] d, input logic [31:0] value,
                                         input string what);
     if (d !== value) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, addr, d, value));
--- a/tb/vrf_tb_runs.svh
+++ b/tb/vrf_tb_runs.svh
@@ -560,6 +560,83 @@
     sc.item_write(i, 2, 4'hF, r1, rand512());
   endfunction
 
+  // A read, a clear and a read, back to back: the reads complete on the
+  // edges E-2 and E+2 around the clear's edge E.
+  function automatic void queue_clear_between_reads(input logic [7:0] addr, input logic [31:0] wdata);
+    chain_item(0, 1'b0, A_ERR_COUNT, '0);
+    chain_item(1, 1'b1, addr, wdata);
+    chain_item(2, 1'b0, A_ERR_COUNT, '0);
+  endfunction
+
+  function automatic void check_back_to_back(input string what);
+    if (chain_edge[1] - chain_edge[0] != 2 || chain_edge[2] - chain_edge[1] != 2)
+      fail($sformatf("%s: transfers on pclk edges %0d, %0d and %0d, not two apart", what, chain_edge[0],
+                     chain_edge[1], chain_edge[2]));
+  endfunction
+
+  // A clear with no record near it. PE and MULTI stay set and the
+  // interrupt stays high while the count reads zero.
+  task automatic clear_without_record(input logic [7:0] poisoned);
+    logic [31:0] status;
+    logic [31:0] info;
+    read_once(poisoned);
+    read_once(poisoned);
+    settle_records();
+    apb_write(A_IRQ_ENABLE, 32'h3);
+    status = model.apb_peek(A_ERR_STATUS);
+    info = model.apb_peek(A_ERR_INFO);
+    if (status[1:0] !== 2'b11 || model.reg_count == 0) fail("model: no errors logged before the clear");
+    repeat (3) @(negedge pclk);
+    check_irq(1'b1, "PE and MULTI enabled before the clear");
+    queue_clear_between_reads(A_ERR_COUNT, 32'h0);
+    apb_chain(3);
+    check_back_to_back("clear without a record");
+    if (chain_rdata[0] === 32'h0) fail("ERR_COUNT read zero on E-2, before the clear");
+    if (chain_rdata[2] !== 32'h0) fail($sformatf("ERR_COUNT %h on E+2 after a clear with no record", chain_rdata[2]));
+    for (int k = 0; k < 4; k++) begin
+      @(negedge pclk);
+      check_irq(1'b1, "after a clear of ERR_COUNT");
+    end
+    apb_expect(A_ERR_STATUS, status, "ERR_STATUS after a clear of ERR_COUNT");
+    apb_expect(A_ERR_INFO, info, "ERR_INFO after a clear of ERR_COUNT");
+    apb_check_all("clear without a record");
+  endtask
+
+  // Any data and any of the byte addresses 0x0C to 0x0F clear the count.
+  task automatic clear_by_any_write(input logic [7:0] poisoned);
+    logic [31:0] data [4];
+    data = '{32'h00000000, 32'hFFFFFFFF, 32'h00000001, $urandom};
+    for (int b = 0; b < 4; b++) begin
+      read_once(poisoned);
+      settle_records();
+      apb_write(A_ERR_COUNT | 8'(b), data[b]);
+      if (a_err !== 1'b0) fail($sformatf("clearing write to 0x%02h: pslverr high", A_ERR_COUNT | 8'(b)));
+      apb_expect(A_ERR_COUNT, 32'h0, $sformatf("ERR_COUNT after writing %h to 0x%02h", data[b],
+                                                A_ERR_COUNT | 8'(b)));
+    end
+    apb_check_all("clears by every byte address");
+  endtask
+
+  // Writes to the neighbours, to the other registers and to unmapped
+  // addresses that share bits [3:0] with ERR_COUNT leave the count.
+  task automatic writes_beside_count(input logic [7:0] poisoned);
+    logic [7:0]  unmapped [5];
+    logic [31:0] count;
+    unmapped = '{8'h18, 8'h1C, 8'h4C, 8'h8C, 8'hCF};
+    read_once(poisoned);
+    settle_records();
+    count = model.reg_count;
+    if (count == 0) fail("model: ERR_COUNT zero before the writes beside it");
+    apb_write(A_ARB_PRIO, model.apb_peek(A_ARB_PRIO));
+    apb_write(A_ERR_STATUS, 32'h0);
+    apb_write(A_ERR_INFO | 8'h3, 32'hFFFFFFFF);
+    apb_write(A_PAR_INJECT, model.apb_peek(A_PAR_INJECT) & 32'h000000F6);
+    apb_write(A_IRQ_ENABLE, model.apb_peek(A_IRQ_ENABLE));
+    foreach (unmapped[i]) apb_write(unmapped[i], 32'hFFFFFFFF);
+    apb_expect(A_ERR_COUNT, count, "ERR_COUNT after writes to other addresses");
+    apb_check_all("writes beside ERR_COUNT");
+  endtask
+
   task automatic run_apb();
     logic [31:0] d;
     logic [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h20, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};
@@ -606,11 +683,11 @@
     apb_write(A_PAR_INJECT, 32'h0);
     apb_expect(A_PAR_INJECT, 32'h0, "PAR_INJECT cleared");
 
-    // read-only registers ignore writes without error
+    // the error log at its reset values takes writes without error
     apb_write(A_ERR_INFO, 32'hFFFFFFFF);
     apb_write(A_ERR_COUNT, 32'hFFFFFFFF);
     apb_write(A_ERR_STATUS, 32'hFFFFFFFF);
-    apb_check_all("read-only registers written");
+    apb_check_all("error log written at reset");
     cycles(CFG_WAIT);
     set_model_cfg_from_apb();
 
@@ -626,7 +703,7 @@
     apb_expect(A_ERR_INFO, {18'd0, 2'd0, 4'h3, make_reg(6, 6)}, "ERR_INFO");
     apb_write(A_ERR_INFO, 32'h0);
     apb_write(A_ERR_COUNT, 32'h0);
-    apb_check_all("read-only error log written");
+    apb_check_all("ERR_INFO written, ERR_COUNT cleared");
     for (int b = 0; b < 3; b++) begin
       apb_write(A_IRQ_ENABLE, 32'h1 << b);
       repeat (3) @(negedge pclk);
@@ -637,6 +714,11 @@
       check_irq(1'b0, $sformatf("status bit %0d cleared", b));
     end
 
+    // ERR_COUNT clear
+    clear_without_record(make_reg(6, 6));
+    clear_by_any_write(make_reg(6, 6));
+    writes_beside_count(make_reg(6, 6));
+
     // ARB_PRIO changes in mid-traffic: data and order hold whatever ranks
     // decide while the change crosses
     wr_pct = 50;
