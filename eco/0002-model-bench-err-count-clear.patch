Model and testbench for the ERR_COUNT clear (release 1.4)

The reference model clears ERR_COUNT on a write to offset 0x0C and applies
the clear ahead of a record on the same edge.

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
