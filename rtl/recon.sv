// Block reconstruction from the fetch buffer into 4-pixel row words for the window.
module recon (
  input  logic         clk,
  input  logic         rst,
  input  logic         frame_start,
  input  logic [5:0]   cfg_width_tiles,
  input  logic [7:0]   cfg_height_tiles,
  input  logic [7:0]   fb_rows_written,
  output logic         fb_rd_en,
  output logic [5:0]   fb_rd_addr,
  input  logic [255:0] fb_rd_data,
  output logic [7:0]   fb_rows_freed,
  input  logic [7:0]   win_tiles_released,
  output logic         rw_valid,
  input  logic         rw_ready,
  output logic [1:0]   rw_slot,
  output logic [4:0]   rw_row,
  output logic [3:0]   rw_word,
  output logic [47:0]  rw_data,
  output logic         rw_last_in_block_row,
  output logic [15:0]  recon_blocks_read
);

  // Cycles from the fetch-buffer read to the block's last row word on rw_*
  localparam int RECON_LATENCY = 13;

  logic        advance;
  logic [1:0]  phase;                       // column and row index of the 4-cycle block schedule
  logic        block_start;
  logic [3:0]  block_valid;                 // blocks started 0 to 3 schedules ago
  logic [1:0]  read_lane;

  logic        column_dc;
  logic [11:0] field_row0;
  logic [5:0]  field_row1;
  logic [3:0]  field_row2;
  logic [2:0]  field_row3;
  logic [8:0]  step;

  logic signed [16:0] coefficient_row0;
  logic signed [14:0] coefficient_row1;
  logic signed [11:0] coefficient_row2;
  logic signed [10:0] coefficient_row3;
  logic [47:0] row_pixels;

  logic        row_valid;
  logic [1:0]  row_in_block;
  logic [3:0]  out_column;
  logic [2:0]  out_block_row;
  logic [1:0]  out_slot;

  // PIPELINE CONTROL
  // A block is read after phase 3. Its columns are unpacked in phases 2, 3, 0
  // and 1, enter the transpose in phases 0 to 3 and leave it as rows 0 to 3 one
  // schedule later. Every stage after the read-data capture holds while the row
  // word is refused.
  assign advance = rw_ready || !rw_valid;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      phase <= '0;
      block_valid <= '0;
    end else if (advance) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        block_valid <= {block_valid[2:0], block_start};
      end
    end
  end

  // UNITS
  recon_reader reader (
    .clk                (clk),
    .rst                (rst),
    .frame_start        (frame_start),
    .cfg_width_tiles    (cfg_width_tiles),
    .cfg_height_tiles   (cfg_height_tiles),
    .fb_rows_written    (fb_rows_written),
    .win_tiles_released (win_tiles_released),
    .advance            (advance),
    .phase              (phase),
    .block_start        (block_start),
    .fb_rd_en           (fb_rd_en),
    .fb_rd_addr         (fb_rd_addr),
    .read_lane          (read_lane),
    .fb_rows_freed      (fb_rows_freed),
    .recon_blocks_read  (recon_blocks_read)
  );

  recon_unpack unpack (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .phase      (phase),
    .fb_rd_en   (fb_rd_en),
    .read_lane  (read_lane),
    .fb_rd_data (fb_rd_data),
    .column_dc  (column_dc),
    .field_row0 (field_row0),
    .field_row1 (field_row1),
    .field_row2 (field_row2),
    .field_row3 (field_row3),
    .step       (step)
  );

  recon_dequant dequant (
    .clk              (clk),
    .advance          (advance),
    .column_dc        (column_dc),
    .field_row0       (field_row0),
    .field_row1       (field_row1),
    .field_row2       (field_row2),
    .field_row3       (field_row3),
    .step             (step),
    .coefficient_row0 (coefficient_row0),
    .coefficient_row1 (coefficient_row1),
    .coefficient_row2 (coefficient_row2),
    .coefficient_row3 (coefficient_row3)
  );

  recon_transform transform (
    .clk              (clk),
    .rst              (rst),
    .frame_start      (frame_start),
    .advance          (advance),
    .phase            (phase),
    .coefficient_row0 (coefficient_row0),
    .coefficient_row1 (coefficient_row1),
    .coefficient_row2 (coefficient_row2),
    .coefficient_row3 (coefficient_row3),
    .row_pixels       (row_pixels)
  );

  // ROW WORD OUTPUT
  // Row u of a block leaves in phase u + 1, so row 3 belongs to the block one
  // schedule older than rows 0 to 2.
  assign row_in_block = phase - 2'd1;
  assign row_valid = (phase == 2'd0) ? block_valid[3] : block_valid[2];

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      out_column <= '0;
      out_block_row <= '0;
      out_slot <= '0;
    end else if (advance && row_valid && (row_in_block == 2'd3)) begin
      out_column <= out_column + 4'd1;
      if (out_column == 4'd15) begin
        out_block_row <= out_block_row + 3'd1;
        if (out_block_row == 3'd7) begin
          out_slot <= out_slot + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      rw_valid <= 1'b0;
      rw_slot <= '0;
      rw_row <= '0;
      rw_word <= '0;
      rw_last_in_block_row <= 1'b0;
    end else if (advance) begin
      rw_valid <= row_valid;
      rw_slot <= out_slot;
      rw_row <= {out_block_row, row_in_block};
      rw_word <= out_column;
      rw_last_in_block_row <= (row_in_block == 2'd3) && (out_column == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rw_data <= row_pixels;
    end
  end

  // LATENCY CHECK
  // Bit k is set k cycles after a read while no row word has been refused since.
  logic [RECON_LATENCY:1] clean_read;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      clean_read <= '0;
    end else begin
      clean_read <= {clean_read[RECON_LATENCY-1:1] & {(RECON_LATENCY - 1){advance}}, fb_rd_en && advance};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && clean_read[RECON_LATENCY]) begin
      assert (rw_valid && (rw_row[1:0] == 2'd3))
        else $error("reconstruction latency differs from RECON_LATENCY");
    end
  end

  initial begin
    assert (RECON_LATENCY <= 18)
      else $error("reconstruction latency above its budget");
  end

endmodule
