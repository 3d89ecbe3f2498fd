Model and testbench for the ERR_COUNT clear (release 1.4)

The reference model clears ERR_COUNT on a write to offset 0x0C and applies
the clear ahead of a record on the same edge. The testbench checks the
clear alone, between two reads back to back, by every byte address, and
swept against a record whose edge the interrupt shows. The bounds build
also loads a near-saturated count and clears it at saturation. The
reset_core run clears the count during and just after rst_n alone, with a
record in flight that is taken once or lost. The reset_apb run writes and
reads ERR_COUNT on the edge that clears apb_pready, and clears the count
on P+3 and P+5 against the first record after presetn.
The apb run also lands a write of one to ERR_STATUS.PE on the edge of a
record, once with PE clear and once with PE set before that edge, and
checks ERR_STATUS, ERR_INFO and apb_err_irq afterwards.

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
@@ -1082,6 +1082,7 @@
   int          a_done;
   longint      a_done_pcyc;
   longint      pcyc;
+  longint      p_fall;
   longint      p_release;
   logic        p_sync1;
   logic        p_sync2;
@@ -1094,10 +1095,58 @@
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
+  // transfers kept from the model until the edge of a record is known
+  localparam int HELD_MAX = 8;
+  logic        a_held;
+  int          held_len;
+  longint      held_edge       [HELD_MAX];
+  longint      held_cycle      [HELD_MAX];
+  logic        held_write      [HELD_MAX];
+  logic [7:0]  held_addr       [HELD_MAX];
+  logic [31:0] held_wdata      [HELD_MAX];
+  logic [31:0] held_rdata      [HELD_MAX];
+  logic        held_err        [HELD_MAX];
+  logic        held_core_reset [HELD_MAX];
+
+  // record edge seen at the ports
+  logic        witness_armed;
+  longint      witness_edge;
+
+  // ERR_COUNT deposit, served only by the bounds build
+  logic        count_deposit_present = 1'b0;
+  int          count_deposit_request = 0;
+  logic [31:0] count_deposit_value   = '0;
+
   function automatic logic record_register(input logic [7:0] addr);
     return addr[7:2] inside {6'd1, 6'd2, 6'd3, 6'd4};
   endfunction
 
+  function automatic void hold_transfer();
+    if (held_len == HELD_MAX) begin
+      fail("more APB transfers held than the log keeps");
+      return;
+    end
+    held_edge[held_len] = pcyc;
+    held_cycle[held_len] = cyc;
+    held_write[held_len] = a_write;
+    held_addr[held_len] = a_addr;
+    held_wdata[held_len] = a_wdata;
+    held_rdata[held_len] = apb_prdata;
+    held_err[held_len] = apb_pslverr;
+    held_core_reset[held_len] = !rst_n;
+    held_len++;
+  endfunction
+
   task automatic apb_edge();
     logic [31:0] exp_rdata;
     logic exp_err;
@@ -1117,6 +1166,13 @@
     if (pchecking && presetn && p_skip == 0 && quiet_edges >= 3 && apb_err_irq !== irq_level_d2)
       fail($sformatf("apb_err_irq %b, expected %b", apb_err_irq, irq_level_d2));
 
+    // The interrupt, seen high now, rose on the last edge, which follows
+    // the record's edge.
+    if (witness_armed && apb_err_irq === 1'b1) begin
+      witness_edge = pcyc - 2;
+      witness_armed = 1'b0;
+    end
+
     case (a_state)
       A_IDLE: begin
         if (a_go) begin
@@ -1144,21 +1200,43 @@
           a_done_pcyc = pcyc;
           a_done++;
         end else if (apb_pready === 1'b1) begin
-          model.apb_access(a_write, a_addr, a_wdata, exp_rdata, exp_err);
-          if (apb_pslverr !== exp_err)
-            fail($sformatf("APB %s 0x%02h: pslverr %b, expected %b", a_write ? "write" : "read",
-                           a_addr, apb_pslverr, exp_err));
-          a_exact = !record_register(a_addr) || quiet;
-          if (!a_write && a_exact && apb_prdata !== exp_rdata)
-            fail($sformatf("APB read 0x%02h: %h, expected %h", a_addr, apb_prdata, exp_rdata));
+          if (a_held) begin
+            hold_transfer();
+          end else begin
+            if (a_write && a_addr[7:2] == 6'd3 && !model.records_quiet())
+              fail("ERR_COUNT cleared with records in flight that the model cannot place");
+            model.apb_access(a_write, a_addr, a_wdata, exp_rdata, exp_err);
+            if (apb_pslverr !== exp_err)
+              fail($sformatf("APB %s 0x%02h: pslverr %b, expected %b", a_write ? "write" : "read",
+                             a_addr, apb_pslverr, exp_err));
+            a_exact = !record_register(a_addr) || quiet;
+            if (!a_write && a_exact && apb_prdata !== exp_rdata)
+              fail($sformatf("APB read 0x%02h: %h, expected %h", a_addr, apb_prdata, exp_rdata));
+          end
           if (!a_write && $isunknown(apb_prdata))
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
@@ -1184,6 +1262,7 @@
   always @(posedge pclk) apb_edge();
 
   always @(negedge presetn) begin
+    p_fall = pcyc;
     p_sync1 = 1'b0;
     p_sync2 = 1'b0;
     p_sync3 = 1'b0;
@@ -1205,6 +1284,7 @@
     a_done = 0;
     a_done_pcyc = 0;
     pcyc = 0;
+    p_fall = 0;
     p_release = 0;
     p_sync1 = 1'b0;
     p_sync2 = 1'b0;
@@ -1216,6 +1296,12 @@
     quiet_edges = 0;
     apb_relaxed = 1'b0;
     pchecking = 1'b0;
+    chain_len = 0;
+    chain_pos = 0;
+    a_held = 1'b0;
+    held_len = 0;
+    witness_armed = 1'b0;
+    witness_edge = -1;
   end
 
   // The simulator copies a task that waits into every place that calls it,
@@ -1242,6 +1328,78 @@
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
+  // The interrupt must be low when the watch starts, so that its first
+  // rise marks the record.
+  task automatic arm_witness();
+    repeat (3) @(negedge pclk);
+    if (apb_err_irq !== 1'b0) fail("apb_err_irq high where a record's interrupt is to be watched");
+    witness_edge = -1;
+    witness_armed = 1'b1;
+  endtask
+
+  // The held transfers and what is pending, applied to the model in edge
+  // order with the record on record_edge (none if negative), and the
+  // design's read data and errors compared.
+  function automatic void replay_held(input longint record_edge, input string what);
+    logic placed;
+    placed = (record_edge < 0);
+    for (int i = 0; i < held_len; i++) begin
+      logic [31:0] exp_rdata;
+      logic        exp_err;
+      if (!placed && record_edge < held_edge[i]) begin
+        model.absorb();
+        placed = 1'b1;
+      end
+      if (!placed && record_edge == held_edge[i]) begin
+        model.absorb_with_access(held_write[i], held_addr[i], held_wdata[i], exp_rdata, exp_err);
+        placed = 1'b1;
+      end else begin
+        model.apb_access(held_write[i], held_addr[i], held_wdata[i], exp_rdata, exp_err);
+      end
+      if (held_err[i] !== exp_err)
+        fail($sformatf("%s: APB %s 0x%02h on pclk edge %0d: pslverr %b, expected %b", what,
+                       held_write[i] ? "write" : "read", held_addr[i], held_edge[i], held_err[i], exp_err));
+      if (!held_write[i] && held_rdata[i] !== exp_rdata)
+        fail($sformatf("%s: APB read 0x%02h on pclk edge %0d (record on %0d): %h, expected %h", what,
+                       held_addr[i], held_edge[i], record_edge, held_rdata[i], exp_rdata));
+    end
+    if (!placed) model.absorb();
+    held_len = 0;
+  endfunction
+
+  // Bounds build only: ERR_COUNT loaded alike in the design and the model,
+  // between pclk edges and with no record in flight.
+  task automatic deposit_count(input logic [31:0] value);
+    if (!count_deposit_present) fail("ERR_COUNT deposit asked of a build without it");
+    if (!model.records_quiet()) fail("ERR_COUNT deposit with records in flight");
+    @(negedge pclk);
+    count_deposit_value = value;
+    count_deposit_request++;
+    model.reg_count = value;
+    @(negedge pclk);
+  endtask
+
   function automatic void compare_value(input logic [7:0] addr, input logic [31:0] d, input logic [31:0] value,
                                         input string what);
     if (d !== value) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, addr, d, value));
@@ -1434,6 +1592,22 @@
     while (!records_settled()) @(negedge clk);
   endtask
 
+  // As settle_records, with the records left pending for the testbench to
+  // place.
+  function automatic logic records_crossed();
+    if (model.cycle - model.pend_cycle >= SETTLE) return 1'b1;
+    if (cyc > wait_limit) begin
+      fail("error events never stop");
+      return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic cross_records();
+    wait_limit = cyc + 20000;
+    while (!records_crossed()) @(negedge clk);
+  endtask
+
   task automatic preload_all();
     sc.queue_preload();
     run_script();
--- a/tb/vrf_tb_runs.svh
+++ b/tb/vrf_tb_runs.svh
@@ -560,9 +560,269 @@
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
+  // One record of a poisoned read against a clear between two reads. The
+  // read is presented delay cycles after the transfers start (before them
+  // if negative), and the interrupt gives the record's edge, which the
+  // model then takes on that edge. Returns the record's edge less the
+  // clear's.
+  task automatic clear_meets_record(input logic [7:0] poisoned, input int delay, output logic seen,
+                                    output int offset);
+    // PE clear and enabled alone, so the interrupt marks the record
+    apb_write(A_ERR_STATUS, 32'h7);
+    apb_write(A_IRQ_ENABLE, 32'h1);
+    if (count_deposit_present) deposit_count(32'hFFFFFFFE);
+    arm_witness();
+
+    // transfers and the poisoned read
+    queue_clear_between_reads(A_ERR_COUNT, $urandom);
+    held_len = 0;
+    a_held = 1'b1;
+    @(negedge pclk);
+    fork
+      begin
+        if (delay < 0) cycles(-delay);
+        apb_chain(3);
+      end
+      begin
+        if (delay > 0) cycles(delay);
+        read_once(poisoned);
+      end
+    join
+    a_held = 1'b0;
+    cross_records();
+    check_back_to_back("clear meets a record");
+
+    // model in edge order
+    seen = (witness_edge >= 0);
+    offset = int'(witness_edge - held_edge[1]);
+    if (!seen) begin
+      fail("no interrupt from the record of a poisoned read");
+      witness_armed = 1'b0;
+    end
+    replay_held(witness_edge, "clear meets a record");
+    apb_check_all("after a clear that meets a record");
+  endtask
+
+  // The clear swept over the record, from several edges before it to
+  // several after. The edge before, the same edge and the edge after must
+  // each be met at least once.
+  task automatic clear_meets_record_sweep(input logic [7:0] poisoned);
+    int   hits [5];
+    logic seen;
+    int   offset;
+    for (int k = 0; k < 5; k++) hits[k] = 0;
+    for (int delay = -12; delay <= 24; delay += 3) begin
+      clear_meets_record(poisoned, delay, seen, offset);
+      if (verbose) $display("read %0d cycles into the transfers: record edge %0d from the clear", delay, offset);
+      if (seen && offset >= -2 && offset <= 2) hits[offset + 2]++;
+    end
+    $display("clear against a record on E-2, E-1, E, E+1, E+2: %0d %0d %0d %0d %0d", hits[0], hits[1], hits[2],
+             hits[3], hits[4]);
+    if (hits[1] == 0 || hits[2] == 0 || hits[3] == 0)
+      fail("clear sweep missed the record on E-1, E or E+1");
+  endtask
+
+  // Bounds build only: a count deposited near saturation, records that
+  // saturate it, and a clear of the saturated count.
+  task automatic clear_at_saturation(input logic [7:0] poisoned);
+    deposit_count(32'hFFFFFFFE);
+    apb_expect(A_ERR_COUNT, 32'hFFFFFFFE, "ERR_COUNT deposited");
+    read_once(poisoned);
+    settle_records();
+    apb_expect(A_ERR_COUNT, 32'hFFFFFFFF, "ERR_COUNT saturated by a record");
+    read_once(poisoned);
+    settle_records();
+    apb_expect(A_ERR_COUNT, 32'hFFFFFFFF, "ERR_COUNT held at saturation");
+    apb_write(A_ERR_COUNT, 32'h0);
+    apb_expect(A_ERR_COUNT, 32'h0, "saturated ERR_COUNT cleared");
+    read_once(poisoned);
+    settle_records();
+    apb_expect(A_ERR_COUNT, 32'h2, "ERR_COUNT counts from zero after the clear");
+    apb_check_all("clear at saturation");
+    $display("clear at saturation: deposited 0xFFFFFFFE, saturated, cleared, counted 2");
+  endtask
+
+  // armed interrupt, at most 40 pclk edges
+  task automatic await_witness();
+    for (int k = 0; k < 40 && witness_edge < 0; k++) @(negedge pclk);
+  endtask
+
+  // A write of one to ERR_STATUS.PE against the record of a poisoned read
+  // of two lanes (record_info), with PE clear or set before and ERR_INFO
+  // holding earlier_info from a one-lane record. Returns the record's edge
+  // less the write's.
+  task automatic pe_write_meets_record(input logic [13:0] record_info, input logic [13:0] earlier_info,
+                                       input logic pe_before, input int delay, output logic seen,
+                                       output int offset);
+    logic [31:0] status;
+    logic [31:0] info;
+    logic [31:0] count;
+
+    // PE and ERR_INFO from the one-lane record
+    apb_write(A_ERR_STATUS, 32'h7);
+    apb_write(A_IRQ_ENABLE, 32'h1);
+    arm_witness();
+    read_once(earlier_info[7:0]);
+    await_witness();
+    if (witness_edge < 0) begin
+      fail("no interrupt from the record of a one-lane poisoned read");
+      witness_armed = 1'b0;
+    end
+    model.absorb();
+    if (!pe_before) apb_write(A_ERR_STATUS, 32'h1);
+
+    // Only MULTI is enabled while the write meets the record. The record
+    // sets MULTI in both cases and the write leaves it alone, which makes
+    // the interrupt mark the record's edge whatever happens to PE.
+    apb_write(A_IRQ_ENABLE, 32'h2);
+    arm_witness();
+    held_len = 0;
+    a_held = 1'b1;
+    @(negedge pclk);
+    fork
+      begin
+        if (delay < 0) cycles(-delay);
+        apb_write(A_ERR_STATUS, 32'h1);
+      end
+      begin
+        if (delay > 0) cycles(delay);
+        read_once(record_info[7:0]);
+      end
+    join
+    await_witness();
+    a_held = 1'b0;
+
+    // model in edge order
+    seen = (witness_edge >= 0);
+    offset = int'(witness_edge - held_edge[0]);
+    if (!seen) begin
+      fail("no interrupt from the record of a two-lane poisoned read");
+      witness_armed = 1'b0;
+    end
+    replay_held(witness_edge, "write of one to PE meets a record");
+    if (!seen) model.absorb();
+
+    // read back, and the outcome on the record's edge
+    apb_read(A_ERR_STATUS, status);
+    apb_read(A_ERR_INFO, info);
+    apb_read(A_ERR_COUNT, count);
+    apb_write(A_IRQ_ENABLE, 32'h1);
+    repeat (3) @(negedge pclk);
+    check_irq(model.irq_level(), "PE enabled after a write of one to PE met a record");
+    if (seen && offset == 0) begin
+      compare_value(A_ERR_STATUS, status, pe_before ? 32'h2 : 32'h3, "write of one to PE on the record's edge");
+      compare_value(A_ERR_INFO, info, {18'd0, pe_before ? earlier_info : record_info},
+                    "write of one to PE on the record's edge");
+      check_irq(!pe_before, "PE enabled after a write of one to PE on the record's edge");
+    end
+  endtask
+
+  // The read is moved until its record lands on the write's edge. It moves
+  // by half a pclk period when the record is one edge off and by whole
+  // periods when it is further.
+  task automatic pe_write_on_record_edge(input logic [13:0] record_info, input logic [13:0] earlier_info,
+                                         input logic pe_before, inout int delay);
+    logic  seen;
+    int    offset;
+    int    tries;
+    string state;
+    state = pe_before ? "set" : "clear";
+    seen = 1'b0;
+    offset = 0;
+    tries = 0;
+    while (tries < 6 && !(seen && offset == 0)) begin
+      pe_write_meets_record(record_info, earlier_info, pe_before, delay, seen, offset);
+      tries++;
+      if (verbose) $display("read %0d cycles into the write: record edge %0d from the write", delay, offset);
+      if (seen && offset != 0) delay -= (offset == 1 || offset == -1) ? 4 * offset : 8 * offset;
+    end
+    $display("write of one to PE with PE %s before: tries %0d, last record %0d edges from the write", state, tries,
+             offset);
+    if (!(seen && offset == 0))
+      fail($sformatf("write of one to PE with PE %s before never met a record on its edge", state));
+  endtask
+
   task automatic run_apb();
     logic [31:0] d;
     logic [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h20, 8'h40, 8'h7C, 8'h80, 8'hC4, 8'hFC};
+    int         pe_delay;
     power_up(6, 5);
 
     // reset values
@@ -606,11 +866,11 @@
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
 
@@ -618,7 +878,15 @@
     preload_all();
     queue_pair_conflict(make_reg(2, 1), make_reg(2, 2));
     run_script();
-    poison_register(1, 4'b0011, make_reg(6, 6), 4'h3);
+    // The second write poisons lane 2 of another register, whose one-lane
+    // record gives ERR_INFO a second value later in the run.
+    arm_injection(1, 4'h3);
+    sc.write_item(1, 4'b0011, make_reg(6, 6), rand512());
+    sc.write_item(1, 4'b0100, make_reg(5, 6), rand512());
+    run_script();
+    avoid_mask[make_reg(6, 6)] = 1'b1;
+    avoid_mask[make_reg(5, 6)] = 1'b1;
+    disarm_settled();
     read_once(make_reg(6, 6));
     settle_records();
     apb_expect(A_ERR_STATUS, 32'h7, "PE, MULTI and WC from events");
@@ -626,7 +894,7 @@
     apb_expect(A_ERR_INFO, {18'd0, 2'd0, 4'h3, make_reg(6, 6)}, "ERR_INFO");
     apb_write(A_ERR_INFO, 32'h0);
     apb_write(A_ERR_COUNT, 32'h0);
-    apb_check_all("read-only error log written");
+    apb_check_all("ERR_INFO written, ERR_COUNT cleared");
     for (int b = 0; b < 3; b++) begin
       apb_write(A_IRQ_ENABLE, 32'h1 << b);
       repeat (3) @(negedge pclk);
@@ -637,6 +905,19 @@
       check_irq(1'b0, $sformatf("status bit %0d cleared", b));
     end
 
+    // ERR_COUNT clear
+    clear_without_record(make_reg(6, 6));
+    clear_by_any_write(make_reg(6, 6));
+    writes_beside_count(make_reg(6, 6));
+    clear_meets_record_sweep(make_reg(6, 6));
+    if (count_deposit_present) clear_at_saturation(make_reg(6, 6));
+    else $display("clear at saturation: bounds build only");
+
+    // write of one to PE on a record's edge, first guess 10 cycles late
+    pe_delay = -10;
+    pe_write_on_record_edge({2'd0, 4'h3, make_reg(6, 6)}, {2'd2, 4'h3, make_reg(5, 6)}, 1'b0, pe_delay);
+    pe_write_on_record_edge({2'd0, 4'h3, make_reg(6, 6)}, {2'd2, 4'h3, make_reg(5, 6)}, 1'b1, pe_delay);
+
     // ARB_PRIO changes in mid-traffic: data and order hold whatever ranks
     // decide while the change crosses
     wr_pct = 50;
@@ -806,6 +1087,89 @@
     apb_check_all("injection after a core reset");
   endtask
 
+  // A clear between two reads while rst_n is low (long_reset) or just
+  // after it rose, with the record of a poisoned read in flight when rst_n
+  // falls. The record is applied once, on the edge that its interrupt
+  // shows, or lost. Returns 0 when it was lost, and 1, 2 or 3 when it was
+  // applied before, on or after the clear's edge.
+  task automatic clear_near_core_reset(input logic [7:0] poisoned, input int delay, input int lead,
+                                       input logic long_reset, output int outcome);
+    longint rise_cycle;
+
+    // a count to clear, and the interrupt ready to mark the record
+    traffic_off();
+    drain();
+    poison_register(0, 4'hF, poisoned, 4'hA);
+    read_once(poisoned);
+    settle_records();
+    apb_write(A_ERR_STATUS, 32'h7);
+    apb_write(A_IRQ_ENABLE, 32'h1);
+    arm_witness();
+
+    // A long reset holds rst_n low past the clear's edge, and a short one
+    // lets it rise well before.
+    queue_clear_between_reads(A_ERR_COUNT, $urandom);
+    held_len = 0;
+    a_held = 1'b1;
+    @(negedge pclk);
+    fork
+      apb_chain(3);
+      begin
+        cycles(delay);
+        sc.read_item(7, poisoned);
+        profile = P_DIRECTED;
+        wait_limit = cyc + 100;
+        while (!error_seen()) @(negedge clk);
+        cycles(lead);
+        core_reset(long_reset ? 80 : 4);
+        rise_cycle = cyc;
+      end
+    join
+    a_held = 1'b0;
+    wait_release();
+    cross_records();
+    check_back_to_back("clear around rst_n");
+    if (long_reset && !held_core_reset[1])
+      fail($sformatf("clear completed in cycle %0d, outside rst_n", held_cycle[1]));
+    if (!long_reset && (held_core_reset[1] || held_cycle[1] < rise_cycle || held_cycle[1] > release_cycle))
+      fail($sformatf("clear completed in cycle %0d, not between the rise of rst_n (%0d) and the release (%0d)",
+                     held_cycle[1], rise_cycle, release_cycle));
+
+    // taken once on the witnessed edge, or lost
+    if (witness_edge >= 0) begin
+      model.maybe_to_pending();
+      outcome = (witness_edge < held_edge[1]) ? 1 : (witness_edge == held_edge[1]) ? 2 : 3;
+      replay_held(witness_edge, "clear around rst_n");
+    end else begin
+      witness_armed = 1'b0;
+      model.resolve_maybe(1'b0);
+      outcome = 0;
+      replay_held(-1, "clear around rst_n");
+    end
+    apb_check_all("after a clear around rst_n");
+  endtask
+
+  // The poisoned read presented delay cycles after the transfers start,
+  // and rst_n falling lead cycles after the error is counted. With seed 1
+  // the four pairs give a lost record and records taken before, on and
+  // after the clear's edge.
+  task automatic clear_near_core_reset_sweep();
+    int delays [4];
+    int leads  [4];
+    int outcomes [4];
+    int outcome;
+    delays = '{0, 4, 12, 20};
+    leads  = '{0, 6, 6, 6};
+    for (int k = 0; k < 4; k++) outcomes[k] = 0;
+    for (int k = 0; k < 8; k++) begin
+      clear_near_core_reset(make_reg(7, 25), delays[k / 2], leads[k / 2], k % 2 == 0, outcome);
+      if (verbose) $display("clear %s rst_n: outcome %0d", (k % 2 == 0) ? "during" : "after", outcome);
+      outcomes[outcome]++;
+    end
+    $display("clear around rst_n, record lost, then taken before, on and after the clear: %0d %0d %0d %0d",
+             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
+  endtask
+
   task automatic run_reset_core();
     power_up(6, 5);
     apb_write(A_PAR_INJECT, 32'h000000A4);
@@ -820,12 +1184,123 @@
     // queues backed up by eight-way conflicts when the reset hits
     core_reset_in_traffic(60, 100);
     arm_across_core_reset();
+
+    // ERR_COUNT clear during and after rst_n
+    clear_near_core_reset_sweep();
   endtask
 
   // ==========================================================================
   // reset_apb: presetn alone in mid-traffic
   // ==========================================================================
 
+  // A transfer to ERR_COUNT on the first edge after presetn falls, then the
+  // chain set up by chain_item, started while presetn is low so that it
+  // waits for apb_pready. The chain is held for the testbench to place the
+  // record of the poisoned read, which is counted while presetn is low.
+  task automatic apb_reset_with_transfers(input logic edge_write, input int len, input logic record,
+                                          input logic [7:0] poisoned, output logic [31:0] edge_rdata,
+                                          output logic edge_err);
+    longint edge_done;
+    held_len = 0;
+    @(negedge pclk);
+    fork
+      begin
+        apb_xfer(edge_write, A_ERR_COUNT, $urandom, edge_rdata);
+        edge_err = a_err;
+        edge_done = a_done_pcyc;
+        a_held = 1'b1;
+        fork
+          begin
+            arm_witness();
+            apb_chain(len);
+          end
+          if (record) begin
+            sc.read_item(7, poisoned);
+            profile = P_DIRECTED;
+            wait_limit = cyc + 100;
+            while (!error_seen()) @(negedge clk);
+            if (presetn) fail("poisoned read counted after presetn rose");
+          end
+        join
+        a_held = 1'b0;
+      end
+      begin
+        @(negedge pclk);
+        apb_reset(12);
+      end
+    join
+    check_reset_transfers(edge_done, len);
+  endtask
+
+  function automatic void check_reset_transfers(input longint edge_done, input int len);
+    if (edge_done != p_fall)
+      fail($sformatf("transfer to ERR_COUNT completed on pclk edge %0d, not on the first edge after presetn fell (%0d)",
+                     edge_done, p_fall));
+    if (held_len != len) fail($sformatf("%0d transfers completed after presetn, expected %0d", held_len, len));
+    for (int i = 0; i < held_len; i++)
+      if (held_edge[i] != p_release + 3 + 2 * i)
+        fail($sformatf("transfer %0d after presetn completed on edge P+%0d, expected P+%0d", i,
+                       held_edge[i] - p_release, 3 + 2 * i));
+  endfunction
+
+  // IRQ_ENABLE is zero after presetn, so the interrupt can show the first
+  // record's edge only where IRQ_ENABLE is written on P+3. The reset with
+  // the clear on P+3 places its record on that same edge after the release,
+  // because both records are raised while presetn is low.
+  task automatic clear_across_apb_reset(input logic [7:0] poisoned);
+    logic [31:0] count;
+    logic [31:0] d;
+    logic        err;
+    longint      offset;
+
+    // clear on the reset edge, count read on P+3
+    read_once(poisoned);
+    settle_records();
+    if (model.reg_count == 0) fail("model: ERR_COUNT zero before the APB reset");
+    chain_item(0, 1'b0, A_ERR_COUNT, '0);
+    apb_reset_with_transfers(1'b1, 1, 1'b0, poisoned, d, err);
+    witness_armed = 1'b0;
+    if (err !== 1'b0) fail("clearing write on the edge that clears apb_pready: pslverr high");
+    replay_held(-1, "clear on the reset edge");
+    apb_check_all("after a clear on the reset edge");
+
+    // read on the reset edge, then a clear on P+5 against the first record
+    read_once(poisoned);
+    settle_records();
+    count = model.reg_count;
+    if (count == 0) fail("model: ERR_COUNT zero before the APB reset");
+    apb_expect(A_ERR_COUNT, count, "ERR_COUNT from a record after a clear on the reset edge");
+    chain_item(0, 1'b1, A_IRQ_ENABLE, 32'h1);
+    chain_item(1, 1'b1, A_ERR_COUNT, $urandom);
+    chain_item(2, 1'b0, A_ERR_COUNT, '0);
+    chain_item(3, 1'b0, A_ERR_STATUS, '0);
+    apb_reset_with_transfers(1'b0, 4, 1'b1, poisoned, d, err);
+    if (err !== 1'b0) fail("ERR_COUNT read on the edge that clears apb_pready: pslverr high");
+    if (d !== count)
+      fail($sformatf("ERR_COUNT read on the edge that clears apb_pready: %h, expected %h from before the edge", d,
+                     count));
+    cross_records();
+    witness_armed = 1'b0;
+    offset = witness_edge - p_release;
+    if (witness_edge < 0) fail("no interrupt from the first record after presetn");
+    else if (offset < 4) fail($sformatf("first record after presetn on edge P+%0d, before P+4", offset));
+    replay_held(witness_edge, "first record after presetn, clear on P+5");
+    apb_check_all("after a clear on P+5");
+
+    // clears on the reset edge and on P+3, the record after them
+    chain_item(0, 1'b1, A_ERR_COUNT, $urandom);
+    chain_item(1, 1'b0, A_ERR_COUNT, '0);
+    chain_item(2, 1'b0, A_ERR_COUNT, '0);
+    apb_reset_with_transfers(1'b1, 3, 1'b1, poisoned, d, err);
+    witness_armed = 1'b0;
+    if (err !== 1'b0) fail("clearing write on the edge that clears apb_pready: pslverr high");
+    cross_records();
+    $display("first record after presetn on edge P+%0d, ERR_COUNT on P+5 and P+7 after a clear on P+3: %0d %0d",
+             offset, held_rdata[1], held_rdata[2]);
+    replay_held(p_release + offset, "clear on P+3, first record after it");
+    apb_check_all("after a clear on P+3");
+  endtask
+
   task automatic run_reset_apb();
     logic [31:0] d;
     int n;
@@ -898,6 +1373,9 @@
     apb_check_all("after the second APB reset");
     drain();
     traffic_off();
+
+    // ERR_COUNT clear around presetn
+    clear_across_apb_reset(make_reg(7, 3));
   endtask
 
   // ==========================================================================
--- a/tb/vrf_tb_bounds.sv
+++ b/tb/vrf_tb_bounds.sv
@@ -2,8 +2,8 @@
 // vrf_tb_bounds.sv  Bounds on lane state that no port shows
 // ============================================================================
 
-// Bound to lane modules by type. The sign-off testbench may not reach inside
-// the design, so these build only with designs/vrf_bounds.json.
+// Bound to design modules by type. The sign-off testbench may not reach
+// inside the design, so these build only with designs/vrf_bounds.json.
 
 // ============================================================================
 // Request queue
@@ -228,3 +228,20 @@
   .clk         (clk),
   .test_enable (test_enable)
 );
+
+// ============================================================================
+// ERR_COUNT deposit
+// ============================================================================
+
+// Real errors cannot bring ERR_COUNT near saturation within a run, so the
+// apb run of this build loads the count here. The testbench asks between
+// pclk edges by raising its request count, and sets its model alike.
+module vrf_tb_count_deposit;
+
+  initial vrf_tb.count_deposit_present = 1'b1;
+
+  always @(vrf_tb.count_deposit_request) vrf_apb_regs.err_count = vrf_tb.count_deposit_value;
+
+endmodule
+
+bind vrf_apb_regs vrf_tb_count_deposit u_count_deposit ();
