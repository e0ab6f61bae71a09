// Unsigned sample times signed 12-bit coefficient over two pipeline stages.
module lane_multiply #(
  parameter int SAMPLE_BITS = 14
) (
  input  logic                          clk,
  input  logic [SAMPLE_BITS-1:0]        sample,
  input  logic [11:0]                   coefficient,
  output logic signed [SAMPLE_BITS+11:0] product
);

  logic [SAMPLE_BITS+5:0]        product_low;
  logic signed [SAMPLE_BITS+5:0] product_high;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    product_low <= (SAMPLE_BITS + 6)'(sample) * (SAMPLE_BITS + 6)'(coefficient[5:0]);
    product_high <= signed'({1'b0, sample}) * signed'(coefficient[11:6]);
  end

  // SUM
  always_ff @(posedge clk) begin
    product <= signed'({product_high, 6'b0}) + signed'({6'b0, product_low});
  end

endmodule
