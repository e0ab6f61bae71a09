// Window banks with their write buffer, row select, line stores and seam flops.
module window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,

  // RECONSTRUCTION
  input  logic         rw_valid,
  output logic         rw_ready,
  input  logic [1:0]   rw_slot,
  input  logic [4:0]   rw_row,
  input  logic [3:0]   rw_word,
  input  logic [47:0]  rw_data,
  input  logic         rw_last_in_block_row,
  output logic         row_complete,
  output logic [1:0]   row_complete_slot,

  // STENCIL READS
  input  logic [7:0]   bank_read,          // stage 1
  input  logic [63:0]  bank_read_address,
  input  logic [44:0]  slot_select,
  input  logic [7:0]   prefetch_select,
  input  logic         line_read,          // issue stage
  input  logic [8:0]   line_read_patch,
  input  logic [1:0]   line_read_align,
  output logic [239:0] slot_words,
  output logic [47:0]  prefetch_word,

  // LINE-STORE WRITES
  input  logic         line_write_first,
  input  logic [191:0] line_first_rows,
  input  logic         line_write,
  input  logic [8:0]   line_write_patch,
  input  logic [191:0] line_rows,

  // SEAM
  input  logic         capture_top,
  input  logic [5:0]   capture_index,
  input  logic [3:0]   capture_bottom,
  input  logic         capture_alternate,
  input  logic [359:0] capture_rows,
  input  logic         seam_load,
  input  logic [5:0]   seam_base,
  input  logic         seam_low_clamp,
  output logic [359:0] seam_rows
);

  // WRITE BUFFER
  logic [7:0]  port0_banks;
  logic [7:0]  port0_address;
  logic [47:0] port0_data;
  logic [7:0]  port1_banks;
  logic [7:0]  port1_address;
  logic [47:0] port1_data;

  write_buffer write_buffer (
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
    .read_banks           (bank_read),
    .port0_banks          (port0_banks),
    .port0_address        (port0_address),
    .port0_data           (port0_data),
    .port1_banks          (port1_banks),
    .port1_address        (port1_address),
    .port1_data           (port1_data),
    .row_complete         (row_complete),
    .row_complete_slot    (row_complete_slot)
  );

  // BANK PINS
  // Stencil reads always win; the write buffer only picks banks outside bank_read.
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_port1;
  logic [7:0]   bank_address [8];
  logic [47:0]  write_data0;
  logic [47:0]  write_data1;
  logic [7:0]   bank_clock;
  logic [511:0] bank_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= bank_read | port0_banks | port1_banks;
      bank_we <= port0_banks | port1_banks;
    end
    bank_port1 <= port1_banks;
    for (int b = 0; b < 8; b++) begin
      if (bank_read[b]) begin
        bank_address[b] <= bank_read_address[8 * b +: 8];
      end else if (port1_banks[b]) begin
        bank_address[b] <= port1_address;
      end else begin
        bank_address[b] <= port0_address;
      end
    end
    write_data0 <= port0_data;
    write_data1 <= port1_data;
  end

  // BANKS
  // Each bank is clocked only in cycles with an access.
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    clock_gate bank_gate (
      .clk         (clk),
      .enable      (bank_ce[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clock[b])
    );

    sram_window_bank bank (
      .clk   (bank_clock[b]),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_address[b]),
      .wdata ({16'd0, bank_port1[b] ? write_data1 : write_data0}),
      .rdata (bank_data[64 * b +: 64])
    );
  end

  // ROW SELECT
  logic [191:0] line_read_rows;

  row_select row_select (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slot_select     (slot_select),
    .prefetch_select (prefetch_select),
    .bank_data       (bank_data),
    .line_data       (line_read_rows),
    .slot_words      (slot_words),
    .prefetch_word   (prefetch_word)
  );

  // LINE STORES
  line_store_access line_store_access (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .read             (line_read),
    .read_patch       (line_read_patch),
    .read_align       (line_read_align),
    .read_rows        (line_read_rows),
    .write_first      (line_write_first),
    .write_first_rows (line_first_rows),
    .write            (line_write),
    .write_patch      (line_write_patch),
    .write_rows       (line_rows)
  );

  // SEAM
  seam_store seam_store (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .capture_top       (capture_top),
    .capture_index     (capture_index),
    .capture_bottom    (capture_bottom),
    .capture_alternate (capture_alternate),
    .capture_rows      (capture_rows),
    .load              (seam_load),
    .load_base         (seam_base),
    .load_low_clamp    (seam_low_clamp),
    .window_rows       (seam_rows)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((bank_read & port0_banks) == '0 && (bank_read & port1_banks) == '0 && (port0_banks & port1_banks) == '0)
        else $error("two accesses to one bank in one cycle");
    end
  end

endmodule
