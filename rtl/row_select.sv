// Slot registers fed from the bank read data and the aligned line-store patch.
module row_select (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [44:0]  slot_select,        // stage 1, slot i in bits 9i+8:9i
  input  logic [7:0]   prefetch_select,    // stage 1
  input  logic [511:0] bank_data,          // bank b in bits 64b+63:64b
  input  logic [191:0] line_data,          // aligned patch rows for slots 0 to 3
  output logic [239:0] slot_words,         // slot i in bits 48i+47:48i
  output logic [47:0]  prefetch_word
);

  logic [44:0] select_ahead;
  logic [7:0]  prefetch_ahead;
  logic [44:0] select;
  logic [7:0]  prefetch;
  logic        slot_clock;
  logic        prefetch_clock;
  logic [239:0] slot_next;
  logic [47:0]  prefetch_next;

  // SELECTS, aligned with the bank read data
  always_ff @(posedge clk) begin
    if (rst) begin
      select_ahead <= '0;
      prefetch_ahead <= '0;
      select <= '0;
      prefetch <= '0;
    end else begin
      select_ahead <= slot_select;
      prefetch_ahead <= prefetch_select;
      select <= select_ahead;
      prefetch <= prefetch_ahead;
    end
  end

  // NINE-WAY SELECT
  // Bank read data passes only this AND-OR select before the slot register.
  always_comb begin
    slot_next = '0;
    for (int i = 0; i < 5; i++) begin
      for (int b = 0; b < 8; b++) begin
        slot_next[48 * i +: 48] = slot_next[48 * i +: 48] | (select[9 * i + b] ? bank_data[64 * b +: 48] : 48'd0);
      end
      if (i < 4) begin
        slot_next[48 * i +: 48] = slot_next[48 * i +: 48] | (select[9 * i + 8] ? line_data[48 * i +: 48] : 48'd0);
      end
    end
  end

  always_comb begin
    prefetch_next = '0;
    for (int b = 0; b < 8; b++) begin
      prefetch_next = prefetch_next | (prefetch[b] ? bank_data[64 * b +: 48] : 48'd0);
    end
  end

  // SLOT REGISTERS
  clock_gate slot_gate (
    .clk         (clk),
    .enable      (|select),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_words <= slot_next;
  end

  clock_gate prefetch_gate (
    .clk         (clk),
    .enable      (|prefetch),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    prefetch_word <= prefetch_next;
  end

endmodule
