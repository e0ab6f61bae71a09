`timescale 1ns / 1ps
module monviso_buffer_frames_tb;
  import monviso_reference_pkg::*;

  localparam logic [39:0] MEMORY_BASE = 40'h5A_3C00_0000;
  localparam int MAX_PIXELS = 256 * 128;
  localparam int FRAME_LIMIT = 60000;    // clk cycles for the beats of one frame
  localparam int AHB_TIMEOUT = 2000;     // hclk cycles for one transfer

  // CLOCKS AND RESETS
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic master_resetn = 1'b0;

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

  initial begin
    #0.337;
    forever begin
      #1.0 hclk = 1'b1;
      #1.0 hclk = 1'b0;
    end
  end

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
    .test_mode(1'b0),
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

  // FAILURES
  int failures = 0;
  int frames = 6;
  logic [63:0] seed = 64'h1;
  real watchdog_ns = 300000.0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 12) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int total_failures();
    return failures + u_memory.failures + u_monitor.failures;
  endfunction

  task automatic finish_fail(string reason);
    $display("BENCH FAIL: %s (%0d errors)", reason, total_failures());
    $error("write buffer bench failed");
    $finish;
  endtask

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) finish_fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
      if (u_monitor.failures > 0) begin
        #2000;
        finish_fail("stream errors");
      end
    end
  end

  // REGISTER ACCESS
  task automatic transfer(logic write, logic [11:0] address, logic [31:0] data, output ahb_result_t result);
    int waited;
    u_ahb.push(1'b1, write, 3'd2, address, data);
    waited = 0;
    while (u_ahb.result_count() == 0) begin
      @(posedge hclk);
      waited++;
      if (waited > AHB_TIMEOUT) finish_fail($sformatf("transfer to %h not completed", address));
    end
    result = u_ahb.pop_result();
    if (result.error) fail($sformatf("ERROR response from %h", address));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    ahb_result_t result;
    transfer(1'b1, address, data, result);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    transfer(1'b0, address, 32'h0, result);
    data = result.data;
  endtask

  // RESET
  task automatic reset_all();
    logic [31:0] status;
    rst_n = 1'b0;
    hresetn = 1'b0;
    master_resetn = 1'b0;
    repeat (12) @(posedge clk);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    repeat (3) @(posedge hclk);
    master_resetn <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    for (int i = 0; i < 100; i++) begin
      read_register(STATUS, status);
      if (!status[STATUS_ENGINE_RESET]) return;
    end
    finish_fail("engine reset not released");
  endtask

  // REFERENCE
  frame_config_t reference_settings;
  logic [11:0] frame_pixels [MAX_PIXELS];
  logic [11:0] filtered_pixels [MAX_PIXELS];

  task automatic expect_frame(frame_config_t settings);
    int width;
    int height;
    int coefficients [3][3];
    logic [191:0] pixels;
    int sum;
    int y0;
    int y1;
    int x0;
    int x1;
    beat_t beat;
    int count;

    width = 64 * int'(settings.width_tiles);
    height = 32 * int'(settings.height_tiles);
    for (int row = 0; row < height / 4; row++) begin
      for (int column = 0; column < width / 4; column++) begin
        pixels = decode_block(u_memory.blocks[row * (width / 4) + column]);
        for (int u = 0; u < 4; u++) begin
          for (int v = 0; v < 4; v++) frame_pixels[(4 * row + u) * width + 4 * column + v] = pixels[12 * (4 * u + v) +: 12];
        end
      end
    end

    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) coefficients[a][b] = coefficient(settings.kernel, a, b);
    end
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        sum = 0;
        for (int dy = -2; dy <= 2; dy++) begin
          for (int dx = -2; dx <= 2; dx++) begin
            sum += coefficients[(dy < 0) ? -dy : dy][(dx < 0) ? -dx : dx]
                   * int'(frame_pixels[clamp(y + dy, 0, height - 1) * width + clamp(x + dx, 0, width - 1)]);
          end
        end
        filtered_pixels[y * width + x] = 12'(clamp((sum + 128) >>> 8, 0, 4095));
      end
    end

    u_monitor.clear_expected();
    count = 0;
    for (int ty = 0; ty < int'(settings.height_tiles); ty++) begin
      y0 = tile_first_row(ty);
      y1 = tile_last_row(ty, int'(settings.height_tiles));
      for (int tx = 0; tx < int'(settings.width_tiles); tx++) begin
        x0 = tile_first_column(tx);
        x1 = tile_last_column(tx, int'(settings.width_tiles));
        for (int y = y0; y <= y1; y++) begin
          for (int x = x0; x <= x1; x += 4) begin
            beat = '0;
            for (int i = 0; i < 4; i++) beat.data[16 * i +: 12] = filtered_pixels[y * width + x + i];
            beat.last = (y == y1) && (x + 3 == x1);
            beat.user = (count == 0);
            beat.tile_row_first = (tx == 0) && (y == y0) && (x == 0);
            beat.tile_y = 8'(ty);
            beat.tile_x = 6'(tx);
            beat.row = 13'(y);
            beat.column = 12'(x);
            u_monitor.push_expected(beat);
            count++;
          end
        end
      end
    end
  endtask

  // FRAME
  // The run's seed starts one random sequence that every frame continues, so each seed draws its
  // own frames: size, kernel centre, TREADY pattern and memory latency.
  logic [63:0] state;

  function automatic int draw(int count);
    state = random_advance(state);
    return int'(random_value(state) % 64'(count));
  endfunction

  task automatic run_frame(int index);
    frame_config_t settings;
    logic [31:0] status;
    longint begin_cycle;
    int blocks;
    int latency;
    int centre;

    settings.width_tiles = 6'(1 + draw(4));
    settings.height_tiles = 8'(1 + draw(4));
    settings.base = MEMORY_BASE;
    centre = 96 + 16 * draw(6);
    settings.kernel = make_kernel(centre, 40, -12, 40, 20, -8, -12, -8, 6);
    settings.attributes = 12'h003;

    state = random_advance(state);
    u_monitor.random_state = random_value(state);
    u_monitor.ready_percent = 75 + 5 * draw(5);
    u_monitor.ready_run_max = 1 + draw(8);
    latency = (draw(3) == 0) ? 20 : 4;
    u_memory.latency_min = latency;
    u_memory.latency_max = latency + draw(3);

    reference_settings = settings;
    blocks = int'(settings.width_tiles) * int'(settings.height_tiles) * 128;
    for (int i = 0; i < blocks; i++) begin
      state = random_advance(state);
      u_memory.blocks[i] = random_value(state);
    end
    expect_frame(settings);
    u_memory.begin_frame(settings.base, settings.base + 40'(blocks * 8), settings.attributes);

    write_register(BASE_LOW, {settings.base[31:7], 7'd0});
    write_register(BASE_HIGH, {24'd0, settings.base[39:32]});
    write_register(GEOMETRY, {9'd0, 7'(settings.height_tiles - 1), 11'd0, 5'(settings.width_tiles - 1)});
    write_register(AXI_ATTR, {20'd0, settings.attributes});
    for (int i = 0; i < 5; i++) write_register(KERNEL0 + 12'(4 * i), kernel_word(settings.kernel, i));
    write_register(CONTROL, 32'h1);

    begin_cycle = u_monitor.cycle;
    while (u_monitor.remaining() > 0 && u_monitor.cycle - begin_cycle < FRAME_LIMIT) @(posedge clk);
    if (u_monitor.remaining() > 0) finish_fail($sformatf("frame %0d: %0d beats missing", index, u_monitor.remaining()));
    if (u_memory.burst_count != blocks / 16) fail($sformatf("frame %0d: %0d bursts, expected %0d", index, u_memory.burst_count, blocks / 16));

    for (int i = 0; i < 200; i++) begin
      read_register(STATUS, status);
      if (status[1:0] == 2'b10) break;
    end
    if (status[1:0] != 2'b10) fail($sformatf("frame %0d: STATUS %h after the last beat", index, status));
    write_register(STATUS, 32'h2);
    write_register(IRQ_STATUS, 32'h7);
    $display("frame %0d: %0dx%0d tiles, centre %0d, TREADY %0d%% in runs up to %0d, latency %0d to %0d, %0d beats in %0d cycles",
             index, settings.width_tiles, settings.height_tiles, centre,
             u_monitor.ready_percent, u_monitor.ready_run_max, u_memory.latency_min, u_memory.latency_max,
             u_monitor.accepted, u_monitor.cycle - begin_cycle);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    state = random_value(seed);
    u_memory.window_base = MEMORY_BASE;
    reset_all();
    $display("seed %0d: %0d frames", seed, frames);
    for (int i = 0; i < frames; i++) run_frame(i);
    repeat (50) @(posedge clk);
    if (total_failures() > 0) finish_fail("errors found");
    $display("BENCH PASS");
    $finish;
  end

endmodule
