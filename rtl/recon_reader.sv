// Fetch-buffer read scheduling for reconstruction, one block every four cycles.
module recon_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,
  input  logic [5:0]  cfg_width_tiles,
  input  logic [7:0]  cfg_height_tiles,
  input  logic [7:0]  fb_rows_written,
  input  logic [7:0]  win_tiles_released,
  input  logic        advance,
  input  logic [1:0]  phase,
  output logic        block_start,          // block read requested this cycle
  output logic        fb_rd_en,
  output logic [5:0]  fb_rd_addr,
  output logic [1:0]  read_lane,            // 64-bit lane of the block in the word
  output logic [7:0]  fb_rows_freed,
  output logic [15:0] recon_blocks_read
);

  logic       active;
  logic [3:0] block_column;
  logic [2:0] block_row;
  logic [4:0] tile_column;
  logic [6:0] tile_row;
  logic [7:0] tile_index;                   // tile number in the frame, wrapping
  logic       read_last_column;

  logic [7:0] row_index;
  logic [7:0] rows_ahead;
  logic [7:0] tiles_ahead;
  logic       row_available;
  logic       slot_available;
  logic       last_column;
  logic       last_tile_column;
  logic       last_tile_row;
  logic       last_block;

  // READ CONDITIONS
  assign row_index = {tile_index[4:0], block_row};
  assign rows_ahead = fb_rows_written - row_index;
  assign row_available = (rows_ahead != 8'd0) && (rows_ahead <= 8'd16);

  assign tiles_ahead = tile_index - win_tiles_released;
  assign slot_available = tiles_ahead < 8'd4;

  assign block_start = active && advance && (phase == 2'd3) && row_available && slot_available;

  // FRAME POSITION
  assign last_column = block_column == 4'd15;
  assign last_tile_column = {1'b0, tile_column} == cfg_width_tiles - 6'd1;
  assign last_tile_row = {1'b0, tile_row} == cfg_height_tiles - 8'd1;
  assign last_block = last_column && (block_row == 3'd7) && last_tile_column && last_tile_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
    end else if (block_start && last_block) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      block_column <= '0;
      block_row <= '0;
      tile_column <= '0;
      tile_row <= '0;
      tile_index <= '0;
    end else if (block_start) begin
      block_column <= block_column + 4'd1;
      if (last_column) begin
        block_row <= block_row + 3'd1;
        if (block_row == 3'd7) begin
          tile_index <= tile_index + 8'd1;
          if (last_tile_column) begin
            tile_column <= '0;
            tile_row <= tile_row + 7'd1;
          end else begin
            tile_column <= tile_column + 5'd1;
          end
        end
      end
    end
  end

  // READ PORT
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      fb_rd_en <= 1'b0;
      fb_rd_addr <= '0;
      read_lane <= '0;
      read_last_column <= 1'b0;
    end else begin
      fb_rd_en <= block_start;
      if (block_start) begin
        fb_rd_addr <= {tile_index[0], block_row, block_column[3:2]};
        read_lane <= block_column[1:0];
        read_last_column <= last_column;
      end
    end
  end

  // FLOW CONTROL COUNTS
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      fb_rows_freed <= '0;
      recon_blocks_read <= '0;
    end else if (fb_rd_en) begin
      recon_blocks_read <= recon_blocks_read + 16'd1;
      if (read_last_column) begin
        fb_rows_freed <= fb_rows_freed + 8'd1;
      end
    end
  end

endmodule
