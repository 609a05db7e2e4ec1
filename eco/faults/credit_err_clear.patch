deliberate test bug: each CREDIT_ERR word takes its clear in every cycle but
the cycle of its own clearing write, with whatever HWDATA held a cycle before.

diff --git a/rtl/gsch_ahb_regs.sv b/rtl/gsch_ahb_regs.sv
--- a/rtl/gsch_ahb_regs.sv
+++ b/rtl/gsch_ahb_regs.sv
@@ -182,7 +182,7 @@ module gsch_ahb_regs
     always_ff @(posedge clk) begin
       if (core_rst) begin
         credit_err_flag[32*w +: 32] <= '0;
-      end else if (apply && word == {PAGE_CREDIT_ERR, 1'(w)}) begin
+      end else if (!(apply && word == {PAGE_CREDIT_ERR, 1'(w)})) begin
         credit_err_flag[32*w +: 32] <= (credit_err_flag[32*w +: 32] & ~wdata_q) | credit_err[32*w +: 32];
       end else begin
         credit_err_flag[32*w +: 32] <= credit_err_flag[32*w +: 32] | credit_err[32*w +: 32];
