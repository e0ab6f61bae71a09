// Issues window reads and stencil beats tile by tile, row by row, and carries their control down the pipeline.
module stencil_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,
  input  logic [5:0]   cfg_width_tiles,
  input  logic [7:0]   cfg_height_tiles,
  input  logic [15:0]  complete_rows,      // drained block rows per bank slot
  input  logic         credit_available,   // output FIFO can take one more beat

  // ISSUE STAGE
  output logic         issue_beat,
  output logic         line_read,          // line-store read, registered at the macro
  output logic [8:0]   line_read_patch,
  output logic [1:0]   line_read_align,

  // STAGE 1, bank reads of the next cycle
  output logic [7:0]   bank_read,
  output logic [63:0]  bank_read_address,
  output logic [44:0]  slot_select,        // slot i in bits 9i+8:9i, bit 8 = line store
  output logic [7:0]   prefetch_select,
  output logic         main_check,
  output logic [1:0]   main_check_slot,
  output logic [2:0]   main_check_block_row,
  output logic         extra_check,
  output logic [1:0]   extra_check_slot,
  output logic [2:0]   extra_check_block_row,

  // STAGE 3
  output logic         tile_release,
  output logic [1:0]   tile_release_slot,

  // STAGE 4, window and lanes
  output logic         lane_beat,
  output logic         lane_first_beat,
  output logic         lane_side_mode,
  output logic         lane_edge,
  output logic         lane_last,
  output logic         lane_user,
  output logic         lane_frame_last,
  output logic         side_load,
  output logic         capture_top,
  output logic [5:0]   capture_index,
  output logic [3:0]   capture_bottom,
  output logic         capture_alternate,
  output logic         seam_load,
  output logic [5:0]   seam_base,
  output logic         seam_low_clamp,
  output logic         line_write_first,   // patch 0 from the side register

  // STAGE 5, line-store write from the window registers
  output logic         line_write,
  output logic [8:0]   line_write_patch
);

  // FRAME POSITION
  logic              active;
  logic [5:0]        tile_x;
  logic [7:0]        tile_y;
  logic [1:0]        slot;
  logic signed [6:0] row;
  logic [4:0]        beat;
  logic              side_ok;              // side register holds word 0 of this row's rows
  logic              prefetch_done;        // next row's new side row already requested

  logic              first_col;
  logic              last_col;
  logic              single;
  logic              first_tile_row;
  logic              last_tile_row;
  logic              last_tile;
  logic              side_mode;
  logic signed [6:0] row_first;
  logic signed [6:0] row_last;
  logic [4:0]        last_beat;
  logic [4:0]        word;
  logic              has_read;
  logic              right_edge;
  logic              row_start;
  logic              at_row_last;
  logic [3:0]        slot_count;
  logic [1:0]        next_slot;
  logic [3:0]        next_slot_count;
  logic              gate_row;
  logic              gate_next_row;
  logic              gate_next_tile;
  logic              prefetch_needed;
  logic [2:0]        next_new_bank;        // bank of word 0 of row + 3

  assign first_col = (tile_x == 6'd0);
  assign last_col = (tile_x == cfg_width_tiles - 6'd1);
  assign single = (cfg_width_tiles == 6'd1);
  assign first_tile_row = (tile_y == 8'd0);
  assign last_tile_row = (tile_y == cfg_height_tiles - 8'd1);
  assign last_tile = last_col && last_tile_row;
  assign side_mode = first_col;
  assign row_first = first_tile_row ? 7'sd0 : -7'sd2;
  assign row_last = last_tile_row ? 7'sd31 : 7'sd29;
  assign last_beat = single ? 5'd15 : (first_col ? 5'd14 : (last_col ? 5'd16 : 5'd15));
  assign word = side_mode ? beat + 5'd1 : beat;
  assign has_read = !word[4];
  assign right_edge = word[4];
  assign row_start = (beat == 5'd0);
  assign at_row_last = (row == row_last);

  // BLOCK ROW GATE
  // Output row c may start once block rows 0 to min((c + 2) div 4, 7) of its tile are drained.
  function automatic logic [2:0] gate_block_row(input logic signed [6:0] centre);
    logic signed [6:0] below;
    below = centre + 7'sd2;
    if (below > 7'sd31) begin
      return 3'd7;
    end
    return below[4:2];
  endfunction

  // Counts are selected by a case on the two-bit slot, so every index is a constant
  function automatic logic [3:0] slot_rows(input logic [15:0] counts, input logic [1:0] index);
    case (index)
      2'd0: return counts[3:0];
      2'd1: return counts[7:4];
      2'd2: return counts[11:8];
      default: return counts[15:12];
    endcase
  endfunction

  assign slot_count = slot_rows(complete_rows, slot);
  assign next_slot = slot + 2'd1;
  assign next_slot_count = slot_rows(complete_rows, next_slot);
  // The frame's first tile starts only once the first three tiles (or all, in a smaller
  // frame) are drained. The first tile row's 30-row tiles run faster than reconstruction
  // and use up to two tiles of that lead, so the stencil still never waits in the tile rows
  // that follow and keeps its own 15, 16 and 17 cycle rows.
  logic [1:0] lead_slot;
  logic [3:0] lead_count;

  assign lead_slot = (single && cfg_height_tiles == 8'd1) ? 2'd0 : (((cfg_width_tiles == 6'd2 && cfg_height_tiles == 8'd1) || (single && cfg_height_tiles == 8'd2)) ? 2'd1 : 2'd2);
  assign lead_count = slot_rows(complete_rows, lead_slot);
  assign gate_row = (slot_count > {1'b0, gate_block_row(row)}) && !(first_col && first_tile_row && lead_count != 4'd8);
  assign gate_next_row = (slot_count > {1'b0, gate_block_row(row + 7'sd1)});
  assign gate_next_tile = (next_slot_count != 4'd0);
  assign prefetch_needed = (row + 7'sd3 <= 7'sd31);
  assign next_new_bank = row[2:0] + 3'd3;

  // ROW CLAMP
  function automatic logic signed [6:0] clamp_row(input logic signed [6:0] position, input logic low, input logic high);
    if (low && position < 7'sd0) begin
      return 7'sd0;
    end
    if (high && position > 7'sd31) begin
      return 7'sd31;
    end
    return position;
  endfunction

  // READ PLANS
  // Each slot reads either a bank (one-hot bank, address) or the line store.
  // Bank fields are written through a compare with every bank index, not through a
  // variable part-select. Synthesis writes such a target as a select at a negative offset,
  // which the simulator reads as zero for every bank but bank 0.
  logic [44:0]       main_select;
  logic [63:0]       main_address;
  logic [7:0]        main_banks;
  logic              main_line;
  logic              main_any_bank;
  logic [2:0]        main_top_block;
  logic [44:0]       load_select;
  logic [63:0]       load_address;
  logic [7:0]        load_banks;
  logic              load_line;
  logic              load_any_bank;
  logic [2:0]        load_top_block;
  logic signed [6:0] position;
  logic signed [6:0] load_position;
  logic [2:0]        bank_index;

  logic              load_next;            // a merged load targets the next tile
  logic [1:0]        load_slot;
  logic              load_low;
  logic              load_high;
  logic signed [6:0] load_row;

  assign load_slot = load_next ? next_slot : slot;
  assign load_low = load_next ? 1'b0 : first_tile_row;
  assign load_high = load_next ? (tile_y + 8'd1 == cfg_height_tiles - 8'd1) : last_tile_row;
  assign load_row = load_next ? -7'sd2 : row_first;

  always_comb begin
    main_select = '0;
    main_address = '0;
    main_banks = '0;
    main_line = 1'b0;
    main_any_bank = 1'b0;
    main_top_block = '0;
    position = '0;
    bank_index = '0;
    for (int i = 0; i < 5; i++) begin
      position = clamp_row(row - 7'sd2 + 7'(i), first_tile_row, last_tile_row);
      if (position < 7'sd0) begin
        main_select[9 * i + 8] = 1'b1;
        main_line = 1'b1;
      end else begin
        bank_index = position[2:0] + word[2:0];
        for (int b = 0; b < 8; b++) begin
          if (bank_index == 3'(b)) begin
            main_select[9 * i + b] = 1'b1;
            main_banks[b] = 1'b1;
            main_address[8 * b +: 8] = {slot, position[4:0], word[3]};
          end
        end
        main_any_bank = 1'b1;
        main_top_block = position[4:2];
      end
    end
  end

  always_comb begin
    load_select = '0;
    load_address = '0;
    load_banks = '0;
    load_line = 1'b0;
    load_any_bank = 1'b0;
    load_top_block = '0;
    load_position = '0;
    for (int i = 0; i < 4; i++) begin
      load_position = clamp_row(load_row - 7'sd2 + 7'(i), load_low, load_high);
      if (load_position < 7'sd0) begin
        load_select[9 * i + 8] = 1'b1;
        load_line = 1'b1;
      end else begin
        for (int b = 0; b < 8; b++) begin
          if (load_position[2:0] == 3'(b)) begin
            load_select[9 * i + b] = 1'b1;
            load_banks[b] = 1'b1;
            load_address[8 * b +: 8] = {load_slot, load_position[4:0], 1'b0};
          end
        end
        load_any_bank = 1'b1;
        load_top_block = load_position[4:2];
      end
    end
  end

  // PREFETCH PATH
  // Word 0 of one row goes to the prefetch register: the bottom row of a load, the next
  // row's new row during a first-column row, or the current row's when that was missed.
  logic              prefetch_in_row;
  logic              prefetch_alone;
  logic              load_issue;
  logic signed [6:0] prefetch_row;
  logic [1:0]        prefetch_slot;

  always_comb begin
    if (load_issue) begin
      prefetch_row = clamp_row(load_row + 7'sd2, load_low, load_high);
      prefetch_slot = load_slot;
    end else if (prefetch_alone) begin
      prefetch_row = row + 7'sd2;
      prefetch_slot = slot;
    end else begin
      prefetch_row = row + 7'sd3;
      prefetch_slot = slot;
    end
  end

  // LINE-STORE CONFLICTS
  // A read and a write of one store may not reach its pins in the same cycle.
  logic       write_first_stage4;
  logic       write_stage5;
  logic       write_store_stage5;
  logic [1:0] store_busy;

  assign store_busy[0] = write_first_stage4 || (write_stage5 && !write_store_stage5);
  assign store_busy[1] = write_stage5 && write_store_stage5;

  // ISSUE
  logic beat_allowed;
  logic load_allowed;

  always_comb begin
    issue_beat = 1'b0;
    prefetch_in_row = 1'b0;
    prefetch_alone = 1'b0;
    load_issue = 1'b0;
    load_next = 1'b0;
    beat_allowed = 1'b0;
    load_allowed = 1'b0;
    if (active) begin
      if (side_mode && row_start && !side_ok) begin
        if (row == row_first) begin
          load_allowed = gate_row && !(first_tile_row == 1'b0 && store_busy[0]);
          load_issue = load_allowed;
        end else begin
          prefetch_alone = gate_row;
        end
      end else begin
        beat_allowed = credit_available && (!row_start || gate_row) && !(has_read && main_line && (word[0] ? store_busy[1] : store_busy[0]));
        issue_beat = beat_allowed;
        if (beat_allowed && side_mode && !prefetch_done && beat >= 5'd6 && !at_row_last && prefetch_needed && gate_next_row && !(has_read && (|(main_banks & (8'd1 << next_new_bank))))) begin
          prefetch_in_row = 1'b1;
        end
        if (beat_allowed && right_edge && at_row_last && last_col && !last_tile && gate_next_tile && !store_busy[0]) begin
          load_next = 1'b1;
          load_issue = 1'b1;
        end
      end
    end
  end

  // LINE-STORE READ REQUEST
  always_comb begin
    line_read = 1'b0;
    line_read_patch = '0;
    line_read_align = '0;
    if (issue_beat && has_read && main_line) begin
      line_read = 1'b1;
      line_read_patch = {tile_x[4:0], word[3:0]};
      line_read_align = 2'(row + 7'sd2);
    end else if (load_issue && load_line) begin
      line_read = 1'b1;
      line_read_patch = '0;
      line_read_align = 2'd0;
    end
  end

  // POSITION UPDATE
  logic side_ok_next_row;

  assign side_ok_next_row = prefetch_done || prefetch_in_row || !prefetch_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      tile_x <= '0;
      tile_y <= '0;
      slot <= '0;
      row <= '0;
      beat <= '0;
      side_ok <= 1'b0;
      prefetch_done <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
      tile_x <= '0;
      tile_y <= '0;
      slot <= '0;
      row <= '0;
      beat <= '0;
      side_ok <= 1'b0;
      prefetch_done <= 1'b0;
    end else begin
      if (load_issue && !load_next) begin
        side_ok <= 1'b1;
      end
      if (prefetch_alone) begin
        side_ok <= 1'b1;
      end
      if (prefetch_in_row) begin
        prefetch_done <= 1'b1;
      end
      if (issue_beat) begin
        if (beat != last_beat) begin
          beat <= beat + 5'd1;
        end else if (!at_row_last) begin
          beat <= '0;
          row <= row + 7'sd1;
          side_ok <= side_ok_next_row;
          prefetch_done <= 1'b0;
        end else begin
          beat <= '0;
          side_ok <= load_next;
          prefetch_done <= 1'b0;
          slot <= slot + 2'd1;
          if (last_tile) begin
            active <= 1'b0;
          end else if (last_col) begin
            tile_x <= '0;
            tile_y <= tile_y + 8'd1;
            row <= -7'sd2;
          end else begin
            tile_x <= tile_x + 6'd1;
            row <= row_first;
          end
        end
      end
    end
  end

  // STAGE 1 READS
  logic use_main;
  logic use_prefetch;

  assign use_main = issue_beat && has_read;
  assign use_prefetch = load_issue || prefetch_alone || prefetch_in_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= '0;
      slot_select <= '0;
      prefetch_select <= '0;
      main_check <= 1'b0;
      extra_check <= 1'b0;
    end else begin
      bank_read <= (use_main ? main_banks : 8'd0) | (load_issue ? load_banks : 8'd0) | (use_prefetch ? 8'(1) << prefetch_row[2:0] : 8'd0);
      slot_select <= use_main ? main_select : (load_issue ? load_select : 45'd0);
      prefetch_select <= use_prefetch ? 8'(1) << prefetch_row[2:0] : 8'd0;
      main_check <= (use_main && main_any_bank) || (load_issue && load_any_bank);
      extra_check <= use_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (use_prefetch && prefetch_row[2:0] == 3'(b)) begin
        bank_read_address[8 * b +: 8] <= {prefetch_slot, prefetch_row[4:0], 1'b0};
      end else if (use_main) begin
        bank_read_address[8 * b +: 8] <= main_address[8 * b +: 8];
      end else begin
        bank_read_address[8 * b +: 8] <= load_address[8 * b +: 8];
      end
    end
    main_check_slot <= use_main ? slot : load_slot;
    main_check_block_row <= use_main ? main_top_block : load_top_block;
    extra_check_slot <= prefetch_slot;
    extra_check_block_row <= prefetch_row[4:2];
  end

  // TOKEN PIPELINE
  localparam int TOKEN_BITS = 41;

  logic [TOKEN_BITS-1:0] token;
  logic [TOKEN_BITS-1:0] token_stage [1:5];
  logic                  capture_enable;
  logic                  top_enable;
  logic [3:0]            bottom_mask;
  logic                  bottom_alternate;
  logic signed [6:0]     seam_next_row;
  logic                  seam_needed;
  logic                  line_write_row;

  // Seam rows are captured for the next tile of the same tile row, from the beat that
  // holds word 15: the top window row always, the lower rows on the tile's last row.
  assign capture_enable = issue_beat && has_read && (word[3:0] == 4'd15) && !last_col;
  assign top_enable = capture_enable && !(first_tile_row && row < 7'sd2);
  assign bottom_mask = (capture_enable && at_row_last && row == 7'sd29) ? 4'b1111 : ((capture_enable && at_row_last && row == 7'sd31) ? 4'b1100 : 4'b0000);
  assign bottom_alternate = (row == 7'sd31);
  assign seam_next_row = at_row_last ? row_first : row + 7'sd1;
  assign seam_needed = issue_beat && row_start && (at_row_last ? !last_col : !first_col);
  assign line_write_row = (row == 7'sd29) && !last_tile_row;

  assign token = {
    issue_beat,                                                   // 40 beat
    row_start,                                                    // 39 first beat of a row
    side_mode,                                                    // 38
    right_edge,                                                         // 37
    issue_beat && at_row_last && beat == last_beat,               // 36 last beat of the tile
    issue_beat && row_start && first_col && first_tile_row && row == row_first, // 35 first beat of the frame
    issue_beat && at_row_last && beat == last_beat && last_tile,  // 34 last beat of the frame
    load_issue,                                                   // 33 side load
    top_enable,                                                   // 32
    6'(row + 7'sd2),                                              // 31:26 top capture seam row
    bottom_mask,                                                  // 25:22
    bottom_alternate,                                             // 21
    seam_needed,                                                  // 20
    6'(seam_next_row + 7'sd2),                                    // 19:14
    first_tile_row,                                               // 13
    issue_beat && side_mode && row_start && line_write_row,       // 12 patch 0 from the side register
    issue_beat && has_read && line_write_row,                     // 11 patch from the window registers
    {tile_x[4:0], word[3:0]},                                     // 10:2 patch
    issue_beat && has_read && at_row_last && word[3:0] == 4'd15,  // 1 tile release
    1'b0                                                          // 0 spare
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 5; s++) begin
        token_stage[s] <= '0;
      end
    end else begin
      token_stage[1] <= token;
      for (int s = 2; s <= 5; s++) begin
        token_stage[s] <= token_stage[s - 1];
      end
    end
  end

  // Slot of a token: tiles advance in order, so the slot three stages back is tracked
  // with the release itself.
  logic [1:0] release_slot_stage [1:3];

  always_ff @(posedge clk) begin
    release_slot_stage[1] <= slot;
    release_slot_stage[2] <= release_slot_stage[1];
    release_slot_stage[3] <= release_slot_stage[2];
  end

  assign tile_release = token_stage[3][1];
  assign tile_release_slot = release_slot_stage[3];

  assign lane_beat = token_stage[4][40];
  assign lane_first_beat = token_stage[4][39];
  assign lane_side_mode = token_stage[4][38];
  assign lane_edge = token_stage[4][37];
  assign lane_last = token_stage[4][36];
  assign lane_user = token_stage[4][35];
  assign lane_frame_last = token_stage[4][34];
  assign side_load = token_stage[4][33];
  assign capture_top = token_stage[4][32];
  assign capture_index = token_stage[4][31:26];
  assign capture_bottom = token_stage[4][25:22];
  assign capture_alternate = token_stage[4][21];
  assign seam_load = token_stage[4][20];
  assign seam_base = token_stage[4][19:14];
  assign seam_low_clamp = token_stage[4][13];
  assign line_write_first = token_stage[4][12];
  assign line_write = token_stage[5][11];
  assign line_write_patch = token_stage[5][10:2];

  assign write_first_stage4 = token_stage[4][12];
  assign write_stage5 = token_stage[5][11];
  assign write_store_stage5 = token_stage[5][2];

  // ASSERTIONS
  logic [7:0] slot_banks;
  logic [7:0] slot_address;

  assign slot_banks = (use_main ? main_banks : 8'd0) | (load_issue ? load_banks : 8'd0);
  assign slot_address = use_main ? main_address[8 * prefetch_row[2:0] +: 8] : load_address[8 * prefetch_row[2:0] +: 8];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(use_prefetch && (prefetch_row < 7'sd0 || prefetch_row > 7'sd31)))
        else $error("prefetch of a row outside the tile");
      assert (!(use_prefetch && slot_banks[prefetch_row[2:0]] && slot_address != {prefetch_slot, prefetch_row[4:0], 1'b0}))
        else $error("prefetch and window read address one bank");
      assert (!(use_main && load_issue))
        else $error("side load issued with a window read");
    end
  end

endmodule
