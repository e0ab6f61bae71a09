// Seam flops holding columns 58 to 63 of the previous tile for rows -4 to 31.
module seam_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CAPTURE, on the beat that holds word 15
  input  logic         capture_top,        // window row 0 into seam row capture_index
  input  logic [5:0]   capture_index,
  input  logic [3:0]   capture_bottom,     // window rows into seam rows 32 to 35
  input  logic         capture_alternate,  // seam row 34 from window row 1
  input  logic [359:0] capture_rows,       // window row i in bits 72i+71:72i

  // WINDOW LOAD for the next output row
  input  logic         load,
  input  logic [5:0]   load_base,          // seam row of window row 0, before the clamp
  input  logic         load_low_clamp,     // first tile row: rows above 0 repeat row 0
  output logic [359:0] window_rows
);

  localparam int ROWS = 36;

  logic [71:0]     seam [ROWS];
  logic [ROWS-1:0] row_clock;
  logic [ROWS-1:0] row_enable;
  logic [71:0]     row_input [ROWS];

  // CAPTURE
  always_comb begin
    for (int m = 0; m < ROWS; m++) begin
      row_enable[m] = capture_top && capture_index == 6'(m);
      row_input[m] = capture_rows[71:0];
    end
    for (int m = 32; m < ROWS; m++) begin
      if (capture_bottom[m - 32]) begin
        row_enable[m] = 1'b1;
      end
    end
    if (!capture_top || capture_index != 6'd32) begin
      row_input[32] = capture_rows[72 * 1 +: 72];
    end
    if (!capture_top || capture_index != 6'd33) begin
      row_input[33] = capture_rows[72 * 2 +: 72];
    end
    if (!capture_top || capture_index != 6'd34) begin
      row_input[34] = capture_alternate ? capture_rows[72 * 1 +: 72] : capture_rows[72 * 3 +: 72];
    end
    if (!capture_top || capture_index != 6'd35) begin
      row_input[35] = capture_rows[72 * 4 +: 72];
    end
  end

  // One clock gate per seam row, because the library has no enable flop.
  for (genvar m = 0; m < ROWS; m++) begin : gen_row
    clock_gate row_gate (
      .clk         (clk),
      .enable      (row_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (row_clock[m])
    );

    logic [71:0] row_bits;

    always_ff @(posedge row_clock[m]) begin
      row_bits <= row_input[m];
    end

    assign seam[m] = row_bits;
  end

  // WINDOW LOAD, one row a cycle
  logic [2:0]  load_count;
  logic        loading;
  logic [5:0]  base;
  logic        low_clamp;
  logic [6:0]  index_unclamped;
  logic [5:0]  index;
  logic [71:0] read_row;
  logic [4:0]  window_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      load_count <= '0;
    end else if (load) begin
      loading <= 1'b1;
      load_count <= '0;
    end else if (loading) begin
      load_count <= load_count + 3'd1;
      if (load_count == 3'd4) begin
        loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      base <= load_base;
      low_clamp <= load_low_clamp;
    end
  end

  assign index_unclamped = 7'(base) + 7'(load_count);

  always_comb begin
    if (low_clamp && index_unclamped < 7'd4) begin
      index = 6'd4;
    end else if (index_unclamped > 7'd35) begin
      index = 6'd35;
    end else begin
      index = index_unclamped[5:0];
    end
  end

  always_comb begin
    read_row = '0;
    for (int m = 0; m < ROWS; m++) begin
      if (index == 6'(m)) begin
        read_row = seam[m];
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : gen_window
    clock_gate window_gate (
      .clk         (clk),
      .enable      (loading && load_count == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (window_clock[i])
    );

    logic [71:0] window_bits;

    always_ff @(posedge window_clock[i]) begin
      window_bits <= read_row;
    end

    assign window_rows[72 * i +: 72] = window_bits;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(load && loading))
        else $error("seam window load restarted before it finished");
      assert (!(loading && (row_enable[index])))
        else $error("seam row read and captured in the same cycle");
    end
  end

endmodule
