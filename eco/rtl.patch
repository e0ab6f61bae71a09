diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -23,6 +23,8 @@
   input  logic         engine_reset_flag,
   output logic         engine_reset_ack,
   input  logic         axi_error_flag,
+  input  logic         row_req,
+  output logic         row_ack,
 
   output logic [39:7]  config_base,
   output logic [4:0]   config_width_minus_one,
@@ -30,7 +32,8 @@
   output logic [107:0] config_kernel,
   output logic [3:0]   config_arcache,
   output logic [2:0]   config_arprot,
-  output logic [3:0]   config_arqos
+  output logic [3:0]   config_arqos,
+  output logic [6:0]   config_row_mark
 );
 
   // WORD OFFSETS
@@ -47,6 +50,7 @@
   localparam logic [9:0] KERNEL2 = 10'd10;
   localparam logic [9:0] KERNEL3 = 10'd11;
   localparam logic [9:0] KERNEL4 = 10'd12;
+  localparam logic [9:0] ROW_MARK = 10'd13;
 
   // TRANSFER TYPES
   localparam logic [1:0] NONSEQ = 2'b10;
@@ -62,6 +66,7 @@
   logic done_sync;
   logic engine_reset_sync;
   logic axi_error_sync;
+  logic row_sync;
 
   sync_bit start_ack_synchronizer (
     .clk (hclk),
@@ -93,21 +98,30 @@
     .q   (axi_error_sync)
   );
 
+  sync_bit row_synchronizer (
+    .clk (hclk),
+    .d   (row_req),
+    .q   (row_sync)
+  );
+
   // EDGE DETECTORS
   // These flops follow their input also during hresetn, so a reset of either domain
   // never creates an event
   logic axi_error_previous;
   logic done_rise;
   logic axi_error_rise;
+  logic row_rise;
 
   always_ff @(posedge hclk) begin
     done_ack <= done_sync;
     engine_reset_ack <= engine_reset_sync;
     axi_error_previous <= axi_error_sync;
+    row_ack <= row_sync;
   end
 
   assign done_rise = done_sync & ~done_ack;
   assign axi_error_rise = axi_error_sync & ~axi_error_previous;
+  assign row_rise = row_sync & ~row_ack;
 
   // ADDRESS PHASE
   logic       transfer;
@@ -118,7 +132,7 @@
   assign transfer = s_ahb_hsel & s_ahb_hready & ((s_ahb_htrans == NONSEQ) | (s_ahb_htrans == SEQ));
   assign access_legal = (s_ahb_hsize == 3'd2) & (s_ahb_haddr[1:0] == 2'd0);
   assign address_word = s_ahb_haddr[11:2];
-  assign address_config = (address_word >= BASE_LOW) & (address_word <= KERNEL4);
+  assign address_config = (address_word >= BASE_LOW) & (address_word <= ROW_MARK);
 
   // DATA PHASE
   logic       data_valid;
@@ -141,7 +155,7 @@
     end
   end
 
-  assign data_config = (data_word >= BASE_LOW) & (data_word <= KERNEL4);
+  assign data_config = (data_word >= BASE_LOW) & (data_word <= ROW_MARK);
   assign write_complete = data_valid & data_write & s_ahb_hreadyout & ~s_ahb_hresp;
   assign control_decision = data_valid & data_write & ~s_ahb_hreadyout & ~s_ahb_hresp & (data_word == CONTROL);
   assign config_hold = data_valid & data_write & ~s_ahb_hreadyout & ~s_ahb_hresp & data_config;
@@ -201,13 +215,13 @@
   logic         status_done;
   logic         status_start_error;
   logic         status_axi_error;
-  logic [1:0]   irq_status;
-  logic [1:0]   irq_enable;
+  logic [2:0]   irq_status;
+  logic [2:0]   irq_enable;
   logic         status_done_next;
   logic         status_start_error_next;
   logic         status_axi_error_next;
-  logic [1:0]   irq_status_next;
-  logic [1:0]   irq_enable_next;
+  logic [2:0]   irq_status_next;
+  logic [2:0]   irq_enable_next;
   logic [39:7]  base_next;
   logic [4:0]   width_next;
   logic [6:0]   height_next;
@@ -215,6 +229,7 @@
   logic [3:0]   arcache_next;
   logic [2:0]   arprot_next;
   logic [3:0]   arqos_next;
+  logic [6:0]   row_mark_next;
 
   assign write_status = write_complete & (data_word == STATUS);
   assign write_irq_status = write_complete & (data_word == IRQ_STATUS);
@@ -224,6 +239,7 @@
   assign status_axi_error_next = (status_axi_error & ~(write_status & s_ahb_hwdata[3])) | axi_error_rise;
   assign irq_status_next[0] = (irq_status[0] & ~(write_irq_status & s_ahb_hwdata[0])) | done_rise;
   assign irq_status_next[1] = (irq_status[1] & ~(write_irq_status & s_ahb_hwdata[1])) | start_while_busy | axi_error_rise;
+  assign irq_status_next[2] = (irq_status[2] & ~(write_irq_status & s_ahb_hwdata[2])) | row_rise;
 
   always_comb begin
     irq_enable_next = irq_enable;
@@ -234,10 +250,11 @@
     arcache_next = config_arcache;
     arprot_next = config_arprot;
     arqos_next = config_arqos;
+    row_mark_next = config_row_mark;
     if (write_complete) begin
       case (data_word)
         IRQ_ENABLE: begin
-          irq_enable_next = s_ahb_hwdata[1:0];
+          irq_enable_next = s_ahb_hwdata[2:0];
         end
         BASE_LOW: begin
           base_next[31:7] = s_ahb_hwdata[31:7];
@@ -269,6 +286,9 @@
         KERNEL4: begin
           kernel_next[107:96] = s_ahb_hwdata[11:0];
         end
+        ROW_MARK: begin
+          row_mark_next = s_ahb_hwdata[6:0];
+        end
         default: begin
         end
       endcase
@@ -291,10 +311,10 @@
         read_value[4] = engine_reset_sync;
       end
       IRQ_STATUS: begin
-        read_value[1:0] = irq_status_next;
+        read_value[2:0] = irq_status_next;
       end
       IRQ_ENABLE: begin
-        read_value[1:0] = irq_enable_next;
+        read_value[2:0] = irq_enable_next;
       end
       BASE_LOW: begin
         read_value[31:7] = base_next[31:7];
@@ -330,6 +350,9 @@
       KERNEL4: begin
         read_value[11:0] = kernel_next[107:96];
       end
+      ROW_MARK: begin
+        read_value[6:0] = row_mark_next;
+      end
       default: begin
       end
     endcase
@@ -355,6 +378,7 @@
       config_arcache <= ARCACHE_DEFAULT;
       config_arprot <= '0;
       config_arqos <= '0;
+      config_row_mark <= '0;
     end else begin
       s_ahb_hreadyout <= hreadyout_next;
       s_ahb_hresp <= hresp_next;
@@ -375,13 +399,14 @@
       config_arcache <= arcache_next;
       config_arprot <= arprot_next;
       config_arqos <= arqos_next;
+      config_row_mark <= row_mark_next;
     end
   end
 
   // ASSERTIONS
   assert property (@(posedge hclk) disable iff (!hresetn)
     pending |=> $stable({config_base, config_width_minus_one, config_height_minus_one,
-                         config_kernel, config_arcache, config_arprot, config_arqos}))
+                         config_kernel, config_arcache, config_arprot, config_arqos, config_row_mark}))
     else $error("configuration changed while a start was pending");
 
   assert property (@(posedge hclk) disable iff (!hresetn)
diff -ruN a/rtl/control.sv b/rtl/control.sv
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -25,7 +25,10 @@
   output logic [2:0]   cfg_arprot,
   output logic [3:0]   cfg_arqos,
   input  logic         frame_done,
-  input  logic         axi_error
+  input  logic         axi_error,
+  input  logic         stream_valid,
+  input  logic         stream_ready,
+  input  logic         stream_last
 );
 
   // CROSSING LEVELS
@@ -37,6 +40,8 @@
   logic         engine_reset_flag;
   logic         engine_reset_ack;
   logic         axi_error_flag;
+  logic         row_req;
+  logic         row_ack;
 
   // CONFIGURATION REGISTERS
   logic [39:7]  config_base;
@@ -46,6 +51,7 @@
   logic [3:0]   config_arcache;
   logic [2:0]   config_arprot;
   logic [3:0]   config_arqos;
+  logic [6:0]   config_row_mark;
 
   ahb_regs registers (
     .hclk                    (hclk),
@@ -69,13 +75,16 @@
     .engine_reset_flag       (engine_reset_flag),
     .engine_reset_ack        (engine_reset_ack),
     .axi_error_flag          (axi_error_flag),
+    .row_req                 (row_req),
+    .row_ack                 (row_ack),
     .config_base             (config_base),
     .config_width_minus_one  (config_width_minus_one),
     .config_height_minus_one (config_height_minus_one),
     .config_kernel           (config_kernel),
     .config_arcache          (config_arcache),
     .config_arprot           (config_arprot),
-    .config_arqos            (config_arqos)
+    .config_arqos            (config_arqos),
+    .config_row_mark         (config_row_mark)
   );
 
   engine_ctrl engine (
@@ -89,6 +98,8 @@
     .engine_reset_flag       (engine_reset_flag),
     .engine_reset_ack        (engine_reset_ack),
     .axi_error_flag          (axi_error_flag),
+    .row_req                 (row_req),
+    .row_ack                 (row_ack),
     .config_base             (config_base),
     .config_width_minus_one  (config_width_minus_one),
     .config_height_minus_one (config_height_minus_one),
@@ -96,6 +107,7 @@
     .config_arcache          (config_arcache),
     .config_arprot           (config_arprot),
     .config_arqos            (config_arqos),
+    .config_row_mark         (config_row_mark),
     .frame_start             (frame_start),
     .cfg_base                (cfg_base),
     .cfg_width_tiles         (cfg_width_tiles),
@@ -105,7 +117,10 @@
     .cfg_arprot              (cfg_arprot),
     .cfg_arqos               (cfg_arqos),
     .frame_done              (frame_done),
-    .axi_error               (axi_error)
+    .axi_error               (axi_error),
+    .stream_valid            (stream_valid),
+    .stream_ready            (stream_ready),
+    .stream_last             (stream_last)
   );
 
 endmodule
diff -ruN a/rtl/engine_ctrl.sv b/rtl/engine_ctrl.sv
--- a/rtl/engine_ctrl.sv
+++ b/rtl/engine_ctrl.sv
@@ -11,6 +11,8 @@
   output logic         engine_reset_flag,
   input  logic         engine_reset_ack,
   output logic         axi_error_flag,
+  output logic         row_req,
+  input  logic         row_ack,
 
   input  logic [39:7]  config_base,
   input  logic [4:0]   config_width_minus_one,
@@ -19,6 +21,7 @@
   input  logic [3:0]   config_arcache,
   input  logic [2:0]   config_arprot,
   input  logic [3:0]   config_arqos,
+  input  logic [6:0]   config_row_mark,
 
   output logic         frame_start,
   output logic [39:0]  cfg_base,
@@ -29,7 +32,11 @@
   output logic [2:0]   cfg_arprot,
   output logic [3:0]   cfg_arqos,
   input  logic         frame_done,
-  input  logic         axi_error
+  input  logic         axi_error,
+
+  input  logic         stream_valid,
+  input  logic         stream_ready,
+  input  logic         stream_last
 );
 
   // Cycles between the shadow capture and the frame start. A start request that
@@ -44,6 +51,7 @@
   logic start_req_sync;
   logic done_ack_sync;
   logic engine_reset_ack_sync;
+  logic row_ack_sync;
 
   sync_bit start_req_synchronizer (
     .clk (clk),
@@ -63,6 +71,12 @@
     .q   (engine_reset_ack_sync)
   );
 
+  sync_bit row_ack_synchronizer (
+    .clk (clk),
+    .d   (row_ack),
+    .q   (row_ack_sync)
+  );
+
   // START DETECTION
   // The previous flop also loads during rst, so an engine reset never creates a start
   logic start_previous;
@@ -119,12 +133,14 @@
   logic [39:7] shadow_base;
   logic [4:0]  shadow_width_minus_one;
   logic [6:0]  shadow_height_minus_one;
+  logic [6:0]  shadow_row_mark;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       shadow_base <= '0;
       shadow_width_minus_one <= '0;
       shadow_height_minus_one <= '0;
+      shadow_row_mark <= '0;
       cfg_kernel <= '0;
       cfg_arcache <= '0;
       cfg_arprot <= '0;
@@ -133,6 +149,7 @@
       shadow_base <= config_base;
       shadow_width_minus_one <= config_width_minus_one;
       shadow_height_minus_one <= config_height_minus_one;
+      shadow_row_mark <= config_row_mark;
       cfg_kernel <= config_kernel;
       cfg_arcache <= config_arcache;
       cfg_arprot <= config_arprot;
@@ -166,6 +183,42 @@
     end
   end
 
+  // ROW MARK
+  // Tiles leave in raster order, so a tile row is complete with the accepted TLAST beat of its
+  // last column. The accepted beat is registered first, so that the row level rises on the same
+  // edge as the done level for the last row of the frame.
+  logic       tile_accepted;
+  logic [4:0] tile_column;
+  logic [6:0] tile_row;
+  logic       row_complete;
+
+  assign row_complete = tile_accepted & (tile_column == shadow_width_minus_one);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tile_accepted <= 1'b0;
+      tile_column <= '0;
+      tile_row <= '0;
+      row_req <= 1'b0;
+    end else begin
+      tile_accepted <= stream_valid & stream_ready & stream_last;
+      if (frame_start) begin
+        tile_column <= '0;
+        tile_row <= '0;
+      end else if (row_complete) begin
+        tile_column <= '0;
+        tile_row <= tile_row + 7'd1;
+      end else if (tile_accepted) begin
+        tile_column <= tile_column + 5'd1;
+      end
+      if (row_complete && tile_row == shadow_row_mark) begin
+        row_req <= 1'b1;
+      end else if (row_ack_sync) begin
+        row_req <= 1'b0;
+      end
+    end
+  end
+
   // ENGINE RESET FLAG
   logic [2:0] reset_hold_count;
 
@@ -193,4 +246,8 @@
     start_rise |-> !engine_busy && !start_ack && !validating)
     else $error("start request while the engine is busy");
 
+  assert property (@(posedge clk) disable iff (rst)
+    (row_complete && tile_row == shadow_row_mark) |-> !row_req && !row_ack_sync)
+    else $error("row event before the previous row handshake ended");
+
 endmodule
diff -ruN a/rtl/monviso.sv b/rtl/monviso.sv
--- a/rtl/monviso.sv
+++ b/rtl/monviso.sv
@@ -124,7 +124,10 @@
     .cfg_arprot       (cfg_arprot),
     .cfg_arqos        (cfg_arqos),
     .frame_done       (frame_done),
-    .axi_error        (axi_error)
+    .axi_error        (axi_error),
+    .stream_valid     (m_axis_tvalid),
+    .stream_ready     (m_axis_tready),
+    .stream_last      (m_axis_tlast)
   );
 
   // FETCH
