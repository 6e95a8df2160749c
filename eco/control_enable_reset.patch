--- a/rtl/asq_config_regs.sv
+++ b/rtl/asq_config_regs.sv
@@ -100,7 +100,7 @@
   // control registers
   always_ff @(posedge clk) begin
     if (rst) begin
-      cfg_enable <= 1'b1;
+      cfg_enable <= 1'b0;
       cfg_drain <= 1'b0;
       cfg_spill_base <= 19'd0;
       cfg_low_water <= 5'd2;
