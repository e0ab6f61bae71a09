--- a/tb/monviso_tb.sv
+++ b/tb/monviso_tb.sv
@@ -287,8 +287,10 @@
   realtime done_read_time = -1.0;        // first IRQ_STATUS read with DONE 1
   realtime done_zero_time = -1.0;        // last IRQ_STATUS read with DONE 0 before it
   realtime write_end_time = -1.0;        // end of the data phase of the last write
+  realtime enable_write_times [$];       // ends of the data phases of IRQ_ENABLE writes
   logic status_read_phase = 1'b0;
   logic write_phase = 1'b0;
+  logic enable_write_phase = 1'b0;
 
   always @(negedge hclk) begin
     if (row_watch && irq !== irq_sampled) begin
@@ -311,9 +313,11 @@
         if (s_ahb_hrdata[IRQ_DONE] !== 1'b1 && done_read_time < 0.0) done_zero_time = $realtime;
       end
       if (write_phase) write_end_time = $realtime;
+      if (enable_write_phase && row_watch) enable_write_times.push_back($realtime);
       status_read_phase = s_ahb_hsel === 1'b1 && s_ahb_htrans[1] === 1'b1 && s_ahb_hwrite === 1'b0
                           && s_ahb_hsize === 3'd2 && s_ahb_haddr === IRQ_STATUS;
       write_phase = s_ahb_hsel === 1'b1 && s_ahb_htrans[1] === 1'b1 && s_ahb_hwrite === 1'b1;
+      enable_write_phase = write_phase && s_ahb_hsize === 3'd2 && s_ahb_haddr === IRQ_ENABLE;
     end
   end
 
@@ -327,6 +331,7 @@
     row_zero_time = -1.0;
     done_read_time = -1.0;
     done_zero_time = -1.0;
+    enable_write_times.delete();
   endfunction
 
   function automatic real magnitude(real value);
@@ -818,7 +823,7 @@
         FINISH: serve_finish(service_settings, service_count, service_what);
         CLEAR_DONE: begin
           serve_write(STATUS, 32'h2);
-          serve_write(IRQ_STATUS, 32'h5);
+          serve_write(IRQ_STATUS, 32'h1);
         end
         QUIET: serve_quiet(service_count, service_what);
         ROW_PREPARE: serve_row_prepare(service_settings, service_mark, service_flag, service_data, service_seed);
@@ -1482,8 +1487,7 @@
     end
     if (irq !== 1'b0) fail("irq with nothing pending");
 
-    // unmapped words and read-only bits; ROW_MARK keeps 7 bits, and a MARK of 127 leaves
-    // IRQ_STATUS.ROW clear in the frames below
+    // unmapped words and read-only bits; ROW_MARK keeps 7 bits
     first = make_config(1, 1, memory_base + 40'hC_7F80, dense_kernel(), 12'h7A5);
     configure(first);
     write_register(ROW_MARK, 32'hFFFF_FFFF);
@@ -1497,6 +1501,10 @@
     check_register(12'h800, 32'h0, "unmapped after a write");
     check_register(STATUS, 32'h0, "STATUS after writing read-only bits");
     check_configuration(first, "after unmapped writes");
+
+    // The frames below run at the reset MARK of 0 with ROW not enabled, as software of release 1.0
+    // runs them, so IRQ_STATUS reads exactly what it read in release 1.0
+    write_register(ROW_MARK, 32'h0);
     expect_quiet(200, "after writing CONTROL without START");
 
     // accesses other than a word get a two-cycle ERROR and change nothing
@@ -1742,10 +1750,10 @@
     logic [11:0] address;
     logic [31:0] mask;
     logic [11:0] aliases [7];
-    logic [11:0] step_address [9];
-    logic [31:0] step_data [9];
-    logic [31:0] step_status [9];
-    logic step_irq [9];
+    logic [11:0] step_address [10];
+    logic [31:0] step_data [10];
+    logic [31:0] step_status [10];
+    logic step_irq [10];
 
     reset_all();
     check_register(ROW_MARK, 32'h0, "ROW_MARK reset value");
@@ -1787,19 +1795,21 @@
     check_register(IRQ_ENABLE, 32'h1, "IRQ_ENABLE after ROW_MARK writes");
     check_register(STATUS, 32'h0, "STATUS after ROW_MARK writes");
 
-    // a 1x1 frame with MARK 0 sets ROW and DONE; then irq is IRQ_STATUS AND IRQ_ENABLE, registered
+    // a 1x1 frame with MARK 0 and ROW enabled sets ROW and DONE; then irq is IRQ_STATUS AND
+    // IRQ_ENABLE, registered
     settings = make_config(1, 1, memory_base + 40'h3_0000, sharp_kernel(), 12'h003);
-    row_prepare(settings, 0, 1'b1, 32'h0, 64'h7201);
+    row_prepare(settings, 0, 1'b1, 32'h4, 64'h7201);
     start_frame();
     finish_frame(settings, 20000, "row registers frame");
     repeat (8) @(posedge hclk);
     check_register(IRQ_STATUS, 32'h5, "IRQ_STATUS with ROW and DONE");
     check_register(STATUS, 32'h2, "STATUS has no ROW bit");
-    if (irq !== 1'b0) fail("irq with IRQ_ENABLE 0");
-    step_address = '{IRQ_ENABLE, IRQ_STATUS, IRQ_STATUS, IRQ_STATUS, IRQ_ENABLE, IRQ_ENABLE, IRQ_ENABLE, STATUS, IRQ_STATUS};
-    step_data = '{32'h3, 32'h1, 32'h3, 32'h0, 32'h4, 32'h3, 32'h7, 32'hFFFF_FFFF, 32'h4};
-    step_status = '{32'h5, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4, 32'h0};
-    step_irq = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
+    if (irq !== 1'b1) fail("no irq with ROW set and enabled");
+    step_address = '{IRQ_ENABLE, IRQ_ENABLE, IRQ_STATUS, IRQ_STATUS, IRQ_STATUS, IRQ_ENABLE, IRQ_ENABLE, IRQ_ENABLE, STATUS,
+                     IRQ_STATUS};
+    step_data = '{32'h0, 32'h3, 32'h1, 32'h3, 32'h0, 32'h4, 32'h3, 32'h7, 32'hFFFF_FFFF, 32'h4};
+    step_status = '{32'h5, 32'h5, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4, 32'h4, 32'h0};
+    step_irq = '{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0};
     foreach (step_address[i]) begin
       irq_step(step_address[i], step_data[i], step_status[i], step_irq[i],
                $sformatf("irq step %0d, %h to %h", i, step_data[i], step_address[i]));
@@ -2110,6 +2120,237 @@
     row_watch = 1'b0;
   endtask
 
+  // ROW ENABLE (release 1.3)
+  // A row event sets IRQ_STATUS.ROW only at an hclk edge at which IRQ_ENABLE.ROW already holds 1. An
+  // event that arrives while it holds 0 is dropped, and enabling ROW later does not bring it back.
+  task automatic test_row_enable();
+    frame_config_t settings;
+    logic [31:0] first;
+    logic [31:0] writes [40];
+    logic [31:0] held;
+    realtime event_edge;
+    int index;
+    int dropped;
+    int taken;
+    string what;
+
+    reset_all();
+
+    // ROW not enabled across the event of MARK 0: no read from the accepting beat on shows ROW, and
+    // ROW enabled right after the reads stays clear
+    settings = make_config(1, 2, memory_base + 40'h1_0000, sharp_kernel(), 12'h003);
+    row_prepare(settings, 0, 1'b1, 32'h0, 64'h7701);
+    start_frame();
+    while (u_monitor.watch_time < 0.0 && u_monitor.remaining() > 0) @(posedge clk);
+    for (int i = 0; i < 24; i++) u_ahb.push(1'b1, 1'b0, 3'd2, IRQ_STATUS, 32'h0);
+    u_ahb.push(1'b1, 1'b1, 3'd2, IRQ_ENABLE, 32'h4);
+    ahb_collect(25);
+    foreach (collected[i]) begin
+      expect_okay(collected[i], "IRQ_STATUS read across a row event with ROW not enabled");
+      if (i < 24 && collected[i].data !== 32'h0) begin
+        fail($sformatf("ROW not enabled: IRQ_STATUS read %0d after beat %0d reads %h, expected 0", i, row_beat,
+                       collected[i].data));
+      end
+    end
+    finish_frame(settings, 20000, "ROW enabled after the row event");
+    row_check(1'b0, 32'h1, "ROW enabled after the row event");
+
+    // ROW enabled, then not enabled, part way through a frame before its mark row ends
+    settings = make_config(1, 3, memory_base + 40'h2_0000, dense_kernel(), 12'h003);
+    for (int enable = 1; enable >= 0; enable--) begin
+      what = enable ? "ROW enabled in the frame before the mark row" : "ROW disabled in the frame before the mark row";
+      row_prepare(settings, 1, 1'b1, enable ? 32'h0 : 32'h4, 64'h7702 + 64'(enable));
+      start_frame();
+      while (u_monitor.accepted < 600 && u_monitor.remaining() > 0) @(posedge clk);
+      write_register(IRQ_ENABLE, enable ? 32'h4 : 32'h0);
+      if (u_monitor.accepted >= row_beat - 200) fail($sformatf("%s: written at beat %0d", what, u_monitor.accepted));
+      finish_frame(settings, 40000, what);
+      row_check(enable == 1, enable ? 32'h5 : 32'h1, what);
+    end
+
+    // MARK = TH-1 with DONE enabled alone, as software of release 1.0 runs it: irq from DONE, and
+    // IRQ_STATUS reads 1, then 0 after the W1C of DONE
+    settings = make_config(1, 2, memory_base + 40'h3_0000, sharp_kernel(), 12'h003);
+    row_prepare(settings, 1, 1'b1, 32'h1, 64'h7704);
+    start_frame();
+    finish_frame(settings, 20000, "DONE enabled alone at MARK = TH-1");
+    repeat (8) @(posedge hclk);
+    check_register(IRQ_STATUS, 32'h1, "DONE enabled alone at MARK = TH-1");
+    check_irq("DONE enabled alone at MARK = TH-1");
+    if (irq_rises != 1 || irq !== 1'b1) fail($sformatf("DONE enabled alone: irq %b, rose %0d times", irq, irq_rises));
+    clear_done();
+    check_register(IRQ_STATUS, 32'h0, "W1C of DONE alone at MARK = TH-1");
+    check_irq("W1C of DONE alone at MARK = TH-1");
+    row_watch = 1'b0;
+
+    // In simulation the row and done events of one beat set ROW and DONE at the same hclk edge,
+    // because their synchronizers resolve alike. The trials below take that edge from DONE.
+    settings = make_config(1, 1, memory_base + 40'h4_0000, dense_kernel(), 12'h003);
+    row_prepare(settings, 0, 1'b1, 32'h5, 64'h7705);
+    start_frame();
+    row_poll(row_beat - 24, 300, 1'b1, "ROW and DONE of one beat");
+    finish_frame(settings, 20000, "ROW and DONE of one beat");
+    if (row_read_time < 0.0 || magnitude(row_read_time - done_read_time) > 0.01) begin
+      fail($sformatf("ROW read 1 at %0.3f ns and DONE at %0.3f ns, so DONE cannot mark the row event's edge",
+                     row_read_time, done_read_time));
+    end
+    row_check(1'b1, 32'h5, "ROW and DONE of one beat");
+
+    // IRQ_ENABLE written in every cycle across that edge, ROW flipping with each write and DONE
+    // enabled in all, so that one write ends at the edge. irq rises one cycle after DONE sets, which
+    // gives the edge, and ROW must follow the value held before that write. Trials alternate the first
+    // value until writes of both values have met the edge.
+    dropped = 0;
+    taken = 0;
+    for (int trial = 0; trial < 8 && (dropped == 0 || taken == 0); trial++) begin
+      first = (trial % 2 == 0) ? 32'h1 : 32'h5;
+      foreach (writes[i]) writes[i] = (i % 2 == 0) ? first ^ 32'h4 : first;
+      row_prepare(settings, 0, 1'b1, first, 64'h7710 + 64'(trial));
+      start_frame();
+      while (u_monitor.accepted < row_beat - 16 && u_monitor.remaining() > 0) @(posedge clk);
+      foreach (writes[i]) u_ahb.push(1'b1, 1'b1, 3'd2, IRQ_ENABLE, writes[i]);
+      ahb_collect(40);
+      foreach (collected[i]) begin
+        if (collected[i].error || collected[i].wait_states != 0) fail($sformatf("IRQ_ENABLE write %0d got ERROR or waits", i));
+      end
+      finish_frame(settings, 20000, "IRQ_ENABLE written at the row event");
+      event_edge = irq_rise_time - 1.5 * HCLK_NS;
+      index = -1;
+      foreach (enable_write_times[i]) begin
+        if (magnitude(enable_write_times[i] - event_edge) < 0.01) index = i;
+      end
+      if (irq_rise_time < 0.0 || enable_write_times.size() != 40 || index < 1) begin
+        fail($sformatf("trial %0d: the event edge at %0.3f ns is not inside the %0d IRQ_ENABLE writes", trial, event_edge,
+                       enable_write_times.size()));
+      end else begin
+        held = writes[index - 1];
+        what = $sformatf("IRQ_ENABLE.ROW written to %0d at the row event's edge", writes[index][IRQ_ROW]);
+        $display("%s (write %0d, %0.3f ns), IRQ_ENABLE.ROW %0d before it", what, index, event_edge, held[IRQ_ROW]);
+        check_register(IRQ_STATUS, held[IRQ_ROW] ? 32'h5 : 32'h1, what);
+        check_irq(what);
+        if (held[IRQ_ROW]) taken++;
+        else dropped++;
+      end
+      write_register(STATUS, 32'h2);
+      write_register(IRQ_STATUS, 32'h7);
+      row_watch = 1'b0;
+    end
+    if (dropped == 0 || taken == 0) begin
+      fail($sformatf("IRQ_ENABLE.ROW met the row event's edge written to 1 in %0d trials and to 0 in %0d", dropped, taken));
+    end
+  endtask
+
+  // hresetn alone in tile row 0 of a frame with ROW enabled and MARK 1. IRQ_ENABLE comes back as 0, so
+  // the mark row, which completes after hresetn rises, sets ROW only where the first transfer after
+  // the reset enables ROW again.
+  task automatic test_row_enable_reset_ahb();
+    frame_config_t settings;
+    int tries;
+    string what;
+
+    reset_all();
+    settings = make_config(2, 3, memory_base + 40'h5_0000, sharp_kernel(), 12'h003);
+    u_memory.latency_min = 20;
+    u_memory.latency_max = 40;
+    u_memory.burst_interval = 60;
+    for (int again = 0; again < 2; again++) begin
+      what = again ? "ROW enabled in the first cycle after hresetn" : "ROW not enabled again after hresetn";
+      row_prepare(settings, 1, 1'b1, 32'h4, 64'h7801 + 64'(again));
+      start_frame();
+      while (u_monitor.accepted < 100) @(posedge clk);
+      tries = 0;
+      while ((u_memory.outstanding == 0 || m_axis_tvalid !== 1'b1) && tries < 2000) begin
+        @(posedge clk);
+        tries++;
+      end
+      if (tries == 2000) fail($sformatf("%s: no cycle with reads outstanding and TVALID high", what));
+      $display("%s: hresetn after %0d beats, %0d bursts outstanding", what, u_monitor.accepted, u_memory.outstanding);
+      ahb_reset_begin();
+      if (again) u_ahb.push(1'b1, 1'b1, 3'd2, IRQ_ENABLE, 32'h4);
+      u_ahb.push(1'b1, 1'b0, 3'd2, IRQ_ENABLE, 32'h0);
+      u_ahb.push(1'b1, 1'b0, 3'd2, IRQ_STATUS, 32'h0);
+      u_ahb.push(1'b1, 1'b0, 3'd2, STATUS, 32'h0);
+      ahb_reset_end(4);
+      ahb_collect(3 + again);
+      foreach (collected[i]) expect_okay(collected[i], $sformatf("%s: transfer %0d", what, i));
+      if (collected[again].data !== (again ? 32'h4 : 32'h0) || collected[again + 1].data !== 32'h0
+          || collected[again + 2].data !== 32'h1) begin
+        fail($sformatf("%s: IRQ_ENABLE %h IRQ_STATUS %h STATUS %h, expected %h 0 1", what, collected[again].data,
+                       collected[again + 1].data, collected[again + 2].data, again ? 32'h4 : 32'h0));
+      end
+      if (u_monitor.accepted >= row_beat) fail($sformatf("%s: the mark row ended before hresetn rose", what));
+      finish_frame(settings, 40000, what);
+      row_check(again == 1, again ? 32'h5 : 32'h1, what);
+    end
+    u_memory.clear_settings();
+  endtask
+
+  // Engine reset alone in tile row 0 of a frame with ROW enabled and MARK 1, with reads outstanding
+  // and a beat offered. The registers keep IRQ_ENABLE and ROW_MARK, so the next frame sets ROW with
+  // neither written again. STATUS is read in every cycle from the first one after rst_n rises until
+  // ENGINE_RESET clears, and START follows at once.
+  task automatic test_row_enable_reset_engine();
+    frame_config_t settings;
+    ahb_result_t result;
+    int tries;
+    int pushed;
+    int popped;
+    int set_reads;
+    logic cleared;
+
+    reset_all();
+    settings = make_config(2, 3, memory_base + 40'h6_0000, dense_kernel(), 12'h003);
+    u_memory.latency_min = 20;
+    u_memory.latency_max = 40;
+    u_memory.burst_interval = 60;
+    row_prepare(settings, 1, 1'b1, 32'h4, 64'h7901);
+    start_frame();
+    while (u_monitor.accepted < 100) @(posedge clk);
+    tries = 0;
+    while ((u_memory.outstanding == 0 || m_axis_tvalid !== 1'b1) && tries < 2000) begin
+      @(posedge clk);
+      tries++;
+    end
+    if (tries == 2000) fail("ROW enabled, engine reset: no cycle with reads outstanding and TVALID high");
+    $display("ROW enabled, engine reset after %0d beats, %0d bursts outstanding", u_monitor.accepted, u_memory.outstanding);
+    engine_reset(20);
+    expect_reference();
+    u_memory.begin_frame(settings.base, settings.base + 40'(frame_bytes(settings)), settings.attributes);
+
+    // STATUS in every cycle: a read is queued after each edge for the next one
+    pushed = 0;
+    popped = 0;
+    set_reads = 0;
+    cleared = 1'b0;
+    while (!cleared && pushed < 400) begin
+      if (u_ahb.queued() == 0) begin
+        u_ahb.push(1'b1, 1'b0, 3'd2, STATUS, 32'h0);
+        pushed++;
+      end
+      @(posedge hclk);
+      #0.1;
+      while (u_ahb.result_count() > 0 && !cleared) begin
+        result = u_ahb.pop_result();
+        popped++;
+        if (result.error || result.wait_states != 0) fail("STATUS read after an engine reset got ERROR or waits");
+        if (result.data[STATUS_ENGINE_RESET]) set_reads++;
+        else cleared = 1'b1;
+      end
+    end
+    u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
+    push_row_register_reads();
+    ahb_collect(pushed - popped + 1);
+    start_cycle = clk_cycle;
+    expect_okay(collected[pushed - popped], "START right after ENGINE_RESET clears");
+    if (!cleared || set_reads == 0) fail($sformatf("ENGINE_RESET read 1 in %0d reads and never 0", set_reads));
+    $display("ROW enabled, engine reset: ENGINE_RESET read 1 in %0d cycles after rst_n rose", set_reads);
+    check_row_register_reads(32'h1, 32'h0, 32'h4, "registers right behind START after an engine reset");
+    if (irq_rises != 0) fail("ROW interrupt from a frame that the engine reset stopped");
+    finish_frame(settings, 40000, "frame after an engine reset, IRQ_ENABLE and ROW_MARK kept");
+    row_check(1'b1, 32'h5, "frame after an engine reset, IRQ_ENABLE and ROW_MARK kept");
+    u_memory.clear_settings();
+  endtask
+
   // MODEL CASES
   logic [127:0] case_words [8192];
   logic [31:0] case_settings [32];
@@ -2230,14 +2471,17 @@
       "reset_engine": begin
         test_reset_engine();
         test_row_reset_engine();
+        test_row_enable_reset_engine();
       end
       "reset_ahb": begin
         test_reset_ahb();
         test_row_reset_ahb();
+        test_row_enable_reset_ahb();
       end
       "registers": begin
         test_registers();
         test_row_registers();
+        test_row_enable();
       end
       "row_marks1": test_row_marks(1);
       "row_marks2": test_row_marks(2);
@@ -2245,6 +2489,9 @@
       "row_reset_engine": test_row_reset_engine();
       "row_reset_ahb": test_row_reset_ahb();
       "row_registers": test_row_registers();
+      "row_enable": test_row_enable();
+      "row_enable_reset_ahb": test_row_enable_reset_ahb();
+      "row_enable_reset_engine": test_row_enable_reset_engine();
       "model_case": test_model_case();
       "write_buffer": test_write_buffer();
       default: fail($sformatf("unknown test %s", test_name));
