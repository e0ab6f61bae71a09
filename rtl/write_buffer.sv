// Eight-entry buffer that writes reconstructed row words into banks the stencil leaves free.
module write_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        frame_start,

  // RECONSTRUCTION SIDE
  input  logic        rw_valid,
  output logic        rw_ready,
  input  logic [1:0]  rw_slot,
  input  logic [4:0]  rw_row,
  input  logic [3:0]  rw_word,
  input  logic [47:0] rw_data,
  input  logic        rw_last_in_block_row,

  // BANK SIDE, picks for the next cycle
  input  logic [7:0]  read_banks,          // banks the stencil reads in the next cycle
  output logic [7:0]  port0_banks,         // one-hot, zero when idle
  output logic [7:0]  port0_address,
  output logic [47:0] port0_data,
  output logic [7:0]  port1_banks,
  output logic [7:0]  port1_address,
  output logic [47:0] port1_data,

  // DRAINED BLOCK ROWS
  output logic        row_complete,        // oldest open block row has left the buffer
  output logic [1:0]  row_complete_slot
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       tag;            // parity of the entry's block row
  logic [7:0]               bank_onehot [ENTRIES];
  logic [7:0]               address [ENTRIES];
  logic [47:0]              data [ENTRIES];
  logic [ENTRIES-1:0]       older [ENTRIES]; // older[i][j]: entry i arrived before entry j

  logic [ENTRIES-1:0]       eligible;
  logic [ENTRIES-1:0]       pick0;
  logic [ENTRIES-1:0]       eligible1;
  logic [ENTRIES-1:0]       pick1;
  logic [ENTRIES-1:0]       free_first;
  logic [ENTRIES-1:0]       allocate;
  logic [ENTRIES-1:0]       entry_clock;
  logic                     accept;
  logic [7:0]               incoming_bank;
  logic                     accept_parity;
  logic                     done_parity;
  logic [1:0]               pending_rows;   // block rows fully accepted, not yet drained
  logic [1:0]               pending_next;
  logic [2:0]               done_block_row;
  logic [1:0]               done_slot;
  logic                     open_row_present;
  logic [3:0]               occupancy;
  logic [3:0]               occupancy_next;
  logic [1:0]               write_count;

  assign accept = rw_valid && rw_ready;
  assign incoming_bank = 8'(1) << 3'(rw_row[2:0] + rw_word[2:0]);

  // FREE ENTRY
  always_comb begin
    free_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_first = ENTRIES'(1) << i;
      end
    end
  end

  assign allocate = accept ? free_first : '0;

  // ENTRY STORAGE
  // Each entry is loaded once per word through its own clock gate.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    clock_gate entry_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic        entry_tag;
    logic [7:0]  entry_bank;
    logic [7:0]  entry_address;
    logic [47:0] entry_data;

    always_ff @(posedge entry_clock[i]) begin
      entry_tag <= accept_parity;
      entry_bank <= incoming_bank;
      entry_address <= {rw_slot, rw_row, rw_word[3]};
      entry_data <= rw_data;
    end

    assign tag[i] = entry_tag;
    assign bank_onehot[i] = entry_bank;
    assign address[i] = entry_address;
    assign data[i] = entry_data;
  end

  // OLDEST-FIRST PICKS
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = valid[i] && !(|(bank_onehot[i] & read_banks));
    end
    for (int i = 0; i < ENTRIES; i++) begin
      pick0[i] = eligible[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible[j] && older[j][i]) begin
          pick0[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      eligible1[i] = eligible[i] && !pick0[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (pick0[j] && (|(bank_onehot[j] & bank_onehot[i]))) begin
          eligible1[i] = 1'b0;
        end
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      pick1[i] = eligible1[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && eligible1[j] && older[j][i]) begin
          pick1[i] = 1'b0;
        end
      end
    end
  end

  // PORT DATA
  always_comb begin
    port0_banks = '0;
    port0_address = '0;
    port0_data = '0;
    port1_banks = '0;
    port1_address = '0;
    port1_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      port0_banks = port0_banks | (pick0[i] ? bank_onehot[i] : 8'd0);
      port0_address = port0_address | (pick0[i] ? address[i] : 8'd0);
      port0_data = port0_data | (pick0[i] ? data[i] : 48'd0);
      port1_banks = port1_banks | (pick1[i] ? bank_onehot[i] : 8'd0);
      port1_address = port1_address | (pick1[i] ? address[i] : 8'd0);
      port1_data = port1_data | (pick1[i] ? data[i] : 48'd0);
    end
  end

  // VALID AND AGE
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~pick0 & ~pick1) | allocate;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (allocate[j] && i != j) begin
          older[i][j] <= valid[i];
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // BLOCK ROW DRAIN
  // A word of block row n + 2 is held back while block rows n and n + 1 are both open,
  // so one parity bit tells the open rows apart.
  always_comb begin
    open_row_present = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && tag[i] == done_parity) begin
        open_row_present = 1'b1;
      end
    end
  end

  assign row_complete = (pending_rows != 2'd0) && !open_row_present;
  assign row_complete_slot = done_slot;
  assign pending_next = pending_rows + 2'(accept && rw_last_in_block_row) - 2'(row_complete);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      accept_parity <= 1'b0;
      done_parity <= 1'b0;
      pending_rows <= '0;
      done_block_row <= '0;
      done_slot <= '0;
    end else begin
      if (accept && rw_last_in_block_row) begin
        accept_parity <= !accept_parity;
      end
      if (row_complete) begin
        done_parity <= !done_parity;
        done_block_row <= done_block_row + 3'd1;
        if (done_block_row == 3'd7) begin
          done_slot <= done_slot + 2'd1;
        end
      end
      pending_rows <= pending_next;
    end
  end

  // OCCUPANCY AND READY
  assign write_count = 2'(|pick0) + 2'(|pick1);
  assign occupancy_next = occupancy + 4'(accept) - 4'(write_count);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      occupancy <= '0;
      rw_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      rw_ready <= (occupancy_next < 4'(ENTRIES)) && (pending_next < 2'd2);
    end
  end

  // ASSERTIONS
  // Two waits are checked per entry: all cycles in the buffer, and the cycles in which its
  // bank was free of stencil reads and it still lost to older words (port limit or an older
  // word for the same bank).
  localparam int WAIT_LIMIT = 10;
  localparam int FREE_WAIT_LIMIT = 4;

  logic [3:0] wait_cycles [ENTRIES];
  logic [3:0] free_wait_cycles [ENTRIES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        wait_cycles[i] <= '0;
        free_wait_cycles[i] <= '0;
      end else if (valid[i]) begin
        if (wait_cycles[i] != 4'hF) begin
          wait_cycles[i] <= wait_cycles[i] + 4'd1;
        end
        if (eligible[i] && !pick0[i] && !pick1[i] && free_wait_cycles[i] != 4'hF) begin
          free_wait_cycles[i] <= free_wait_cycles[i] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (occupancy <= 4'(ENTRIES))
        else $error("write buffer holds more than eight words");
      assert (!(accept && (valid == '1)))
        else $error("word accepted with no free write-buffer entry");
      assert ((pick0 & pick1) == '0)
        else $error("one write-buffer entry picked twice");
      assert ((port0_banks & port1_banks) == '0)
        else $error("both write ports address one bank");
      assert (((port0_banks | port1_banks) & read_banks) == '0)
        else $error("write picked into a bank the stencil reads");
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!(valid[i] && wait_cycles[i] > 4'(WAIT_LIMIT)))
          else $error("write-buffer entry %0d waited %0d cycles", i, wait_cycles[i]);
        assert (!(valid[i] && free_wait_cycles[i] > 4'(FREE_WAIT_LIMIT)))
          else $error("write-buffer entry %0d passed over %0d times with its bank free", i, free_wait_cycles[i]);
      end
    end
  end

endmodule
