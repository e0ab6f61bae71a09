`timescale 1ns / 1ps
module monviso_tb;
  import monviso_reference_pkg::*;

  localparam logic [39:0] MEMORY_BASE = 40'h5A_3C00_0000;
  localparam logic [39:0] OTHER_MEMORY_BASE = 40'hA5_C3F0_0000;
  localparam int MEMORY_BLOCKS = 131072;   // as the memory model holds
  localparam int MAX_PIXELS = 2048 * 128;
  localparam int AHB_TIMEOUT = 2000;     // hclk cycles for one transfer
  localparam int FAILURE_LIMIT = 12;

  localparam int TEXTURE = 0;            // random 64-bit blocks
  localparam int MODERATE = 1;           // random blocks with small steps, few clamped pixels

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic master_resetn = 1'b0;
  logic test_mode = 1'b0;
  longint clk_cycle = 0;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 0.001) clk = 1'b1;
      #(low_ps * 0.001) clk = 1'b0;
    end
  end

  // hclk starts 0.337 ns late, so its edges fall at a changing phase of clk
  initial begin
    #0.337;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

  always @(posedge clk) clk_cycle++;

  // DEVICE UNDER TEST
  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arlock;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic [3:0] m_axi_arqos;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [0:0] m_axis_tuser;
  logic s_ahb_hsel;
  logic [11:0] s_ahb_haddr;
  logic [1:0] s_ahb_htrans;
  logic s_ahb_hwrite;
  logic [2:0] s_ahb_hsize;
  logic [31:0] s_ahb_hwdata;
  logic [31:0] s_ahb_hrdata;
  logic s_ahb_hreadyout;
  logic s_ahb_hresp;
  logic irq;
  logic [15:0] scan_out;

  monviso dut (
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arlock(m_axi_arlock),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_ahb_hsel(s_ahb_hsel),
    .s_ahb_haddr(s_ahb_haddr),
    .s_ahb_htrans(s_ahb_htrans),
    .s_ahb_hwrite(s_ahb_hwrite),
    .s_ahb_hsize(s_ahb_hsize),
    .s_ahb_hwdata(s_ahb_hwdata),
    .s_ahb_hready(s_ahb_hreadyout),
    .s_ahb_hrdata(s_ahb_hrdata),
    .s_ahb_hreadyout(s_ahb_hreadyout),
    .s_ahb_hresp(s_ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // BENCH MODULES
  axi_memory u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arsize(m_axi_arsize),
    .arburst(m_axi_arburst),
    .arlock(m_axi_arlock),
    .arcache(m_axi_arcache),
    .arprot(m_axi_arprot),
    .arqos(m_axi_arqos),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready)
  );

  stream_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .tdata(m_axis_tdata),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .resetn(master_resetn),
    .hsel(s_ahb_hsel),
    .haddr(s_ahb_haddr),
    .htrans(s_ahb_htrans),
    .hwrite(s_ahb_hwrite),
    .hsize(s_ahb_hsize),
    .hwdata(s_ahb_hwdata),
    .hrdata(s_ahb_hrdata),
    .hreadyout(s_ahb_hreadyout),
    .hresp(s_ahb_hresp)
  );

  // memory window of the run, moved so that every address bit is seen at both levels
  logic [39:0] memory_base = MEMORY_BASE;

  // FAILURES
  string test_name = "workload";
  int failures = 0;
  real watchdog_ns = 100000.0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT) $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic int total_failures();
    return failures + u_memory.failures + u_monitor.failures;
  endfunction

  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s: %s (%0d errors)", test_name, reason, total_failures());
    $error("%s failed", test_name);
    $finish;
  endtask

  // a failure anywhere ends the run soon after, with a few more messages
  initial begin
    forever begin
      #200;
      if (total_failures() > 0) begin
        #2000;
        finish_fail("errors found");
      end
    end
  end

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) finish_fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    end
  end

  // PORTS IN RESET
  // Engine outputs are registered with a synchronous reset, so they may hold for the first edge.
  // At time zero the reset synchronizer itself may only clear at the first edge, which adds one more.
  int engine_reset_edges = 0;
  int ahb_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (engine_reset_edges > ((clk_cycle < 4) ? 2 : 0) && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail($sformatf("in engine reset: ARVALID %b RREADY %b TVALID %b", m_axi_arvalid, m_axi_rready,
                       m_axis_tvalid));
      end
      engine_reset_edges++;
    end else begin
      engine_reset_edges = 0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (ahb_reset_edges > 0 && (s_ahb_hreadyout !== 1'b1 || s_ahb_hresp !== 1'b0 || irq !== 1'b0)) begin
        fail($sformatf("in AHB reset: HREADYOUT %b HRESP %b irq %b", s_ahb_hreadyout, s_ahb_hresp, irq));
      end
      ahb_reset_edges++;
    end else begin
      ahb_reset_edges = 0;
    end
  end

  // known control outputs and constant fields outside reset, in every cycle
  always @(posedge clk) begin
    if (rst_n && engine_reset_edges == 0 && clk_cycle > 4) begin
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axis_tvalid})) fail("AXI or stream control output unknown");
      if ({m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock} !== {4'd0, 8'd7, 3'd4, 2'd1, 1'b0}) begin
        fail($sformatf("ARID %h ARLEN %h ARSIZE %h ARBURST %h ARLOCK %b, expected 0 7 4 1 0", m_axi_arid, m_axi_arlen,
                       m_axi_arsize, m_axi_arburst, m_axi_arlock));
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn && ahb_reset_edges == 0 && $isunknown({s_ahb_hreadyout, s_ahb_hresp, irq})) begin
      fail("AHB control output or irq unknown");
    end
  end

  // FRAME SETTINGS
  function automatic frame_config_t make_config(int width_tiles, int height_tiles, logic [39:0] base,
                                                logic [107:0] kernel, logic [11:0] attributes);
    frame_config_t settings;
    settings.width_tiles = 6'(width_tiles);
    settings.height_tiles = 8'(height_tiles);
    settings.base = base;
    settings.kernel = kernel;
    settings.attributes = attributes;
    return settings;
  endfunction

  function automatic logic [31:0] geometry_word(frame_config_t settings);
    logic [31:0] word;
    word = '0;
    word[4:0] = 5'(settings.width_tiles - 1);
    word[22:16] = 7'(settings.height_tiles - 1);
    return word;
  endfunction

  function automatic int frame_bytes(frame_config_t settings);
    return int'(settings.width_tiles) * int'(settings.height_tiles) * 1024;
  endfunction

  function automatic int frame_beats(frame_config_t settings);
    return int'(settings.width_tiles) * int'(settings.height_tiles) * 512;
  endfunction

  function automatic int first_block(frame_config_t settings);
    return int'((settings.base - memory_base) >> 3);
  endfunction

  // mean cycles per tile over the interior tile rows
  function automatic real interior_tile_cycles(frame_config_t settings);
    longint cycles;
    cycles = u_monitor.tile_row_cycle[settings.height_tiles - 1] - u_monitor.tile_row_cycle[1];
    return real'(cycles) / real'(int'(settings.width_tiles) * (int'(settings.height_tiles) - 2));
  endfunction

  // AHB RESPONSES
  ahb_result_t collected [$];

  function automatic void expect_okay(ahb_result_t result, string what);
    if (result.error || result.error_waits != 0) fail($sformatf("%s: ERROR response, expected OKAY", what));
  endfunction

  // two-cycle ERROR; leading OKAY wait states only where the decision needs HWDATA
  function automatic void expect_error(ahb_result_t result, string what, bit waits_allowed = 1'b0);
    if (!result.error || !result.error_in_last_wait || result.error_waits != 1
        || (!waits_allowed && result.wait_states != 1)) begin
      fail($sformatf("%s: expected a two-cycle ERROR, got HRESP %b, %0d of %0d wait states with HRESP", what,
                     result.error, result.error_waits, result.wait_states));
    end
  endfunction

  // REFERENCE
  logic [11:0] frame_pixels [MAX_PIXELS];
  logic [11:0] filtered_pixels [MAX_PIXELS];
  beat_t reference_beats [$];
  frame_config_t reference_settings;
  longint start_cycle;

  // SERVICES
  // Each bench step runs in one server process, so the compiled bench holds one copy of it
  // however many tests call it (the compiler inlines every task at every call).
  typedef enum int {
    COLLECT, WRITE, READ, CHECK, WAIT_STATUS, CHECK_IRQ, CONFIGURE, CHECK_CONFIGURATION, FILL, REFERENCE,
    PREPARE, REARM, FINISH, CLEAR_DONE, QUIET
  } service_t;

  service_t service;
  logic service_busy = 1'b0;
  logic [11:0] service_address;
  logic [31:0] service_data;
  logic [31:0] service_mask;
  int service_count;
  string service_what;
  frame_config_t service_settings;
  int service_content;
  logic [63:0] service_seed;
  logic [31:0] service_result;

  task automatic call(service_t which);
    service = which;
    service_busy = 1'b1;
    wait (!service_busy);
  endtask

  task automatic serve_collect(int count);
    int waited;
    waited = 0;
    collected.delete();
    while (collected.size() < count) begin
      if (u_ahb.result_count() > 0) begin
        collected.push_back(u_ahb.pop_result());
      end else begin
        @(posedge hclk);
        waited++;
        if (waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB transfer not completed after %0d hclk cycles (HREADYOUT %b)", waited, s_ahb_hreadyout));
          finish_fail("bus hang");
        end
      end
    end
  endtask

  task automatic serve_write(logic [11:0] address, logic [31:0] data);
    u_ahb.push(1'b1, 1'b1, 3'd2, address, data);
    serve_collect(1);
    expect_okay(collected[0], $sformatf("write %h to %h", data, address));
  endtask

  task automatic serve_read(logic [11:0] address, output logic [31:0] data);
    u_ahb.push(1'b1, 1'b0, 3'd2, address, 32'h0);
    serve_collect(1);
    expect_okay(collected[0], $sformatf("read of %h", address));
    data = collected[0].data;
  endtask

  task automatic serve_check(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    serve_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // poll STATUS until (STATUS & mask) == value
  task automatic serve_wait_status(logic [31:0] mask, logic [31:0] value, int limit_hclk, string what);
    logic [31:0] status;
    int waited;
    waited = 0;
    serve_read(STATUS, status);
    while ((status & mask) !== value && waited <= limit_hclk) begin
      repeat (4) @(posedge hclk);
      waited += 5;
      serve_read(STATUS, status);
    end
    if ((status & mask) !== value) fail($sformatf("%s: STATUS %h, waiting for %h under mask %h", what, status, value, mask));
  endtask

  // irq follows IRQ_STATUS & IRQ_ENABLE a few cycles later
  task automatic serve_check_irq(string what);
    logic [31:0] pending;
    logic [31:0] enable;
    serve_read(IRQ_STATUS, pending);
    serve_read(IRQ_ENABLE, enable);
    repeat (3) @(posedge hclk);
    if (irq !== |(pending & enable & 32'h3)) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS %h IRQ_ENABLE %h", what, irq, pending, enable));
    end
  endtask

  task automatic serve_configure(frame_config_t settings);
    for (int i = 0; i < 9; i++) begin
      case (i)
        0: service_data = {settings.base[31:7], 7'd0};
        1: service_data = {24'd0, settings.base[39:32]};
        2: service_data = geometry_word(settings);
        3: service_data = {20'd0, settings.attributes};
        default: service_data = kernel_word(settings.kernel, i - 4);
      endcase
      serve_write(BASE_LOW + 12'(4 * i), service_data);
    end
  endtask

  task automatic serve_check_configuration(frame_config_t settings, string what);
    for (int i = 0; i < 9; i++) begin
      case (i)
        0: service_data = {settings.base[31:7], 7'd0};
        1: service_data = {24'd0, settings.base[39:32]};
        2: service_data = geometry_word(settings);
        3: service_data = {20'd0, settings.attributes & 12'hF7F};
        default: service_data = kernel_word(settings.kernel, i - 4);
      endcase
      serve_check(BASE_LOW + 12'(4 * i), service_data, what);
    end
  endtask

  task automatic serve_fill(frame_config_t settings, int content, logic [63:0] seed);
    logic [63:0] state;
    logic [63:0] block;
    int count;
    int first;
    state = seed;
    count = frame_bytes(settings) / 8;
    first = first_block(settings);
    if (settings.base < memory_base || first + count > MEMORY_BLOCKS) begin
      fail($sformatf("frame at %h does not fit the memory model", settings.base));
      return;
    end
    for (int i = 0; i < count; i++) begin
      state = random_advance(state);
      block = random_value(state);
      if (content == MODERATE) begin
        block[3] = 1'b0;
        block[15:14] = block[13] ? 2'b10 : 2'b01;
      end
      u_memory.blocks[first + i] = block;
    end
  endtask

  task automatic serve_reference(frame_config_t settings);
    int width;
    int height;
    int first;
    int coefficients [3][3];
    logic [191:0] pixels;
    int rows [5];
    int columns [5];
    int sum;
    int last_row;
    int last_column;
    beat_t beat;
    logic [63:0] data;

    width = 64 * int'(settings.width_tiles);
    height = 32 * int'(settings.height_tiles);
    first = first_block(settings);
    reference_settings = settings;

    // decode
    for (int block_row = 0; block_row < height / 4; block_row++) begin
      for (int block_column = 0; block_column < width / 4; block_column++) begin
        pixels = decode_block(u_memory.blocks[first + block_row * (width / 4) + block_column]);
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) begin
            frame_pixels[(4 * block_row + u) * width + 4 * block_column + v] = pixels[12 * (4 * u + v) +: 12];
          end
        end
      end
    end

    // stencil with edge replication
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) coefficients[a][b] = coefficient(settings.kernel, a, b);
    end
    for (int y = 0; y < height; y++) begin
      for (int i = 0; i < 5; i++) rows[i] = clamp(y + i - 2, 0, height - 1) * width;
      for (int x = 0; x < width; x++) begin
        for (int j = 0; j < 5; j++) columns[j] = clamp(x + j - 2, 0, width - 1);
        sum = 0;
        for (int i = 0; i < 5; i++) begin
          for (int j = 0; j < 5; j++) begin
            sum += coefficients[(i < 2) ? 2 - i : i - 2][(j < 2) ? 2 - j : j - 2]
                   * int'(frame_pixels[rows[i] + columns[j]]);
          end
        end
        filtered_pixels[y * width + x] = 12'(clamp((sum + 128) >>> 8, 0, 4095));
      end
    end

    // stream order
    reference_beats.delete();
    for (int ty = 0; ty < int'(settings.height_tiles); ty++) begin
      last_row = tile_last_row(ty, int'(settings.height_tiles));
      for (int tx = 0; tx < int'(settings.width_tiles); tx++) begin
        last_column = tile_last_column(tx, int'(settings.width_tiles));
        for (int y = tile_first_row(ty); y <= last_row; y++) begin
          for (int x = tile_first_column(tx); x <= last_column; x += 4) begin
            data = '0;
            for (int i = 0; i < 4; i++) data[16 * i +: 12] = filtered_pixels[y * width + x + i];
            beat.data = data;
            beat.last = (y == last_row) && (x + 3 == last_column);
            beat.user = (reference_beats.size() == 0);
            beat.tile_row_first = (tx == 0) && (y == tile_first_row(ty)) && (x == 0);
            beat.tile_y = 8'(ty);
            beat.tile_x = 6'(tx);
            beat.row = 13'(y);
            beat.column = 12'(x);
            reference_beats.push_back(beat);
          end
        end
      end
    end
    if (reference_beats.size() != frame_beats(settings)) begin
      fail($sformatf("reference has %0d beats, expected %0d", reference_beats.size(), frame_beats(settings)));
    end

    // arm the stream check
    u_monitor.clear_expected();
    foreach (reference_beats[i]) u_monitor.push_expected(reference_beats[i]);
  endtask

  // wait for every beat, then for DONE and not BUSY
  task automatic serve_finish(frame_config_t settings, int limit_cycles, string what);
    longint begin_cycle;
    begin_cycle = clk_cycle;
    while (u_monitor.remaining() > 0 && clk_cycle - begin_cycle < limit_cycles) @(posedge clk);
    if (u_monitor.remaining() > 0) begin
      fail($sformatf("%s: %0d of %0d beats missing after %0d cycles (%0d bursts read)", what, u_monitor.remaining(),
                     frame_beats(settings), limit_cycles, u_memory.burst_count));
      return;
    end
    serve_wait_status(32'h3, 32'h2, 200, {what, ": DONE after the last beat"});
    if (u_memory.burst_count != frame_bytes(settings) / 128) begin
      fail($sformatf("%s: %0d bursts read, expected %0d", what, u_memory.burst_count, frame_bytes(settings) / 128));
    end
    $display("%s: %0d beats in %0d cycles from START, tile rows at cycles %0d..%0d", what,
             frame_beats(settings), u_monitor.last_beat_cycle - start_cycle + 1,
             u_monitor.tile_row_cycle[0] - start_cycle, u_monitor.tile_row_cycle[settings.height_tiles - 1] - start_cycle);
  endtask

  // no beat, no read and no status change for a while
  task automatic serve_quiet(int cycles, string what);
    u_monitor.clear_expected();
    u_memory.begin_frame(40'h0, 40'h0, 12'h0);
    repeat (cycles) @(posedge clk);
    if (u_memory.burst_count != 0) fail($sformatf("%s: %0d bursts read, expected none", what, u_memory.burst_count));
    serve_check(STATUS, 32'h0, what);
  endtask

  initial begin
    forever begin
      wait (service_busy);
      case (service)
        COLLECT: serve_collect(service_count);
        WRITE: serve_write(service_address, service_data);
        READ: serve_read(service_address, service_result);
        CHECK: serve_check(service_address, service_data, service_what);
        WAIT_STATUS: serve_wait_status(service_mask, service_data, service_count, service_what);
        CHECK_IRQ: serve_check_irq(service_what);
        CONFIGURE: serve_configure(service_settings);
        CHECK_CONFIGURATION: serve_check_configuration(service_settings, service_what);
        FILL: serve_fill(service_settings, service_content, service_seed);
        REFERENCE: serve_reference(service_settings);
        PREPARE: begin
          serve_fill(service_settings, service_content, service_seed);
          serve_reference(service_settings);
          serve_configure(service_settings);
          u_memory.begin_frame(service_settings.base, service_settings.base + 40'(frame_bytes(service_settings)),
                               service_settings.attributes);
        end
        REARM: begin
          u_monitor.clear_expected();
          foreach (reference_beats[i]) u_monitor.push_expected(reference_beats[i]);
        end
        FINISH: serve_finish(service_settings, service_count, service_what);
        CLEAR_DONE: begin
          serve_write(STATUS, 32'h2);
          serve_write(IRQ_STATUS, 32'h1);
        end
        QUIET: serve_quiet(service_count, service_what);
        default: fail("unknown service");
      endcase
      service_busy = 1'b0;
    end
  end

  // BENCH STEPS
  task automatic ahb_collect(int count);
    service_count = count;
    call(COLLECT);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    service_address = address;
    service_data = data;
    call(WRITE);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    service_address = address;
    call(READ);
    data = service_result;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    service_address = address;
    service_data = expected;
    service_what = what;
    call(CHECK);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit_hclk, string what);
    service_mask = mask;
    service_data = value;
    service_count = limit_hclk;
    service_what = what;
    call(WAIT_STATUS);
  endtask

  task automatic check_irq(string what);
    service_what = what;
    call(CHECK_IRQ);
  endtask

  task automatic configure(frame_config_t settings);
    service_settings = settings;
    call(CONFIGURE);
  endtask

  task automatic check_configuration(frame_config_t settings, string what);
    service_settings = settings;
    service_what = what;
    call(CHECK_CONFIGURATION);
  endtask

  task automatic fill_frame(frame_config_t settings, int content, logic [63:0] seed);
    service_settings = settings;
    service_content = content;
    service_seed = seed;
    call(FILL);
  endtask

  // model the frame now in memory and arm the stream check
  task automatic build_reference(frame_config_t settings);
    service_settings = settings;
    call(REFERENCE);
  endtask

  // fill, model and program a frame, and arm the memory and stream checks
  task automatic prepare_frame(frame_config_t settings, int content, logic [63:0] seed);
    service_settings = settings;
    service_content = content;
    service_seed = seed;
    call(PREPARE);
  endtask

  // expect the last modelled frame again
  task automatic expect_reference();
    call(REARM);
  endtask

  task automatic start_frame();
    write_register(CONTROL, 32'h1);
    start_cycle = clk_cycle;
  endtask

  task automatic finish_frame(frame_config_t settings, int limit_cycles, string what);
    service_settings = settings;
    service_count = limit_cycles;
    service_what = what;
    call(FINISH);
  endtask

  task automatic clear_done();
    call(CLEAR_DONE);
  endtask

  task automatic expect_quiet(int cycles, string what);
    service_count = cycles;
    service_what = what;
    call(QUIET);
  endtask

  task automatic run_frame(frame_config_t settings, int content, logic [63:0] seed, string what);
    prepare_frame(settings, content, seed);
    start_frame();
    finish_frame(settings, 4 * frame_beats(settings) + 20000, what);
    clear_done();
  endtask

  task automatic check_interior_rate(frame_config_t settings, string what);
    real mean;
    if (settings.height_tiles < 3) return;
    mean = interior_tile_cycles(settings);
    $display("%s: %0.2f cycles per interior tile", what, mean);
    if (mean != 512.0) fail($sformatf("%s: %0.3f cycles per interior tile, expected 512", what, mean));
  endtask

  // ENGINE RESET
  task automatic engine_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    u_monitor.clear_expected();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic wait_engine_ready(string what);
    wait_status(32'h10, 32'h0, 400, {what, ": ENGINE_RESET clears"});
  endtask

  // AHB RESET
  // hresetn cuts a START short: it is first seen low capture_reset_delay edges after the edge
  // that samples the START write's address phase, so early values land inside its data phase.
  int capture_reset_delay = 0;
  int capture_reset_count = 0;

  always @(posedge hclk) begin
    if (capture_reset_count > 0) begin
      capture_reset_count--;
      if (capture_reset_count == 0) begin
        hresetn <= 1'b0;
        master_resetn <= 1'b0;
      end
    end else if (capture_reset_delay > 0 && hresetn && s_ahb_hsel && s_ahb_htrans == 2'b10 && s_ahb_hwrite
                 && s_ahb_haddr == CONTROL && s_ahb_hreadyout) begin
      if (capture_reset_delay == 1) begin
        hresetn <= 1'b0;
        master_resetn <= 1'b0;
      end
      capture_reset_count = capture_reset_delay - 1;
      capture_reset_delay = 0;
    end
  end

  task automatic ahb_reset_begin();
    if (!u_ahb.idle()) fail("AHB reset with a transfer in flight");
    @(posedge hclk);
    hresetn <= 1'b0;
    master_resetn <= 1'b0;
    @(posedge hclk);
  endtask

  // The master leaves reset a cycle early, so a queued transfer takes the first cycle after hresetn ends.
  task automatic ahb_reset_end(int cycles);
    repeat (cycles - 2) @(posedge hclk);
    master_resetn <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  task automatic ahb_reset(int cycles);
    ahb_reset_begin();
    ahb_reset_end(cycles);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    hresetn = 1'b0;
    master_resetn = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    ahb_reset(3);
    wait_engine_ready("reset");
  endtask

  // KERNELS
  function automatic logic [107:0] dense_kernel();
    return make_kernel(160, 40, -12, 40, 20, -8, -12, -8, 6);
  endfunction

  function automatic logic [107:0] sharp_kernel();
    return make_kernel(300, -30, 10, -25, 12, -5, 8, -6, 3);
  endfunction

  function automatic logic [107:0] blur_kernel();
    return make_kernel(36, 24, 6, 24, 16, 4, 6, 4, 1);
  endfunction

  function automatic logic [107:0] extreme_kernel();
    return make_kernel(2047, -2048, 2047, -2048, 2047, -2048, 2047, -2048, 2047);
  endfunction

  function automatic logic [107:0] identity_kernel();
    return make_kernel(256, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  // TESTS
  task automatic test_workload();
    frame_config_t settings;
    real mean;
    longint cycles;
    settings = make_config(8, 4, memory_base + 40'h1_0D80, dense_kernel(), 12'h523);
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    prepare_frame(settings, TEXTURE, 64'h5EED_0001);
    start_frame();
    finish_frame(settings, 60000, "workload");
    cycles = u_monitor.tile_row_cycle[3] - u_monitor.tile_row_cycle[1];
    mean = interior_tile_cycles(settings);
    if (mean == real'(longint'(mean))) $display("FIGURE tile_cycles %0d", longint'(mean));
    else $display("FIGURE tile_cycles %0.3f", mean);
    $display("FIGURE cycles %0d", u_monitor.last_beat_cycle - start_cycle + 1);
    $display("FIGURE steady_start_ns %0.1f", real'(u_monitor.tile_row_cycle[1]) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(u_monitor.tile_row_cycle[3]) * period_ns);
    $display("workload: %0d cycles for %0d interior tiles", cycles, 8 * 2);
    check_interior_rate(settings, "workload");
    clear_done();
  endtask

  task automatic test_edges(int width_tiles);
    frame_config_t settings;
    logic [39:0] base;
    base = memory_base + 40'h2_3A00;
    if (width_tiles == 1) begin
      settings = make_config(1, 1, base, sharp_kernel(), 12'h003);
      run_frame(settings, TEXTURE, 64'h1111, "width 1, one tile row");
      settings = make_config(1, 12, base, dense_kernel(), 12'hF7F);
      run_frame(settings, MODERATE, 64'h1112, "width 1, twelve tile rows");
      check_interior_rate(settings, "width 1");
    end else if (width_tiles == 2) begin
      settings = make_config(2, 1, base, extreme_kernel(), 12'h003);
      run_frame(settings, MODERATE, 64'h2221, "width 2, one tile row");
      settings = make_config(2, 3, base, sharp_kernel(), 12'h00A);
      run_frame(settings, TEXTURE, 64'h2222, "width 2, three tile rows");
      check_interior_rate(settings, "width 2");
    end else begin
      settings = make_config(32, 3, memory_base + 40'h0_0380, dense_kernel(), 12'h003);
      run_frame(settings, MODERATE, 64'h3232, "width 32, three tile rows");
      check_interior_rate(settings, "width 32");
    end
  endtask

  task automatic test_backpressure();
    frame_config_t settings;
    settings = make_config(2, 2, memory_base + 40'h4_5F80, sharp_kernel(), 12'h003);
    u_monitor.random_state = 64'hB4C4;
    u_monitor.ready_percent = 50;
    u_monitor.ready_run_max = 1;
    prepare_frame(settings, TEXTURE, 64'h4444);
    start_frame();
    // change the TREADY pattern while the frame runs
    fork
      begin
        for (int phase = 0; u_monitor.remaining() > 0 && phase < 200; phase++) begin
          case (phase % 4)
            0: begin u_monitor.ready_percent = 50; u_monitor.ready_run_max = 1; end
            1: begin u_monitor.ready_percent = 30; u_monitor.ready_run_max = 40; end
            2: begin u_monitor.ready_percent = 90; u_monitor.ready_run_max = 3; end
            default: begin u_monitor.ready_percent = 10; u_monitor.ready_run_max = 2; end
          endcase
          repeat (400) @(posedge clk);
        end
      end
    join_none
    // DONE waits for the last beat
    u_monitor.last_beat_stall = 400;
    while (!u_monitor.stalling && u_monitor.remaining() > 0) @(posedge clk);
    repeat (100) @(posedge clk);
    check_register(STATUS, 32'h1, "last beat held by TREADY");
    finish_frame(settings, 40000, "backpressure");
    $display("backpressure: TREADY high in %0d of %0d cycles", u_monitor.ready_cycles,
             u_monitor.ready_cycles + u_monitor.not_ready_cycles);
    u_monitor.ready_percent = 100;
    u_monitor.ready_run_max = 1;
    clear_done();
  endtask

  task automatic test_axi_latency();
    frame_config_t settings;
    logic [31:0] value;
    settings = make_config(2, 2, memory_base + 40'h5_0480, dense_kernel(), 12'h9A6);
    u_memory.random_state = 64'hA1A1;
    u_memory.latency_min = 1;
    u_memory.latency_max = 120;
    u_memory.long_latency_percent = 5;
    u_memory.long_latency = 400;
    u_memory.arready_low_percent = 40;
    u_memory.rvalid_gap_percent = 30;
    u_memory.error_per_thousand = 25;
    write_register(IRQ_ENABLE, 32'h2);
    run_frame(settings, TEXTURE, 64'h5555, "axi_latency with errors");
    $display("axi_latency: %0d error beats injected, at most %0d bursts outstanding", u_memory.injected_errors,
             u_memory.max_outstanding);
    if (u_memory.injected_errors == 0) fail("no error response was injected");
    check_register(STATUS, 32'h8, "AXI_ERROR after error responses");
    check_register(IRQ_STATUS, 32'h2, "IRQ_STATUS.ERROR after error responses");
    check_irq("error interrupt");
    write_register(STATUS, 32'h8);
    write_register(IRQ_STATUS, 32'h2);
    check_register(STATUS, 32'h0, "AXI_ERROR cleared");
    check_irq("error interrupt cleared");

    // same latency without errors: the flag stays clear
    u_memory.error_per_thousand = 0;
    u_memory.injected_errors = 0;
    settings = make_config(2, 2, memory_base + 40'h6_7B00, blur_kernel(), 12'h003);
    prepare_frame(settings, MODERATE, 64'h5556);
    start_frame();
    finish_frame(settings, 40000, "axi_latency without errors");
    read_status(value);
    if (value[STATUS_AXI_ERROR]) fail("AXI_ERROR set by a frame without error responses");
    clear_done();
    check_register(IRQ_STATUS, 32'h0, "no error interrupt without error responses");
  endtask

  task automatic test_slow_memory();
    frame_config_t settings;
    int delays [12][3];
    logic [39:0] address;
    // tile column, tile row, block row of each held burst
    delays = '{'{0, 0, 1}, '{0, 0, 6}, '{0, 1, 0}, '{0, 1, 3}, '{0, 2, 2}, '{0, 2, 7}, '{0, 3, 4},
               '{0, 3, 5}, '{0, 4, 0}, '{0, 4, 6}, '{1, 1, 7}, '{1, 3, 0}};
    settings = make_config(2, 5, memory_base + 40'h7_1180, sharp_kernel(), 12'h003);
    u_memory.latency_min = 10;
    u_memory.latency_max = 10;
    u_memory.burst_interval = 66;
    for (int i = 0; i < 12; i++) begin
      address = settings.base + 40'(((8 * delays[i][1] + delays[i][2]) * 16 * int'(settings.width_tiles)
                                     + 16 * delays[i][0]) * 8);
      u_memory.slow_address.push_back(address);
      u_memory.slow_cycles.push_back(200);
    end
    run_frame(settings, TEXTURE, 64'h7777, "slow_memory");
    if (u_memory.slow_bursts_applied != 12) fail($sformatf("%0d of 12 bursts held", u_memory.slow_bursts_applied));
  endtask

  task automatic test_reset_engine();
    frame_config_t short_frame;
    frame_config_t long_frame;
    logic [31:0] value;
    int tries;

    short_frame = make_config(1, 1, memory_base + 40'h8_6E80, sharp_kernel(), 12'h113);
    long_frame = make_config(2, 3, memory_base + 40'h9_2300, dense_kernel(), 12'h237);
    write_register(IRQ_ENABLE, 32'h3);

    // idle resets after an odd and an even number of frames
    for (int frames = 1; frames <= 2; frames++) begin
      run_frame(short_frame, TEXTURE, 64'h8000 + 64'(frames), $sformatf("frame %0d", frames));
      engine_reset(10);
      wait_engine_ready("idle engine reset");
      expect_quiet(600, $sformatf("after an idle engine reset following %0d frames", frames));
      check_configuration(short_frame, "registers after an engine reset");
      check_register(IRQ_ENABLE, 32'h3, "registers after an engine reset");
      check_irq("irq after an engine reset");
    end

    // START during the reset is refused
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    wait_status(32'h10, 32'h10, 100, "ENGINE_RESET during the reset");
    u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
    ahb_collect(1);
    expect_error(collected[0], "START during an engine reset", 1'b1);
    read_status(value);
    if (value[3:0] != 4'h0) fail($sformatf("STATUS %h after START during an engine reset", value));
    repeat (5) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_engine_ready("after START during the reset");
    expect_quiet(400, "after START during the reset");

    // reset in mid-frame with reads and beats in flight
    // the memory paces the frame, so reads stay outstanding while beats flow
    u_memory.latency_min = 20;
    u_memory.latency_max = 40;
    u_memory.burst_interval = 60;
    prepare_frame(long_frame, TEXTURE, 64'h8100);
    start_frame();
    while (u_monitor.accepted < 400) @(posedge clk);
    tries = 0;
    while ((u_memory.outstanding == 0 || m_axis_tvalid !== 1'b1) && tries < 2000) begin
      @(posedge clk);
      tries++;
    end
    if (tries == 2000) fail("no cycle with reads outstanding and TVALID high for the mid-frame reset");
    $display("engine reset in mid-frame after %0d beats, %0d bursts outstanding", u_monitor.accepted,
             u_memory.outstanding);
    engine_reset(20);
    wait_engine_ready("after a mid-frame reset");
    expect_quiet(400, "after a mid-frame engine reset");
    check_configuration(long_frame, "registers after a mid-frame engine reset");
    check_register(IRQ_STATUS, 32'h0, "no done or error after a mid-frame engine reset");
    expect_reference();
    u_memory.begin_frame(long_frame.base, long_frame.base + 40'(frame_bytes(long_frame)), long_frame.attributes);
    start_frame();
    finish_frame(long_frame, 40000, "frame after a mid-frame engine reset");
    clear_done();
    u_memory.clear_settings();

    // start again as early as the engine accepts it; ERROR answers START until ENGINE_RESET clears
    prepare_frame(short_frame, TEXTURE, 64'h8101);
    engine_reset(10);
    expect_reference();
    tries = 0;
    do begin
      u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
      ahb_collect(1);
      tries++;
    end while (collected[0].error && tries < 100);
    expect_okay(collected[0], "START after the engine reset ends");
    start_cycle = clk_cycle;
    $display("START accepted at try %0d after the engine reset", tries);
    finish_frame(short_frame, 20000, "frame started at once after an engine reset");
    clear_done();

    // reset right after START, before the engine takes it; a configuration write waits behind it
    for (int delay = 0; delay < 2; delay++) begin
      u_monitor.clear_expected();
      u_memory.begin_frame(40'h0, 40'h0, 12'h0);
      u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
      u_ahb.push(1'b1, 1'b1, 3'd2, GEOMETRY, geometry_word(short_frame));
      while (u_ahb.result_count() == 0) @(posedge hclk);
      #(0.5 + 3.0 * delay);
      rst_n = 1'b0;
      ahb_collect(2);
      expect_okay(collected[0], "START before an engine reset");
      expect_okay(collected[1], "configuration write held by a START that the engine reset dropped");
      $display("engine reset %0.1f ns after START: the configuration write waited %0d cycles", 0.5 + 3.0 * delay,
               collected[1].wait_states);
      repeat (20) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      wait_engine_ready("after a reset that dropped a START");
      expect_quiet(600, "after a reset that dropped a START");
      check_register(GEOMETRY, geometry_word(short_frame), "configuration write after a dropped START");
    end
    run_frame(short_frame, MODERATE, 64'h8200, "frame after a dropped START");

    // test mode with scan_en low: the engine reset follows rst_n without the synchronizer
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    run_frame(short_frame, TEXTURE, 64'h8300, "frame in test mode");
    prepare_frame(short_frame, TEXTURE, 64'h8301);
    start_frame();
    while (u_monitor.accepted < 100) @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    u_monitor.clear_expected();
    @(posedge clk);
    #(period_ns * 0.1);
    if ({m_axi_arvalid, m_axi_rready, m_axis_tvalid} !== 3'b000) begin
      fail($sformatf("test mode: ARVALID %b RREADY %b TVALID %b one edge after rst_n fell", m_axi_arvalid, m_axi_rready,
                     m_axis_tvalid));
    end
    repeat (10) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    wait_engine_ready("after an engine reset in test mode");
    expect_quiet(400, "after an engine reset in test mode");
    expect_reference();
    u_memory.begin_frame(short_frame.base, short_frame.base + 40'(frame_bytes(short_frame)), short_frame.attributes);
    start_frame();
    finish_frame(short_frame, 20000, "frame after an engine reset in test mode");
    clear_done();
    test_mode = 1'b0;
  endtask

  task automatic test_reset_ahb();
    frame_config_t settings;
    frame_config_t short_frame;
    int started;
    int dropped;
    int cycles_held;

    settings = make_config(2, 2, memory_base + 40'hA_4C80, sharp_kernel(), 12'h5B6);
    short_frame = make_config(1, 1, memory_base + 40'hB_3380, dense_kernel(), 12'h0F2);

    // reset in mid-frame: the frame completes with its own settings
    prepare_frame(settings, TEXTURE, 64'hA000);
    start_frame();
    while (u_monitor.accepted < 500) @(posedge clk);
    ahb_reset_begin();
    u_ahb.push(1'b1, 1'b1, 3'd2, IRQ_ENABLE, 32'h1);
    u_ahb.push(1'b1, 1'b0, 3'd2, IRQ_ENABLE, 32'h0);
    u_ahb.push(1'b1, 1'b0, 3'd2, STATUS, 32'h0);
    ahb_reset_end(6);
    ahb_collect(3);
    expect_okay(collected[0], "write in the first cycle after hresetn");
    expect_okay(collected[1], "read in the second cycle after hresetn");
    if (collected[1].data !== 32'h1) fail($sformatf("IRQ_ENABLE reads %h after the first-cycle write", collected[1].data));
    if (collected[2].data !== 32'h1) fail($sformatf("STATUS %h after hresetn in mid-frame, expected BUSY", collected[2].data));
    check_register(BASE_LOW, 32'h0, "BASE_LOW default after hresetn");
    check_register(BASE_HIGH, 32'h0, "BASE_HIGH default after hresetn");
    check_register(GEOMETRY, 32'h0, "GEOMETRY default after hresetn");
    check_register(AXI_ATTR, 32'h3, "AXI_ATTR default after hresetn");
    check_register(KERNEL0, 32'h100, "KERNEL0 default after hresetn");
    check_register(KERNEL4, 32'h0, "KERNEL4 default after hresetn");
    check_register(STATUS, 32'h1, "BUSY during the frame after hresetn");
    finish_frame(settings, 40000, "frame across hresetn");
    check_irq("done interrupt after hresetn");
    clear_done();

    // idle resets after an odd and an even number of frames
    for (int frames = 1; frames <= 2; frames++) begin
      if (frames == 2) run_frame(short_frame, TEXTURE, 64'hA100, "second frame");
      ahb_reset(4);
      expect_quiet(600, $sformatf("after an idle hresetn following %0d frames", frames));
      check_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after an idle hresetn");
    end

    // hresetn around the configuration capture: the old settings or no frame
    started = 0;
    dropped = 0;
    for (int trial = 0; trial < 16; trial++) begin
      cycles_held = (trial < 12) ? 1 + trial : 3 + (trial - 12) / 2;
      prepare_frame(short_frame, TEXTURE, 64'hA200 + 64'(trial));
      capture_reset_delay = cycles_held;
      u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
      wait (!hresetn);
      start_cycle = clk_cycle;
      ahb_reset_end(3);
      u_ahb.clear_results();
      wait_status(32'h1, 32'h0, 4000, "frame ends after hresetn at the capture");
      repeat (20) @(posedge clk);
      if (u_monitor.accepted == 0 && u_memory.burst_count == 0) begin
        dropped++;
        $display("hresetn %0d hclk cycles after the START address phase: no frame", cycles_held);
      end else if (u_monitor.remaining() == 0) begin
        started++;
        $display("hresetn %0d hclk cycles after the START address phase: frame with the old settings", cycles_held);
      end else begin
        fail($sformatf("hresetn %0d hclk cycles after the START address phase: %0d of %0d beats, %0d bursts", cycles_held,
                       u_monitor.accepted, frame_beats(short_frame), u_memory.burst_count));
      end
      clear_done();
      check_register(STATUS, 32'h0, "STATUS after hresetn at the capture");
    end
    $display("hresetn at the capture: %0d frames with the old settings, %0d dropped", started, dropped);
    u_monitor.clear_expected();
  endtask

  task automatic test_registers();
    frame_config_t first;
    frame_config_t second;
    frame_config_t changed;
    frame_config_t wider;
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] patterns [4];
    logic [31:0] value;

    // reset values
    check_register(CONTROL, 32'h0, "reset value");
    check_register(STATUS, 32'h0, "reset value");
    check_register(IRQ_STATUS, 32'h0, "reset value");
    check_register(IRQ_ENABLE, 32'h0, "reset value");
    check_register(BASE_LOW, 32'h0, "reset value");
    check_register(BASE_HIGH, 32'h0, "reset value");
    check_register(GEOMETRY, 32'h0, "reset value");
    check_register(AXI_ATTR, 32'h3, "reset value");
    check_register(KERNEL0, 32'h100, "reset value");
    for (int i = 1; i < 5; i++) check_register(KERNEL0 + 12'(4 * i), 32'h0, "reset value");
    check_register(12'h034, 32'h0, "unmapped");
    check_register(12'hFFC, 32'h0, "unmapped");
    if (irq !== 1'b0) fail("irq after reset");

    // read and write every writable bit
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    foreach (patterns[p]) begin
      for (int i = 0; i < 10; i++) begin
        address = (i == 0) ? IRQ_ENABLE : BASE_LOW + 12'(4 * (i - 1));
        case (i)
          0: mask = 32'h0000_0003;
          1: mask = 32'hFFFF_FF80;
          2: mask = 32'h0000_00FF;
          3: mask = 32'h007F_001F;
          4: mask = 32'h0000_0F7F;
          9: mask = 32'h0000_0FFF;
          default: mask = 32'h0FFF_0FFF;
        endcase
        // write then read back to back
        u_ahb.push(1'b1, 1'b1, 3'd2, address, patterns[p] ^ 32'(i));
        u_ahb.push(1'b1, 1'b0, 3'd2, address, 32'h0);
        ahb_collect(2);
        expect_okay(collected[0], "register write");
        if (collected[1].data !== ((patterns[p] ^ 32'(i)) & mask)) begin
          fail($sformatf("register %h reads %h after writing %h, expected %h", address, collected[1].data,
                         patterns[p] ^ 32'(i), (patterns[p] ^ 32'(i)) & mask));
        end
      end
      check_register(CONTROL, 32'h0, "CONTROL reads 0");
      check_register(STATUS, 32'h0, "STATUS after writing configuration");
    end
    if (irq !== 1'b0) fail("irq with nothing pending");

    // unmapped words and read-only bits
    first = make_config(1, 1, memory_base + 40'hC_7F80, dense_kernel(), 12'h7A5);
    configure(first);
    write_register(12'h034, 32'hFFFF_FFFF);
    write_register(12'h800, 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    write_register(CONTROL, 32'hFFFF_FFFE);
    write_register(STATUS, 32'hFFFF_FFF1);
    check_register(12'h034, 32'h0, "unmapped after a write");
    check_register(12'h800, 32'h0, "unmapped after a write");
    check_register(STATUS, 32'h0, "STATUS after writing read-only bits");
    check_configuration(first, "after unmapped writes");
    expect_quiet(200, "after writing CONTROL without START");

    // accesses other than a word get a two-cycle ERROR and change nothing
    u_ahb.push(1'b1, 1'b1, 3'd0, BASE_LOW, 32'h0);
    u_ahb.push(1'b1, 1'b1, 3'd1, GEOMETRY, 32'h0);
    u_ahb.push(1'b1, 1'b1, 3'd2, KERNEL0 + 12'h2, 32'h0);
    u_ahb.push(1'b1, 1'b1, 3'd3, KERNEL0 + 12'h4, 32'h0);
    u_ahb.push(1'b1, 1'b0, 3'd0, STATUS, 32'h0);
    u_ahb.push(1'b1, 1'b0, 3'd2, BASE_HIGH + 12'h1, 32'h0);
    u_ahb.push(1'b1, 1'b1, 3'd0, CONTROL, 32'h1);
    u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL + 12'h1, 32'h1);
    ahb_collect(8);
    foreach (collected[i]) expect_error(collected[i], $sformatf("access %0d other than an aligned word", i));
    check_configuration(first, "after refused accesses");
    expect_quiet(300, "after a refused START");

    // a transfer without HSEL is not for this slave
    u_ahb.push(1'b0, 1'b1, 3'd2, GEOMETRY, 32'h0001_0001);
    u_ahb.push(1'b0, 1'b1, 3'd2, CONTROL, 32'h1);
    ahb_collect(2);
    check_configuration(first, "after unselected writes");
    expect_quiet(300, "after an unselected START");

    // a burst is NONSEQ then SEQ beats; an IDLE transfer with HSEL high does nothing
    u_ahb.push(1'b1, 1'b1, 3'd2, KERNEL0 + 12'h4, 32'hF123_0456);
    u_ahb.push_trans(2'b11, 1'b1, KERNEL0 + 12'h8, 32'h0789_FABC);
    u_ahb.push_trans(2'b11, 1'b1, KERNEL0 + 12'hC, 32'h3DEF_0321);
    u_ahb.push_trans(2'b00, 1'b1, GEOMETRY, 32'h0001_0001);
    u_ahb.push_trans(2'b00, 1'b1, CONTROL, 32'h1);
    u_ahb.push(1'b1, 1'b0, 3'd2, KERNEL0 + 12'h4, 32'h0);
    u_ahb.push_trans(2'b11, 1'b0, KERNEL0 + 12'h8, 32'h0);
    u_ahb.push_trans(2'b11, 1'b0, KERNEL0 + 12'hC, 32'h0);
    ahb_collect(6);
    foreach (collected[i]) expect_okay(collected[i], $sformatf("burst transfer %0d", i));
    if (collected[3].data !== 32'h0123_0456 || collected[4].data !== 32'h0789_0ABC || collected[5].data !== 32'h0DEF_0321) begin
      fail($sformatf("burst read %h %h %h after a burst write", collected[3].data, collected[4].data, collected[5].data));
    end
    check_register(GEOMETRY, geometry_word(first), "after an IDLE transfer");
    expect_quiet(300, "after an IDLE transfer to CONTROL");
    configure(first);

    // DONE, W1C bits and irq
    prepare_frame(first, TEXTURE, 64'hC000);
    start_frame();
    finish_frame(first, 20000, "first frame");
    check_register(IRQ_STATUS, 32'h1, "IRQ_STATUS.DONE");
    check_irq("done with irq disabled");
    write_register(IRQ_ENABLE, 32'h1);
    check_irq("done with irq enabled");
    write_register(STATUS, 32'h0);
    write_register(IRQ_STATUS, 32'h0);
    check_register(STATUS, 32'h2, "W1C with zeros");
    check_register(IRQ_STATUS, 32'h1, "W1C with zeros");
    write_register(STATUS, 32'h2);
    check_register(STATUS, 32'h0, "STATUS.DONE cleared");
    check_register(IRQ_STATUS, 32'h1, "IRQ_STATUS.DONE stays until its own clear");
    check_irq("done interrupt pending");
    write_register(IRQ_STATUS, 32'h1);
    check_register(IRQ_STATUS, 32'h0, "IRQ_STATUS.DONE cleared");
    check_irq("done interrupt cleared");

    // START while busy is ignored and flagged
    second = make_config(2, 1, memory_base + 40'hD_5500, sharp_kernel(), 12'h003);
    write_register(IRQ_ENABLE, 32'h2);
    prepare_frame(second, TEXTURE, 64'hD000);
    u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
    u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
    ahb_collect(2);
    start_cycle = clk_cycle;
    expect_okay(collected[1], "START while pending");
    check_register(STATUS, 32'h5, "START_ERROR after START while pending");
    write_register(STATUS, 32'h4);
    while (u_monitor.accepted < 300) @(posedge clk);
    write_register(CONTROL, 32'h1);
    check_register(STATUS, 32'h5, "START_ERROR after START while busy");
    check_register(IRQ_STATUS, 32'h2, "IRQ_STATUS.ERROR after START while busy");
    check_irq("error interrupt");
    finish_frame(second, 20000, "frame with ignored STARTs");
    write_register(STATUS, 32'h6);
    write_register(IRQ_STATUS, 32'h3);
    check_irq("interrupts cleared");
    expect_quiet(300, "after ignored STARTs");

    // START followed at once by configuration writes: they wait, and the frame keeps the old values
    changed = second;
    changed.base = memory_base + 40'hE_0A80;
    changed.kernel[23:0] = {12'(-20), 12'(200)};
    prepare_frame(second, MODERATE, 64'hD100);
    u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
    u_ahb.push(1'b1, 1'b0, 3'd2, STATUS, 32'h0);
    u_ahb.push(1'b1, 1'b1, 3'd2, BASE_LOW, {changed.base[31:7], 7'd0});
    u_ahb.push(1'b1, 1'b1, 3'd2, KERNEL0, kernel_word(changed.kernel, 0));
    u_ahb.push(1'b1, 1'b0, 3'd2, STATUS, 32'h0);
    ahb_collect(5);
    start_cycle = clk_cycle;
    foreach (collected[i]) expect_okay(collected[i], $sformatf("transfer %0d after START", i));
    if (collected[1].wait_states != 0) fail("STATUS read got wait states");
    if (collected[1].data !== 32'h1) fail($sformatf("STATUS %h in the transfer after START, expected BUSY", collected[1].data));
    if (collected[2].wait_states == 0) fail("BASE_LOW write while pending got no wait states");
    if (collected[4].data !== 32'h1) fail($sformatf("STATUS %h after the held writes, expected BUSY", collected[4].data));
    $display("registers: the BASE_LOW write after START waited %0d cycles", collected[2].wait_states);
    finish_frame(second, 20000, "frame started before the configuration writes");
    clear_done();

    // the next frame takes the new values
    fill_frame(changed, TEXTURE, 64'hE000);
    build_reference(changed);
    u_memory.begin_frame(changed.base, changed.base + 40'(frame_bytes(changed)), changed.attributes);
    check_configuration(changed, "after the held writes");

    // A wider GEOMETRY right behind START waits for the engine's acknowledge, so the frame's bursts
    // and beats keep the captured width and only the register changes. Counted from the end of
    // START, the wait covers the request's crossing, four validation cycles and the acknowledge's
    // crossing. A two-flop crossing takes more than one period of the receiving clock, so the write
    // ends more than five clk periods after START.
    wider = changed;
    wider.width_tiles = changed.width_tiles + 6'd1;
    u_ahb.push(1'b1, 1'b1, 3'd2, CONTROL, 32'h1);
    u_ahb.push(1'b1, 1'b1, 3'd2, GEOMETRY, geometry_word(wider));
    ahb_collect(2);
    start_cycle = clk_cycle;
    expect_okay(collected[0], "START");
    expect_okay(collected[1], "GEOMETRY write right behind START");
    if (2.0 * real'(collected[1].wait_states + 1) <= 5.0 * period_ns) begin
      fail($sformatf("GEOMETRY write right behind START ended %0d hclk cycles after it, before the acknowledge",
                     collected[1].wait_states + 1));
    end
    $display("registers: the GEOMETRY write right behind START waited %0d cycles", collected[1].wait_states);
    finish_frame(changed, 20000, "frame started before the GEOMETRY write");
    check_register(GEOMETRY, geometry_word(wider), "GEOMETRY written behind START");
    clear_done();
    read_status(value);
    if (value != 32'h0) fail($sformatf("STATUS %h at the end", value));
  endtask

  task automatic test_write_buffer();
    frame_config_t settings;
    logic [63:0] state;
    int first_beat;

    // Two tile columns, so that half the tiles have first-column rows with their side-register reads.
    // The first burst of tile (0, 2) is held until the stencil has caught up with reconstruction,
    // and the bursts queued behind it then arrive back to back.
    settings = make_config(2, 3, memory_base + 40'h3_0000, dense_kernel(), 12'h003);
    u_memory.latency_min = 4;
    u_memory.latency_max = 4;
    u_memory.slow_address.push_back(settings.base + 40'h1000);
    u_memory.slow_cycles.push_back(3600);

    // short TREADY gaps while reconstruction runs ahead of the stencil
    u_monitor.random_state = 64'h4;
    u_monitor.ready_percent = 96;
    u_monitor.ready_run_max = 2;
    prepare_frame(settings, TEXTURE, 64'h9B9B);
    first_beat = 0;
    while (reference_beats[first_beat].tile_y != 8'd2) first_beat++;
    start_frame();

    // stalls of 16 to 24 cycles once the stencil follows reconstruction through tile (0, 2)
    fork
      begin
        state = 64'h57A1;
        while (u_monitor.accepted < first_beat) @(posedge clk);
        u_monitor.ready_run_max = 1;
        for (int stall = 0; stall < 12 && u_monitor.remaining() > 0; stall++) begin
          state = random_advance(state);
          u_monitor.ready_percent = 0;
          repeat (16 + int'(random_value(state) % 64'd9)) @(posedge clk);
          state = random_advance(state);
          u_monitor.ready_percent = 100;
          repeat (100 + int'(random_value(state) % 64'd61)) @(posedge clk);
        end
      end
    join_none
    finish_frame(settings, 40000, "write_buffer");
    if (u_memory.slow_bursts_applied != 1) fail("the burst of tile (0, 2) was not held");
    u_monitor.ready_percent = 100;
    clear_done();
  endtask

  // MODEL CASES
  logic [127:0] case_words [8192];
  logic [31:0] case_settings [32];
  logic [63:0] case_beats [3 * 65536];

  task automatic run_case(string name, logic [39:0] base);
    frame_config_t settings;
    int pairs;
    int blocks;
    int beats;
    int mismatches;
    beat_t beat;

    for (int i = 0; i < 32; i++) case_settings[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 3 * 65536; i++) case_beats[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({name, ".cfg"}, case_settings);
    $readmemh({name, ".mem"}, case_words);
    $readmemh({name, ".out"}, case_beats);
    if (case_settings[0] === 32'hFFFF_FFFF || case_beats[0] === 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("case %s not found or empty", name));
      finish_fail("missing case files");
    end

    // settings from the case, base and attributes from the bench
    settings = make_config(1, 1, base, identity_kernel(), 12'h003);
    pairs = 0;
    while (pairs < 16 && case_settings[2 * pairs] !== 32'hFFFF_FFFF) begin
      if (case_settings[2 * pairs] == GEOMETRY) begin
        settings.width_tiles = 6'(case_settings[2 * pairs + 1][4:0]) + 6'd1;
        settings.height_tiles = 8'(case_settings[2 * pairs + 1][22:16]) + 8'd1;
      end else if (case_settings[2 * pairs] >= KERNEL0 && case_settings[2 * pairs] <= KERNEL0 + 12'h10) begin
        settings.kernel[24 * ((case_settings[2 * pairs] - KERNEL0) / 4) +: 12] = case_settings[2 * pairs + 1][11:0];
        if (case_settings[2 * pairs] != KERNEL0 + 12'h10) begin
          settings.kernel[24 * ((case_settings[2 * pairs] - KERNEL0) / 4) + 12 +: 12] = case_settings[2 * pairs + 1][27:16];
        end
      end else begin
        fail($sformatf("case %s: unexpected register %h", name, case_settings[2 * pairs]));
      end
      pairs++;
    end
    blocks = frame_bytes(settings) / 8;
    beats = frame_beats(settings);
    if (case_beats[3 * beats - 3] === 64'hFFFF_FFFF_FFFF_FFFF || case_beats[3 * beats] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("case %s: the beat list does not hold %0d beats", name, beats));
    end
    for (int i = 0; i < blocks / 2; i++) begin
      u_memory.blocks[first_block(settings) + 2 * i] = case_words[i][63:0];
      u_memory.blocks[first_block(settings) + 2 * i + 1] = case_words[i][127:64];
    end

    // the bench's own reference must agree with the model
    build_reference(settings);
    mismatches = 0;
    u_monitor.clear_expected();
    for (int i = 0; i < beats; i++) begin
      beat = reference_beats[i];
      if (beat.data !== case_beats[3 * i] || beat.last !== case_beats[3 * i + 1][0] || beat.user !== case_beats[3 * i + 2][0]) begin
        if (mismatches < 4) $display("case %s beat %0d: bench reference %h, model %h", name, i, beat.data, case_beats[3 * i]);
        mismatches++;
      end
      beat.data = case_beats[3 * i];
      beat.last = case_beats[3 * i + 1][0];
      beat.user = case_beats[3 * i + 2][0];
      u_monitor.push_expected(beat);
    end
    if (mismatches > 0) fail($sformatf("case %s: bench reference differs from the model in %0d beats", name, mismatches));

    for (int i = 0; i < pairs; i++) write_register(case_settings[2 * i][11:0], case_settings[2 * i + 1]);
    write_register(BASE_LOW, {base[31:7], 7'd0});
    write_register(BASE_HIGH, {24'd0, base[39:32]});
    write_register(AXI_ATTR, 32'h3);
    u_memory.begin_frame(settings.base, settings.base + 40'(frame_bytes(settings)), 12'h003);
    start_frame();
    finish_frame(settings, 40000, {"case ", name});
    clear_done();
  endtask

  task automatic test_model_case();
    run_case("tests/cases/texture_3x2", memory_base + 40'h1_0D80);
    run_case("tests/cases/smooth_2x2", memory_base + 40'h2_3A00);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "edges_w32": watchdog_ns = 150000.0;
      "reset_ahb": watchdog_ns = 80000.0;
      default: watchdog_ns = 50000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    if (test_name == "edges_w2" || test_name == "registers" || test_name == "reset_ahb" || test_name == "model_case") begin
      memory_base = OTHER_MEMORY_BASE;
    end
    u_memory.window_base = memory_base;
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "workload": test_workload();
      "edges_w1": test_edges(1);
      "edges_w2": test_edges(2);
      "edges_w32": test_edges(32);
      "backpressure": test_backpressure();
      "axi_latency": test_axi_latency();
      "slow_memory": test_slow_memory();
      "reset_engine": test_reset_engine();
      "reset_ahb": test_reset_ahb();
      "registers": test_registers();
      "model_case": test_model_case();
      "write_buffer": test_write_buffer();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(posedge clk);
    if (total_failures() > 0) finish_fail("errors found");
    $display("%s: %0.1f ns simulated", test_name, $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
