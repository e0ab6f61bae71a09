// Sum of the nine kernel products with the rounding offset, over two stages.
module lane_adder_tree (
  input  logic         clk,
  input  logic [233:0] products,           // product i in bits 26*i +: 26, signed
  output logic [20:0]  rounded             // (sum + 128) >>> 8
);

  logic signed [25:0] product [9];
  logic signed [27:0] group_sum [3];
  logic [28:0]        total;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      product[i] = products[26 * i +: 26];
    end
  end

  // THREE GROUPS
  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      group_sum[g] <= 28'(product[3 * g]) + 28'(product[3 * g + 1]) + 28'(product[3 * g + 2]);
    end
  end

  // FINAL SUM AND ROUNDING
  assign total = 29'(group_sum[0]) + 29'(group_sum[1]) + 29'(group_sum[2]) + 29'd128;

  always_ff @(posedge clk) begin
    rounded <= 21'(total >> 8);
  end

endmodule
