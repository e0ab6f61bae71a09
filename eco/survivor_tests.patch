--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -39,6 +39,8 @@
   int rvalid_gap_percent = 0;
   int error_per_thousand = 0;            // beats answered SLVERR or DECERR
   int burst_interval = 0;                // minimum cycles between first beats of bursts
+  int error_beat = -1;                   // beat of the frame answered SLVERR
+  logic [1:0] idle_response = 2'b00;     // RRESP while RVALID is low
   logic [63:0] random_state = 64'h1;
   logic [39:0] slow_address [$];         // bursts held back by slow_cycles once
   int slow_cycles [$];
@@ -54,6 +56,7 @@
   int outstanding = 0;
   int max_outstanding = 0;
   int slow_bursts_applied = 0;
+  int beats_sent = 0;
 
   // R CHANNEL STATE
   logic [39:0] queue_address [$];
@@ -86,6 +89,7 @@
     expected_attributes = attributes;
     burst_seen.delete();
     burst_count = 0;
+    beats_sent = 0;
   endfunction
 
   function automatic void clear_settings();
@@ -96,6 +100,8 @@
     rvalid_gap_percent = 0;
     error_per_thousand = 0;
     burst_interval = 0;
+    error_beat = -1;
+    idle_response = 2'b00;
     slow_address.delete();
     slow_cycles.delete();
   endfunction
@@ -193,6 +199,7 @@
       if (!rvalid || rready === 1'b1) begin
         rvalid <= 1'b0;
         rlast <= 1'b0;
+        rresp <= idle_response;
         if (queue_address.size() > 0 && queue_ready_cycle[0] <= cycle
             && (beat > 0 || cycle >= last_first_beat + longint'(burst_interval))) begin
           if (rvalid_gap_percent == 0 || draw_percent() >= rvalid_gap_percent) begin
@@ -205,6 +212,11 @@
               rresp <= injected_errors[0] ? 2'b11 : 2'b10;
               injected_errors++;
             end
+            if (beats_sent == error_beat) begin
+              rresp <= 2'b10;
+              injected_errors++;
+            end
+            beats_sent++;
             if (beat == 0) last_first_beat = cycle;
           end
         end
--- a/tb/monviso_tb.sv
+++ b/tb/monviso_tb.sv
@@ -5,7 +5,7 @@
   localparam logic [39:0] MEMORY_BASE = 40'h5A_3C00_0000;
   localparam logic [39:0] OTHER_MEMORY_BASE = 40'hA5_C3F0_0000;
   localparam int MEMORY_BLOCKS = 131072;   // as the memory model holds
-  localparam int MAX_PIXELS = 2048 * 128;
+  localparam int MAX_PIXELS = 2048 * 136;
   localparam int AHB_TIMEOUT = 2000;     // hclk cycles for one transfer
   localparam int FAILURE_LIMIT = 12;     // messages shown, unless +keep_going
 
@@ -1356,6 +1356,7 @@
     finish_frame(short_frame, 20000, "frame after an engine reset in test mode");
     clear_done();
     test_mode = 1'b0;
+    test_start_in_reset();
   endtask
 
   task automatic test_reset_ahb();
@@ -1685,6 +1686,141 @@
     clear_done();
   endtask
 
+  // START AT THE EDGE OF AN ENGINE RESET
+  // The pending flag of an accepted START clears in the first hclk cycle in which the engine reset
+  // has crossed, so a second START judged in that cycle meets ENGINE_RESET and BUSY both at 1. The
+  // engine reset falls right after the first START, before the engine takes it, and the second
+  // START moves one hclk cycle a trial across the reset's arrival, at one phase of clk. It is
+  // refused either as busy (OKAY, START_ERROR) or by the reset (ERROR, nothing changes).
+  longint hclk_cycle = 0;
+
+  always @(posedge hclk) hclk_cycle++;
+
+  task automatic test_start_in_reset();
+    logic [31:0] status;
+    logic [31:0] pending;
+    logic refused_by_reset;
+    ahb_result_t second;
+    int edges_found;
+    string what;
+
+    write_register(IRQ_ENABLE, 32'h2);
+    edges_found = 0;
+    for (int offset = 0; offset < 2; offset++) begin
+      refused_by_reset = 1'b0;
+      for (int delay = 2; delay < 8; delay++) begin
+        what = $sformatf("second START pushed %0d hclk cycles after the first, engine reset %0.1f ns after its end",
+                         delay, 0.5 + 0.8 * offset);
+        u_monitor.clear_expected();
+        u_memory.begin_frame(40'h0, 40'h0, 12'h0);
+
+        // the two clocks repeat their phases every two hclk cycles
+        @(posedge hclk);
+        while (hclk_cycle % 2 != 0) @(posedge hclk);
+        u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
+        fork
+          begin
+            repeat (3) @(posedge hclk);
+            #(0.5 + 0.8 * offset);
+            rst_n = 1'b0;
+          end
+          begin
+            repeat (delay) @(posedge hclk);
+            u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
+          end
+        join
+        ahb_collect(2);
+        expect_okay(collected[0], {what, ": first START"});
+        second = collected[1];
+        repeat (20) @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+        wait_engine_ready({what, ": after the reset"});
+        read_register(STATUS, status);
+        read_register(IRQ_STATUS, pending);
+
+        if (second.error) begin
+          expect_error(second, what, 1'b1);
+          if (status[3:0] !== 4'h0 || pending[2:0] !== 3'h0) begin
+            fail($sformatf("%s: START refused during an engine reset changed STATUS %h IRQ_STATUS %h", what, status,
+                           pending));
+          end
+          if (!refused_by_reset) edges_found++;
+          refused_by_reset = 1'b1;
+        end else begin
+          if (refused_by_reset) fail($sformatf("%s: START answered OKAY after one was refused by the reset", what));
+          if (status[3:0] !== 4'h4 || pending[2:0] !== 3'h2) begin
+            fail($sformatf("%s: START refused as busy gives STATUS %h IRQ_STATUS %h, expected 4 and 2", what, status,
+                           pending));
+          end
+        end
+        $display("%s: %s", what, second.error ? "ERROR, nothing changed" : "OKAY, START_ERROR");
+        write_register(STATUS, 32'h4);
+        write_register(IRQ_STATUS, 32'h2);
+      end
+      if (!refused_by_reset) fail($sformatf("no second START refused by the reset, engine reset at %0.1f ns",
+                                            0.5 + 0.8 * offset));
+    end
+    if (edges_found != 2) fail($sformatf("%0d of 2 sweeps crossed from busy to reset", edges_found));
+    expect_quiet(400, "after the STARTs dropped by engine resets");
+  endtask
+
+  // FETCH DEPTH
+  // Eight bursts outstanding cover a read latency of up to 512 cycles at full rate (specification,
+  // section Fetch latency), so a fixed latency of 440 cycles still gives one tile every 512 cycles.
+  task automatic test_fetch_depth();
+    frame_config_t settings;
+    settings = make_config(2, 6, memory_base + 40'h8_0000, blur_kernel(), 12'h003);
+    u_memory.clear_settings();
+    u_memory.latency_min = 440;
+    u_memory.latency_max = 440;
+    u_memory.max_outstanding = 0;
+    run_frame(settings, TEXTURE, 64'h7878, "read latency 440 cycles");
+    $display("read latency 440 cycles: at most %0d bursts outstanding", u_memory.max_outstanding);
+    check_interior_rate(settings, "read latency 440 cycles");
+    u_memory.clear_settings();
+  endtask
+
+  // READ RESPONSES
+  // RRESP counts only in a beat. An error code on the channel while RVALID is low sets nothing, and
+  // one error beat in a frame sets AXI_ERROR and IRQ_STATUS.ERROR.
+  task automatic test_read_response();
+    frame_config_t settings;
+    settings = make_config(2, 2, memory_base + 40'h7_0000, sharp_kernel(), 12'h003);
+    write_register(IRQ_ENABLE, 32'h2);
+    u_memory.clear_settings();
+    u_memory.random_state = 64'h5A5A;
+    u_memory.latency_min = 1;
+    u_memory.latency_max = 30;
+    u_memory.rvalid_gap_percent = 30;
+    u_memory.idle_response = 2'b10;
+    run_frame(settings, TEXTURE, 64'h6161, "SLVERR on RRESP while RVALID is low");
+    check_register(STATUS, 32'h0, "no AXI_ERROR from RRESP while RVALID is low");
+    check_register(IRQ_STATUS, 32'h0, "no error interrupt from RRESP while RVALID is low");
+
+    u_memory.clear_settings();
+    u_memory.latency_min = 4;
+    u_memory.latency_max = 4;
+    u_memory.error_beat = 150;
+    u_memory.injected_errors = 0;
+    run_frame(settings, MODERATE, 64'h6162, "one error beat");
+    if (u_memory.injected_errors != 1) fail($sformatf("%0d error beats injected, expected 1", u_memory.injected_errors));
+    check_register(STATUS, 32'h8, "AXI_ERROR after one error beat");
+    check_register(IRQ_STATUS, 32'h2, "IRQ_STATUS.ERROR after one error beat");
+    write_register(STATUS, 32'h8);
+    write_register(IRQ_STATUS, 32'h2);
+    u_memory.clear_settings();
+  endtask
+
+  // FRAME OF MORE THAN 128 TILES
+  // The tile counts between reconstruction and the stencil pass 128 in a frame of 136 tiles
+  task automatic test_many_tiles();
+    frame_config_t settings;
+    settings = make_config(4, 34, memory_base + 40'h4_0000, blur_kernel(), 12'h003);
+    run_frame(settings, MODERATE, 64'h8888, "136 tiles");
+    check_interior_rate(settings, "136 tiles");
+  endtask
+
   // ROW MARK (release 1.1)
   // The sign-off takes twelve bench runs at most, so each of these follows a 1.0 test in its run,
   // from a new reset of both domains. Each can also run alone (+test=row_marks1 and so on).
@@ -2461,13 +2597,22 @@
         test_edges(2);
         test_row_marks(2);
       end
-      "edges_w32": test_edges(32);
+      "edges_w32": begin
+        test_edges(32);
+        test_many_tiles();
+      end
       "backpressure": begin
         test_backpressure();
         test_row_backpressure();
       end
-      "axi_latency": test_axi_latency();
-      "slow_memory": test_slow_memory();
+      "axi_latency": begin
+        test_axi_latency();
+        test_read_response();
+      end
+      "slow_memory": begin
+        test_slow_memory();
+        test_fetch_depth();
+      end
       "reset_engine": begin
         test_reset_engine();
         test_row_reset_engine();
