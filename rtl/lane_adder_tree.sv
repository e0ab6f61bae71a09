// Sum of the nine kernel products with the rounding offset, one two-input add per stage.
module lane_adder_tree (
  input  logic         clk,
  input  logic [233:0] products,           // product i in bits 26*i +: 26, signed
  output logic [20:0]  rounded             // (sum + 128) >>> 8
);

  logic signed [25:0] product [9];
  logic signed [26:0] pair_sum [5];
  logic signed [27:0] quad_sum [3];
  logic signed [28:0] half_sum [2];
  logic [28:0]        total;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      product[i] = products[26 * i +: 26];
    end
  end

  // PAIRS, rounding offset with the last product
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_sum[p] <= 27'(product[2 * p]) + 27'(product[2 * p + 1]);
    end
    pair_sum[4] <= 27'(product[8]) + 27'sd128;
  end

  // QUADS
  always_ff @(posedge clk) begin
    quad_sum[0] <= 28'(pair_sum[0]) + 28'(pair_sum[1]);
    quad_sum[1] <= 28'(pair_sum[2]) + 28'(pair_sum[3]);
    quad_sum[2] <= 28'(pair_sum[4]);
  end

  // HALVES
  always_ff @(posedge clk) begin
    half_sum[0] <= 29'(quad_sum[0]) + 29'(quad_sum[1]);
    half_sum[1] <= 29'(quad_sum[2]);
  end

  // FINAL SUM AND ROUNDING
  assign total = 29'(half_sum[0] + half_sum[1]);

  always_ff @(posedge clk) begin
    rounded <= 21'(total >> 8);
  end

endmodule
