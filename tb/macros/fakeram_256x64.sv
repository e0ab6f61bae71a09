// Behavioural model of the window-bank SRAM macro, one-cycle read latency.
module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] storage [256];

  // A write replaces the whole word, and a read during a write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end
      rd_out <= storage[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
