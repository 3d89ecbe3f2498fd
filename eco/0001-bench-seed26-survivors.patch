diff --git a/tb/vrf_tb_runs.svh b/tb/vrf_tb_runs.svh
index ebca22b..39f7367 100644
--- a/tb/vrf_tb_runs.svh
+++ b/tb/vrf_tb_runs.svh
@@ -397,6 +397,30 @@
     sc.wr_data[i][2] = rand512();
   endfunction
 
+  // Two shuffles four cycles apart. Their permute writes both land while
+  // ARM is still set in the lanes, and only the first may carry the mask.
+  function automatic void queue_two_permute_writes();
+    int i;
+    i = sc.new_item();
+    sc.item_shuffle(i, make_reg(2, 9), {$urandom, $urandom}, {$urandom, $urandom}, make_reg(7, 9));
+    sc.idle_items(3);
+    i = sc.new_item();
+    sc.item_shuffle(i, make_reg(1, 9), {$urandom, $urandom}, {$urandom, $urandom}, make_reg(6, 9));
+  endfunction
+
+  // Writers 0 and 2 in one sub-bank, then a read of a poisoned register gap
+  // cycles later. The error reaches the core's accumulator while the WC
+  // record is crossing, and waits there for the next record.
+  function automatic void queue_error_behind_conflict(input logic [7:0] poisoned, input int gap);
+    int i;
+    i = sc.new_item();
+    sc.item_write(i, 0, 4'hF, make_reg(4, 20), rand512());
+    sc.item_write(i, 2, 4'hF, make_reg(4, 21), rand512());
+    sc.idle_items(gap);
+    i = sc.new_item();
+    sc.item_read(i, 7, poisoned);
+  endfunction
+
   function automatic void check_irq(input logic expected, input string what);
     if (apb_err_irq !== expected) fail($sformatf("apb_err_irq %b: %s", apb_err_irq, what));
   endfunction
@@ -410,7 +434,6 @@
     int          armed_at;
     logic [7:0]  hit;
     logic [7:0]  reg_a, reg_b, reg_c, reg_e;
-    int          i;
 
     power_up(6, 5);
     preload_all();
@@ -505,13 +528,13 @@
 
     // injection into the permute write
     arm_injection(3, 4'hF);
-    i = sc.new_item();
-    sc.item_shuffle(i, make_reg(2, 9), {$urandom, $urandom}, {$urandom, $urandom}, make_reg(7, 9));
+    queue_two_permute_writes();
     run_script();
     disarm_settled();
     read_once(make_reg(7, 9));
+    read_once(make_reg(6, 9));
     settle_records();
-    apb_check_all("permute write injected");
+    apb_check_all("permute write injected, the next one clean");
 
     // ---- writer conflicts --------------------------------------------------
     apb_write(A_ERR_STATUS, 32'h7);
@@ -532,6 +555,21 @@
     read_once(make_reg(2, 11));
     read_once(make_reg(6, 11));
 
+    // ---- an error behind a WC record ---------------------------------------
+    // The error's record finds PE clear and loads ERR_INFO from the first
+    // error that the core held while the WC record crossed. The gap moves
+    // the error over eight consecutive cycles of that wait.
+    for (int gap = 0; gap < 8; gap++) begin
+      apb_write(A_ERR_STATUS, 32'h7);
+      queue_error_behind_conflict(reg_a, gap);
+      run_script();
+      settle_records();
+      apb_expect(A_ERR_INFO, {18'd0, 2'd2, 4'h5, reg_a}, $sformatf("error %0d cycles behind a WC record", gap));
+      apb_check_all($sformatf("error %0d cycles behind a WC record", gap));
+    end
+    read_once(make_reg(4, 20));
+    read_once(make_reg(4, 21));
+
     // ---- interrupt ----------------------------------------------------------
     for (int e = 0; e < 8; e++) begin
       apb_write(A_IRQ_ENABLE, 32'(e));
