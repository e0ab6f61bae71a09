diff -ruN a/tb/monviso_tb.sv b/tb/monviso_tb.sv
--- a/tb/monviso_tb.sv
+++ b/tb/monviso_tb.sv
@@ -1830,6 +1830,143 @@
     expect_quiet(400, "after the STARTs dropped by engine resets");
   endtask
 
+  // START ACROSS A SHORT ENGINE RESET
+  // A START is judged at the hclk edge that ends the wait state of its CONTROL write. In each case
+  // rst_n falls 0.1 to 2.5 ns before or after that edge and stays low for 150 ps to three clk
+  // periods, with the edge early or late in its clk cycle. The engine reset reaches hclk too late
+  // to refuse the START, so it gets OKAY (an ERROR is accepted as well), and the reset then drops
+  // it: no AR request, no beat, no DONE, and no BUSY, DONE or START_ERROR in STATUS from the first
+  // read with ENGINE_RESET 1 on. The next START runs its frame. A failed case ends with a long
+  // engine reset, so that a frame that should not have run does not spill into the next case.
+  realtime clk_edge_time = 0.0;
+  bit start_reset_watch = 1'b0;
+  int start_reset_requests = 0;
+
+  always @(posedge clk) begin
+    clk_edge_time = $realtime;
+    if (start_reset_watch && m_axi_arvalid === 1'b1) start_reset_requests++;
+  end
+
+  task automatic test_start_reset_short();
+    localparam int STATUS_READS = 24;
+    real widths [5] = '{0.15, 0.4, 0.8, 1.6, 2.4};
+    frame_config_t settings;
+    logic [31:0] status;
+    ahb_result_t start;
+    real offset;
+    real judge;
+    real phase;
+    int seen;
+    int cases;
+    int refused;
+    int failed;
+    int failures_before;
+    string what;
+
+    reset_all();
+    u_memory.clear_settings();
+    u_monitor.ready_percent = 100;
+    u_monitor.ready_run_max = 1;
+    // the run's watchdog moves on by 2 us for each of the 180 cases
+    if ($realtime + 380000.0 > watchdog_ns) watchdog_ns = $realtime + 380000.0;
+    settings = make_config(1, 1, memory_base + 40'hC_4B80, sharp_kernel(), 12'h3A5);
+    prepare_frame(settings, TEXTURE, 64'hC5A1);
+    cases = 0;
+    refused = 0;
+    failed = 0;
+
+    for (int late = 1; late >= 0; late--) begin
+      for (int width = 0; width < 5; width++) begin
+        for (int step = 0; step < 18; step++) begin
+          offset = (step < 9) ? -2.5 + 0.3 * step : 0.1 + 0.3 * (step - 9);
+          failures_before = total_failures();
+          u_monitor.clear_expected();
+          u_memory.begin_frame(40'h0, 40'h0, 12'h0);
+          start_reset_requests = 0;
+          start_reset_watch = 1'b1;
+
+          // judging edge three hclk cycles after the push, early or late in its clk cycle
+          while (!u_ahb.idle()) @(posedge hclk);
+          do begin
+            @(posedge hclk);
+            judge = $realtime + 6.0;
+            phase = judge - clk_edge_time;
+            while (phase >= period_ns) phase -= period_ns;
+          end while ((phase > 0.5 * period_ns) != late);
+          what = $sformatf("rst_n low %0.2f ns from %0.1f ns %s the judging edge at %0.3f ns (%0.3f ns after clk)",
+                           widths[width], (offset < 0.0) ? -offset : offset, (offset < 0.0) ? "before" : "after",
+                           judge, phase);
+          #0.5;
+          u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
+          for (int i = 0; i < STATUS_READS; i++) u_ahb.push(1'b1, 1'b0, 3'd2, STATUS, 32'h0);
+          fork
+            begin
+              #(judge + offset - $realtime);
+              rst_n = 1'b0;
+              #(widths[width]);
+              rst_n = 1'b1;
+            end
+            begin
+              #(judge - 0.1 - $realtime);
+              if (s_ahb_hreadyout !== 1'b0 || s_ahb_hwdata[0] !== 1'b1) begin
+                fail($sformatf("%s: no START in a wait state before the judging edge", what));
+              end
+            end
+          join
+          ahb_collect(1 + STATUS_READS);
+          start = collected[0];
+          if (start.error) begin
+            expect_error(start, {what, ": START"}, 1'b1);
+            refused++;
+          end else if (start.wait_states != 1) begin
+            fail($sformatf("%s: START took %0d wait states, expected 1", what, start.wait_states));
+          end
+
+          // STATUS in every hclk cycle: ENGINE_RESET reads 1, then nothing else is set
+          seen = 0;
+          for (int i = 1; i <= STATUS_READS; i++) begin
+            status = collected[i].data;
+            expect_okay(collected[i], {what, ": STATUS read"});
+            if (status[STATUS_ENGINE_RESET] && seen == 0) seen = i;
+            if (seen > 0 && status[3:0] !== 4'h0) begin
+              fail($sformatf("%s: STATUS %h in read %0d, after ENGINE_RESET read 1 in read %0d", what, status, i, seen));
+              break;
+            end
+          end
+          if (seen == 0) fail($sformatf("%s: ENGINE_RESET not read 1 in %0d reads", what, STATUS_READS));
+          if (status[STATUS_ENGINE_RESET]) wait_engine_ready(what);
+          expect_quiet(150, {what, ": after ENGINE_RESET"});
+          start_reset_watch = 1'b0;
+          if (start_reset_requests != 0) fail($sformatf("%s: ARVALID in %0d clk cycles", what, start_reset_requests));
+          check_register(IRQ_STATUS, 32'h0, {what, ": no DONE"});
+          if (total_failures() > failures_before) begin
+            engine_reset(10);
+            wait_engine_ready({what, ": after a failed case"});
+            write_register(STATUS, 32'h6);
+            write_register(IRQ_STATUS, 32'h3);
+          end
+
+          // the next START
+          expect_reference();
+          u_memory.begin_frame(settings.base, settings.base + 40'(frame_bytes(settings)), settings.attributes);
+          start_frame();
+          read_register(STATUS, status);
+          if (status !== 32'h1) fail($sformatf("%s: STATUS %h after the next START, expected BUSY alone", what, status));
+          finish_frame(settings, 20000, {what, ": next START"});
+          check_register(STATUS, 32'h2, {what, ": DONE of the next START"});
+          clear_done();
+          cases++;
+          if (total_failures() > failures_before) begin
+            $display("%s: case failed", what);
+            failed++;
+          end
+        end
+      end
+    end
+    $display("start_reset_short: %0d cases, %0d STARTs refused by the reset, %0d cases failed", cases, refused, failed);
+    check_register(STATUS, 32'h0, "after the STARTs across short engine resets");
+  endtask
+
   // FETCH DEPTH
   // Eight bursts outstanding cover a read latency of up to 512 cycles at full rate (specification,
   // section Fetch latency), so a fixed latency of 440 cycles still gives one tile every 512 cycles.
@@ -2681,4 +2818,5 @@
       "reset_engine": begin
         test_reset_engine();
+        test_start_reset_short();
         test_row_reset_engine();
         test_row_enable_reset_engine();
@@ -2697,6 +2835,7 @@
       "row_marks2": test_row_marks(2);
       "row_backpressure": test_row_backpressure();
       "row_reset_engine": test_row_reset_engine();
+      "start_reset_short": test_start_reset_short();
       "row_reset_ahb": test_row_reset_ahb();
       "row_registers": test_row_registers();
       "row_enable": test_row_enable();
