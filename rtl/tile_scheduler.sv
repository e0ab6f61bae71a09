// Drained block rows per bank slot and the count of tiles released back to reconstruction.
module tile_scheduler (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_start,

  input  logic        row_complete,
  input  logic [1:0]  row_complete_slot,
  input  logic        tile_release,
  input  logic [1:0]  tile_release_slot,
  input  logic [15:0] recon_blocks_read,

  output logic [15:0] complete_rows,       // four 4-bit counts, slot s in bits 4s+3:4s
  output logic [7:0]  win_tiles_released,

  // stencil reads in the next cycle, checked against the counts
  input  logic        main_check,
  input  logic [1:0]  main_check_slot,
  input  logic [2:0]  main_check_block_row,
  input  logic        extra_check,
  input  logic [1:0]  extra_check_slot,
  input  logic [2:0]  extra_check_block_row
);

  logic [3:0] count [4];

  // BLOCK ROW COUNTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst || frame_start) begin
        count[s] <= '0;
      end else if (tile_release && tile_release_slot == 2'(s)) begin
        count[s] <= '0;
      end else if (row_complete && row_complete_slot == 2'(s)) begin
        count[s] <= count[s] + 4'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      complete_rows[4 * s +: 4] = count[s];
    end
  end

  // RELEASED TILES
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      win_tiles_released <= '0;
    end else if (tile_release) begin
      win_tiles_released <= win_tiles_released + 8'd1;
    end
  end

  // ASSERTIONS
  // The drained count is checked against the blocks reconstruction has read: a block row
  // can only drain after its sixteen blocks left the fetch buffer, and without bank
  // conflicts it drains within the reconstruction bound of 24 cycles plus the 9 cycles a
  // conflict may add.
  localparam int DRAIN_LIMIT = 34;

  logic [15:0] drained_rows;
  logic [5:0]  drain_wait;
  logic [15:0] blocks_ahead;

  assign blocks_ahead = recon_blocks_read - {drained_rows[11:0], 4'd0};

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      drained_rows <= '0;
      drain_wait <= '0;
    end else begin
      if (row_complete) begin
        drained_rows <= drained_rows + 16'd1;
      end
      if (row_complete || blocks_ahead < 16'd16) begin
        drain_wait <= '0;
      end else if (drain_wait != 6'h3F) begin
        drain_wait <= drain_wait + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !frame_start) begin
      assert (!(row_complete && blocks_ahead < 16'd16))
        else $error("block row drained before reconstruction read its blocks");
      assert (drain_wait <= 6'(DRAIN_LIMIT))
        else $error("block row not drained %0d cycles after its blocks were read", DRAIN_LIMIT);
      assert (!(main_check && count[main_check_slot] <= 4'(main_check_block_row)))
        else $error("stencil reads slot %0d block row %0d before it is complete", main_check_slot, main_check_block_row);
      assert (!(extra_check && count[extra_check_slot] <= 4'(extra_check_block_row)))
        else $error("stencil prefetch reads slot %0d block row %0d before it is complete", extra_check_slot, extra_check_block_row);
      for (int s = 0; s < 4; s++) begin
        assert (count[s] <= 4'd8)
          else $error("slot %0d counts more than eight block rows", s);
      end
    end
  end

endmodule
