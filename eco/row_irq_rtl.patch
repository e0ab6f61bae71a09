diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -239,7 +239,9 @@
   assign status_axi_error_next = (status_axi_error & ~(write_status & s_ahb_hwdata[3])) | axi_error_rise;
   assign irq_status_next[0] = (irq_status[0] & ~(write_irq_status & s_ahb_hwdata[0])) | done_rise;
   assign irq_status_next[1] = (irq_status[1] & ~(write_irq_status & s_ahb_hwdata[1])) | start_while_busy | axi_error_rise;
-  assign irq_status_next[2] = (irq_status[2] & ~(write_irq_status & s_ahb_hwdata[2])) | row_rise;
+  // A row event sets ROW only while its interrupt is enabled, so software of release 1.0 that
+  // leaves ROW disabled reads IRQ_STATUS as it did then
+  assign irq_status_next[2] = (irq_status[2] & ~(write_irq_status & s_ahb_hwdata[2])) | (row_rise & irq_enable[2]);
 
   always_comb begin
     irq_enable_next = irq_enable;
