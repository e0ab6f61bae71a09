// Reads and writes of the two line stores, which hold the bottom four rows of the tile row above.
module line_store_access (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // READ, one cycle ahead of the bank reads
  input  logic         read,
  input  logic [8:0]   read_patch,
  input  logic [1:0]   read_align,         // patch row of slot 0
  output logic [191:0] read_rows,          // slot i in bits 48i+47:48i

  // WRITES
  input  logic         write_first,        // patch 0 from the side register
  input  logic [191:0] write_first_rows,
  input  logic         write,
  input  logic [8:0]   write_patch,
  input  logic [191:0] write_rows
);

  logic [1:0]   store_ce;
  logic [1:0]   store_we;
  logic [7:0]   store_address [2];
  logic [191:0] write_data;
  logic [255:0] store_data [2];
  logic         write_any;
  logic         write_clock;
  logic         read_stage1;
  logic         store_stage1;
  logic [1:0]   align_stage1;
  logic         read_stage2;
  logic         store_stage2;
  logic [1:0]   align_stage2;
  logic         read_clock;
  logic [255:0] patch;
  logic [191:0] aligned;
  logic         write_store;
  logic [7:0]   write_address;

  // PIN REGISTERS
  assign write_any = write_first || write;
  assign write_store = write_first ? 1'b0 : write_patch[0];
  assign write_address = write_first ? 8'd0 : write_patch[8:1];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        store_ce[s] <= 1'b0;
        store_we[s] <= 1'b0;
      end else begin
        store_ce[s] <= (read && read_patch[0] == 1'(s)) || (write_any && write_store == 1'(s));
        store_we[s] <= write_any && write_store == 1'(s);
      end
      if (write_any && write_store == 1'(s)) begin
        store_address[s] <= write_address;
      end else begin
        store_address[s] <= read_patch[8:1];
      end
    end
  end

  clock_gate write_gate (
    .clk         (clk),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= write_first ? write_first_rows : write_rows;
  end

  // STORES
  for (genvar s = 0; s < 2; s++) begin : gen_store
    sram_line_store store (
      .clk   (clk),
      .ce    (store_ce[s]),
      .we    (store_we[s]),
      .addr  (store_address[s]),
      .wdata ({64'd0, write_data}),
      .rdata (store_data[s])
    );
  end

  // READ DATA, registered at the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read;
      read_stage2 <= read_stage1;
    end
    store_stage1 <= read_patch[0];
    align_stage1 <= read_align;
    store_stage2 <= store_stage1;
    align_stage2 <= align_stage1;
  end

  assign patch = store_stage2 ? store_data[1] : store_data[0];

  // Slot i takes patch row align + i; rows past 3 are never selected.
  always_comb begin
    aligned = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (32'(align_stage2) + 32'(i) == 32'(j)) begin
          aligned[48 * i +: 48] = patch[48 * j +: 48];
        end
      end
    end
  end

  clock_gate read_gate (
    .clk         (clk),
    .enable      (read_stage2),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_rows <= aligned;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_first && write))
        else $error("two line-store writes in one cycle");
      assert (!(read && write_any && read_patch[0] == write_store))
        else $error("line-store read and write of one store in the same cycle");
    end
  end

endmodule
