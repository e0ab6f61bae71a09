`timescale 1ns / 1ps
module xcheck_tb;
  import monviso_reference_pkg::*;

  localparam real PERIOD_NS = 0.909;
  localparam logic [39:0] WINDOW_BASE = 40'hC3_5A00_0000;
  localparam logic [39:0] FRAME_BASE = WINDOW_BASE + 40'h1_0D80;
  localparam logic [11:0] ATTRIBUTES = 12'h5A6;
  localparam int WINDOW_BLOCKS = 131072;   // as the memory model holds
  localparam int MAX_BEATS = 4096;
  localparam int FRAME_LIMIT = 20000;      // clk cycles for one frame
  localparam int AHB_LIMIT = 400;          // hclk cycles for one transfer
  localparam int BEATS_BEFORE_RESET = 40;
  localparam int ERROR_LIMIT = 12;
  localparam real WATCHDOG_NS = 60000.0;

  // PHASES
  typedef enum int {PHASE_IDLE, PHASE_FRAME, PHASE_ENGINE_RESET, PHASE_AHB_RESET, PHASE_BOTH_RESET} phase_t;
  localparam int PHASES = 5;
  string phase_names [PHASES] = '{"idle", "frame", "engine_reset", "ahb_reset", "both_reset"};

  // OUTPUTS
  // The first eight are control outputs, checked in every cycle. The data outputs are checked
  // while their valid or data phase is on, and scan_out only in scan.
  typedef enum int {
    ARVALID, RREADY, TVALID, TLAST, TUSER, HREADYOUT, HRESP, IRQ,
    ARADDR, ARID, ARLEN, ARSIZE, ARBURST, ARLOCK, ARCACHE, ARPROT, ARQOS, TDATA, HRDATA, SCAN_OUT
  } output_t;
  localparam int OUTPUTS = 20;
  string output_names [OUTPUTS] = '{
    "m_axi_arvalid", "m_axi_rready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_ahb_hreadyout",
    "s_ahb_hresp", "irq", "m_axi_araddr", "m_axi_arid", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
    "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos", "m_axis_tdata", "s_ahb_hrdata", "scan_out"
  };
  string output_kinds [OUTPUTS] = '{
    "control", "control", "control", "control", "control", "control", "control", "control",
    "data", "data", "data", "data", "data", "data", "data", "data", "data", "data", "data", "scan"
  };
  // value in reset, -1 where the interface specification gives none
  int reset_values [OUTPUTS] = '{0, 0, 0, -1, -1, 1, 0, 0, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
  int domains [OUTPUTS] = '{0, 0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0};   // 0 clk, 1 hclk

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic master_resetn = 1'b0;
  longint clk_cycle = 0;

  initial begin
    forever begin
      #0.454 clk = 1'b1;
      #0.455 clk = 1'b0;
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

  // DEVICE UNDER TEST
  // Until the bus goes live the inputs are held as an idle bus: 0, with HREADY at 1.
  logic live = 1'b0;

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
  logic m_axi_rready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic [0:0] m_axis_tuser;
  logic [31:0] s_ahb_hrdata;
  logic s_ahb_hreadyout;
  logic s_ahb_hresp;
  logic irq;
  logic [15:0] scan_out;

  logic memory_arready;
  logic [3:0] memory_rid;
  logic [127:0] memory_rdata;
  logic [1:0] memory_rresp;
  logic memory_rlast;
  logic memory_rvalid;
  logic monitor_tready;
  logic master_hsel;
  logic [11:0] master_haddr;
  logic [1:0] master_htrans;
  logic master_hwrite;
  logic [2:0] master_hsize;
  logic [31:0] master_hwdata;

  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axis_tready;
  logic s_ahb_hsel;
  logic [11:0] s_ahb_haddr;
  logic [1:0] s_ahb_htrans;
  logic s_ahb_hwrite;
  logic [2:0] s_ahb_hsize;
  logic [31:0] s_ahb_hwdata;
  logic s_ahb_hready;

  assign m_axi_arready = live ? memory_arready : 1'b0;
  assign m_axi_rid = live ? memory_rid : '0;
  assign m_axi_rdata = live ? memory_rdata : '0;
  assign m_axi_rresp = live ? memory_rresp : '0;
  assign m_axi_rlast = live ? memory_rlast : 1'b0;
  assign m_axi_rvalid = live ? memory_rvalid : 1'b0;
  assign m_axis_tready = live ? monitor_tready : 1'b0;
  assign s_ahb_hsel = live ? master_hsel : 1'b0;
  assign s_ahb_haddr = live ? master_haddr : '0;
  assign s_ahb_htrans = live ? master_htrans : '0;
  assign s_ahb_hwrite = live ? master_hwrite : 1'b0;
  assign s_ahb_hsize = live ? master_hsize : '0;
  assign s_ahb_hwdata = live ? master_hwdata : '0;
  // The only slave on the bus sees its own HREADYOUT. An unknown HREADYOUT is reported below
  // and is not passed back, so that every input stays known.
  assign s_ahb_hready = live ? (s_ahb_hreadyout === 1'b1) : 1'b1;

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
    .s_ahb_hready(s_ahb_hready),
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
    .arready(memory_arready),
    .rid(memory_rid),
    .rdata(memory_rdata),
    .rresp(memory_rresp),
    .rlast(memory_rlast),
    .rvalid(memory_rvalid),
    .rready(m_axi_rready)
  );

  stream_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .tvalid(m_axis_tvalid),
    .tready(monitor_tready),
    .tdata(m_axis_tdata),
    .tlast(m_axis_tlast),
    .tuser(m_axis_tuser)
  );

  ahb_master u_ahb (
    .hclk(hclk),
    .resetn(master_resetn),
    .hsel(master_hsel),
    .haddr(master_haddr),
    .htrans(master_htrans),
    .hwrite(master_hwrite),
    .hsize(master_hsize),
    .hwdata(master_hwdata),
    .hrdata(s_ahb_hrdata),
    .hreadyout(s_ahb_hreadyout),
    .hresp(s_ahb_hresp)
  );

  // RESULTS
  int phase = PHASE_IDLE;
  int samples [PHASES][2];                 // clk and hclk samples
  int held_samples [PHASES][2];            // samples in which the domain is held in reset
  int checked [PHASES][OUTPUTS];           // samples with the output checked
  int unknown [PHASES][OUTPUTS];
  realtime first_unknown [PHASES][OUTPUTS];
  int unchecked_unknown [PHASES][OUTPUTS]; // unknown while the output means nothing
  realtime first_unchecked [PHASES][OUTPUTS];
  int wrong [PHASES][OUTPUTS];             // value other than the reset value while held
  realtime first_wrong [PHASES][OUTPUTS];
  int input_unknown [PHASES];
  realtime first_input [PHASES];
  int errors [PHASES];
  int beats [PHASES];
  int bursts [PHASES];
  int transfers [PHASES];
  int error_responses [PHASES];
  int irq_samples [PHASES];
  int frames [PHASES];
  int memory_failures = 0;
  int monitor_failures = 0;

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      first_input[p] = -1;
      for (int o = 0; o < OUTPUTS; o++) begin
        first_unknown[p][o] = -1;
        first_unchecked[p][o] = -1;
        first_wrong[p][o] = -1;
      end
    end
  end

  function automatic void note(int index, logic is_unknown, logic is_checked);
    if (is_checked) begin
      checked[phase][index]++;
      if (is_unknown) begin
        if (unknown[phase][index] == 0) first_unknown[phase][index] = $realtime;
        unknown[phase][index]++;
      end
    end else if (is_unknown) begin
      if (unchecked_unknown[phase][index] == 0) first_unchecked[phase][index] = $realtime;
      unchecked_unknown[phase][index]++;
    end
  endfunction

  function automatic void note_held(int index, logic value);
    if (value !== 1'(reset_values[index])) begin
      if (wrong[phase][index] == 0) first_wrong[phase][index] = $realtime;
      wrong[phase][index]++;
    end
  endfunction

  function automatic void note_inputs(logic is_unknown);
    if (is_unknown) begin
      if (input_unknown[phase] == 0) first_input[phase] = $realtime;
      input_unknown[phase]++;
    end
  endfunction

  function automatic void error(string message);
    if (errors[phase] < ERROR_LIMIT) $display("XCHECK ERROR %s at %0.3f ns: %s", phase_names[phase], $realtime, message);
    errors[phase]++;
  endfunction

  // RESET WINDOWS
  // The engine outputs are held from the first clk edge after rst_n falls until two edges after
  // it rises. At power-up rst_n never falls, and the synchronizer itself clears only at the
  // first edge, which adds one more. The AHB outputs are held after every hclk edge that samples
  // hresetn low. A domain is checked for unknown outputs from its first held sample onwards.
  int engine_low_edges = 0;
  int engine_high_edges = 0;
  int engine_resets = 0;
  logic engine_held = 1'b0;
  logic engine_checked = 1'b0;
  int ahb_low_edges = 0;
  int ahb_high_edges = 0;
  logic ahb_held = 1'b0;
  logic ahb_checked = 1'b0;
  logic read_data_phase = 1'b0;

  always @(posedge clk) begin
    clk_cycle++;
    if (!rst_n) begin
      if (engine_high_edges > 0) begin
        engine_low_edges = 0;
        engine_high_edges = 0;
        engine_resets++;
      end
      engine_low_edges++;
    end else begin
      engine_high_edges++;
    end
    engine_held = engine_low_edges >= ((engine_resets == 0) ? 2 : 1) && engine_high_edges <= 2;
    if (engine_held) engine_checked = 1'b1;

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && rst_n) beats[phase]++;
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && rst_n) bursts[phase]++;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (ahb_high_edges > 0) begin
        ahb_low_edges = 0;
        ahb_high_edges = 0;
      end
      ahb_low_edges++;
    end else begin
      ahb_high_edges++;
    end
    ahb_held = ahb_low_edges >= 1 && ahb_high_edges == 0;
    if (ahb_held) ahb_checked = 1'b1;
    if (s_ahb_hready) read_data_phase <= hresetn && s_ahb_hsel && s_ahb_htrans[1] && !s_ahb_hwrite;
  end

  // SAMPLES
  // Each domain is sampled at its falling edge, away from the edges that change its outputs.
  always @(negedge clk) begin
    if (engine_checked) begin
      samples[phase][0]++;
      note(ARVALID, $isunknown(m_axi_arvalid), 1'b1);
      note(RREADY, $isunknown(m_axi_rready), 1'b1);
      note(TVALID, $isunknown(m_axis_tvalid), 1'b1);
      note(TLAST, $isunknown(m_axis_tlast), 1'b1);
      note(TUSER, $isunknown(m_axis_tuser), 1'b1);
      note(ARADDR, $isunknown(m_axi_araddr), m_axi_arvalid === 1'b1);
      note(ARID, $isunknown(m_axi_arid), m_axi_arvalid === 1'b1);
      note(ARLEN, $isunknown(m_axi_arlen), m_axi_arvalid === 1'b1);
      note(ARSIZE, $isunknown(m_axi_arsize), m_axi_arvalid === 1'b1);
      note(ARBURST, $isunknown(m_axi_arburst), m_axi_arvalid === 1'b1);
      note(ARLOCK, $isunknown(m_axi_arlock), m_axi_arvalid === 1'b1);
      note(ARCACHE, $isunknown(m_axi_arcache), m_axi_arvalid === 1'b1);
      note(ARPROT, $isunknown(m_axi_arprot), m_axi_arvalid === 1'b1);
      note(ARQOS, $isunknown(m_axi_arqos), m_axi_arvalid === 1'b1);
      note(TDATA, $isunknown(m_axis_tdata), m_axis_tvalid === 1'b1);
      note(SCAN_OUT, $isunknown(scan_out), 1'b0);
      if (engine_held) begin
        held_samples[phase][0]++;
        note_held(ARVALID, m_axi_arvalid);
        note_held(RREADY, m_axi_rready);
        note_held(TVALID, m_axis_tvalid);
      end
      note_inputs($isunknown({rst_n, m_axi_arready, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid,
                              m_axis_tready}));
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      samples[phase][1]++;
      note(HREADYOUT, $isunknown(s_ahb_hreadyout), 1'b1);
      note(HRESP, $isunknown(s_ahb_hresp), 1'b1);
      note(IRQ, $isunknown(irq), 1'b1);
      note(HRDATA, $isunknown(s_ahb_hrdata), read_data_phase && s_ahb_hreadyout === 1'b1 && s_ahb_hresp === 1'b0);
      if (ahb_held) begin
        held_samples[phase][1]++;
        note_held(HREADYOUT, s_ahb_hreadyout);
        note_held(HRESP, s_ahb_hresp);
        note_held(IRQ, irq);
      end
      if (irq === 1'b1) irq_samples[phase]++;
      note_inputs($isunknown({hresetn, s_ahb_hsel, s_ahb_haddr, s_ahb_htrans, s_ahb_hwrite, s_ahb_hsize,
                              s_ahb_hwdata, s_ahb_hready}));
    end
  end

  // REPORT
  task automatic report();
    int failed;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      $display("XCHECK PHASE %s clk %0d hclk %0d engine_held %0d ahb_held %0d beats %0d bursts %0d transfers %0d errors %0d irq %0d frames %0d",
               phase_names[p], samples[p][0], samples[p][1], held_samples[p][0], held_samples[p][1], beats[p], bursts[p],
               transfers[p], error_responses[p], irq_samples[p], frames[p]);
      for (int o = 0; o < OUTPUTS; o++) begin
        $display("XCHECK OUTPUT %s %s %s %s checked %0d unknown %0d first_ns %0.3f unchecked_unknown %0d first_ns %0.3f",
                 phase_names[p], output_names[o], output_kinds[o], domains[o] ? "hclk" : "clk", checked[p][o], unknown[p][o],
                 first_unknown[p][o], unchecked_unknown[p][o], first_unchecked[p][o]);
        if (unknown[p][o] != 0) failed++;
        if (reset_values[o] >= 0) begin
          $display("XCHECK RESET %s %s value %0d held %0d wrong %0d first_ns %0.3f", phase_names[p], output_names[o],
                   reset_values[o], held_samples[p][domains[o]], wrong[p][o], first_wrong[p][o]);
          if (wrong[p][o] != 0) failed++;
        end
      end
      $display("XCHECK INPUTS %s unknown %0d first_ns %0.3f", phase_names[p], input_unknown[p], first_input[p]);
      $display("XCHECK BENCH %s errors %0d", phase_names[p], errors[p]);
      if (input_unknown[p] != 0) failed++;
      if (errors[p] != 0) failed++;
    end
    if (failed != 0) $display("XCHECK FAIL phases=%0d failed=%0d", PHASES, failed);
    else $display("XCHECK PASS phases=%0d failed=0", PHASES);
  endtask

  // The memory and stream models count their own failures; each phase takes those it added
  task automatic end_phase();
    if (u_memory.failures != memory_failures || u_monitor.failures != monitor_failures) begin
      error($sformatf("%0d memory and %0d stream failures", u_memory.failures - memory_failures,
                      u_monitor.failures - monitor_failures));
    end
    memory_failures = u_memory.failures;
    monitor_failures = u_monitor.failures;
  endtask

  task automatic finish_run();
    end_phase();
    report();
    $finish;
  endtask

  task automatic give_up(string message);
    error(message);
    finish_run();
  endtask

  initial begin
    int idle_cycles;
    int reset_cycles;
    real limit_ns;
    idle_cycles = 400;
    reset_cycles = 16;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    limit_ns = WATCHDOG_NS + PERIOD_NS * idle_cycles + 2.0 * reset_cycles;
    #(limit_ns);
    give_up($sformatf("watchdog at %0.0f ns", limit_ns));
  end

  // CASE
  logic [127:0] case_words [MAX_BEATS];
  logic [31:0] case_settings [32];
  logic [63:0] case_lines [3 * MAX_BEATS];
  beat_t case_beats [$];
  int case_pairs = 0;
  int frame_bytes = 0;

  task automatic load_case();
    string name;
    int width_tiles;
    int height_tiles;
    int first;
    beat_t beat;

    if (!$value$plusargs("case=%s", name)) give_up("no +case= given");
    for (int i = 0; i < 32; i++) case_settings[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 3 * MAX_BEATS; i++) case_lines[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({name, ".cfg"}, case_settings);
    $readmemh({name, ".mem"}, case_words);
    $readmemh({name, ".out"}, case_lines);

    width_tiles = 0;
    while (case_pairs < 16 && case_settings[2 * case_pairs] !== 32'hFFFF_FFFF) begin
      if (case_settings[2 * case_pairs] == GEOMETRY) begin
        width_tiles = int'(case_settings[2 * case_pairs + 1][4:0]) + 1;
        height_tiles = int'(case_settings[2 * case_pairs + 1][22:16]) + 1;
      end
      case_pairs++;
    end
    frame_bytes = 1024 * width_tiles * height_tiles;
    if (width_tiles == 0 || frame_bytes / 2 > MAX_BEATS) give_up($sformatf("case %s: no GEOMETRY or too large", name));

    // the window reads 0 outside the frame, so that every read returns known data
    u_memory.window_base = WINDOW_BASE;
    for (int i = 0; i < WINDOW_BLOCKS; i++) u_memory.blocks[i] = '0;
    first = int'((FRAME_BASE - WINDOW_BASE) >> 3);
    for (int i = 0; i < frame_bytes / 16; i++) begin
      if ($isunknown(case_words[i])) give_up($sformatf("case %s: word %0d missing", name, i));
      u_memory.blocks[first + 2 * i] = case_words[i][63:0];
      u_memory.blocks[first + 2 * i + 1] = case_words[i][127:64];
    end

    beat = '0;
    for (int i = 0; i < frame_bytes / 2; i++) begin
      if (case_lines[3 * i + 2] === 64'hFFFF_FFFF_FFFF_FFFF) give_up($sformatf("case %s: beat %0d missing", name, i));
      beat.data = case_lines[3 * i];
      beat.last = case_lines[3 * i + 1][0];
      beat.user = case_lines[3 * i + 2][0];
      case_beats.push_back(beat);
    end
    $display("xcheck case %s: %0d x %0d tiles, %0d beats", name, width_tiles, height_tiles, case_beats.size());
  endtask

  // AHB TRANSFERS
  task automatic transfer(logic write, logic [2:0] size, logic [11:0] address, logic [31:0] data,
                          output ahb_result_t result);
    int waited;
    u_ahb.push(1'b1, write, size, address, data);
    waited = 0;
    while (u_ahb.result_count() == 0 && waited < AHB_LIMIT) begin
      @(posedge hclk);
      waited++;
    end
    if (u_ahb.result_count() == 0) give_up($sformatf("transfer to %h not completed in %0d hclk cycles", address, waited));
    result = u_ahb.pop_result();
    transfers[phase]++;
    if (result.error) error_responses[phase]++;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    ahb_result_t result;
    transfer(1'b1, 3'd2, address, data, result);
    if (result.error) error($sformatf("write %h to %h: ERROR response", data, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    transfer(1'b0, 3'd2, address, 32'h0, result);
    if (result.error) error($sformatf("read of %h: ERROR response", address));
    data = result.data;
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int tries, string what);
    logic [31:0] status;
    read_register(STATUS, status);
    while ((status & mask) !== value && tries > 0) begin
      repeat (4) @(posedge hclk);
      read_register(STATUS, status);
      tries--;
    end
    if ((status & mask) !== value) error($sformatf("%s: STATUS %h, waiting for %h under mask %h", what, status, value, mask));
  endtask

  // FRAMES
  task automatic configure();
    for (int i = 0; i < case_pairs; i++) write_register(case_settings[2 * i][11:0], case_settings[2 * i + 1]);
    write_register(BASE_LOW, {FRAME_BASE[31:7], 7'd0});
    write_register(BASE_HIGH, {24'd0, FRAME_BASE[39:32]});
    write_register(AXI_ATTR, {20'd0, ATTRIBUTES});
    write_register(IRQ_ENABLE, 32'h3);
  endtask

  task automatic start_frame();
    u_monitor.clear_expected();
    foreach (case_beats[i]) u_monitor.push_expected(case_beats[i]);
    u_memory.begin_frame(FRAME_BASE, FRAME_BASE + 40'(frame_bytes), ATTRIBUTES);
    write_register(CONTROL, 32'h1);
    frames[phase]++;
  endtask

  // Register traffic while the frame runs, until at most `left` beats are missing. Every round
  // has one transfer of a kind: reads, configuration writes of the values already held, a
  // refused halfword access (ERROR), a START while busy (START_ERROR and the error interrupt),
  // and the clears of the W1C bits.
  task automatic run_until(int left, string what);
    longint begin_cycle;
    int round;
    logic [31:0] value;
    ahb_result_t result;
    begin_cycle = clk_cycle;
    round = 0;
    while (u_monitor.remaining() > left && clk_cycle - begin_cycle < FRAME_LIMIT) begin
      case (round % 6)
        0: read_register(STATUS, value);
        1: write_register(case_settings[2 * ((round / 6) % case_pairs)][11:0], case_settings[2 * ((round / 6) % case_pairs) + 1]);
        2: begin
          transfer(1'b1, 3'd1, KERNEL0, 32'h0, result);
          if (!result.error) error("halfword write: OKAY, expected ERROR");
        end
        3: begin
          // near the end the START could find the engine idle and start a frame
          if (u_monitor.remaining() > 200) write_register(CONTROL, 32'h1);
          else read_register(STATUS, value);
        end
        4: read_register(IRQ_STATUS, value);
        default: begin
          write_register(STATUS, 32'hC);
          write_register(IRQ_STATUS, 32'h2);
        end
      endcase
      round++;
      repeat (30 + 23 * (round % 4)) @(posedge clk);
    end
    if (u_monitor.remaining() > left) begin
      give_up($sformatf("%s: %0d of %0d beats missing after %0d cycles", what, u_monitor.remaining(), case_beats.size(),
                        FRAME_LIMIT));
    end
  endtask

  task automatic finish_frame(string what);
    run_until(0, what);
    wait_status(32'h3, 32'h2, 100, {what, ": DONE"});
    repeat (3) @(posedge hclk);
    if (irq !== 1'b1) error($sformatf("%s: irq %b after DONE", what, irq));
    write_register(STATUS, 32'hE);
    write_register(IRQ_STATUS, 32'h3);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0) error($sformatf("%s: irq %b after the clears", what, irq));
    if (u_memory.burst_count != frame_bytes / 128) begin
      error($sformatf("%s: %0d bursts, expected %0d", what, u_memory.burst_count, frame_bytes / 128));
    end
  endtask

  // RESETS
  // rst_n changes between clk edges. hresetn and the master's reset change on hclk edges, and the
  // master leaves reset a cycle early, so that a queued transfer takes the first cycle after hresetn.
  longint reset_cycle;

  task automatic engine_reset_begin();
    @(posedge clk);
    #(PERIOD_NS * 0.37);
    rst_n = 1'b0;
    reset_cycle = clk_cycle;
    u_monitor.clear_expected();
  endtask

  task automatic engine_reset_end(int cycles);
    while (clk_cycle - reset_cycle < cycles) @(posedge clk);
    @(posedge clk);
    #(PERIOD_NS * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic ahb_reset_begin();
    if (!u_ahb.idle()) error("AHB reset with a transfer in flight");
    @(posedge hclk);
    hresetn <= 1'b0;
    master_resetn <= 1'b0;
    @(posedge hclk);
  endtask

  task automatic ahb_reset_end(int cycles);
    repeat (cycles - 2) @(posedge hclk);
    master_resetn <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // Wait until the frame is well under way, with reads outstanding and a beat offered
  task automatic run_to_middle(string what);
    int tries;
    run_until(case_beats.size() - BEATS_BEFORE_RESET, what);
    tries = 0;
    while ((u_memory.outstanding == 0 || m_axis_tvalid !== 1'b1) && tries < 2000) begin
      @(posedge clk);
      tries++;
    end
    if (tries == 2000) error($sformatf("%s: no cycle with reads outstanding and TVALID high", what));
  endtask

  task automatic wait_bursts(int count, string what);
    int tries;
    tries = 0;
    while (u_memory.burst_count < count && tries < 2000) begin
      @(posedge clk);
      tries++;
    end
    if (tries == 2000) error($sformatf("%s: %0d bursts, expected %0d", what, u_memory.burst_count, count));
  endtask

  // SEQUENCE
  initial begin
    int idle_cycles;
    int reset_cycles;
    logic [31:0] value;
    ahb_result_t result;

    idle_cycles = 400;
    reset_cycles = 16;
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    load_case();

    // IDLE BUS
    repeat (reset_cycles) @(posedge hclk);
    @(negedge hclk) hresetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (idle_cycles) @(negedge clk);
    #0.2;

    // FRAME
    end_phase();
    phase = PHASE_FRAME;
    u_memory.random_state = 64'h51C3;
    u_memory.latency_min = 3;
    u_memory.latency_max = 30;
    u_memory.arready_low_percent = 30;
    u_memory.rvalid_gap_percent = 20;
    u_memory.error_per_thousand = 20;
    u_monitor.random_state = 64'h7A11;
    u_monitor.ready_percent = 80;
    u_monitor.ready_run_max = 4;
    @(posedge hclk);
    master_resetn <= 1'b1;
    repeat (2) @(posedge hclk);
    live = 1'b1;
    configure();
    start_frame();
    finish_frame("frame");

    // ENGINE RESET IN MID-FRAME
    // The memory paces the frame from here on, so that reads stay outstanding while beats flow.
    end_phase();
    phase = PHASE_ENGINE_RESET;
    u_memory.latency_min = 20;
    u_memory.latency_max = 40;
    u_memory.burst_interval = 60;
    u_memory.arready_low_percent = 20;
    u_memory.rvalid_gap_percent = 10;
    start_frame();
    run_to_middle("frame before the engine reset");
    engine_reset_begin();
    wait_status(32'h10, 32'h10, 20, "ENGINE_RESET in the engine reset");
    transfer(1'b1, 3'd2, CONTROL, 32'h1, result);
    if (!result.error) error("START in the engine reset: OKAY, expected ERROR");
    read_register(case_settings[0][11:0], value);
    if (value !== case_settings[1]) error($sformatf("register %h reads %h in the engine reset", case_settings[0], value));
    engine_reset_end(20);
    wait_status(32'h11, 32'h0, 100, "ENGINE_RESET and BUSY clear");
    write_register(STATUS, 32'hE);
    write_register(IRQ_STATUS, 32'h3);
    start_frame();
    wait_bursts(4, "frame after the engine reset");

    // AHB RESET IN MID-FRAME
    // The frame started after the engine reset goes on with its captured configuration, and the
    // registers return to their defaults. The reset comes early in the frame, so that reads and
    // beats both follow it.
    end_phase();
    phase = PHASE_AHB_RESET;
    ahb_reset_begin();
    u_ahb.push(1'b1, 1'b1, 3'd2, IRQ_ENABLE, 32'h3);
    u_ahb.push(1'b1, 1'b0, 3'd2, IRQ_ENABLE, 32'h0);
    u_ahb.push(1'b1, 1'b0, 3'd2, STATUS, 32'h0);
    ahb_reset_end(8);
    for (int i = 0; i < 3; i++) begin
      int waited;
      waited = 0;
      while (u_ahb.result_count() == 0 && waited < AHB_LIMIT) begin
        @(posedge hclk);
        waited++;
      end
      if (u_ahb.result_count() == 0) give_up("transfers after the AHB reset not completed");
      result = u_ahb.pop_result();
      transfers[phase]++;
      if (result.error) error($sformatf("transfer %0d after the AHB reset: ERROR response", i));
      if (i == 1 && result.data !== 32'h3) error($sformatf("IRQ_ENABLE reads %h after the first-cycle write", result.data));
      if (i == 2 && result.data !== 32'h1) error($sformatf("STATUS %h after the AHB reset, expected BUSY", result.data));
    end
    finish_frame("frame across the AHB reset");
    configure();

    // BOTH RESETS IN MID-FRAME
    // They come while the frame is still reading, before its first beat, and the engine leaves
    // reset while the AHB domain is still in it.
    end_phase();
    phase = PHASE_BOTH_RESET;
    start_frame();
    wait_bursts(6, "frame before both resets");
    engine_reset_begin();
    ahb_reset_begin();
    engine_reset_end(12);
    ahb_reset_end(10);
    wait_status(32'h11, 32'h0, 100, "ENGINE_RESET and BUSY clear after both resets");
    configure();
    start_frame();
    finish_frame("frame after both resets");

    repeat (50) @(posedge clk);
    finish_run();
  end

endmodule
