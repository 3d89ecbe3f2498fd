ERR_COUNT cleared by an APB write (release 1.4)

A write to offset 0x0C clears the parity error count. On an edge where a
clearing write and an error record meet, the clear applies first and the
count becomes the record's count.

--- a/rtl/top/vrf_apb_regs.sv
+++ b/rtl/top/vrf_apb_regs.sv
@@ -48,6 +48,8 @@
   logic        set_multi;
   logic        set_wc;
   logic        inj_confirmed;
+  logic        count_clear;
+  logic [31:0] count_base;
   logic [32:0] count_sum;
   logic [31:0] read_value;
 
@@ -88,7 +90,9 @@
   assign set_multi     = rec_error & (err_pe | (rec_count > 16'h0001));
   assign set_wc        = rec_take & rec_wc;
   assign inj_confirmed = rec_take & rec_inj & (rec_inj_seq == inj_seq);
-  assign count_sum     = 33'(err_count) + 33'(rec_count);
+  assign count_clear   = write && word == ErrCount;
+  assign count_base    = count_clear ? 32'h00000000 : err_count;
+  assign count_sum     = 33'(count_base) + 33'(rec_count);
 
   // ----------------------------------------------------------------------------
   // Registers
@@ -131,12 +135,14 @@
     end
   end
 
-  // ERR_COUNT
+  // ERR_COUNT (a clearing write applies ahead of the record on one edge)
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       err_count <= 32'h00000000;
     end else if (rec_take) begin
       err_count <= count_sum[32] ? 32'hFFFFFFFF : count_sum[31:0];
+    end else if (count_clear) begin
+      err_count <= 32'h00000000;
     end
   end
 
