// Window access, tile scheduling, stencil lanes and the output stream of the engine.
module stencil_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [5:0]   cfg_width_tiles,
  input  logic [7:0]   cfg_height_tiles,
  input  logic [107:0] cfg_kernel,

  input  logic         rw_valid,
  output logic         rw_ready,
  input  logic [1:0]   rw_slot,
  input  logic [4:0]   rw_row,
  input  logic [3:0]   rw_word,
  input  logic [47:0]  rw_data,
  input  logic         rw_last_in_block_row,
  input  logic [15:0]  recon_blocks_read,
  output logic [7:0]   win_tiles_released,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,
  output logic         frame_done
);

  // SCHEDULER
  logic        row_complete;
  logic [1:0]  row_complete_slot;
  logic        tile_release;
  logic [1:0]  tile_release_slot;
  logic [15:0] complete_rows;
  logic        main_check;
  logic [1:0]  main_check_slot;
  logic [2:0]  main_check_block_row;
  logic        extra_check;
  logic [1:0]  extra_check_slot;
  logic [2:0]  extra_check_block_row;

  tile_scheduler tile_scheduler (
    .clk                   (clk),
    .rst                   (rst),
    .frame_start           (frame_start),
    .row_complete          (row_complete),
    .row_complete_slot     (row_complete_slot),
    .tile_release          (tile_release),
    .tile_release_slot     (tile_release_slot),
    .recon_blocks_read     (recon_blocks_read),
    .complete_rows         (complete_rows),
    .win_tiles_released    (win_tiles_released),
    .main_check            (main_check),
    .main_check_slot       (main_check_slot),
    .main_check_block_row  (main_check_block_row),
    .extra_check           (extra_check),
    .extra_check_slot      (extra_check_slot),
    .extra_check_block_row (extra_check_block_row)
  );

  // STENCIL CONTROL
  logic         credit_available;
  logic         issue_beat;
  logic         line_read;
  logic [8:0]   line_read_patch;
  logic [1:0]   line_read_align;
  logic [7:0]   bank_read;
  logic [63:0]  bank_read_address;
  logic [44:0]  slot_select;
  logic [7:0]   prefetch_select;
  logic         lane_beat;
  logic         lane_first_beat;
  logic         lane_side_mode;
  logic         lane_edge;
  logic         lane_last;
  logic         lane_user;
  logic         lane_frame_last;
  logic         side_load;
  logic         capture_top;
  logic [5:0]   capture_index;
  logic [3:0]   capture_bottom;
  logic         capture_alternate;
  logic         seam_load;
  logic [5:0]   seam_base;
  logic         seam_low_clamp;
  logic         line_write_first;
  logic         line_write;
  logic [8:0]   line_write_patch;

  stencil_ctrl stencil_ctrl (
    .clk                   (clk),
    .rst                   (rst),
    .frame_start           (frame_start),
    .cfg_width_tiles       (cfg_width_tiles),
    .cfg_height_tiles      (cfg_height_tiles),
    .complete_rows         (complete_rows),
    .credit_available      (credit_available),
    .issue_beat            (issue_beat),
    .line_read             (line_read),
    .line_read_patch       (line_read_patch),
    .line_read_align       (line_read_align),
    .bank_read             (bank_read),
    .bank_read_address     (bank_read_address),
    .slot_select           (slot_select),
    .prefetch_select       (prefetch_select),
    .main_check            (main_check),
    .main_check_slot       (main_check_slot),
    .main_check_block_row  (main_check_block_row),
    .extra_check           (extra_check),
    .extra_check_slot      (extra_check_slot),
    .extra_check_block_row (extra_check_block_row),
    .tile_release          (tile_release),
    .tile_release_slot     (tile_release_slot),
    .lane_beat             (lane_beat),
    .lane_first_beat       (lane_first_beat),
    .lane_side_mode        (lane_side_mode),
    .lane_edge             (lane_edge),
    .lane_last             (lane_last),
    .lane_user             (lane_user),
    .lane_frame_last       (lane_frame_last),
    .side_load             (side_load),
    .capture_top           (capture_top),
    .capture_index         (capture_index),
    .capture_bottom        (capture_bottom),
    .capture_alternate     (capture_alternate),
    .seam_load             (seam_load),
    .seam_base             (seam_base),
    .seam_low_clamp        (seam_low_clamp),
    .line_write_first      (line_write_first),
    .line_write            (line_write),
    .line_write_patch      (line_write_patch)
  );

  // WINDOW ACCESS
  logic [239:0] slot_words;
  logic [47:0]  prefetch_word;
  logic [191:0] line_first_rows;
  logic [191:0] line_rows;
  logic [359:0] capture_rows;
  logic [359:0] seam_rows;

  window window (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .rw_valid             (rw_valid),
    .rw_ready             (rw_ready),
    .rw_slot              (rw_slot),
    .rw_row               (rw_row),
    .rw_word              (rw_word),
    .rw_data              (rw_data),
    .rw_last_in_block_row (rw_last_in_block_row),
    .row_complete         (row_complete),
    .row_complete_slot    (row_complete_slot),
    .bank_read            (bank_read),
    .bank_read_address    (bank_read_address),
    .slot_select          (slot_select),
    .prefetch_select      (prefetch_select),
    .line_read            (line_read),
    .line_read_patch      (line_read_patch),
    .line_read_align      (line_read_align),
    .slot_words           (slot_words),
    .prefetch_word        (prefetch_word),
    .line_write_first     (line_write_first),
    .line_first_rows      (line_first_rows),
    .line_write           (line_write),
    .line_write_patch     (line_write_patch),
    .line_rows            (line_rows),
    .capture_top          (capture_top),
    .capture_index        (capture_index),
    .capture_bottom       (capture_bottom),
    .capture_alternate    (capture_alternate),
    .capture_rows         (capture_rows),
    .seam_load            (seam_load),
    .seam_base            (seam_base),
    .seam_low_clamp       (seam_low_clamp),
    .seam_rows            (seam_rows)
  );

  // LANES
  logic        lane_valid;
  logic [47:0] lane_pixels;
  logic        lane_out_last;
  logic        lane_out_user;
  logic        lane_out_frame_last;

  stencil stencil (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .kernel          (cfg_kernel),
    .beat            (lane_beat),
    .first_beat      (lane_first_beat),
    .side_mode       (lane_side_mode),
    .right_edge            (lane_edge),
    .beat_last       (lane_last),
    .beat_user       (lane_user),
    .beat_frame_last (lane_frame_last),
    .side_load       (side_load),
    .slot_words      (slot_words),
    .prefetch_word   (prefetch_word),
    .seam_rows       (seam_rows),
    .capture_rows    (capture_rows),
    .line_first_rows (line_first_rows),
    .line_rows       (line_rows),
    .out_valid       (lane_valid),
    .out_pixels      (lane_pixels),
    .out_last        (lane_out_last),
    .out_user        (lane_out_user),
    .out_frame_last  (lane_out_frame_last)
  );

  // OUTPUT
  logic        fifo_valid;
  logic        fifo_read;
  logic [50:0] fifo_data;

  out_fifo out_fifo (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .issue            (issue_beat),
    .credit_available (credit_available),
    .write            (lane_valid),
    .write_data       ({lane_out_frame_last, lane_out_user, lane_out_last, lane_pixels}),
    .read_valid       (fifo_valid),
    .read             (fifo_read),
    .read_data        (fifo_data)
  );

  stream_out stream_out (
    .clk           (clk),
    .rst           (rst),
    .frame_start   (frame_start),
    .fifo_valid    (fifo_valid),
    .fifo_read     (fifo_read),
    .fifo_data     (fifo_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_done    (frame_done)
  );

endmodule
