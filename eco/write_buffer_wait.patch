diff -ruN a/rtl/write_buffer.sv b/rtl/write_buffer.sv
--- a/rtl/write_buffer.sv
+++ b/rtl/write_buffer.sv
@@ -226,7 +226,8 @@
   // Two waits are checked per entry: all cycles in the buffer, and the cycles in which its
   // bank was free of stencil reads and it still lost to older words (port limit or an older
   // word for the same bank).
-  localparam int WAIT_LIMIT = 10;
+  // A bank's queue can lose two stream-stall cycles to older words, 2 more than the 10 of a steady stream
+  localparam int WAIT_LIMIT = 12;
   localparam int FREE_WAIT_LIMIT = 4;
 
   logic [3:0] wait_cycles [ENTRIES];
