diff --git a/tb/gauley_sch_tb.sv b/tb/gauley_sch_tb.sv
index 55d29d2..37add5d 100644
--- a/tb/gauley_sch_tb.sv
+++ b/tb/gauley_sch_tb.sv
@@ -400,10 +400,23 @@ module gauley_sch_tb;
     end
   endfunction
 
+  // HWDATA carries noise in every cycle outside a write's data phase, as
+  // AHB-Lite allows, so that a register that takes it there is seen to change.
+  bit [31:0] hwdata_noise = 32'h6D2B_79F5;
+
+  function automatic bit [31:0] next_noise();
+    hwdata_noise ^= hwdata_noise << 13;
+    hwdata_noise ^= hwdata_noise >> 17;
+    hwdata_noise ^= hwdata_noise << 5;
+    return hwdata_noise;
+  endfunction
+
   function automatic void drive_ahb(longint c);
     bit started = 1'b0;
-    if (ahb_current != null) begin
-      ahb_hwdata = ahb_current.wdata;
+    if (ahb_current == null) begin
+      ahb_hwdata = next_noise();
+    end else begin
+      ahb_hwdata = ahb_current.write ? ahb_current.wdata : next_noise();
       if (ahb_hreadyout) begin
         ahb_complete(ahb_current, c);
         ahb_current = null;
@@ -1603,7 +1616,19 @@ module gauley_sch_tb;
       report_error("model did not flag the return at zero");
     end
     check_registers();
+
+    // Writes of ones elsewhere clear no CREDIT_ERR bit
+    ahb_write('h000, 32'hFFFF_FFFF);
+    ahb_write('h008, 32'hFFFF_FFFF);
+    ahb_write('h040, 32'hFFFF_FFFF);
+    ahb_write('h1FC, 32'hFFFF_FFFF);
+    ahb_write('h208, 32'hFFFF_FFFF);
+    ahb_write('h300, 32'hFFFF_FFFF);
+    check_registers();
+
+    // Each word clears its own links only: link 45 stays set after word 0's clear
     ahb_write('h200, 32'h0000_2000);
+    check_registers();
     ahb_write('h204, 32'h0000_2000);
     check_registers();
     ahb_read('h008, value);
