`timescale 1ns / 1ps
module monviso_probes;
  import monviso_reference_pkg::*;

  localparam int WORDS = 512;             // row words per tile

  // CLOCK AND FRAME START
  logic clk;
  logic engine_reset;
  logic frame_start;

  assign clk = monviso_tb.clk;
  assign engine_reset = monviso_tb.dut.u_stencil_engine.rst;
  assign frame_start = monviso_tb.dut.u_stencil_engine.frame_start;

  // WINDOW SIGNALS
  logic        rw_valid;
  logic        rw_ready;
  logic [1:0]  rw_slot;
  logic [4:0]  rw_row;
  logic [3:0]  rw_word;
  logic [47:0] rw_data;
  logic [7:0]  read_banks;
  logic [7:0]  port0_banks;
  logic [7:0]  port0_address;
  logic [47:0] port0_data;
  logic [7:0]  port1_banks;
  logic [7:0]  port1_address;
  logic [47:0] port1_data;
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_port1;
  logic [47:0] write_data0;
  logic [47:0] write_data1;
  logic [7:0]  bank_address [8];
  logic [15:0] complete_rows;
  logic        tile_release;
  logic [1:0]  tile_release_slot;

  assign rw_valid = monviso_tb.dut.u_stencil_engine.window.rw_valid;
  assign rw_ready = monviso_tb.dut.u_stencil_engine.window.rw_ready;
  assign rw_slot = monviso_tb.dut.u_stencil_engine.window.rw_slot;
  assign rw_row = monviso_tb.dut.u_stencil_engine.window.rw_row;
  assign rw_word = monviso_tb.dut.u_stencil_engine.window.rw_word;
  assign rw_data = monviso_tb.dut.u_stencil_engine.window.rw_data;
  assign read_banks = monviso_tb.dut.u_stencil_engine.window.bank_read;
  assign port0_banks = monviso_tb.dut.u_stencil_engine.window.port0_banks;
  assign port0_address = monviso_tb.dut.u_stencil_engine.window.port0_address;
  assign port0_data = monviso_tb.dut.u_stencil_engine.window.port0_data;
  assign port1_banks = monviso_tb.dut.u_stencil_engine.window.port1_banks;
  assign port1_address = monviso_tb.dut.u_stencil_engine.window.port1_address;
  assign port1_data = monviso_tb.dut.u_stencil_engine.window.port1_data;
  assign bank_ce = monviso_tb.dut.u_stencil_engine.window.bank_ce;
  assign bank_we = monviso_tb.dut.u_stencil_engine.window.bank_we;
  assign bank_port1 = monviso_tb.dut.u_stencil_engine.window.bank_port1;
  assign write_data0 = monviso_tb.dut.u_stencil_engine.window.write_data0;
  assign write_data1 = monviso_tb.dut.u_stencil_engine.window.write_data1;
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    assign bank_address[b] = monviso_tb.dut.u_stencil_engine.window.bank_address[b];
  end
  assign complete_rows = monviso_tb.dut.u_stencil_engine.complete_rows;
  assign tile_release = monviso_tb.dut.u_stencil_engine.tile_release;
  assign tile_release_slot = monviso_tb.dut.u_stencil_engine.tile_release_slot;

  // STENCIL SIGNALS
  logic              issue_beat;
  logic              credit_available;
  logic [4:0]        beat;
  logic signed [6:0] row;
  logic [5:0]        tile_x;
  logic [7:0]        tile_y;
  logic [1:0]        slot;
  logic [5:0]        width_tiles;

  assign issue_beat = monviso_tb.dut.u_stencil_engine.stencil_ctrl.issue_beat;
  assign credit_available = monviso_tb.dut.u_stencil_engine.stencil_ctrl.credit_available;
  assign beat = monviso_tb.dut.u_stencil_engine.stencil_ctrl.beat;
  assign row = monviso_tb.dut.u_stencil_engine.stencil_ctrl.row;
  assign tile_x = monviso_tb.dut.u_stencil_engine.stencil_ctrl.tile_x;
  assign tile_y = monviso_tb.dut.u_stencil_engine.stencil_ctrl.tile_y;
  assign slot = monviso_tb.dut.u_stencil_engine.stencil_ctrl.slot;
  assign width_tiles = monviso_tb.dut.u_stencil_engine.stencil_ctrl.cfg_width_tiles;

  // START HANDSHAKE SIGNALS
  logic hclk;
  logic hresetn;
  logic start_ack_seen;                   // synchronized start acknowledge on hclk
  logic engine_reset_seen;

  assign hclk = monviso_tb.hclk;
  assign hresetn = monviso_tb.hresetn;
  assign start_ack_seen = monviso_tb.dut.u_control.registers.start_ack_sync;
  assign engine_reset_seen = monviso_tb.dut.u_control.registers.engine_reset_sync;

  function automatic void report(string message);
    monviso_tb.fail({"probe: ", message});
  endfunction

  function automatic string bank_list(logic [7:0] banks);
    string text;
    text = "";
    for (int b = 0; b < 8; b++) begin
      if (banks[b]) text = {text, $sformatf(" %0d", b)};
    end
    return (text == "") ? " none" : text;
  endfunction

  // MODELLED FRAME
  // The pixels of the modelled frame, in the bank word format: pixel i of a word in bits 12i+11:12i.
  function automatic logic [47:0] model_word(int tile, int tile_row, int word);
    frame_config_t settings;
    int width;
    int y;
    int x;
    logic [47:0] data;
    settings = monviso_tb.reference_settings;
    width = 64 * int'(settings.width_tiles);
    y = 32 * (tile / int'(settings.width_tiles)) + tile_row;
    x = 64 * (tile % int'(settings.width_tiles)) + 4 * word;
    for (int i = 0; i < 4; i++) data[12 * i +: 12] = monviso_tb.frame_pixels[y * width + x + i];
    return data;
  endfunction

  // WRITE BUFFER MODEL
  // Entries in arrival order. Port 0 takes the oldest entry whose bank the stencil does not read
  // in the next cycle, port 1 the oldest other such entry in another bank.
  typedef struct {
    logic [7:0]  banks;
    logic [7:0]  address;
    logic [47:0] data;
  } entry_t;

  entry_t entries [$];
  int accepted_words;
  int slot_tile [4];                      // tile that reconstruction writes into each slot
  int deepest;

  function automatic void check_port(string name, int index, logic [7:0] banks, logic [7:0] address,
                                     logic [47:0] data);
    if (index < 0) begin
      if (banks != 8'd0) report($sformatf("write port %s writes bank%s with no word eligible", name, bank_list(banks)));
    end else if (banks != entries[index].banks || address != entries[index].address || data != entries[index].data) begin
      report($sformatf("write port %s writes bank%s address %h, the oldest eligible word is for bank%s address %h",
                       name, bank_list(banks), address, bank_list(entries[index].banks), entries[index].address));
    end
  endfunction

  always @(posedge clk) begin
    if (engine_reset || frame_start) begin
      entries.delete();
      accepted_words = 0;
      for (int s = 0; s < 4; s++) slot_tile[s] = -1;
    end else begin
      int first;
      int second;
      entry_t word;

      // picks of this cycle
      first = -1;
      second = -1;
      foreach (entries[i]) begin
        if ((entries[i].banks & read_banks) == 8'd0) begin
          if (first < 0) first = i;
          else if (second < 0 && (entries[i].banks & entries[first].banks) == 8'd0) second = i;
        end
      end
      check_port("0", first, port0_banks, port0_address, port0_data);
      check_port("1", second, port1_banks, port1_address, port1_data);
      if (second >= 0) entries.delete(second);
      if (first >= 0) entries.delete(first);

      // word accepted from reconstruction
      if (rw_valid && rw_ready) begin
        word.banks = 8'(1) << 3'(rw_row[2:0] + rw_word[2:0]);
        word.address = {rw_slot, rw_row, rw_word[3]};
        word.data = rw_data;
        entries.push_back(word);
        if (entries.size() > 8) report("word accepted with eight words already in the write buffer");
        if (entries.size() > deepest) deepest = entries.size();
        if ((accepted_words / WORDS) % 4 != int'(rw_slot)) begin
          report($sformatf("word %0d of the frame goes to slot %0d", accepted_words, rw_slot));
        end
        slot_tile[rw_slot] = accepted_words / WORDS;
        accepted_words++;
      end
    end
  end

  // BANK WRITES AND READS
  // Every word is written with the modelled pixels of the tile that reconstruction has in its
  // slot, and every stencil read finds the word of the tile it reads. The drained count of each
  // slot follows the block rows whose 64 words the banks hold, from the edge that writes the last.
  int written_tile [8][256];
  int block_row_words [4][8];
  int drained [4];
  int released_tiles;
  int bank_writes;
  int bank_reads;

  function automatic int tile_read(int read_slot);
    for (int tile = released_tiles; tile < released_tiles + 4; tile++) begin
      if (tile % 4 == read_slot) return tile;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (engine_reset || frame_start) begin
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 256; a++) written_tile[b][a] = -1;
      end
      for (int s = 0; s < 4; s++) begin
        drained[s] = 0;
        for (int n = 0; n < 8; n++) block_row_words[s][n] = 0;
      end
      released_tiles = 0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (complete_rows[4 * s +: 4] != 4'(drained[s])) begin
          report($sformatf("slot %0d counts %0d drained block rows, the banks hold %0d", s, complete_rows[4 * s +: 4],
                           drained[s]));
        end
      end

      for (int b = 0; b < 8; b++) begin
        logic [7:0] address;
        int read_slot;
        int tile_row;
        int word;
        address = bank_address[b];
        read_slot = int'(address[7:6]);
        tile_row = int'(address[5:1]);
        word = ((b - tile_row) % 8 + 8) % 8 + 8 * int'(address[0]);
        if (bank_ce[b] && bank_we[b]) begin
          logic [47:0] data;
          data = bank_port1[b] ? write_data1 : write_data0;
          bank_writes++;
          if (slot_tile[read_slot] < 0) begin
            report($sformatf("bank %0d written in slot %0d before reconstruction used it", b, read_slot));
          end else if (data !== model_word(slot_tile[read_slot], tile_row, word)) begin
            report($sformatf("bank %0d: tile %0d row %0d word %0d written as %h, expected %h", b, slot_tile[read_slot],
                             tile_row, word, data, model_word(slot_tile[read_slot], tile_row, word)));
          end
          written_tile[b][address] = slot_tile[read_slot];
          block_row_words[read_slot][tile_row / 4]++;
        end else if (bank_ce[b]) begin
          bank_reads++;
          if (written_tile[b][address] != tile_read(read_slot)) begin
            report($sformatf("bank %0d read at slot %0d row %0d word %0d for tile %0d (%0d released), which holds tile %0d", b, read_slot,
                             tile_row, word, tile_read(read_slot), released_tiles, written_tile[b][address]));
          end
        end
      end

      for (int s = 0; s < 4; s++) begin
        while (drained[s] < 8 && block_row_words[s][drained[s]] == 64) drained[s]++;
      end
      if (tile_release) begin
        drained[tile_release_slot] = 0;
        for (int n = 0; n < 8; n++) block_row_words[tile_release_slot][n] = 0;
        released_tiles++;
      end
    end
  end

  // ROW SCHEDULE
  // A row issues 15 beats in the first tile column, 17 in the last and 16 elsewhere, one a cycle.
  // Past the line-store rows the stencil waits only for output credit or for its block-row gate.
  // A first-column row may take one cycle of its own for the side-register read of row c+3, and
  // only if that row's block row was not complete in any cycle in which the previous row left
  // its bank free (words 6, 7, 8, 14 and 15, and the idle read cycle of a single column).
  int row_beats;
  int row_beats_due;
  int current_tile;
  logic signed [6:0] current_row;
  logic side_row;
  logic side_read_possible;
  logic side_cycle_used;
  int rows_checked;
  int gate_wait_cycles;
  int side_cycles;
  int late_side_reads;                    // rows whose next block row completed after word 6

  function automatic int row_length(logic [5:0] column, logic [5:0] width);
    if (width == 6'd1) return 16;
    if (column == 6'd0) return 15;
    if (column == width - 6'd1) return 17;
    return 16;
  endfunction

  function automatic int gate_block_row(int centre);
    return (centre + 2 > 31) ? 7 : (centre + 2) / 4;
  endfunction

  // rows that read no line-store patch
  function automatic logic bank_rows_only(logic signed [6:0] centre, logic [7:0] tile_row);
    return (centre >= 7'sd2) || (tile_row == 8'd0);
  endfunction

  always @(posedge clk) begin
    if (engine_reset || frame_start) begin
      row_beats = 0;
      current_tile = -1;
    end else begin
      int tile_number;
      logic [3:0] drained_rows;
      tile_number = int'(tile_y) * int'(width_tiles) + int'(tile_x);
      drained_rows = complete_rows[4 * slot +: 4];

      // cycles without a beat
      if (!issue_beat && current_tile == tile_number && bank_rows_only(row, tile_y)) begin
        if (beat != 5'd0) begin
          if (credit_available) report($sformatf("row %0d waits at beat %0d with output credit", row, beat));
        end else if (row != current_row && drained_rows <= 4'(gate_block_row(int'(row)))) begin
          gate_wait_cycles++;
        end else if (row != current_row && credit_available) begin
          if (!side_row || side_cycle_used || side_read_possible || row > 7'sd29) begin
            report($sformatf("row %0d starts late with output credit and block rows 0 to %0d complete", row,
                             gate_block_row(int'(row))));
          end
          side_cycle_used = 1'b1;
          side_cycles++;
        end
      end

      // beats
      if (issue_beat) begin
        if (beat == 5'd0) begin
          if (row_beats != 0 && row_beats != row_beats_due) begin
            report($sformatf("row %0d of tile %0d issued %0d beats, expected %0d", current_row, current_tile, row_beats,
                             row_beats_due));
          end
          if (current_tile == tile_number) rows_checked++;
          current_row = row;
          current_tile = tile_number;
          row_beats = 0;
          row_beats_due = row_length(tile_x, width_tiles);
          side_row = (tile_x == 6'd0);
          side_read_possible = 1'b0;
          side_cycle_used = 1'b0;
        end
        row_beats++;
        if (side_row && (beat inside {5'd5, 5'd6, 5'd7, 5'd13, 5'd14} || (width_tiles == 6'd1 && beat == 5'd15))
            && drained_rows > 4'(gate_block_row(int'(row) + 1))) begin
          if (!side_read_possible && beat != 5'd5) late_side_reads++;
          side_read_possible = 1'b1;
        end
      end
    end
  end

  // HELD CONFIGURATION WRITES
  // A configuration write after START completes only once the engine's acknowledge has reached
  // hclk, or an engine reset has dropped the start.
  logic config_data_phase = 1'b0;
  logic start_taken = 1'b0;
  int held_writes;

  always @(posedge hclk) begin
    if (!hresetn) begin
      config_data_phase <= 1'b0;
      start_taken <= 1'b0;
    end else begin
      if (monviso_tb.s_ahb_hreadyout === 1'b1) begin
        if (config_data_phase && start_taken) begin
          report("configuration write completed while the start was not yet acknowledged");
        end
        config_data_phase <= monviso_tb.s_ahb_hsel && monviso_tb.s_ahb_htrans[1] && monviso_tb.s_ahb_hwrite
                             && monviso_tb.s_ahb_haddr >= BASE_LOW && monviso_tb.s_ahb_haddr <= KERNEL4;
      end else if (config_data_phase && start_taken) begin
        held_writes++;
      end
      if (monviso_tb.dut.u_control.registers.start_accepted) start_taken <= 1'b1;
      else if (start_ack_seen || engine_reset_seen) start_taken <= 1'b0;
    end
  end

  final begin
    $display("probes: %0d bank writes, %0d bank reads, write buffer up to %0d words, %0d rows checked", bank_writes,
             bank_reads, deepest, rows_checked);
    $display("probes: %0d cycles waiting for block rows, %0d side-register cycles, %0d late side-register reads, %0d held write cycles",
             gate_wait_cycles, side_cycles, late_side_reads, held_writes);
  end

endmodule

// Bound into the bench in RTL simulations only. The netlists and the sign-off's mutated design are
// flat, and the sign-off bench itself must not reach inside the design.
bind monviso_tb monviso_probes probes ();
