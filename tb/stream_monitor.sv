`timescale 1ns / 1ps
module stream_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  output logic        tready,
  input  logic [63:0] tdata,
  input  logic        tlast,
  input  logic [0:0]  tuser
);
  import monviso_reference_pkg::*;

  localparam int MAX_TILE_ROWS = 128;
  localparam int REPORT_LIMIT = 8;

  // SETTINGS
  int ready_percent = 100;               // chance of TREADY in each cycle or run
  int ready_run_max = 1;                 // TREADY holds for 1..ready_run_max cycles
  int last_beat_stall = 0;               // cycles of TREADY low before the last beat of the frame
  logic stalling = 1'b0;
  logic [63:0] random_state = 64'h2;

  // EXPECTED BEATS AND RESULTS
  beat_t expected [$];
  longint cycle = 0;
  int accepted = 0;
  int failures = 0;
  int reports = 0;
  longint tile_row_cycle [MAX_TILE_ROWS];
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  int ready_cycles = 0;
  int not_ready_cycles = 0;

  // HELD BEAT
  logic held = 1'b0;
  logic [65:0] held_beat;
  logic reset_seen = 1'b0;
  int run_left = 0;

  function automatic void report(string message);
    failures++;
    if (reports < REPORT_LIMIT) $display("ERROR stream_monitor at %0.3f ns: %s", $realtime, message);
    reports++;
  endfunction

  function automatic void clear_expected();
    expected.delete();
    accepted = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    for (int i = 0; i < MAX_TILE_ROWS; i++) tile_row_cycle[i] = -1;
  endfunction

  function automatic void push_expected(beat_t beat);
    expected.push_back(beat);
  endfunction

  function automatic int remaining();
    return expected.size();
  endfunction

  function automatic string pixels(logic [63:0] data);
    return $sformatf("%0d %0d %0d %0d (%h)", data[11:0], data[27:16], data[43:32], data[59:48], data);
  endfunction

  function automatic void check_beat();
    beat_t beat;
    if (expected.size() == 0) begin
      report($sformatf("beat %0d not expected: tdata %h tlast %b tuser %b", accepted, tdata, tlast, tuser));
      accepted++;
      return;
    end
    beat = expected.pop_front();
    if (tdata !== beat.data || tlast !== beat.last || tuser[0] !== beat.user) begin
      report($sformatf("beat %0d (tile %0d,%0d row %0d columns %0d..%0d): expected %s tlast %b tuser %b, got %s tlast %b tuser %b",
                       accepted, beat.tile_x, beat.tile_y, beat.row, beat.column, beat.column + 3,
                       pixels(beat.data), beat.last, beat.user, pixels(tdata), tlast, tuser[0]));
    end
    if (beat.tile_row_first) tile_row_cycle[beat.tile_y] = cycle;
    if (first_beat_cycle < 0) first_beat_cycle = cycle;
    last_beat_cycle = cycle;
    accepted++;
  endfunction

  always @(negedge rst_n) reset_seen = 1'b1;

  always @(posedge clk) begin
    cycle++;

    // TVALID and the beat hold until accepted
    if (held && !reset_seen && rst_n && (tvalid !== 1'b1 || {tdata, tlast, tuser} !== held_beat)) begin
      report($sformatf("TVALID or the beat changed before TREADY (held %h, now TVALID %b tdata %h)",
                       held_beat[65:2], tvalid, tdata));
    end
    reset_seen = 1'b0;
    held = rst_n && (tvalid === 1'b1) && (tready !== 1'b1);
    held_beat = {tdata, tlast, tuser};

    if (rst_n && tvalid === 1'b1 && tready === 1'b1) begin
      check_beat();
    end else if (rst_n && tvalid === 1'b1 && expected.size() == 0) begin
      report($sformatf("TVALID with no beat expected: tdata %h", tdata));
    end else if (rst_n && tvalid !== 1'b1 && tvalid !== 1'b0) begin
      report("TVALID unknown");
    end

    // TREADY pattern
    stalling = 1'b0;
    if (expected.size() == 1 && last_beat_stall > 0) begin
      last_beat_stall--;
      stalling = 1'b1;
      tready <= 1'b0;
    end else if (run_left > 0) begin
      run_left--;
    end else begin
      random_state = random_advance(random_state);
      tready <= (int'(random_value(random_state) % 64'd100) < ready_percent);
      random_state = random_advance(random_state);
      run_left = int'(random_value(random_state) % 64'(ready_run_max));
    end
    if (tready === 1'b1) ready_cycles++;
    else not_ready_cycles++;
  end

  initial tready = 1'b1;

endmodule
